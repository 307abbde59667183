Run 009: sign-off with only the locked throughput goal open
===========================================================

The RTL, constraints and flow of commit 958d184 were built from synthesis
to GDS and signed off in full (36 minutes, eight threads). The layout is
the one of run 008, since the only change was the budget of the two scan
outputs that end on pclk flops, which synthesis and the flow do not see.

.. code-block:: text

   SIGNOFF OPEN ellsworth_cfa (not signed off): 28 passed; open: goals; not applicable: frozen,
   rebuilt, levels, faults, record
   fail bench_min_pixels_per_cycle: 3 (at least 4) [open: 3.0 pixels per cycle: LANES is 3 ...]

Every check passes but the goal of four pixels per cycle, which stands in
``signoff/pending``. The figures are those of run 008 (setup +0.401 ns,
hold +0.041 ns, IR drop 0.178%, 0 DRC markers), and ``runs/signoff.csv``
holds them. The clock check gives 1.759 ns mean insertion on core_clk and
1.104 ns on pclk at the slow corner, 205 ps of skew and at most 105 ps
between a port register and the mean.

Global route with no overflow
-----------------------------

This layout still had 6 tracks over the Metal2 reserve after global route
(run 007). Global route alone was rerun on its clock tree with other
reserves, counting the tracks over the reserve after the first pass, after
the repair of slews and after the repair of timing:

==========================  ==============  ========================
Metal2, Metal3 reserve      Tracks over     Router violations
==========================  ==============  ========================
0.6, 0.35 (run 007)         1, 5, 4         none
0.55, 0.35                  1, 2, 2
0.6, 0.3                    2, 2, 2
0.55, 0.3                   1, 1, 1
0.55, 0.25                  6, 2, 2
0.5, 0.3                    0, 0, 0         none, from 1,163 in 8
                                            passes
0.5, 0.25                   0, 0, 0
==========================  ==============  ========================

Commit c7297b9 takes 0.5 and 0.3, the smaller change that leaves no
overflow. Run 010 signs off the layout that it gives.
