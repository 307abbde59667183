Run 026: release 1.2 of both designs
====================================

``make release THREADS=7`` ran for ``ellsworth_cfa_eco1`` and
``ellsworth_cfa_x4_eco1`` at commit c84c2e3, side by side, each in a fresh
checkout with an empty build folder. Each rebuilt its base design from the
frozen sources to release 1.1's final DEF (``make base-release-match``),
the ECO on it, the views, every own check, the whole sign-off with its
release bars against the record of run 025, and the checks that read its
results. Neither had a ``signoff/pending`` file, and no step was done by
hand.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 780 s
   PASS  drc          3 of 3 items passed, 1389 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 127 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa_eco1: 32 passed; not applicable: rebuilt, levels

The release's make target exited 0 after 49 minutes. Every own check
passed with its failing case, and so did the current density, the view
read-back in both modes at both corners and their planted failures. Its
figures equal run 025's: setup +0.263 ns (func) and +16.857 ns (shift) at
the slow corner, hold +0.108 and +0.121 ns at the fast corner, 129.9 mW
and 0.184% of IR drop, 130 cells added, 32 removed, none moved or resized
and 342 nets rerouted.

The derivative's first release run stopped in its sign-off: the memory
limit of 23 GB that its run had been given beside the release's killed the
sign-off command once DRC, power and the rtl check ran together at seven
threads (the shell reported ``Killed``), and the two checks that
read the run's results then failed for want of them. No check had failed.
The run was made again from a fresh checkout and an empty build folder at
the same commit, with 38 GB, and peaked at 33 GB:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 692 s
   PASS  drc          3 of 3 items passed, 1517 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 209 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa_x4_eco1: 32 passed; not applicable: rebuilt, levels

Its make target exited 0 after 60 minutes, with every own check, the
current density, the view read-back and their failing cases passing. Its
figures equal run 025's: setup +0.175 ns (func) and +17.113 ns (shift),
hold +0.112 and +0.122 ns, 132.2 mW and 0.151% of IR drop, 131 cells
added, 35 removed, none moved or resized and 345 nets rerouted.

Not run
-------

The kit's extra DRC rules, which the release bars leave out at this size
("the kit's extra rules were not run: this is a release of over 10,000
cells"), and its density rules, since the block carries no fill.
