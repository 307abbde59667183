Run 025: the table hold ECO
===========================

The table hold was added to both designs as a functional ECO on their
release 1.1 layouts (``make eco DESIGN=ellsworth_cfa_eco1`` and
``ellsworth_cfa_x4_eco1``). The released RTL, model, benches, constraints
and flow were not edited: the ECO's changes are patches in ``eco/``, and
its stage, ``eco/table_hold.tcl``, works on the base design's final
database as make rebuilds it. The rebuilt base DEFs hash as run 023's
(``make base-release-match``), which run 024 rebuilt byte for byte.

ECO points
----------

Equivalence of the base design's synthesized netlist with the patched
RTL's found one data point that differs, ``u_regs.error_q`` (a write to
0x06C is no longer refused), and three registers without partner, the new
flops. It also reported "6 points rest on registers without partner and
were not compared in full" (the release, with three lanes). Tracing
forward from the new registers in the patched netlist named them:

.. code-block:: text

   eco cones: 3 new registers, 7 changed points, 122 gates, 58 boundary nets
   eco cones: point gen_lane[0].u_lane.u_gate_table.u_cell/GATE
   eco cones: point gen_lane[1].u_lane.u_gate_table.u_cell/GATE
   eco cones: point gen_lane[2].u_lane.u_gate_table.u_cell/GATE
   eco cones: point u_regs.error_q$_DFF_PP0_/D
   eco cones: point u_regs.rdata_q[0]$_DFF_PP0_/D
   eco cones: point u_table.tbl_valid_q$_DFF_PP0_/D
   eco cones: point u_table.u_table_gate.u_cell/GATE

The clock-gate enables of the table and of every lane are among them
(design review, finding 39), and the derivative has one more lane gate:
8 points and 118 gates.

.. image:: 025-placed.png
   :width: 600

The release's ECO, new gates red, new scan flops yellow and removed gates
blue (``make eco-picture``). The derivative's is ``025-x4-placed.png``.

Development
-----------

The first stage runs failed in ways that the stage and its checks now
cover:

* The scan enable tree's nets are dont_touch in the database, and
  connecting a new flop to one stopped the stage (ODB-0373). Each change
  now lifts the mark for itself alone.
* The chain tracer stopped at the hold ECO's delay cells and at inverter
  pairs on the scan links. The stage follows both, and so does the patched
  copy of the floorplan and scan target check, whose released tracer
  fails on any final layout for the same reason (it reads the placed DEF
  in the base designs).
* Restored fill overlapped new cells 85 times (DPL-0033), because the
  fill was put back by its origin where the overlap test used cell
  boxes, and filler written into the gaps took the names of covered
  fillers, so that 24 start cells seemed resized. Fill now goes back by
  its box, and new filler takes the ECO's prefix.
* On the first layouts the sign-off failed electrical (two clock leaves
  at 9 loads, over Liberty's fanout limit of 8), parasitics (6 nets with
  partial parasitics) and power and IR (``net u_regs.commit_set_q\[300\]$_DFF_P_
  not found``). The new flop had been created without the database's
  escapes of bus brackets, and both new flops had joined full leaves. New
  flops now keep the escapes and move to the nearest net of their clock
  tree with room, a leaf before a branch.
* After routing, a second read of the scaled parasitics under the same
  names left the scenes on the nominal ones (fast hold read 0.127 ns, not
  0.113 ns). The scaled copies are now read for each scene by name.

Report-only pass and repair
---------------------------

``make eco-report`` ran the stage on the patched, unrepaired layouts and
wrote the frozen tables and bounds before the repair ran. The repair is
held to the new and changed nets (dont_touch on every other net and every
start cell).

====================================  ==========  ==========
Figure                                Release     Derivative
====================================  ==========  ==========
cells copied from the patched         125         121
netlist
of them new scan flops                3           3
endpoints in the fan-out of new       1,021       1,034
and changed nets
hold checks under the aim             0           0
(0.111 ns) before repair,
report-only pass
hold buffers inserted                 0           0
repair buffers (slew, fanout,         5           10
capacitance)
cells added (bound)                   130 (130)   131 (131)
cells removed (bound)                 32 (32)     35 (35)
cells moved, resized                  0, 0        0, 0
nets rerouted (sign-off)              342         345
====================================  ==========  ==========

The report-only pass found no hold check under the aim, so the repair
inserted no hold buffer. Its design repair buffered 5 and 10 nets of the
new logic for fanout, capacitance and, on the derivative, slew, and sized
4 of the derivative's new cells. The bound counts these buffers with the
patch, since the report-only pass called for them as well. The real runs gave the report-only pass's cells exactly
(``make frozen-table``).

Record runs
-----------

``make signoff THREADS=7`` ran for each ECO design at commit 133fa1f, side
by side, each in a fresh checkout with an empty build folder, with
``SIGNOFF_FLAGS="--record --only ..."`` naming every check but DRC and
LVS, so that the record was written in 43 and 52 minutes instead of the
70 that the kit's extra DRC rules take on the derivative alone. Each built
its base design from the frozen sources to release 1.1's final DEF, the ECO
on it, the views, every own check and the checks that read the run's
results, all of which passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 391 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 156 s
   SIGNOFF PARTIAL ellsworth_cfa_eco1 (not signed off): 29 passed; not applicable: rebuilt, levels, record; not run: drc, lvs

   PASS  frozen       6 of 6 items passed, 522 s
   PASS  faults       6 of 6 items passed, 188 s
   SIGNOFF PARTIAL ellsworth_cfa_x4_eco1 (not signed off): 29 passed; not applicable: rebuilt, levels, record; not run: drc, lvs

The ECO's final DEF of each run equals that of the development build,
which ran at five threads. The record's rows of both ECO designs were
committed in c84c2e3. The frozen table's planted fault (one removed cell
left out) was added after these runs, and the faults check took it with
the ECO's other new faults on the development build (6 of 7, the seventh
failing only because that build had no scan shift netlist).

=====================  ======================  ======================  ======================  ======================
Figure                 Release 1.1 (run 024)   Release ECO             Derivative 1.1          Derivative ECO
=====================  ======================  ======================  ======================  ======================
setup func, slow       +0.271 ns               +0.263 ns               +0.175 ns               +0.175 ns
setup shift, slow      +16.845 ns              +16.857 ns              +17.117 ns              +17.113 ns
hold func, fast        +0.108 ns               +0.108 ns               +0.112 ns               +0.112 ns
hold shift, fast       +0.121 ns               +0.121 ns               +0.130 ns               +0.122 ns
power (workload)       129.9 mW                129.9 mW                132.1 mW                132.2 mW
IR drop                0.184%                  0.184%                  0.151%                  0.151%
cells placed           106,430                 106,528                 135,756                 135,852
=====================  ======================  ======================  ======================  ======================

The release's worst setup path is release 1.1's, ``u_analysis.multiplier_q[14]``
to ``product_q[31]``, whose cells the ECO kept; it reads 8 ps less, and the
cause was not traced. The derivative's worst shift hold is now the new
scan link into ``u_regs.commit_set_q[300]`` (0.122 ns). The power and the
drop did not move.

Mutants
-------

The sign-off's default draw of mutants on the patched RTL caught 29 of 30
and 18 of 20 in control logic on both designs, the bars of the base
designs, and holds no mutant in the new logic. ``signoff run --only
mutants --seed 2`` on the release ECO draws two there, ``'!table_hold'
inverted`` in the lanes' table load and ``table_hold_select`` stuck at 1,
and the bench caught both. Its one survivor, ``u_regs.phase_open`` stuck at
1 in the logic of ``error_q``, is in logic that release 1.1 already had,
and would only raise ``pslverr`` outside a transfer, which the interface
leaves unspecified.

Not run
-------

DRC and LVS on these layouts (the release runs of run 026 ran them), the
kit's extra DRC rules on the ECO layouts, and the density rules.
