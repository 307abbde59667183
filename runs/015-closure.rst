Run 015: closure under the revised limits
=========================================

The specification's limits now ask for three pixels per cycle, one per
lane at ``LANES`` = 3, and hold the die area at the frozen outline. The
limits were copied, the pending row of the old goal removed, and the level
rebuilt and signed off from an empty build folder in a fresh checkout.

``make signoff THREADS=8`` started at commit 019fb54 on an empty build
folder. It built the level from the RTL to GDS and the views in under five
minutes and passed every own check, but the sign-off refused the run, since
``--release`` and ``--record`` were then passed together:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off's flags became a make variable, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` was run at commit 619de02 on the same build. The
RTL, constraints and flow scripts are the same at both commits, so no stage
was built again. Every own check and the whole sign-off, both modes at
every corner, passed:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 88 s
           note: 2 faults are planted only at a release
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ellsworth_cfa: 30 passed; not applicable: frozen, rebuilt, levels, record

The record written is the committed ``runs/signoff.csv`` to the byte, and
the layout is the one of runs 010 to 012 (``runs/010-routed.png``; the
picture of this run is the same file). The flow took 3 minutes 46 seconds
from synthesis to GDS, and the sign-off run 50 minutes.

=============================  ==================  ==================
Check                          Run 012             Run 015
=============================  ==================  ==================
goals                          open, 2 of 3        pass, 4 of 4
faults                         N/A (none listed)   pass, 5 of 5
verdict                        SIGNOFF OPEN        SIGNOFF PASS
setup, hold (ns)               +0.125, +0.040      +0.125, +0.040
IR drop, power                 0.185%, 129.7 mW    0.185%, 129.7 mW
=============================  ==================  ==================

Slack by mode and corner (ns):

=====  ==========  ==========  ==========  ==========  ==========  ==========
Mode   Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +0.125      +2.082      +2.673      +0.232      +0.146      +0.079
shift  +16.836     +17.821     +18.373     +0.184      +0.081      +0.040
=====  ==========  ==========  ==========  ==========  ==========  ==========

Own checks
----------

``make signoff`` now runs every own check, goes on after a failure, and
fails unless every check passes and the verdict is ``SIGNOFF PASS``. In
this run: model check 6350 passed, the four-state check passed after 9812
core cycles, placed slack within 5% of the period, the floorplan and scan
targets (14 passed), 4546 lane registers in their 48 slices, the memory
leads 0.475 to 0.655 ns at the slow corner with no clock net over 8 loads,
scan shift 13 passed, both netlists equivalent to the RTL, the feed points
matching the layout, 961,650 strap segments and vias within their current
limits, and the views read back at both corners.

Each failing case is now a fault of the sign-off configuration. Five were
planted and caught in this run:

=============================  ==================  ==========================================
Fault                          Check               Printed on the planted copy
=============================  ==================  ==========================================
feed_point_off_crossing        power-sources       FAIL power sources
lane_register_out_of_slice     slice-check         FAIL slice check: 1 of
memory_clock_delayed           clock-report        FAIL lead u_stats.gen_field[0].u_ram.u_macro
scan_chain_cut                 scan-shift          never delivered the marker
table_valid_without_reset      xcheck              XCHECK FAIL
=============================  ==================  ==========================================

The other two, ``supply_current_over_limit`` and ``view_without_pin``,
read the drop analysis and the timing reports of a whole run, so they were
set to be planted at a release only. Run 016 showed that the fault copies
do not carry those results, and both became targets that ``make signoff``
runs after the whole run (``runs/016-release-faults.rst``).

Hold margins
------------

Both thin margins were read on the sign-off's fast-corner reports. The
thinnest, 40 ps in shift mode, is the removal of ``core_rst_n`` at the
first stage of its synchronizer:

.. code-block:: text

   0.7281 ^ gen_lane[0].u_lane.s00_pixel[17]$_DFF_P_/CLK   (reference register)
   0.7281 ^ input external delay
   0.8020 ^ u_core_reset_sync.stage1_q$_DFF_PN0_/RESET_B
   0.7862 ^ u_core_reset_sync.stage1_q$_DFF_PN0_/CLK
   0.0500   clock uncertainty
  -0.0739   library removal time
   0.0397   slack (MET)

The tester's release arrives at the reference register's clock arrival,
since the minimum input delay is zero. The path to the reset pin is one
input buffer (74 ps), and the synchronizer's clock arrives 58 ps after the
reference, so the buffer and the removal time (74 ps) barely cover the
late clock and the 50 ps of uncertainty. ``presetn`` has 69 ps in the same
way. Any skew between the chip's reset drivers and the block's clock beyond
the uncertainty comes straight off the margin, so it does not survive the
chip's boundary variation in general. The integration notes therefore
require the test program to change the resets in test mode only with the
clocks stopped, which the shift procedure does anyway. No layout change was
made, since nothing in the report is a fault of the layout.

The functional margin of 79 ps is inside the block:

.. code-block:: text

   0.7145 ^ u_stats.gen_field[6].write_bin_q[8]$_DFF_P_/CLK
   0.9885 ^ u_stats.gen_field[6].u_ram.u_macro/B_ADDR[8]
   0.6010 ^ u_stats.gen_field[6].u_ram.u_macro/B_CLK
   0.0500   clock uncertainty
  -0.0383   clock reconvergence pessimism
   0.2963   library hold time
   0.0794   slack (MET)

The memory's hold time of 0.296 ns at the fast corner sets it, against a
memory clock that arrives 113 ps before the write-address register's,
which is the early memory clock that the read capture needs. Launch and
capture share the block's tree, so the chip's boundary variation does not
reach this path.

Not checked
-----------

The kit's density rules, which the sign-off leaves out for a block, with
no metal fill in the GDS. The frozen check has nothing to compare, since
the configuration freezes nothing, and no committed view is compared by
the rebuilt check.
