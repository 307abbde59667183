Run 027: the ECO bench's pslverr check, release 1.2 again
==========================================================

The sign-off's mutant draw with ``--seed 2`` on the release ECO had left
one survivor (run 025), ``u_regs.phase_open`` stuck at 1 in the logic of
``error_q``. It raises ``pslverr`` for a cycle after a refused write, and
in idle cycles while ``pwrite`` is high and a commit is pending, where the
interface document did not specify the output. The document now says that
``pslverr`` is low outside the access phase of a refused write (APB), and
the ECO's bench patch holds the output to that in every ``pclk`` cycle,
reset included (commit 5bcc202). The released bench of ``tb/`` is not
changed, so the base designs do not check it.

Bench and mutants
-----------------

At commit 5bcc202 the bench, coverage and mutants of both ECO designs
passed with the bench figures of the record (36,676 and 31,556 cycles,
three and four pixels a cycle, latency 16, table in 1,070 cycles):

=================================  ==============  ================  ==============================
Draw                               All             Control logic     Survivors
=================================  ==============  ================  ==============================
release ECO, ``--seed 2``          30 of 30        20 of 20          none
release ECO, default               29 of 30        18 of 20          15, 96, 103 (analysis engine)
derivative ECO, default            29 of 30        18 of 20          15, 96, 103 (analysis engine)
=================================  ==============  ================  ==============================

One mutant of each draw was proved to change no output and one was set
aside, as the sign-off does. The mutant of ``phase_open`` (106 in the
seed 2 draw) now fails the ``registers`` run:

.. code-block:: text

   ERROR registers cycle 1292 (9693000 ps): pslverr 1 outside the access phase of a write

The default draws' survivors are those of run 025: the gain step's zero
test and two conditions of the analysis engine's sequencer, which the
weaknesses of the verification document cover.

Release runs
------------

``make release THREADS=7`` ran for each ECO design at commit 5bcc202, each
in a fresh checkout with an empty build folder, one after the other. The
release's run took 46 minutes and exited 0:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 523 s
   PASS  mutants      2 of 2 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 1542 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 129 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa_eco1: 32 passed; not applicable: rebuilt, levels

The derivative's run took 57 minutes and exited 0:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 689 s
   PASS  mutants      2 of 2 items passed, 1714 s
   PASS  drc          3 of 3 items passed, 2033 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 182 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa_x4_eco1: 32 passed; not applicable: rebuilt, levels

In each run every own check passed with its failing case, and so did the
current density and the view read-back with their planted failures. The
figures equal runs 025 and 026:

=========================  ==================  ==================
Figure                     Release ECO         Derivative ECO
=========================  ==================  ==================
setup func, slow           +0.263 ns           +0.175 ns
setup shift, slow          +16.857 ns          +17.113 ns
hold func, fast            +0.108 ns           +0.112 ns
hold shift, fast           +0.121 ns           +0.122 ns
power (workload)           129.9 mW            132.2 mW
IR drop                    0.184%              0.151%
cells added, removed       130, 32             131, 35
cells moved, resized       0, 0                0, 0
nets rerouted              342                 345
=========================  ==================  ==================

Each final DEF hashes as the same design's ECO layout built at three
threads on the same machine, so the layouts are those of runs 025 and 026
(``025-placed.png``, ``025-x4-placed.png``).

Setup gap of the ECO stage
--------------------------

The ECO stage reads the release's worst slow-corner setup at +0.147 ns,
where the sign-off reads +0.263 ns on the same path
(``u_analysis.multiplier_q[14]`` to ``product_q[31]``). The path was timed
on the routed ECO layout in sessions of the router's timer and compared
stage by stage with the sign-off's report (``signoff run --only slack``,
42 of 42 passed):

==============================================================  ==========
Session, functional mode at the slow corner                     Setup (ns)
==============================================================  ==========
sign-off                                                        +0.263
ECO stage's loading: both modes and corners, scaled extraction  +0.147
slow functional scene alone, scaled extraction                  +0.147
slow functional scene alone, extraction not scaled              +0.328
slow functional scene alone, the sign-off's parasitics          +0.263
==============================================================  ==========

The clock tree agrees within 4.4 ps, and each of the data path's 33 cells
is 1 to 9 ps slower in the stage (110 ps in all). Its nets carry 184.8 fF
of wire capacitance in the router's extraction and 174.2 fF in the
sign-off's, both scaled by 1.12. Over the whole layout the router's
extraction gives nets under 1 fF 23.5% more capacitance, nets of 1 to 2 fF
14% more and nets over 50 fF 0.9% less. Several scenes in one session and
the scaling are thus not the cause. The stage reads setup about 0.11 ns
pessimistically on paths of short nets, and hold slightly optimistically,
which its allowance covers.

The kit's extra DRC rules
-------------------------

The release bars leave out the kit's extra DRC rules at this size, and no
run had made them on the ECO layouts. ``signoff run --only drc`` without
the release bars ran them on both ECO layouts, built at commits 3d29774
and 3eefad1, whose final DEFs hash as the release runs' above:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3552 s
   ran 862 KLayout rules; markers in build/signoff/eco1-drc/drc
   PASS  drc          3 of 3 items passed, 4467 s
   ran 862 KLayout rules; markers in build/signoff/x4eco1-drc/drc

Neither found a marker, and both held the GDS to the database (no shape
missing, no cell differing).

Not run
-------

The density rules, since the block carries no fill. A first pair of these
DRC runs was stopped partway, to leave the release runs the memory they
need.
