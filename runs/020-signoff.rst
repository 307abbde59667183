Run 020: release sign-off with the scan input clocks and the hold ECO
=====================================================================

The release was signed off again once each scan input was put on its
chain's clock, the views were written in both modes (run 018) and the hold
ECO joined the flow (run 019). The constraints are an input of every
stage, so ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit
f0a2216 rebuilt the level from synthesis to GDS and views, ran every own
check and the whole sign-off, both modes at every corner, and wrote the
record. The build folder was not empty: the simulator's cache and the
equivalence folders of earlier runs were kept, and every flow stage was
built again because its inputs had changed. The synthesized netlist, the
floorplan and the placement equal the release's, since the scan inputs
drive nothing before the chains are stitched.

.. code-block:: text

   eco before shift fast hold   0.045 u_core_reset_sync.stage1_q$_DFF_PN0_/RESET_B
   eco after  shift fast hold   0.130 gen_lane[2].u_lane.s07_t_secondary[3]$_DFF_P_/SCD
   PASS eco: hold 0.13 ns aimed, at least 0.1 ns in both modes at the fast corner, setup held at the slow one
   PASS  faults       5 of 5 items passed, 105 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ellsworth_cfa: 30 passed; not applicable: frozen, rebuilt, levels, record

The ECO added 179 hold buffers and resized 3 cells, and routed 356 nets
again. Every own check passed, with their failing cases: the scan input
trace stopped on ``scan_in[0]`` joined to a second flop, the ECO failed on
a repair aimed under the margin, supply currents scaled by 8 put 12
segments over their limit, and the fast views without ``pready`` failed
in both modes. The make target ended with status 0 after 51.5 minutes.

Slack by mode and corner (ns):

=====  ==========  ==========  ==========  ==========  ==========  ==========
Mode   Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +0.271      +2.044      +2.652      +0.312      +0.188      +0.108
shift  +16.845     +17.821     +18.368     +0.344      +0.209      +0.108
=====  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path runs from ``u_analysis.multiplier_q[14]`` to
``u_analysis.product_q[31]`` on the analysis engine's shared multiplier.
The worst hold in both modes at the fast corner is 0.108 ns, from
``u_stats.gen_field[6].far_count_q[4]`` to
``u_analysis.sweep_index_q[3]``. The removal of ``presetn`` at its
synchronizer in shift mode is 0.143 ns, and that of ``core_rst_n``,
the thinnest margin before at 0.040 ns, is 0.149 ns.

=============================  ==================  ==================
Item                           Run 015             Run 020
=============================  ==================  ==================
setup, slow (ns)               +0.125              +0.271
hold, fast, func / shift (ns)  +0.079 / +0.040     +0.108 / +0.108
standard-cell area             1.515 mm2           1.520 mm2
placed cells                   106,194             106,387
IR drop                        0.185%              0.184% (2.21 mV)
strap and via current          17.9% at most       24.4% at most
                                                   (VSS, Metal1)
power                          129.7 mW            129.9 mW
test ports in the read-back    -1.509 ns (017)     +3.193 ns setup,
                                                   +0.168 ns hold
=============================  ==================  ==================

The read-back now covers both modes at both corners and has no negative
slack. In shift mode at the fast corner the resets read 0.179 ns of hold
against the block's 0.143 ns. The routed layout is ``runs/020-routed.png``.

Not run here: ``make release``, and the kit's density rules. The lane
band figures are those of the placement, which is the release's (68.8 to
69.8%).
