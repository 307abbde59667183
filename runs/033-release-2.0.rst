Run 033: release 2.0 of both designs
====================================

``make release`` ran for ``ellsworth_cfa`` and ``ellsworth_cfa_x4`` at
commit 7de76b7, each in a fresh checkout with an empty build folder and an
empty home folder, at the thread counts of their record runs: 8 for the
release and 4 for the derivative. Each built its design from the RTL to GDS
and views, ran every own check, the whole sign-off with its release bars
against the record of run 032, and the checks that read its results.
Neither had a ``signoff/pending`` file, and no step was done by hand. The
derivative's layout and views (``make final views``) were built in its
checkout while the release's sign-off ran, and its ``make release`` was
started in the same checkout once the release's had ended, so only one
sign-off ran at a time.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 968 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 100 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa: 31 passed; not applicable: frozen, rebuilt, levels
   make rc=0 elapsed 2088 s

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1425 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 108 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa_x4: 31 passed; not applicable: frozen, rebuilt, levels
   make rc=0 elapsed 2785 s

The release's make target took 35 minutes. The derivative's layout and
views took 7 minutes and its ``make release`` 46 more. The DRC of both
ran 590 of the kit's rules, without the extra ones.

Both make targets exited 0. Every own check passed with its failing case,
and so did the current density, the power breakdown, the view read-back
in both modes at both corners and their planted failures.

Same layouts as the record
--------------------------

Both runs built the floorplan, placed and final DEFs of run 032 byte for
byte, and the same Liberty views, LEF abstract and netlist. Their GDS
files differ from run 032's only in the time stamps of the library and
cell records: with those zeroed, each pair hashes alike, while a GDS with
one coordinate bit flipped does not. Every figure in the sign-off's
report equals run 032's but the RTL simulation's run time, and the view
read-back and the power breakdown are the same files. The figures of run
032 are therefore release 2.0's: its power by unit and class, the memory
accesses per field, the cells added, the lane band and channel
utilization, the flow-against-sign-off table and the picture of the
spares and bin-0 counts.

Figures
-------

==============================  ====================  ====================
Figure                          Release               Derivative
==============================  ====================  ====================
setup, func, slow (ns)          +0.243                +0.265
setup, shift, slow (ns)         +16.721               +16.656
hold, func, fast (ns)           +0.106                +0.102
hold, shift, fast (ns)          +0.110                +0.105
throughput (pixels per clock)   3                     4
latency, table (cycles)         16, 1,070             16, 1,070
synthesized cells, registers    96,056, 9,578         122,339, 11,414
placed cells, spare cells       110,837, 1,034        139,426, 1,298
standard-cell area              1.564 mm2             1.934 mm2
power on the workload           97.6 mW (goal 110.4)  99.9 mW (goal 112.4)
power before (release 1.2)      129.9 mW              132.2 mW
IR drop                         0.120% (1.43 mV)      0.100% (1.20 mV)
DRC, LVS, antennas              clean                 clean
==============================  ====================  ====================

Slack in ns by mode and corner, which the verification document gives for
release 2.0:

==========  =====  ==========  ==========  ==========  ==========  ==========  ==========
Design      Mode   Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
==========  =====  ==========  ==========  ==========  ==========  ==========  ==========
release     func   +0.243      +2.491      +2.900      +0.255      +0.162      +0.106
release     shift  +16.721     +17.812     +18.402     +0.267      +0.174      +0.110
derivative  func   +0.265      +2.270      +3.038      +0.271      +0.169      +0.102
derivative  shift  +16.656     +17.784     +18.391     +0.281      +0.171      +0.105
==========  =====  ==========  ==========  ==========  ==========  ==========  ==========

Views read back
---------------

``make view-readback`` read the views of each design in one session a mode
and corner, as the chip will read them, and found no negative slack. The
release's worst boundary slack in functional mode, in ns, read-back
against the block's sign-off:

==============  ===  =================  =================  =================  =================
Interface       Dir  Slow, read-back    Slow, block        Fast, read-back    Fast, block
==============  ===  =================  =================  =================  =================
s_axis\_        in   1.625 / 0.747      1.636 / 0.315      3.082 / 0.291      3.234 / 0.114
m_axis\_ tbl\_  out  2.054 / 0.171      1.777 / 0.614      2.927 / 0.022      2.900 / 0.212
APB             in   5.461 / 0.495      5.178 / 0.332      8.364 / 0.184      8.482 / 0.113
APB             out  8.813 / 0.330      8.684 / 0.482      9.754 / 0.101      9.803 / 0.160
test            in   2.997 / 0.808      2.994 / 0.380      4.401 / 0.292      4.563 / 0.136
test            out  3.884 / 0.280      3.585 / 0.752      4.739 / 0.067      4.699 / 0.255
==============  ===  =================  =================  =================  =================

The thinnest hold read back is 0.022 ns on ``m_axis_tdata[133]`` at the
fast corner in the release, and on ``tbl_order[4]`` in the derivative.
The read-back counts the output budgets from the Liberty's longest clock
tree path, which lies 0.248 ns (release) and 0.168 ns (derivative) after
the block's reference register at the fast corner, since the trees of
small buffers spread the registers' clock arrivals. The integration notes
(Timing) give the account of the gaps and the derivative's table.

Pictures
--------

.. image:: 033-placed.png
   :width: 600

The placed release, each lane and unit in its own color (``make
floorplan-picture``), and ``033-routed.png`` the routed one (``make
picture``). The derivative's are ``033-x4-placed.png`` and
``033-x4-routed.png``.

Not run or open
---------------

* The kit's extra DRC rules, which the release bars leave out at this
  size. The record runs of run 032 ran them (862 rules) on the same
  layouts without a marker.
* The density rules, since the block carries no fill.
* The open items of run 032 stand: the spare flops' clock (0.67 mW in the
  release), the clock tree stage's 729 hold buffers (release), and the
  weaknesses in the verification document.
