Run 030: power of the new statistics unit and clock trees
=========================================================

Both designs were laid out to GDS with release 2.0's statistics unit
(commit fef77b8, specification, Memory accesses) and clock trees built of
buffers 1, 2 and 4 only (commit e92ec1c), by ``make final final-timing``
at six threads from an empty build folder, and their power was taken with
``signoff run --only power`` and split with ``make power-breakdown``. The
flow had no spares, no placement region for the new cells and no power
recovery yet. The "before" column is release 1.2 (run 028).

Power on the workload
---------------------

Typical corner, the testbench's workload, in mW:

===============  ===========  ===========  ===========  ===========
Class            Release 1.2  Trial        Derivative   Trial
                                           1.2
===============  ===========  ===========  ===========  ===========
memories         60.090       30.187       57.899       26.781
clock tree       12.894       10.267       13.798       11.754
sequential       33.616       32.552       36.935       35.969
combinational    23.313       23.714       23.529       23.964
total            129.913      96.720       132.161      98.468
share of 1.2     100%         74.5%        100%         74.5%
goal             110.4                     112.4
===============  ===========  ===========  ===========  ===========

.. code-block:: text

   figures: power_mw=96.72
   figures: power_mw=98.468

By unit, release, in mW:

==================  ===========  ===========
Unit                Release 1.2  Trial
==================  ===========  ===========
each lane           18.8 - 19.3  18.3 - 18.9
u_stats memories    60.090       30.187
u_stats logic       10.323       8.690
u_analysis          1.721        1.454
u_regs              0.324        0.196
==================  ===========  ===========

The derivative's lanes take 15.3 to 15.6 mW each (15.4 to 15.8 mW in
1.2), its memories 26.781 mW and the statistics unit's logic 7.577 mW
(9.502 mW). The unit's logic takes less than before despite 238 more
flops, because the read capture flops, the near and far counts and the
write stage are clocked only for the accesses and samples that use them.

The memories' power follows their accesses, which ``make
memory-accesses`` counts on the same workload:

====================  =============  =============  =============  =============
All seven fields      1.2 reads      1.2 writes     2.0 reads      2.0 writes
====================  =============  =============  =============  =============
ellsworth_cfa         207,872        211,505        93,839         98,036
ellsworth_cfa_x4      172,032        175,665        76,811         80,753
====================  =============  =============  =============  =============

The samples' own accesses fall to 34% (release) and 30% (derivative).
The rest are the sweeps' and clear passes' 512 reads and writes a field,
which no rule changes.

Clock trees
-----------

Trees of the small buffers were tried at placement first, on the default
activity of the timer. Smaller buffers give more of them and less power,
since a leaf buffer drives at most eight pins whatever its size:

==========================  =======  ==========  ==========  ===========
Buffers allowed             Count    Clock mW    Slew (typ)  Insertion
==========================  =======  ==========  ==========  ===========
1 to 16 (before)            1,966    12.3        71 ps       0.87-0.95
2, 4, 8                     2,210    12.2        62 ps       1.02-1.10
2, 4                        2,753    10.4        62 ps       1.38-1.53
1, 2, 4 (taken)             2,832    10.5        68 ps       1.33-1.37
1, 2                        3,008    9.7         108 ps      1.69-1.74
==========================  =======  ==========  ==========  ===========

Insertion is the memories' clock arrival at the typical corner. Buffers 1
and 2 alone save 0.8 mW more but take the slew to 108 ps of the 150 ps
that the sign-off allows at typical and add another 0.4 ns of insertion,
so 1, 2 and 4 were taken. On the routed release the tree took 10.3 mW on
the workload, the memory clock lead was 0.44 to 0.70 ns at the slow
corner (at least 0.4), and no clock net had more than 8 loads. The
insertion at the slow corner grew from 1.70-1.91 ns to 2.43-2.91 ns.

Timing in the flow
------------------

The flow's own reports on the routed layouts (nominal extraction, not yet
scaled per corner), in ns:

============  ==========  ==========
Design        Setup slow  Hold fast
============  ==========  ==========
release       +0.215      +0.127
derivative    +0.305      +0.117
============  ==========  ==========

Not checked
-----------

No whole sign-off ran on these layouts. The power runs left out every
other check, and the layouts lack the spares and the region of the new
cells, which the release will add.
