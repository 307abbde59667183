Run 023: the flow's extraction with the LEF's via resistances, and the record runs of both designs
==================================================================================================

After run 021 three endpoints of the derivative stood at 0.095 to
0.099 ns of hold at the sign-off's fast corner, where the flow had read
0.129 ns or more after the ECO. The path from
``gen_lane[0].u_lane.busy_q`` to ``gen_lane[0].u_lane.cap_copy[63]`` was
timed on run 021's routed database in single-corner sessions at the fast
corner in functional mode, each with other parasitics:

====================================================  ==========  ============  ===========
Parasitics                                            Launch clk  Capture clk   Hold slack
====================================================  ==========  ============  ===========
the sign-off's SPEF of run 021                        0.7497 ns   0.8755 ns     0.0945 ns
the flow's extraction, as in the ECO stage            0.7200 ns   0.8010 ns     0.1432 ns
the same with the technology LEF's cut resistances    0.7798 ns   0.9149 ns     0.0902 ns
====================================================  ==========  ============  ===========

The ECO stage, the views and the flow's reports source the platform's
wire values, which serve the estimates and also set the cut layers'
resistance: Via1 to Via4 at 0.002 ohm a cut, TopVia1 at 0.0004 and
TopVia2 at 0.00022, where the technology LEF gives 20, 4 and 2.2 ohm. The
extraction then took them. The sign-off sets the LEF's values before it
extracts. The capture clock of this path runs 0.13 ns longer than the
launch, through more vias, so without their resistance it comes too early
by more than the launch does and hold reads too well. A session that wrote the extraction to a SPEF and
read it back gave the same 0.0902 ns as the in-memory extraction, and so
did one that named the rules' first corner, as the sign-off does.

``flow/extract.tcl`` now reads each cut layer's resistance from the
technology LEF, sets it, extracts, and hands the result to the timer
through a SPEF. The ECO stage, the views, the final timing, the clock
report and the tap report all use it.

What is left of the gap was measured on every hold endpoint at the fast
corner in both modes, on the routed databases of runs 021 and 022, with
the corrected extraction against the sign-off's SPEF:

===========  =====  ===================  =====================  ======================
Design       Mode   Endpoints under      Most that the flow     Most on registers
                    0.2 ns (sign-off)    reads over sign-off    alone
===========  =====  ===================  =====================  ======================
release      func   2,739                26.1 ps                19.3 ps
release      shift  2,767                19.3 ps                19.3 ps
derivative   func   2,610                30.2 ps                15.8 ps
derivative   shift  2,653                15.8 ps                15.8 ps
===========  =====  ===================  =====================  ======================

The largest gaps are on memory data and address inputs in functional
mode. The flow's extraction carries more capacitance than the sign-off's
at the fast corner (19.8 against 18.1 fF on ``busy_q``), which slows
launch clocks and short data paths alike. Why was found only after the
runs below, and is given in run 024: the sign-off scales the capacitance
of each corner, to 0.88 of the nominal at the fast corner. For these runs
the ECO's allowance over the 0.1 ns margin is each design's flow setting,
from its own measured gap: 0.03 ns for the release and 0.035 ns for the
derivative.

The record runs
---------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran for each design at
commit b45099f, each in a fresh checkout with an empty build folder, side
by side. Each built its design from the RTL to GDS and views, ran every
own check and the whole sign-off, and wrote its rows of the record. Ahead
of the whole run, each ran the sign-off's slack check alone on the built
layout into an output folder of its own.

.. code-block:: text

   SIGNOFF PASS ellsworth_cfa: 30 passed; not applicable: frozen, rebuilt, levels, record
   FAIL  faults       4 of 5 items passed, 151 s
           fail memory_clock_delayed: the command exited with 2 and did not print 'FAIL lead u_stats.gen_field[0].u_ram.u_macro'
   SIGNOFF FAIL ellsworth_cfa_x4 (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

The release's make target exited 0 after 85 minutes. The derivative's
exited 2 after 107 minutes on the faults check alone. Its planted memory
clock fault swaps a clock buffer for a wider delay cell in place, and on
the derivative that cell shorted a neighbour on Metal1. The flow's
extraction through a SPEF refuses a layout with shorts (RCX-0577), where
the in-memory extraction before had only warned, so the clock report
stopped before it could show the lost lead. The fault's script now
legalizes the swapped cell with every other cell held before it routes the
cell's nets again (commit 77ee2f0). The faults check alone then passed 5 of
5 on the derivative's and on the release's build of this run. Every other
check of both runs passed, and so did every own check and the checks that
read the results (current density, the view read-back in both modes at
both corners, and their planted failures).

The slack check alone had also written its folder beside the whole run's
output, which took the derivative's project over the 3 GB that the faults
check copies whole. That folder was removed before the faults check was
run again, and the release runs leave it out.

The ECO stage added 222 hold buffers to the release (179 in run 020) and
421 to the derivative (229 in run 021), since the flow now reads up to
49 ps less hold than before. The ECO left setup at the slow corner where
it stood, in the flow's reading and at the sign-off.

Slack at the fast corner, worst of each mode (ns):

===========  =====  =========  ============================================================
Design       Mode   Hold       Endpoint, run 023
===========  =====  =========  ============================================================
release      func   +0.108     ``u_stats.gen_field[5].u_ram.u_macro/B_DIN[16]``
release      shift  +0.121     ``u_regs.commit_set_q[45]`` from ``scan_in[11]``
derivative   func   +0.112     ``u_stats.gen_field[5].u_ram.u_macro/B_DIN[13]``
derivative   shift  +0.130     ``u_stats.gen_field[5].access_bin_q[3]``
===========  =====  =========  ============================================================

Before and after (sign-off, ns):

=========================  ============  ============  ============  ============
Figure                     Release 020   Release 023   Deriv. 021    Deriv. 023
=========================  ============  ============  ============  ============
setup, func, slow          +0.271        +0.271        +0.175        +0.175
hold, func, fast           +0.108        +0.108        +0.095        +0.112
hold, shift, fast          +0.108        +0.121        +0.095        +0.130
removal, ``core_rst_n``    0.149         0.154         0.164         0.164
removal, ``presetn``       0.143         0.143         0.176         0.176
hold buffers of the ECO    179           222           229           421
placed cells               106,387       106,430       135,564       135,756
=========================  ============  ============  ============  ============

The release's worst functional hold stays at 0.108 ns, now on a memory
data input, where the flow reads at least 0.128 ns after the ECO. Hold at the fast
corner is at least 0.1 ns in both modes of both designs.

The drc check of both runs ran the kit's extra rules too, since the runs
were made without the release bars: 862 KLayout rules, no marker, in
3,435 s for the release and 4,283 s for the derivative, beside the rest of
the run. The release runs that follow leave the extra rules out, and build
the same GDS (run 024).

Pictures of this run: ``runs/023-placed.png`` and ``runs/023-x4-placed.png``
color each lane and unit of the placed layouts (``make
floorplan-picture``), and ``runs/023-routed.png`` and
``runs/023-x4-routed.png`` show the routed ones. The placed pictures show
lane 0 and lane 1 logic of the derivative in the north-east corner beside
the analysis engine, as in run 021's placement.
