Run 032: release 2.0's record
=============================

Release 2.0 is the folded table hold with the statistics unit's fewer
memory accesses, clock trees of small buffers, the bin-0 counts' placement
region, spare cells, and the hold and power stage on the sign-off's corner
scaling. ``make signoff SIGNOFF_FLAGS=--record`` of each design ran in a
fresh checkout with an empty build folder, from sources to GDS, views,
every own check, the whole sign-off and the checks that read its results,
and wrote the record in ``runs/signoff.csv``. The release ran at commit
421efdc, the derivative at commit 277a6c7, which differs from it in a
document only.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3448 s
   PASS  goals        5 of 5 items passed, 0 s
           power_mw: 97.569 (at most 110.4)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ellsworth_cfa: 30 passed; not applicable: frozen, rebuilt, levels, record
   make rc=0 elapsed 4614 s

   PASS  goals        5 of 5 items passed, 0 s
           power_mw: 99.857 (at most 112.4)
   SIGNOFF PASS ellsworth_cfa_x4: 30 passed; not applicable: frozen, rebuilt, levels, record
   FAIL own check: make current-density-fails
   make rc=2 elapsed 5091 s

Power
-----

Typical corner, the testbench's workload, in mW. The "before" column is
release 1.2 (run 028):

===============  ===========  ===========  ===========  ===========
Class            Release 1.2  Release 2.0  Derivative   Derivative
                                           1.2          2.0
===============  ===========  ===========  ===========  ===========
memories         60.090       30.187       57.899       26.781
clock tree       12.894       10.701       13.798       12.371
sequential       33.616       33.354       36.935       36.828
combinational    23.313       23.327       23.529       23.878
total            129.913      97.569       132.161      99.857
share of 1.2     100%         75.1%        100%         75.6%
goal                          110.4                     112.4
===============  ===========  ===========  ===========  ===========

By unit, release, in mW (memories, clock tree, sequential and
combinational summed; the clock tree's share in brackets):

==================  ==================  ==================
Unit                Release 1.2         Release 2.0
==================  ==================  ==================
gen_lane[0].u_lane  19.293 (2.567)      18.869 (2.209)
gen_lane[1].u_lane  18.991 (2.645)      18.396 (2.090)
gen_lane[2].u_lane  18.790 (2.509)      18.372 (2.135)
u_stats memories    60.090              30.187
u_stats logic       10.323 (3.917)      8.748 (3.049)
u_analysis          1.721 (0.930)       1.518 (0.702)
u_regs              0.324 (0.246)       0.210 (0.132)
top level           0.153 (0)           1.031 (0.291)
==================  ==================  ==================

The top level now holds the spare cells: their 94 flops sit on
``core_clk`` and take 0.67 mW with their clock. ``make power-breakdown``
matched every class to the sign-off's report within 1e-11 mW.

Memory accesses on the workload, release 2.0 (``make memory-accesses``),
each field's reads and writes by the samples and by the sweeps and clear
passes:

=====  ============  =============  ==========  ===========
Field  Sample reads  Sample writes  Pass reads  Pass writes
=====  ============  =============  ==========  ===========
R      11,519        11,581         5,110       5,639
G      4,189         4,212          5,110       5,639
B      8,408         8,423          5,110       5,639
C      3,365         3,386          5,110       5,639
M      13,086        13,128         5,110       5,639
Y      6,681         6,749          5,110       5,639
W      10,821        11,084         5,110       5,639
all    58,069        58,563         35,770      39,473
=====  ============  =============  ==========  ===========

In release 1.2 every one of the 24,576 samples read and wrote each field
(172,032 sample reads and as many writes). The derivative's samples make
41,041 reads and 41,280 writes, against 136,192 each.

Cells and area
--------------

===========================  ============  ============  ============  ============
Figure                       Release 1.2   Release 2.0   Deriv. 1.2    Deriv. 2.0
===========================  ============  ============  ============  ============
synthesized cells            94,784        96,056        121,974       122,339
registers                    9,340         9,578         11,176        11,414
placed cells                 106,528       110,837       135,852       139,426
spare cells                  0             1,034         0             1,298
cell area (mm2)              1.521         1.564         1.887         1.934
===========================  ============  ============  ============  ============

Utilization at placement, with the bin-0 counts' area and the spares' in
each region (``make regions``):

==============  ============  ===========  ===========  ============  ===========  ===========
Region          Release use   Counts um2   Spares um2   Deriv. use    Counts um2   Spares um2
==============  ============  ===========  ===========  ============  ===========  ===========
lane 0          69.5%         0            780          69.8%         0            0
lane 1          69.7%         0            0            69.8%         0            0
lane 2          69.7%         0            0            69.9%         0            0
lane 3                                                  69.7%         0            0
channel 0       75.5%         8,673        780          75.5%         8,453        936
channel 1       75.5%         8,551        780          74.5%         8,617        1,092
channel 2       75.7%         8,589        780          74.5%         8,591        1,404
north-east      73.0%         4,320        11,547       71.9%         4,280        14,980
==============  ============  ===========  ===========  ============  ===========  ===========

The counts' area is the 224 registers and every gate of their cones, the
memory pipelines' incrementers and selects among them (about 1,900 cells),
all of it inside the corner and the channels. The scan chains are twelve
of 798 to 799 flops in the release and 951 to 952 in the derivative.

.. image:: 032-added.png
   :width: 600

The release placed, the spare cells red and the bin-0 counts with their
gates yellow (``make added-picture``).

Flow against sign-off
---------------------

Worst slack in ns, setup at the slow corner and hold at the fast one. The
flow's figures are the hold and power stage's own, on the extraction
scaled per corner:

==========  =====  ================  ================
Design      Mode   Flow setup/hold   Sign-off
                                     setup/hold
==========  =====  ================  ================
release     func   +0.154 / +0.110   +0.243 / +0.106
release     shift  +16.711 / +0.110  +16.721 / +0.110
derivative  func   +0.183 / +0.106   +0.265 / +0.102
derivative  shift  +16.618 / +0.111  +16.656 / +0.105
==========  =====  ================  ================

The flow reads 4 ps (release) and up to 6 ps (derivative) more hold than
the sign-off, under the allowance of 11 ps, and its setup is 89 and 82 ps
pessimistic on the worst paths, as run 031 found. Hold buffers, in the clock tree stage's repair and in the hold and
power stage:

==========  ====================  ====================
Design      Release 1.2           Release 2.0
==========  ====================  ====================
release     217 + 222             729 + 143
derivative  272 + 421             520 + 184
==========  ====================  ====================

The clock tree stage's repair inserts more than twice as many hold
buffers as before, because the trees of small buffers spread the flops'
clock arrivals over 0.49 ns (release) and 0.53 ns (derivative) at the slow
corner, against 0.22 ns. In the release those buffers take 0.39 mW. The
power recovery resized 13 cells of the release and 19 of the derivative:
its repair was taken back where it cost setup.

The derivative's run passed the sign-off but failed one own check, the
failing case of the current density: supply currents scaled by 8 no
longer broke any limit, since the derivative's highest strap or via now
carries 9.9% of its limit on VDD. The case now scales by 16, and on both
record runs' currents it fails as it must (233 and 131 segments over the
limit). The rest of the derivative's own checks passed.

Not checked
-----------

* The release runs (``make release`` from one commit with the release
  bars against this record) have not been made.
* The derivative's memory clock lead is 450 to 665 ps, its IR drop 0.100%
  and its highest strap or via current 14.3% of the limit. The release's
  are 435 to 725 ps, 0.120% and 14.0%.
* The kit's density rules were not run (no fill).
* The spare flops' clock costs 0.67 mW in the release. A spare flop behind
  a clock gate held off would cost nothing, which was not tried.
