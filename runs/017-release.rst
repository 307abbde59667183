Run 017: release 1.0
====================

``make release THREADS=8`` was run at commit 230b460 in a fresh checkout
with an empty build folder. It built the level from the RTL to GDS and the
hand-off views, ran every own check, the whole sign-off with its release
bars, and the checks that read the run's results, in 33 minutes:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 86 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa: 31 passed; not applicable: frozen, rebuilt, levels
   PASS current density: 961650 segments and vias within the limits
   PASS view read-back at the slow corner
   PASS view read-back at the fast corner
   FAIL current density: 15 segments and 0 vias over the limit          (planted, expected)
   FAIL port pready: output in the LEF, not in the fast Liberty          (planted, expected)
   make release exit 0

Nothing is open: ``signoff/pending`` does not exist, and the record check
found the run's main figures within 2% of ``runs/signoff.csv``. All 96
figures of the sign-off's report equal those of run 015 but the bench's
simulation time, so the layout is again that of runs 010 to 016.

=============================  ==================  ==================
Figure                         Run 015             Run 017 (release)
=============================  ==================  ==================
verdict                        SIGNOFF PASS        SIGNOFF PASS, release
setup, hold (ns)               +0.125, +0.040      +0.125, +0.040
cells placed, cell area        106,194, 1.515 mm2  106,194, 1.515 mm2
power, IR drop                 129.7 mW, 0.185%    129.7 mW, 0.185%
DRC, LVS                       0, clean            0, clean
faults                         5 of 5              5 of 5
=============================  ==================  ==================

Boundary figures of the view read-back against the block's own
sign-off figures, functional mode (ns):

==============  ===  ===============  ===============  ===============  ===============
Interface       Dir  Slow, read-back  Slow, block      Fast, read-back  Fast, block
==============  ===  ===============  ===============  ===============  ===============
s_axis\_        in   1.851 / 0.579    1.684 / 0.370    3.284 / 0.201    3.327 / 0.119
m_axis\_ tbl\_  out  1.263 / 0.231    1.013 / 0.442    2.625 / 0.065    2.673 / 0.141
APB             in   4.341 / 0.515    3.794 / 0.435    7.974 / 0.172    8.079 / 0.135
APB             out  8.898 / 0.386    8.747 / 0.491    9.787 / 0.123    9.828 / 0.148
test            in   -1.509 / 0.592   3.174 / 0.429    -0.781 / 0.202   4.598 / 0.121
test            out  4.030 / 0.375    3.868 / 0.605    4.796 / 0.126    4.780 / 0.204
==============  ===  ===============  ===============  ===============  ===============

Each cell gives setup / hold. Clock latency from the Liberty views is 1.021
to 1.747 ns on ``core_clk`` and 1.012 to 1.091 ns on ``pclk`` at the slow
corner, and 0.443 to 0.763 ns and 0.436 to 0.465 ns at the fast corner,
against the block's register arrivals of 1.658 to 1.866 ns and 1.071 to
1.131 ns (slow) and 0.719 to 0.807 ns and 0.440 to 0.491 ns (fast). The
integration notes give the reason for each difference, among them the
``scan_in[11]`` crossing bound that the models leave out.

Not checked
-----------

At a release of over 10,000 cells the sign-off leaves out the kit's extra
DRC rules. They ran in run 015 on the same GDS and passed. The density
rules were not run in either, and the GDS has no metal fill. ``make
floor-proof`` is not part of the release and fails at its floor task
(``runs/014-duration-floor-proof.rst``).
