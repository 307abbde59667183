Run 037: release 3.0 of both designs
====================================

``make release`` ran for ``ellsworth_cfa`` and ``ellsworth_cfa_x4`` at
commit 9aec594, each in a fresh checkout with an empty build folder and an
empty home folder. Each built its design from the RTL to GDS and views,
ran every own check, the whole sign-off with its release bars against the
record of run 036, and the checks that read its results. Neither had a
``signoff/pending`` file, and no step was done by hand. Synthesis and the
layout ran at the thread counts that are now pinned for each design, the
counts of run 036 (eight for the release, four for the derivative), and
both sign-offs at eight: every make command was given ``THREADS=8``, and
the derivative's logs show its synthesis, flow stages and ECO stage at
four. The derivative's layout and views (``make final views``) were
built in its checkout while the release's ``make release`` ran, and its
own ``make release`` was started in the same checkout once the release's
had ended, so only one sign-off ran at a time.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 307 s
   PASS  clocks       16 of 16 items passed, 492 s
   PASS  drc          3 of 3 items passed, 866 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 81 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa: 31 passed; not applicable: frozen, rebuilt, levels
   make rc=0 elapsed 1496 s

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 447 s
   PASS  drc          3 of 3 items passed, 862 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  clocks       16 of 16 items passed, 884 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 105 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa_x4: 31 passed; not applicable: frozen, rebuilt, levels
   make rc=0 elapsed 1749 s

The release's make target took 25 minutes. The derivative's layout and
views took 5 minutes and its ``make release`` 29 more. The DRC of both
ran the kit's 590 rules, without the extra ones, which run 036 ran (862
rules) on the same layouts without a marker.

Both make targets exited 0. Every own check passed with its failing case,
and so did the count saturation run on the RTL and the final netlist, the
current density, the power breakdown, the view read-back in both modes at
both corners and their planted failures. The lines that the own checks and
their failing cases print are the same as in run 036's record runs, with
``record`` passing in addition, and the release's log also holds the ECO
stage's line, since its layout was built by the same make.

Same layouts as the record
--------------------------

Both runs built the synthesized netlist and the floorplan, placed, clock
tree, global route, routed, ECO and final DEFs of run 036 byte for byte,
and the same Liberty views, LEF abstract, netlist and parasitics. The
final DEFs hash as:

.. code-block:: text

   8d7571d82e7d358f56e8b6c71d458959aa1949062eee5e8a6d1398f5a00ce28c  ellsworth_cfa 6_final.def
   d72eb2bc2f1c36a7e84f3b623b26ed660b88d4c39912abc1e709c3baf2e995a4  ellsworth_cfa_x4 6_final.def

The GDS files differ from run 036's only in the time stamps of the 274
library and cell records: with those zeroed, each pair hashes alike
(f813535a... release, d1be54c7... derivative), while the release's GDS
with one coordinate bit flipped hashes differently (e7dcc50e...). Every
figure in the sign-offs' reports equals run 036's but the RTL simulation's
run time, and the view read-back table and the power breakdown are the
same files. The figures of run 036 are therefore release 3.0's.

Figures
-------

==============================  ====================  ====================
Figure                          Release               Derivative
==============================  ====================  ====================
setup, func, slow (ns)          +0.122                +0.088
setup, shift, slow (ns)         +16.434               +17.037
hold, func, fast (ns)           +0.103                +0.105
hold, shift, fast (ns)          +0.107                +0.105
throughput (pixels per clock)   3                     4
latency, table (cycles)         16, 1,070             16, 1,070
synthesized cells, registers    95,707, 9,582         122,332, 11,418
placed cells, spare cells       109,963, 1,001        140,626, 1,298
standard-cell area              1.556 mm2             1.937 mm2
power on the workload           97.1 mW (goal 110.4)  99.3 mW (goal 112.4)
worst clock slew, typical       56 ps                 67 ps
IR drop                         0.131% (1.58 mV)      0.105% (1.26 mV)
DRC, LVS, antennas              clean                 clean
==============================  ====================  ====================

The verification document gives the slack by mode and corner, and the
integration notes the view read-back's table of both designs.

Runs that did not count
-----------------------

The first pair of release runs, at the same commit, ran in checkouts
outside the work folder, where the sign-off found no specification's
limits beside the checkout to compare the project with. The release's
run gave ``SIGNOFF PASS ellsworth_cfa: 30 passed; not applicable: lock,
frozen, rebuilt, levels``, with the same layouts and figures; since the
lock was not compared, both were run again from checkouts in the work
folder, and the derivative's first run was stopped during its own checks.

Not run or open
---------------

* The kit's extra DRC rules, which the release bars leave out at this
  size. Run 036 ran them on the same layouts.
* The density rules, since the block carries no fill.
* The derivative's Liberty views read back -0.025 ns of hold on
  ``tbl_order[0]`` at the fast corner, against 0.178 ns in the block's
  own sign-off. The read-back check lists it and does not fail on it. The
  verification document (Weaknesses and open items) and the integration
  notes give it.
* The weaknesses in the verification document stand.
