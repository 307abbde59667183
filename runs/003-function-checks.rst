Run 003: testbench, coverage and mutants on the RTL
===================================================

The sign-off's function checks were run on the RTL of commit e2555c5:
``lock``, ``design`` and ``bench`` in one run, ``mutants`` and ``coverage``
in another, each with its own output folder.

=========  =======  ======================================================
Check      Verdict  Figures
=========  =======  ======================================================
bench      pass     12 of 12 runs; 3 pixels per cycle, latency 16,
                    table 1,070 cycles after the last active pixel
coverage   pass     lines 99.29% (841 of 847), branches 97.5% (390 of 400)
mutants    pass     29 of 30 caught over all modules, 18 of 20 in control
                    logic (bars 85% and 70%)
=========  =======  ======================================================

How the bench got there
-----------------------

The first runs failed on three faults, none of them in the arithmetic.

* Every register behind a closed clock gate kept its start value through
  the first reset, because a two-state simulator starts the reset
  synchronizer at zero and the asynchronous reset then never falls. The
  bench now releases both resets, asserts them, and only then starts, and
  it asserts them before the first clock edge so that a random start state
  is cleared too.
* The APB outputs are registered at the end of the setup phase, so an
  access under way when the APB reset ends gets one wait state. The
  interface now states this, and the bench allows it only in that window.
* The mutation flow's reading of the RTL gave a wrong order on every table,
  from the order register's variable part-select. Each slot now has its own
  compare (commit 6beeac5).

Under the coverage build's scheduling, a core reset asserted exactly on the
bench's sampling edge was judged in that same instant, before the reset had
acted. The bench no longer judges outputs at the instant of assertion.

Surviving mutants
-----------------

The three survivors were taken up again on the RTL of commit 1bf8152 (the
frozen RTL). None of them can change an output, so no test can catch them.
The testbench now checks the bound that makes the first two unreachable.

===  ===============================================  ==========================================
No.  Change                                           Finding
===  ===============================================  ==========================================
15   ``duration_field == 0`` stuck at 0 in the gain   unreachable: no duration falls below 10,
     load (``cfa_analysis.sv:565``)                   so the gain step never sees a zero
96   ``last_field`` stuck at 0 as the condition of    unreachable, on the same zero-duration
     ``state_next = CAP`` (``cfa_analysis.sv:246``)   branch of the gain step
103  ``step_q == 0`` stuck at 1 in the multiplier     no effect: the extra loads in filter steps
     load (``cfa_analysis.sv:362``)                   1 to 3 write the values already held
===  ===============================================  ==========================================

Duration floor
~~~~~~~~~~~~~~

Every duration of every table is 10 or more. The bound follows from the
arithmetic of the specification's Analysis section and holds for any
registers and any sequence of frames:

* A level lies between 8 and 4096, so a normalized duration is at least
  ``div(8 * 65536, 8 + 6 * 4096) = 21``, and the seven sum to at most 65539
  (seven roundings of at most one half).
* The register file clamps both filter constants to 32768, so a filtered
  duration lies between the previous and the normalized one. A falling
  field adds nothing to the filtered sum beyond its previous duration, and
  a rising one adds at most ``k (n - prev) / 32768 + 1/2`` for the rise
  constant k.
* The table in force sums to at most 65535, and the reset table holds 9362
  in every field.

For a field that held p, with its own filtered duration F, the filtered sum
is therefore at most ``F + 65535 - p + floor(k (65539 - n) / 32768) + 3``.
At p of 21 or more the field keeps F of 21 or more, the sum stays at most
``F - p + 131056``, and scaling leaves at least ``div(21 * 65535, 131056) =
11``. Below 21 the field can only rise, and the smallest result comes with
n = 21. Trying every rise constant from 0 to 32768 at each p from 10 to 20
gives nothing below 10. The trim after scaling takes at most 3 from the
longest field, which then holds more than 9000. A table with every duration
at 10 or more therefore gives another such table.

The testbench carries the bound in two checks. The saturation run repeats
the enumeration (``floor_after_analysis``) and fails if it no longer closes
at ``DURATION_FLOOR``, and every run fails on a swapped table with a
duration below the floor. Each check was seen to fail once on a bad input.
With the floor raised to 11 the saturation run reported ``an analysis can
take a duration of 11 down to 10``. With the table check raised to 22 it
reported ``duration of field 6 is 21`` at cycles 1804 and 2945.

The saturation run now also starves white for eleven frames. Red alone
takes the table with both constants at 1.0. Then, five times over, the
other fields rise at 1.0 against red held by a fall constant of 0, and red
takes the time back with a rise constant of 0. White falls through 127, 64,
43, 32, 26 and 22 while scaling shares out the excess, and every table
matches the model. The shortest duration of any run is 21, which the first
saturation frames reach as a normalized duration. A short random and beam
search over level patterns and filter constants, on the specification's
arithmetic, found no sequence that goes below 21. The floor of 10 is what is proved.

Filter operand reload
~~~~~~~~~~~~~~~~~~~~~

In a filter step the shared multiplier takes the rise or fall constant and
the distance between the normalized and the previous duration of the
current field. The mutant loads these operands again in steps 1 to 3, and
the product once more after each of those loads. None of the operands can
change within the step:

* ``field_q`` advances only at step 3.
* The divider starts only in the normalize, scale, gain and capacity
  states, and the filter step is entered only once the divider is idle, so
  ``quotient`` holds.
* ``prev_duration`` is the table in force, which loads only on
  ``table_taken``, and that needs the engine in its ready state.
* ``rise`` and ``fall`` come from the core's configuration, which loads
  only on ``cfg_take``, and that needs the engine idle.

A core reset returns the engine to its clear pass together with the table
and the configuration. Every extra operand load therefore writes the value
the registers hold, and every extra product load writes the product that
``product_q`` has held since the end of step 1. Only ``multiply_valid_q``
differs, and it drives nothing but the product's clock gate. With
``scan_en`` high every clock gate is open, so ``multiply_load`` decides no
load in either design. The sign-off's
proof cuts the divider and the table out of the analysis module, which
makes ``quotient`` and ``prev_duration`` free inputs, so it cannot decide
this mutant.

Mutant verdicts
~~~~~~~~~~~~~~~

``mutants/mutants.csv`` of the sign-off's ``mutants`` check, before and
after the testbench change (same draw, seed unchanged):

=========  ==========================  ==========================
Mutant     Before (commit 3a33fbc)     After (commit f638d23)
=========  ==========================  ==========================
15         survived                    survived
96         survived                    survived
103        survived                    survived
all        29 of 30 caught, 1 proved   29 of 30 caught, 1 proved
           equivalent                  equivalent
control    18 of 20 caught, 1 set      18 of 20 caught, 1 set
           aside                       aside
=========  ==========================  ==========================

The verdicts cannot move, since the three mutants change no output. The
sign-off still lists them as survivors::

    survivor 15 (all): rtl/cfa_analysis.sv:565: 'duration_field == 16'd0' stuck at 0 ...
    survivor 96 (control): rtl/cfa_analysis.sv:246: u_analysis.last_field stuck at 0 ...
    survivor 103 (control): rtl/cfa_analysis.sv:362: 'step_q == 2'd0' stuck at 1 ...

===============  ==========================  ==========================
Figure           Before (commit 3a33fbc)     After (commit f638d23)
===============  ==========================  ==========================
bench            12 of 12 runs pass          12 of 12 runs pass
simulation time  11.8 s over all runs        14.9 s over all runs
workload run     36,676 cycles, table        36,676 cycles, table
                 1,070 cycles, latency 16    1,070 cycles, latency 16
lines            99.30% (850 of 856)         99.30% (850 of 856)
branches         97.52% (394 of 404)         97.52% (394 of 404)
===============  ==========================  ==========================

The saturation run grew from 0.28 s to 0.53 s. The reset sweep (8 to 10 s)
still takes most of the bench's time, and the times vary with the load on
the machine. The uncovered lines are still the gain step's zero-duration
branch and the same six points as before the change.

Not run
-------

Gate-level simulation, equivalence and the scan shift simulation need the
final netlist and were not run.

The reload argument for mutant 103 rests on reading the RTL. A formal
proof of the operand hold in the analysis module, with the top's holds on
the configuration and the table as assumptions, was tried with SBY and did
not close: induction failed on unreachable states, and it was not pursued.
No formal proof covers the duration floor in the RTL either. The floor is
proved on the specification's arithmetic, and the RTL is held to it by the
model comparison of every table in the bench.
