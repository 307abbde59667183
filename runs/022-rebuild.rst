Run 022: the release from an empty build folder
===============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran at commit 3d1cef9 in
a fresh checkout with an empty build folder. The commit holds the fix of
``make signoff``'s verdict check, which now makes the sign-off's output
folder's parent before the run, so that the verdict's log is written in an
empty build folder too (run 021). The target built the release from the RTL
to GDS and views, ran every own check, the whole sign-off and the checks
that read its results, and ended with status 0 after 58 minutes:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 103 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ellsworth_cfa: 30 passed; not applicable: frozen, rebuilt, levels, record

The record written equals run 020's to the byte, and the synthesized
netlist and the final DEF equal run 020's, so every figure of run 020
stands for this run too. The picture is ``runs/020-routed.png``.
