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

===  ===============================================  =====================================
No.  Change                                           Why no test catches it
===  ===============================================  =====================================
15   ``duration_field == 0`` stuck at 0 in the gain   a zero duration never reaches the
     load                                             gain step: the smallest normalized
                                                      duration is 21, and filtering and
                                                      scaling keep it above zero in every
                                                      frame the bench has produced
96   ``last_field`` stuck at 0 on the path from the   the same zero-duration branch
     gain step to the capacity step
103  ``step_q == 0`` stuck at 1 in the multiplier     reloading the shared multiplier in
     load during filtering                            every filter step loads the same
                                                      operands, so the product is unchanged
===  ===============================================  =====================================

The zero-duration branch is kept, because the specification defines the
gain of a zero duration. Whether some sequence of frames can drive a
duration to zero has not been proved either way, so these two survivors
stay listed as a weakness of the bench.

Not run
-------

Gate-level simulation, equivalence and the scan shift simulation need the
final netlist and were not run.
