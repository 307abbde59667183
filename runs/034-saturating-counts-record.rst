Run 034: release 2.1's ECO and record runs
==========================================

Release 2.1 makes OVERRUN_COUNT and LENGTH_ERROR_COUNT stop at 0xFFFF as a
metal-only ECO on release 2.0's layouts (``ellsworth_cfa_eco2`` and
``ellsworth_cfa_x4_eco2``). This run covers the stage's development on
both designs, its planted faults, the saturation run, the mutant draws and
the record runs. ``make signoff SIGNOFF_FLAGS=--record`` of each ECO design
ran at commit b3f23f5, with the base and ECO builds of the development
copied into the build folder, so the stages were up to date and the own
checks and the whole sign-off ran on them. It wrote the record in
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 431 s
   PASS  drc          3 of 3 items passed, 2452 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       6 of 6 items passed, 90 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ellsworth_cfa_eco2: 31 passed; not applicable: rebuilt, levels, record
   make rc=0 elapsed 2990 s

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 454 s
   PASS  drc          3 of 3 items passed, 3322 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       6 of 6 items passed, 118 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ellsworth_cfa_x4_eco2: 31 passed; not applicable: rebuilt, levels, record
   make rc=0 elapsed 4187 s

The release ran at eight threads and the derivative at four, as their
release 2.0 runs did. Against release 2.0's record (run 032):

==========================  ================  ================  ================  ================
Figure                      Release 2.0       Release 2.1       Derivative 2.0    Derivative 2.1
==========================  ================  ================  ================  ================
setup, slow, func / shift   +0.243 / +16.721  +0.243 / +16.720  +0.265 / +16.656  +0.265 / +16.656
hold, fast, func / shift    +0.106 / +0.110   +0.107 / +0.108   +0.102 / +0.105   +0.102 / +0.105
power on the workload       97.569 mW         97.583 mW         99.857 mW         99.857 mW
cells added, removed,       n/a               0, 0, 0, 0        n/a               0, 0, 0, 0
moved, resized
nets rerouted               n/a               95                n/a               82
wire length                 5,232,206 um      5,245,999 um      6,343,563 um      6,346,622 um
synthesized cells           96,056            95,713            122,339           122,460
IR drop                     0.120%            0.120%            0.100%            0.100%
==========================  ================  ================  ================  ================

The synthesized cells are those of the patched RTL's netlist, the
sign-off's ``files.synth``; the layouts keep release 2.0's 110,837 and
139,426 placed cells.

Both ran the kit's extra DRC rules, which a release of this size leaves
out, without a marker.

Base check
----------

Before each ECO stage make rebuilt release 2.0 from main and held its
final DEF to run 033's hash (``eco/release_2.0.sha256``). Both rebuilds
matched, the release's at eight threads and the derivative's at four, the
thread counts of their release runs:

.. code-block:: text

   PASS base layout: build/ellsworth_cfa/final/ellsworth_cfa.def is release 2.0's
   PASS base layout: build/ellsworth_cfa_x4/final/ellsworth_cfa_x4.def is release 2.0's

The sign-off's faults check moves one cell of a copy of the base DEF and
sees the check fail (``base_layout_changed``, ``FAIL base layout``).

The stage
---------

The stage took under a minute on each design. It used 41 spares in the
release and 34 in the derivative, with no router violation, antenna or new
limit violation and no instance changed:

.. code-block:: text

   eco2: 41 spares used, 41 new nets, 93 nets changed in all, dont_touch lifted from 41 spares and 18 tie nets
   eco2: net _061682_ has wires moved by the router
   eco2: net u_stats.gen_field\[5\].write_bin_q\[0\] has wires moved by the router
   PASS eco2: 41 spares in use, no instance changed, 93 nets routed on Metal2 to Metal5 without violations, ...

   eco2: tie net spare_ne_low_163 has no load left
   eco2: 34 spares used, 34 new nets, 82 nets changed in all, dont_touch lifted from 34 spares and 14 tie nets
   eco2: func hold 0.082 ns at the fast corner, under the margin of 0.1 ns as before (0.081 ns)
   PASS eco2: 34 spares in use, no instance changed, 82 nets routed on Metal2 to Metal5 without violations, ...

In the release the count registers lie in lane 0's band (x 1164 to 1433
um, y 533 to 635 um), so the mapping took lane 0's spares and those of
channels 1 and 2, and put seven spare buffers on nets that reach over
300 um. One net of 351 um found no free buffer within 40 um of its
driver. The derivative's counts lie in the corner among its spares, and
no net needed a buffer. The derivative's released layout reads 0.081 ns
of hold on ``tbl_order[4]`` in the stage's timing, under the stage's
margin of 0.1 ns, which no metal-only change of the counts can mend. The
stage was changed to let the whole layout's hold stay where it was, while
every new path and every count register's path must meet both margins.
The sign-off reads 0.102 ns there.

Planted faults
--------------

Each was run once on the release and once on the derivative:

* A detector input on a wrong bit (``make wrong-bit-fails``): the
  equivalence proof fails. In the release it names one failing point, the
  input of ``u_table.u_overrun_gate.u_cell``, with the overrun detector's
  first level as the suspects. In the derivative it leaves 16 points
  undecided and proves none.
* A used spare moved by one site in the final DEF (``make
  moved-spare-fails``): the sign-off's frozen check fails on base_layers
  and placement.
* A used spare moved by the stage (``make eco-stage-fails``): the stage
  fails on the moved instance.

.. code-block:: text

   eco2: planted fault: spare_lane0_nand2_03/A takes overrun count bit 8 in place of bit 7
   equiv layout: FAIL (exit 2) in 112.6 s
   failing points 1, listed 1, undecided 0
   failing u_table.u_overrun_gate.u_cell:input / u_table.u_overrun_gate.u_cell:input values [1, 0]

   FAIL  frozen       9 of 11 items passed, 107 s
           fail base_layers: 2 changes: spare_lane0_nor2_08 (sg13g2_nor2_2 gone from 1224.96 778.68 R180), ...
           fail placement: 1 changes: spare_lane0_nor2_08 (was 1224.96 778.68 R180, is 1225.44 778.68 R180)

The stage ran the wrong-bit fault to its end and passed it, as it must,
since only the proof can see the function. The equivalence checker's
verdict on it is inconclusive in both designs rather than a
counterexample: the release's names the one failing point, the
derivative's leaves 16 points undecided, which fails the check all the
same. The derivative's moved-spare fault inside the stage
also shorts the moved cell to its neighbour's pin, so routing and
extraction fail there too.

Saturation run
--------------

``+test=count_saturation`` takes 137,337 cycles. It passed on the patched
RTL of both designs in the simulator (about 5 seconds) and on both ECO
final netlists at gate level (14 and 21 seconds with the build). On
release 2.0's RTL it failed, as it must:

.. code-block:: text

   ERROR count_saturation ...: overrun count after further overruns: OVERRUN_COUNT reads 000000fe, expected 0000ffff
   5 errors in test count_saturation
   BENCH FAIL
   FAIL count saturation on count_saturation_rtl: see build/ellsworth_cfa_eco2/eco/count_saturation_rtl.log

In the sign-off's bench check the twelve released runs took 42 seconds
with the build, the saturation run not among them. In coverage and
mutants it ran as an extra bench.

Mutants
-------

The sign-off's draws on the patched RTL of the release (``make mutants
DESIGN=ellsworth_cfa_eco2 MUTANT_SEED=N``), caught of each draw:

=======  ===========  ==============  ============  =================================
Seed     All          Control         New logic     Caught in the new logic by
=======  ===========  ==============  ============  =================================
default  29 of 30     18 of 20        none          
2        30 of 30     18 of 20        1             ``test=count_saturation``
3        28 of 30     20 of 20        none
4        26 of 30     17 of 20        none
5        28 of 30     18 of 20        1             ``test=count_saturation``
=======  ===========  ==============  ============  =================================

The two mutants in the new logic were ``length_error_count_q[11]``
inverted in the detector (seed 2) and ``&overrun_count_q`` stuck at 0
(seed 5). The survivors of seeds 3, 4 and 5 lie in release 2.0's logic,
which the ECO does not touch, and are listed in the verification
document's weaknesses.

Timing of the new paths
-----------------------

The stage's timing, on the extraction scaled per corner, slack in ns of
setup / hold to each clock gate's enable (functional mode; shift mode
reads the same hold and 32.5 ns more setup):

============  ======  ==============  ==============  ==============  ==============
Design        Count   Slow, gate      Slow, detector  Fast, gate      Fast, detector
============  ======  ==============  ==============  ==============  ==============
release       overr.  4.196 / 1.230   4.196 / 1.971   6.138 / 0.438   6.138 / 0.714
release       length  4.006 / 1.179   4.006 / 2.083   6.052 / 0.424   6.052 / 0.766
derivative    overr.  5.105 / 1.037   5.105 / 1.350   6.457 / 0.362   6.457 / 0.496
derivative    length  5.002 / 1.160   5.002 / 1.445   6.422 / 0.388   6.422 / 0.527
============  ======  ==============  ==============  ==============  ==============

The count registers' own paths gained hold (0.177 to 0.220 ns at the fast
corner for the release's overrun count) and lost setup (3.567 to 3.111 ns
at the slow corner), from the detector's load on their outputs.

.. image:: 034-spares.png
   :width: 600

The release's ECO: used spares red, new nets yellow as routed, the spares
left green (``make eco-picture``). The derivative's, all in the
north-east corner, is ``034-x4-spares.png``.

Not done
--------

* The extra DRC rules ran only in the record runs.
* The wrong-bit fault's proof ended inconclusive with a failing point, not
  with a counterexample trace.
* Seeds 3, 4 and 5 drew survivors in release 2.0's logic; no better test
  was written for them in this release.
