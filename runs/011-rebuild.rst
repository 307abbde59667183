Run 011: the whole level rebuilt from an empty build folder
===========================================================

``make signoff THREADS=8`` was run on commit 3a33fbc with an empty
``build/``: synthesis, the flow to GDS, the views, the project's own checks
and the whole sign-off run. The flow reached GDS three and a half minutes
after synthesis began, and the whole command ended after 58 minutes.

.. code-block:: text

   SIGNOFF OPEN ellsworth_cfa (not signed off): 29 passed; open: goals; not applicable: frozen,
   rebuilt, levels, faults

Every figure of the sign-off's report equals run 010's, which was built on
commit c7297b9 with the same RTL, constraints and flow settings: setup
+0.124952 ns and hold +0.039677 ns, 106,194 placed cells, 1.5146 mm2 of
cells, 5,164,944 um of signal wire, 804,523 vias, IR drop 0.179% and power
129.71 mW. The flow repeats exactly at a pinned thread count and seed, so
the committed files alone give the routed layout of the record.

The ``record`` check, which holds the main figures to ``runs/signoff.csv``,
passed, which it could not in run 010 before that file was written.

The sign-off's ``drc`` check noted that the kit's density rules were not
run, which is its default for a block. The block's GDS carries no metal
fill, and the integration notes leave fill and density to the chip.
