Run 016: first release run, two faults that the faults check could not take
============================================================================

``make release THREADS=8`` (the whole sign-off with its release bars) was
run at commit b12925c in a fresh checkout with an empty build folder. The
flow, the own checks and 30 of the sign-off's checks passed with every
figure of run 015, and the record check compared them with
``runs/signoff.csv``. The faults check failed:

.. code-block:: text

   ERROR faults       5 of 7 items passed, 93 s
           error supply_current_over_limit: the command fails without the fault: make[2]: *** [Makefile:223:
           current-density] Error 1
           error view_without_pin: the command fails without the fault: ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ellsworth_cfa (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt,
   levels

Both faults were planted only at a release, because their checks read the
results of a whole run: the current density reads the drop analysis
(``ir/*.current.csv``) and the view read-back the timing facts
(``timing/func/*/sta.tsv``). The copies that the faults check makes do not
carry the results of the run that is going on, although both files were
listed in ``needs``, so the check ran without its input on the clean copy:

.. code-block:: text

   FAIL current density: cannot read build/signoff/ellsworth_cfa/ir/VDD.current.csv: No such file or directory
   FAIL sign-off: build/signoff/ellsworth_cfa/timing/func/slow_1p08V_125C/sta.tsv unreadable

The two failing cases were taken out of the sign-off configuration and
made targets that ``make signoff`` runs after the whole run, on copies of
its results: ``make current-density-fails`` scales the VDD currents by 8
and must see ``FAIL current density: 15 segments and 0 vias over the
limit``, and ``make view-readback-fails`` reads the views with a fast
Liberty that lacks ``pready`` and must see ``FAIL port pready: output in
the LEF, not in the fast Liberty``. The other five faults stay in the
sign-off configuration. Both targets were seen to give those lines on the
results of the run 015 layout.

==============================  =======================  =======================
Item                            Run 016                  After
==============================  =======================  =======================
faults in the configuration     7 (2 at a release only)  5
faults check                    error, 5 of 7            5 of 5 expected
failing cases after the run     none                     2, run by make signoff
==============================  =======================  =======================
