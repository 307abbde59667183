Run 031: the ECO on scaled parasitics, and power recovery by sizing
====================================================================

The ECO stage timed both corners on the nominal extraction and aimed hold
30 ps (release) and 35 ps (derivative) past the 0.1 ns margin, to cover
the sign-off's corner scaling of the capacitance (0.88 fast, 1.12 slow).
The stage and the routed timing reports now read the extraction scaled
per corner as the sign-off does (commit 0b8ef13), and the stage sizes
cells down for power before its hold repair (commit ebdec84). The layout
is CI's release build at commit 30c1c0a, copied after its route stage,
whose own ECO had failed on setup 14 ps lower than before (+0.252 against
+0.266 ns).

The hold gap on scaled parasitics
---------------------------------

The flow's timing of release 1.2's final layouts, loaded as the ECO stage
loads them, was held to the sign-off's of run 027, endpoint by endpoint at
the fast corner:

===========  =====  ==================  =============  ============  ===============  ===============
Design       Mode   Sign-off worst      Flow, nominal  Flow, scaled  Most over, ends  Most over, ends
                    setup / hold (ns)   (ns)           (ns)          under 0.2 ns,    under 0.2 ns,
                                                                     nominal          scaled
===========  =====  ==================  =============  ============  ===============  ===============
release      func   +0.263 / +0.108     +0.328 /       +0.147 /      30.2 ps          10.5 ps
                                        +0.128         +0.113
release      shift  +16.857 / +0.121    +16.969 /      +16.846 /     22.0 ps          9.1 ps
                                        +0.128         +0.122
derivative   func   +0.175 / +0.112     +0.303 /       +0.088 /      30.7 ps          11.0 ps
                                        +0.123         +0.119
derivative   shift  +17.113 / +0.122    +17.227 /      +17.109 /     28.5 ps          9.3 ps
                                        +0.123         +0.120
===========  =====  ==================  =============  ============  ===============  ===============

Setup is at the slow corner and hold at the fast one. Each design's
allowance is now 0.011 ns. On the scaled parasitics the flow reads setup
pessimistically, by 52 ps on average over the release's endpoints under
1 ns, and at most 27.5 ps (release) and 11.6 ps (derivative) above the
sign-off. The output ports read 59 to 64 ps under the sign-off's hold,
which errs on the safe side.

The short-net extraction gap
----------------------------

The router's SPEF of the release 1.2 layout was held to the sign-off's
typical SPEF net by net (106,904 nets). Both extractions read the same
rules file with the technology LEF's cut resistances, and the resistances
agree within 1%. The sign-off runs openroad's extractor on one thread with
process corner 0 and grounds couplings under 0.1 fF, and the router keeps
them, which moves capacitance between ground and coupling but not the
total.

====================  ======  ==========  ==========  =========================  =========================
Sign-off net total    Nets    Router      Sign-off    Router ground / coupling   Sign-off ground /
                              total (fF)  total (fF)  (fF)                       coupling (fF)
====================  ======  ==========  ==========  =========================  =========================
under 1 fF            25,601  18,810      15,328      14,128 / 4,681             12,421 / 2,907
1 to 2 fF             23,950  39,178      34,710      24,661 / 14,517            26,705 / 8,005
2 to 5 fF             23,820  80,372      75,126      48,396 / 31,976            59,306 / 15,820
over 50 fF            2,353   214,994     217,087     95,547 / 119,447           155,692 / 61,395
====================  ======  ==========  ==========  =========================  =========================

The nets with two pins, a Via1 stack at each end and Metal2 alone (12,670)
show the cause. The sign-off's capacitance follows the wire's length
(0.139 fF per um, 0.0006 fF at none), and the router's carries a fixed
part besides (0.150 fF per um plus 0.040 fF):

============  =====  ==========  ==========  ==========
Metal2 (um)   Nets   Router      Sign-off    Difference
============  =====  ==========  ==========  ==========
0.96          38     0.190 fF    0.104 fF    0.086 fF
2.01          2,216  0.334 fF    0.264 fF    0.070 fF
3.09          6,867  0.503 fF    0.428 fF    0.075 fF
7.51          1,320  1.178 fF    1.068 fF    0.110 fF
============  =====  ==========  ==========  ==========

Nets of 0.96 um read 0.19 fF in the router's extraction and 0.10 fF in the
sign-off's, without any coupling in either. The router thus counts about
0.035 to 0.045 fF at each via end, which the sign-off's extraction, whose
rules have no via entry, does not count. Over all nets under 1 fF that is
most of the 0.136 fF that the router adds on average (2.2 Via1 and 1.0
Via2 a net). A fit over all nets under 5 fF also gives the router about
0.07 fF more for each of the router's metal patches. Which of the via's
own metal and the wire's end past it the router counts was not separated.

Power recovery
--------------

The router's ``repair_timing -recover_power`` sizes cells down on paths
with slack, and first sizes up the paths under its setup margin. It
shifts the neighbours of a cell that it sizes up, with or without
``-skip_cell_moves``, and it gives back all it has done where the worst
setup would fall below the start's, so a setup margin under the routed
layout's worst setup (+0.024 ns in the flow's scaled reading) sizes
nothing. With a margin of 0.05 ns it resized 2,209 cells, 118 of them up.
The stage puts the 37 shifted cells back, refuses 40 of the 112 wider
masters for want of room and gives 22 cells their start masters back on
paths under the setup floor. Taking up the wires of the resized cells
rerouted long nets for up to 0.17 ns on a path, and setup ended at
-0.021 ns, so the stage now leaves those wires to the router, which mends
their ends.

.. code-block:: text

   eco: 37 start cells put back where the power recovery had shifted them
   eco: 38 start cells put back where the hold repair had shifted them
   eco: 2154 cells resized; 112 wider masters, of which 40 refused for want of room; 22 cells given their start masters back for setup
   eco: 161 nets routed again
   PASS eco: hold 0.111 ns aimed, at least 0.1 ns in both modes at the fast corner, setup at least 0.05 ns at the slow one, no new limit violation

Of the 2,154 cells, 2,075 went down a size (557 ``inv_2`` to ``inv_1``,
416 ``buf_2`` to ``buf_1``, 64 ``sdfrbpq_2`` to ``sdfrbpq_1``) and 72 up.
The hold repair added 81 cells, against 89 without the recovery. Before
the ECO, 98,312 of the 107,099 logic cells already had the least drive.

The sign-off's power on the testbench's workload, at the typical corner,
of the layout with the same ECO stage but no power recovery (``--only
power``) and of the recovered one (``--only power,routing,slack``):

==============  ==========  ==========  ==========
Class           Before      After       Change
==============  ==========  ==========  ==========
memories        60.09 mW    60.09 mW    0
clock trees     11.31 mW    11.31 mW    0
sequential      33.64 mW    33.63 mW    -0.01 mW
combinational   23.42 mW    23.24 mW    -0.18 mW
total           128.45 mW   128.26 mW   -0.19 mW
==============  ==========  ==========  ==========

Sizing gains 0.15% of the block's power. The target of 110.4 mW rests on
the memory accesses of the RTL.

With the recovery the sign-off reads +0.108 ns of setup at the slow
corner (``s13_product[0][7]``), where the flow reads +0.061 ns, and
+0.108 ns of hold at the fast corner in both modes, where the flow reads
+0.110 ns. The routing check passed (6 of 6) and the slice check held
every one of the 4,546 lane registers in its slice. ``make eco-fails``
saw all four of its planted faults.

Not run
-------

The derivative's ECO, since CI builds it only to placement; its allowance
is set from release 1.2's layout alone. The sign-off's slack of the layout
without the recovery, the rest of the sign-off, the views and their
read-back.
