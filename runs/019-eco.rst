Run 019: hold ECO on the routed layout
======================================

The release's thinnest margins were at the fast corner (run 015): 40 ps
in shift mode on the removal of ``core_rst_n`` at
``u_core_reset_sync.stage1_q``, 69 ps on ``presetn`` at its synchronizer,
and 79 ps in functional mode from ``u_stats.gen_field[6].write_bin_q[8]``
to ``B_ADDR[8]`` of its memory. The shift margins rested on the test
program changing the resets with the clocks stopped.

Cause
-----

The flow repairs hold to 0.1 ns after the clock tree and again on the
global routes, in functional mode and on estimates of the wires. Shift
mode is never repaired, and there the resets
are clocked inputs with a minimum delay of zero that reach the
synchronizers through one input buffer, while the synchronizers' clock
arrives 58 ps after the reference register. The functional paths into the
memories were repaired to 0.1 ns on those estimates, and the routed wires
and the sign-off's extraction left 79 ps.

Fix
---

``make eco`` is a stage between detailed routing and the finish. It reads
``5_route.odb``, times both modes as modes of their own with a fast and a
slow scene each, and repairs hold in one call over all four scenes, which
guards setup at the slow corner. The constraints of each mode are read
while only the fast scenes exist, so that the port budgets count from the
fast corner's mean arrival as in the sign-off. The fillers are taken out,
new and resized cells are legalized with every other cell locked, the
wires of the nets on changed cells are taken up, the touched nets are
routed globally and in detail again, the rows are filled and the supplies
connected. The stage writes ``5_4_eco.odb``, which the finish and the GDS
read in place of the routed database.

The flow's extraction reads more hold than the sign-off's at the fast
corner. On the released layout the gap was up to 25 ps on the paths that
the sign-off put under 0.1 ns (``u_stats.gen_field[5].u_ram.u_macro/
B_ADDR[5]``, 0.124 ns against 0.099 ns) and up to 40 ps elsewhere. The
repair therefore aims 30 ps past ``HOLD_SLACK_MARGIN``, at 0.13 ns, and
the stage fails if either mode ends under 0.1 ns at the fast corner, if
setup at the slow corner ends worse than before, or if routing or
antenna violations are left. The router's own hold repair also pads ends
that already meet the aim: at 0.13 ns it put in 2,800 buffers, and held to
the ends that miss (the tools' hook) it put in 172.

.. code-block:: text

   eco before func  fast hold   0.088 m_axis_tvalid
   eco before shift fast hold   0.046 u_core_reset_sync.stage1_q$_DFF_PN0_/RESET_B
   [INFO RSZ-0046] Found 174 endpoints with hold violations.
   [INFO RSZ-0132] Resized 5 instances.
   [INFO RSZ-0032] Inserted 172 hold buffers.
   eco: 177 cells added or resized
   eco: 347 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   eco after  func  fast hold   0.130 u_stats.gen_field[4].near_count_q[29]$_DFF_P_/SCD
   eco after  shift fast hold   0.130 u_stats.gen_field[4].near_count_q[29]$_DFF_P_/SCD
   PASS eco: hold 0.13 ns aimed, at least 0.1 ns in both modes at the fast corner, setup held at the slow one

``make eco-fails`` runs the stage with its repair aimed at 0.03 ns, and it
fails as it must:

.. code-block:: text

   FAIL eco: func hold 0.088 ns at the fast corner, under the margin of 0.1 ns
   FAIL eco: shift hold 0.046 ns at the fast corner, under the margin of 0.1 ns

Results
-------

``make eco THREADS=3`` and ``make final THREADS=3 NUM_CORES=3`` were run
at commit 230d14c on a copy of the release's build folder, and then
``signoff run signoff/ellsworth_cfa.toml -j 3 --only
slack,corners,electrical,routing,antenna,drc,lvs --out
build/signoff/eco-check``. The stage took 30 s, the finish with the GDS
45 s and the sign-off run 64 minutes, most of it in drc. Run twice, the
stage wrote the same DEF to the byte, and the finish the same final DEF.

.. code-block:: text

   figures: wire_length_um=5.1668e+06 period_ns=7.501 setup_slack_ns=0.12495 hold_slack_ns=0.11156
   SIGNOFF PARTIAL ellsworth_cfa (not signed off): 7 passed; not run: lock, design, bench, coverage, mutants,
   gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, power, ir, parasitics, clocks,
   sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

=====================  =======================  =======================
Item                   Release (run 015)        Run 019
=====================  =======================  =======================
cells                  106,201                  106,373 (172 buffers)
resized cells          n/a                      5
cells moved            n/a                      1 (resized)
filler cells           80,289                   80,199
standard-cell area     1.515 mm2                1.516 mm2
nets routed again      n/a                      347
slack                  pass                     pass, 42 of 42
corners                pass                     pass, 12 of 12
electrical             pass                     pass, 19 of 19
routing                pass                     pass, 6 of 6
antenna                pass                     pass, 1 of 1
drc                    pass                     pass, 3 of 3
lvs                    pass                     pass, 10 of 10
=====================  =======================  =======================

The new cells are 167 ``sg13g2_buf_1``, 2 ``sg13g2_buf_2``, one
``sg13g2_buf_4`` and two delay cells. ``core_rst_n`` got a buffer ahead of
its input buffer. The resized cells are three delay cells of the flow's
earlier hold repairs made slower, one of their buffers turned into a delay
cell and the buffer of ``scan_in[1]`` made smaller.

Sign-off slack by mode and corner in ns:

=====  ======  ===================  ===================  ===================
Mode   Check   Slow                 Typical              Fast
=====  ======  ===================  ===================  ===================
func   setup   +0.125, +0.125       +2.082, +2.082       +2.673, +2.673
func   hold    +0.232, +0.318       +0.146, +0.193       +0.079, +0.112
shift  setup   +16.836, +16.836     +17.821, +17.821     +18.373, +18.373
shift  hold    +0.184, +0.329       +0.081, +0.207       +0.040, +0.116
=====  ======  ===================  ===================  ===================

Each cell gives the release's figure, then this run's. The removal margins
at the fast corner in shift mode are now 0.153 ns for ``core_rst_n`` and
0.146 ns for ``presetn``.

Not checked
-----------

The whole sign-off was not run, so rtl, equiv, gatesim, structure,
crossings, clocks, sdc, constrained, placement, grid, ir, power and the
record are open, and ``runs/signoff.csv`` and the figures of the README
and the integration notes still give the release's layout. No own check
(slice check, clock report, scan shift, equivalence, feed points, current
density, views and their read-back) was run on this layout. The
four-lane derivative has no routed layout yet, so the stage was only
resolved for it (``make -n eco DESIGN=ellsworth_cfa_x4`` on a merge with
the derivative's Makefile), not run. The router warned that a neighbour
switching could move ``test_mode`` by 0.69 of the supply ahead of the
reset multiplexers (RSZ-9971). It gave the same warning on the released
layout in the run of ``make eco-fails``, which changed nothing, and no
check of the sign-off judges it. The setup guard compares slack to the
picosecond, and that run, with no cell changed, read shift setup at the
fast corner 1 ps lower after the fill was placed again. The
test program's rule on the resets in the integration notes stands until a
whole sign-off run of this layout.
