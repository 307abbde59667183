Run 021: the four-lane derivative from an empty build folder to SIGNOFF PASS
============================================================================

``ellsworth_cfa_x4`` is the release's RTL units at ``LANES`` = 4 under a
top derived from the release's (commit 251a111), which is its RTL freeze.
``make outline DESIGN=ellsworth_cfa_x4`` sized the outline at 66% over the
free area, 3:2, and it is fixed from then on:

============  ========================  ================
Item          Size                      Area
============  ========================  ================
Die           2426.88 x 1617.84 um      3,926,303.5 um2
Core          2406.72 x 1595.16 um      3,839,103.5 um2
Free area     core less the memories    2,674,634 um2
              and their 10 um halos
============  ========================  ================

The floorplan holds 1,761,543 um2 of cells, 65.86% of the free area. The
memory band, pairs and pins are the release's. The 238 rows below the
memory band make four lane bands of 59, 60, 59 and 60 rows, and the
north-east corner is 483.5 um wide, against the release's 313.1 um.

Placement
---------

At the release's placement density of 0.64 the middle bands started at
70.3 and 70.5%. The placer reported a minimum feasible density of 0.623,
and the analysis engine in the corner never rose above 64% at any setting
tried, since the lanes' logic stays near the slice columns in their bands.
Two trials against the reason were run first and rejected: the resizes of
timing-driven placement taken back (lane 3 fell to 63.4% while lane 1 rose
to 71.8%), and placement without timing (placed slack -1.819 ns). Lane 0's
columns under the corner stood at the top of its band in a third trial,
which left the middle bands at 70.3%. A target of 0.63, just above the
feasible minimum, spreads the bands evenly. At 0.625 they came to 69.4 to
69.8%, but the placed slack fell from +0.008 to -0.379 ns, past the
placed limit of -0.375 ns.

=========  ===========  ===========  ===========
Region     0.64         0.63         limit
=========  ===========  ===========  ===========
lane 0     69.8%        69.6%        70%
lane 1     70.5%        69.9%        70%
lane 2     70.3%        69.8%        70%
lane 3     68.9%        69.0%        70%
corner     63.8%        63.6%
=========  ===========  ===========  ===========

The placed picture is ``runs/021-placed.png`` and the routed one
``runs/021-routed.png``.

Sign-off
--------

``make signoff-x4 THREADS=8 SIGNOFF_FLAGS=--record`` ran at commit f0a2216
in a fresh checkout with an empty build folder. It built the derivative
from the RTL to GDS and views, ran every own check and the whole sign-off,
both modes at every corner, and wrote the derivative's rows of the record:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 125 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ellsworth_cfa_x4: 30 passed; not applicable: frozen, rebuilt, levels, record
   tee: build/signoff/ellsworth_cfa_x4.log: No such file or directory
   FAIL sign-off: the verdict is not SIGNOFF PASS

The make target ended with status 2 after 65 minutes, on its own verdict
check alone. The log that the check reads lies beside the sign-off's output
folder, whose parent did not exist yet in the empty build folder, so the
log was never written. ``make signoff`` now makes that folder first (commit
3d1cef9), and the release's run 022 passed through it from an empty build
folder. Every
own check passed, with their failing cases, and so did the checks that
read the run's results: current density, the view read-back in both modes
at both corners, and their planted failures.

The ECO added 229 hold buffers. The shift-mode removal of ``core_rst_n``,
0.049 ns in the flow's reading before the stage, is 0.164 ns at the
sign-off.

Slack by mode and corner (ns):

=====  ==========  ==========  ==========  ==========  ==========  ==========
Mode   Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +0.175      +2.421      +3.077      +0.283      +0.186      +0.095
shift  +17.117     +18.018     +18.504     +0.321      +0.186      +0.095
=====  ==========  ==========  ==========  ==========  ==========  ==========

Worst paths:

=====  =====  ===============================================================
Mode   Check  Path
=====  =====  ===============================================================
func   setup  ``gen_lane[0].u_lane.s00_pixel[15]`` to
              ``gen_lane[0].u_lane.s01_product[4][24]``, slow corner
func   hold   ``gen_lane[0].u_lane.busy_q`` to ``gen_lane[0].u_lane.cap_copy[63]``,
              fast corner
shift  setup  ``scan_lockup_0`` to ``u_regs.commit_set_q[97]``, slow corner
shift  hold   ``gen_lane[0].u_lane.busy_q`` to ``gen_lane[0].u_lane.cap_copy[63]``,
              fast corner
=====  =====  ===============================================================

The derivative beside the release (run 020):

=============================  ==================  ==================
Figure                         Release, run 020    Derivative, run 021
=============================  ==================  ==================
throughput (pixels per clock)  3                   4
latency, table ready (cycles)  16, 1,070           16, 1,070
synthesized cells              94,809              122,105
placed cells                   106,387             135,564
registers                      9,337               11,173
standard-cell area             1.520 mm2           1.885 mm2
die                            2256.48 x 1504.44   2426.88 x 1617.84
setup, slow (ns)               +0.271              +0.175
hold, fast (ns)                +0.108              +0.095
lane bands at placement        68.8 to 69.8%       69.0 to 69.9%
memory clock lead, slow        469 to 650 ps       456 to 600 ps
farthest tap, slow             5.004 ns, 568 um    4.324 ns, 865 um
IR drop                        0.184%              0.151%
strap and via current          24.4% at most       16.3% at most
power                          129.9 mW            132.1 mW
coverage, lines / branches     99.3 / 97.5%        99.3 / 97.5%
mutants                        29 of 30, 18 of 20  29 of 30, 18 of 20
DRC, LVS, antennas             clean               clean
=============================  ==================  ==================

The sign-off reads up to 35 ps less hold than the flow's extraction on the
derivative, against up to 25 ps on the release, so three endpoints that
the flow reads at 0.129 ns or more after the ECO stand at 0.095 to
0.099 ns at the sign-off, under the 0.1 ns margin that the stage aims at.
Hold is met at every corner.

Not run: ``make release`` of the derivative, which follows once its
outline is a goal of its limits; the kit's density rules; a typical-corner
view.
