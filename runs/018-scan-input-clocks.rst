Run 018: scan inputs on their chains' clocks, and views of shift mode
======================================================================

The SDC clocked every ``scan_in`` from ``core_clk``, while chain 11 starts
on a ``pclk`` register. The block timed ``scan_in[11]`` as a crossing
under the 7.5 ns scan bound, with no hold check in functional mode. The
Liberty model relates the pin to ``pclk``, but the read-back launched it
on ``core_clk`` and read -1.509 ns at the slow corner (run 013). The views
were also written in functional mode only, which leaves the chip's scan
timing without a model.

The SDC now traces each scan input through buffers and inverters, past
antenna diodes, to its chain's first flop and times the input on that
flop's clock, as it already timed each scan output on its last flop's
clock. A stitched input that reaches more than one pin, or anything but a
register on one clock, stops the SDC. ``make scan-clock-fails`` joins a
second flop to ``scan_in[0]`` and sees the SDC stop:

.. code-block:: text

   Error: ellsworth_cfa.sdc, 153 scan input scan_in[0] reaches 2 pins past its buffers:
   {gen_lane[0].u_lane.busy_q$_DFF_PP0_/SCD} {gen_lane[2].u_lane.matrix_copy[105]$_DFF_PP0_/SCD}

``make views`` writes a Liberty model for each mode and corner, each in a
session of its own, and ``make view-readback`` reads each one back against
the sign-off's timing of its mode and corner. The wrapper launches the
scan inputs and, in shift mode, the resets on the clocks that the model
relates them to.

Rebuild
-------

``make final views THREADS=4`` was run at commit ab03d72 in a copy of the
release build folder. The synthesized netlist and the floorplan and placed
DEF files came out byte for byte as in the release, because the scan inputs
drive nothing until the chains are stitched. From the clock trees on the
layout differs: the repair after the tree no longer strings two
sg13g2_inv_8 between ``scan_in[11]`` and its flop, which now sits behind
the pin's buffer alone, and it resizes cells elsewhere (105,812 components
in the tree's DEF, against 105,799). The clock tree stage run again
with the release's constraints at four threads gave the release's DEF, so
the change comes from the constraints and not from the thread count.

The sign-off was run with ``--only
sdc,constrained,exceptions,slack,corners,crossings`` and passed all six
checks. Worst slack in ns:

=====  ======  ================  ================
Mode   Corner  Release, run 017  Run 018
=====  ======  ================  ================
func   slow    +0.125 / +0.232   +0.271 / +0.234
func   typ     +2.082 / +0.146   +2.044 / +0.143
func   fast    +2.673 / +0.079   +2.652 / +0.079
shift  slow    +16.836 / +0.184  +16.845 / +0.177
shift  typ     +17.821 / +0.081  +17.821 / +0.076
shift  fast    +18.373 / +0.040  +18.368 / +0.035
=====  ======  ================  ================

Each cell gives setup / hold. The thinnest margin is still the removal of
``core_rst_n`` at its synchronizer in shift mode, now 35 ps, because that
flop's clock arrives 62 ps after the mean on the new tree, against 58 ps. ``scan_in[11]`` now has a hold check in
functional mode too, with 0.121 ns at the fast corner, and setup of
13.504 ns at the slow corner against 3.245 ns under the crossing bound.

Read-back
---------

Worst boundary slack in ns against the sign-off of this run, setup /
hold. The block's figure is its worst endpoint whose path starts or ends at
a port of the interface.

==============  ===  =====  ================  ================  ================  ================
Interface       Dir  Mode   Slow, read-back   Slow, block       Fast, read-back   Fast, block
==============  ===  =====  ================  ================  ================  ================
s_axis\_        in   func   1.434 / 0.679     1.218 / 0.463     3.112 / 0.246     3.157 / 0.151
m_axis\_ tbl\_  out  func   1.223 / 0.227     0.973 / 0.442     2.605 / 0.064     2.652 / 0.141
APB             in   func   5.733 / 0.491     5.408 / 0.402     8.495 / 0.167     8.539 / 0.130
APB             out  func   8.941 / 0.369     8.803 / 0.459     9.805 / 0.116     9.849 / 0.133
test            in   func   3.193 / 0.517     2.971 / 0.449     4.505 / 0.168     4.527 / 0.121
test            out  func   3.968 / 0.383     3.803 / 0.619     4.776 / 0.130     4.802 / 0.208
s_axis\_        in   shift  26.933 / 0.679    26.717 / 0.463    28.611 / 0.246    28.656 / 0.151
m_axis\_ tbl\_  out  shift  27.472 / 0.227    27.222 / 0.442    28.854 / 0.064    28.901 / 0.141
APB             in   shift  24.733 / 0.491    24.408 / 0.402    27.495 / 0.167    27.539 / 0.130
APB             out  shift  27.941 / 0.369    27.803 / 0.459    28.805 / 0.116    28.849 / 0.133
test            in   shift  27.567 / 0.517    27.345 / 0.449    28.879 / 0.168    28.901 / 0.121
test            out  shift  28.297 / 0.383    28.178 / 0.619    28.920 / 0.130    28.943 / 0.208
resets          in   shift  27.304 / 0.347    27.153 / 0.177    28.562 / 0.101    28.543 / 0.035
==============  ===  =====  ================  ================  ================  ================

No test port reads negative slack. The worst test input hold is now
``scan_in[11]`` on ``pclk``. The block's reset figures are its recovery
and removal, beside the model's setup and hold. Clock latency from the
views is 1.022 to 1.756 ns on ``core_clk`` and 1.010 to 1.092 ns on
``pclk`` at the slow corner, and 0.445 to 0.767 ns and 0.434 to 0.466 ns
at the fast corner, the same in both modes. The read-back lists what it
can't compare:

.. code-block:: text

   not compared, timed by the block but not at the read-back's boundary: core_rst_n presetn
   not compared: build/signoff/views-check/timing/func/typ_1p20V_25C, since no view is written in that mode and corner
   not compared: build/signoff/views-check/timing/shift/typ_1p20V_25C, since no view is written in that mode and corner

The first line stands in the functional tables only, because the
specification gives the resets no functional budget. Against the release's
whole run, which ``make view-readback`` reads by default, the new views
also pass in both modes, with the test inputs at +3.193 ns setup (slow) and
+0.168 ns hold (fast) at worst. ``make view-readback-fails`` takes
``pready`` out of the fast view of each mode and still fails as planned:

.. code-block:: text

   FAIL port pready: output in the LEF, not in the func fast Liberty
   FAIL view read-back in func mode at the fast corner: 1 failed
   FAIL port pready: output in the LEF, not in the shift fast Liberty
   FAIL view read-back in shift mode at the fast corner: 1 failed

A copy of the views without the slow shift view failed all four
sessions, and a sign-off folder without shift timing failed both shift
sessions.

Own checks on the rebuilt layout
--------------------------------

``make final-timing`` gives +0.349 / +0.196 ns at the slow corner and
+2.542 / +0.086 ns at the fast corner, against +0.227 / +0.186 and
+2.563 / +0.088 for the release. ``make clock-report``, ``make
slice-check``, ``make scan-shift``, ``make equiv`` and ``make
power-sources`` passed. The memory clock lead at the slow corner is now
470 to 649 ps.

Not run
-------

The whole sign-off was not run on the rebuilt layout, so its DRC, LVS,
antenna, IR drop, current density, electrical, clock, power, faults and
record checks stand unchecked. The record check will also see setup move
from +0.125 to +0.271 ns against ``runs/signoff.csv``. ``make
current-density`` was not run, since it reads the whole run's results.
