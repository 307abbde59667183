Run 010: sign-off of the layout without global route overflow
=============================================================

The RTL, constraints and flow of commit c7297b9 were built from synthesis
to GDS (eight threads) and signed off in full (42 minutes, eight threads),
with ``--record``, so ``runs/signoff.csv`` holds this run's figures. Global
route ended with no track over the reserve at any pass, and the router
went from 1,163 violations to none in eight passes.

.. code-block:: text

   SIGNOFF OPEN ellsworth_cfa (not signed off): 28 passed; open: goals; not applicable: frozen,
   rebuilt, levels, faults, record
   figures: synth_cells=94809 die_area_um2=3.3947e+06 core_area_um2=3.3137e+06 cell_area_um2=1.5146e+06
   wire_length_um=5.1649e+06 power_mw=129.71 period_ns=7.501 setup_slack_ns=0.12495 hold_slack_ns=0.039677

The only open item is the locked goal of four pixels per cycle
(``signoff/pending``).

Slack by mode and corner (ns):

=====  ==========  ==========  ==========  ==========  ==========  ==========
Mode   Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +0.125      +2.082      +2.673      +0.232      +0.146      +0.079
shift  +16.836     +17.821     +18.373     +0.184      +0.081      +0.040
=====  ==========  ==========  ==========  ==========  ==========  ==========

The figures are the sign-off's, the worst of all checks of a mode and
corner (output and removal checks included). Setup lost 0.276 ns against
run 009: the worst path is still the analysis engine's shared multiplier
(``multiplier_q[14]`` to ``product_q[31]``), and the smaller Metal2 reserve
lets global route take more of Metal2, on which repair then judged the
wires. Hold in shift mode at the fast corner (0.040 ns) is the removal of
``core_rst_n`` at the first stage of its synchronizer.

Other figures of the run: 106,194 placed cells, 1.515 mm2 of cells, 77.5%
of the core with the memories, 5.16 m of signal wire and 804,523 vias, no
router violation, open, short or antenna violation, 0 DRC markers, LVS
clean, static IR drop 0.179% (2.15 mV), power 129.7 mW on the workload
(60.1 mW in the memories, 12.9 mW in the clock trees), 1.754 ns mean clock
insertion on core_clk at the slow corner, 208 ps of skew, 113 ps at most
between a port register and the mean, 55.5 ps worst clock slew at the
typical corner.

Project checks on the same layout
---------------------------------

================================  =====================================================
Check                             Result
================================  =====================================================
``make slice-check``              4,546 lane registers in 48 slices, none outside
``make clock-report`` (slow)      core_clk flops 1.626 to 1.830 ns (spread 205 ps),
                                  memories 1.071 to 1.235 ns, pclk 1.060 to 1.133 ns;
                                  memory lead 475 to 655 ps; clock nets drive at most 8
``make clock-report`` (fast)      lead 0.2 to 0.3 ns, reported and not judged, since the
                                  memory's clock-to-output shrinks with it
``make current-density``          Metal1 17.9% of its limit at most, Via1 6.3%, Metal5
                                  0.2%, for both supplies
``make scan-shift``               13 passed, 0 failed, on the final netlist
``make equiv``                    synthesized and final netlists equivalent to the RTL
================================  =====================================================

Not checked: the IR drop and current density of the TopMetal1 straps
between the chip's TopMetal2 crossings, since the analysis feeds the
supplies over the whole of each strap.
