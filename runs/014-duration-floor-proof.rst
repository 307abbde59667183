Run 014: duration floor on the RTL, formal
===========================================

The duration floor says that every duration of every table is 10 or more.
Run 003: testbench, coverage and mutants on the RTL derives it from the
specification's arithmetic (section Duration floor) and holds the RTL to it
in simulation. This run attempts a proof on the RTL of commit 84a45c1. It
does not close. The divider and the analysis up to the filter are proved,
and the scaling and trim are not, so the floor of the table in force is
still unproved. ``make floor-proof`` therefore fails.

The equivalence checker compares two designs and has no way to check a
property, so the proof uses SBY with Yosys and Yices, two solver processes
at a time (``sby -j 2``).

Method
------

``formal/ungate.py`` elaborates each proof with Yosys. It removes every
clock gate and loads the gated registers from the root clock with the gate's
enable, which is how the cell acts at every rising edge, so the solver sees
one clock. The front end turns some case statements into ROMs (the analysis
engine's group function among them), and a ROM is free state in an
induction step. The script maps every memory back to logic and stops if one
is left. The first induction attempt failed on a ROM of that kind before
this was added.

======================  ===========================  ========================================
Task                    Method                       Claim
======================  ===========================  ========================================
``divider``             k-induction, depth 2         the divider equals a 40-bit restoring
                                                     division (the shadow) bit for bit in
                                                     every cycle, the saturated quotient
                                                     included
``product``             every state, one step        each shadow step keeps
                                                     ``top = whole * denominator + rest``,
                                                     and a start sets it up
``filter``              k-induction, depth 2         analysis control and filter path, below
``floor``               k-induction, depth 2         ``filter`` and a floor of 10 on the table
                                                     in force and on the engine's table from
                                                     the order step on
======================  ===========================  ========================================

The product task checks the step and the start over all states. The shadow
sets its done flag only at a start, so by induction over the cycles every
finished division leaves ``dividend = whole * denominator + rest`` with
``rest < denominator``, and with the divider task the quotient is
``div(a, b)`` saturated at 65535. The analysis proofs take the shadow and
its product as given.

The filter task proves, on ``cfa_analysis`` and ``cfa_table``, that every
normalized duration is at least 21, that every filtered duration lies
between the previous and the normalized duration, and that it is at least 21
or at least the previous duration. A table in force with the floor of 10
therefore gives filtered durations of 10 or more. The strengthening covers
the state encoding, the step counter, the divider being idle outside the
wait states, the scanner sums having settled after the sweep, the level sum
against the bins, the normalization operands, the operands of the shared
multiplier in filter steps 1 and 2 and the magnitude in step 3.

Assumptions
-----------

=====================================  ==============================================
Assumption                             Reason
=====================================  ==============================================
``scan_en`` low                        the floor is a functional property
core reset in the first cycle          as at power-up, and free afterwards
committed filter constants at most     the register file clamps both constants before
32768                                  the commit set takes them
core constants load only on            as in the configuration sync, with its reset
``cfg_take``                           value of 16384
``sweep_valid`` only in the sweep and  the statistics return the engine's reads three
its drain, and never with              cycles late, and the empty flag is registered
``stats_empty``                        from the inputs of those stages
the divider shadow and its product     proved by the divider and product tasks
=====================================  ==============================================

The table is the RTL's own ``cfa_table``. Every other input is free in every
cycle.

Results
-------

===================  ============================  ==================================
Task                 Before                        After (commit of this record)
===================  ============================  ==================================
``divider``          no formal proof               pass, 1 s
``product``          no formal proof               pass, under 1 s
``filter``           no formal proof               pass, 4 min 39 s to 6 min 4 s
``floor``            floor by argument, held by    fails, induction counterexample
                     the testbench                 in 1 s
===================  ============================  ==================================

::

    [divider_divider] summary: successful proof by k-induction.
    [divider_product] DONE (PASS, rc=0)
    [floor_filter] summary: Elapsed clock time [H:MM:SS (secs)]: 0:04:39 (279)
    [floor_filter] summary: successful proof by k-induction.
    [floor_floor] summary: engine_0 (smtbmc yices) returned FAIL for induction
    [floor_floor] summary:   failed assertion floor_proof.\gen_table[0].result_floor ...
    [floor_floor] DONE (UNKNOWN, rc=4)

The filter task took 6 min 4 s in a run from an empty build folder, with
the machine's load near 10. The counterexample to the floor task's induction runs from the longest-field
step through the trim into the order step with durations below 10, in a
state that no invariant yet excludes. ``make floor-proof-fails`` shows the
proved parts failing on bad inputs. With the shadow fed a divisor one too
large, the divider task ends in a counterexample from reset at step 2. With
the clamp on the filter constants removed, the filter task's induction fails
on ``filter_between`` and ``magnitude_loaded``. No bad-input check of the
floor task itself means anything while it fails at 10.

What stopped it
---------------

The scaling needs two kinds of fact that the filter does not. The sums of
the normalized and of the scaled durations must be bounded (65539 and 65538),
which takes the product of a variable quotient and a variable divisor summed
over the seven fields. A field below 21 must also be held against the rise
of the other fields, which shares the rise constant with its own rise and
makes the bound a product of that constant and a sum. Neither was written
into the induction in the time of this run.

Products of two variables were the obstacle throughout. The divider's
product invariant inside the k-induction did not finish in 5 minutes with
Yices or Z3, nor in 2 minutes with the solver restarted for every check. The
same division step as a one-shot query in one width took 0.07 s in Z3, an
accumulation step of the normalized sum 1.4 s in Yices, and the rise-constant
bound for a field below 21 0.6 s in Yices. The divider went through once its
product was moved into a check of a single step, and the same can serve for
the sums and the rise-constant bound. That is the next step.

Mutants
-------

No mutant is settled. Mutants 15 and 96 need a zero duration to be
unreachable at the gain step, which takes the floor through the scaling and
the trim. Mutant 103 was not taken up, although the filter task's operand
invariants hold the multiplier's operands at their next values in filter
steps 1 and 2. The three mutants still survive in the sign-off.

Not run
-------

No proof covers the analysis from the scaling on, the gain and capacity
steps, or the design above the analysis and the table. The configuration
sync and the statistics enter only through the assumptions above.
