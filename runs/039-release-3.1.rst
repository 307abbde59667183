Run 039: release 3.1 of both designs
====================================

``make release`` ran for ``ellsworth_cfa`` and ``ellsworth_cfa_x4`` at
commit 6eb7cce, each in a fresh checkout in the work folder with an empty
build folder and an empty home folder. Each built its design from the RTL
to GDS and views, ran every own check, the whole sign-off with its release
bars against the record of run 038, and the checks that read its results.
Neither had a ``signoff/pending`` file, and no step was done by hand.
Every make command was given ``THREADS=8``, and synthesis and the layout
ran at the counts pinned for each design (eight for the release, four for
the derivative). The derivative's layout and views (``make final views``)
were built in its checkout while the release's ``make release`` ran, and
its own ``make release`` was started in the same checkout once the
release's had ended, so only one sign-off ran at a time.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 310 s
   PASS  drc          3 of 3 items passed, 634 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  clocks       16 of 16 items passed, 653 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 74 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa: 31 passed; not applicable: frozen, rebuilt, levels
   make rc=0 elapsed 1555 s

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 378 s
   PASS  clocks       16 of 16 items passed, 560 s
   PASS  drc          3 of 3 items passed, 925 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 95 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa_x4: 31 passed; not applicable: frozen, rebuilt, levels
   make rc=0 elapsed 1518 s

The release's make target took 26 minutes. The derivative's layout and
views took 5 minutes and its ``make release`` 25 more. The DRC of both
ran the kit's rules without the extra ones, which run 038 ran (862 rules)
on the same layouts without a marker.

Both make targets exited 0. Every own check passed with its failing case,
the handshake bench and its planted fault, the count saturation run on
the RTL and the final netlist, the current density, the power breakdown
and the view read-back in both modes at both corners among them. Each log
holds 13 ``FAIL`` lines, every one from a planted failing case (floorplan
targets, ECO stage, current density, view read-back, power breakdown).

Same layouts as the record
--------------------------

Both checkouts built run 038's synthesized netlists, the DEFs of every
stage from the floorplan to the final one, the LEF, netlist, Liberty and
parasitics views, the read-back table and the power breakdown byte for
byte. The GDS files are equal once the time stamps of their library and
cell records are zeroed (275 and 274 records). So every figure of run 038
is release 3.1's.

Open
----

The release bars leave out the kit's extra DRC rules at this size; run
038 ran them on the same layouts.
