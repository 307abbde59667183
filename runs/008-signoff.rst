Run 008: second full sign-off
=============================

The RTL, constraints and flow of commit a2c473f were built from synthesis
to GDS (eight threads, about five minutes) and signed off in full, in
50 minutes on eight threads.

.. code-block:: text

   SIGNOFF FAIL ellsworth_cfa (not signed off): 27 passed; failed: sdc; open: goals
   figures: synth_cells=94809 die_area_um2=3.3947e+06 core_area_um2=3.3137e+06 cell_area_um2=1.5181e+06
   wire_length_um=5.1676e+06 power_mw=129.84 period_ns=7.501 setup_slack_ns=0.40102 hold_slack_ns=0.041212
   fail output_delay/func: scan_out[10], scan_out[11]: [0, 1.875] ns against the mean clock arrival at
   slow_1p08V_125C (min at most 0, max at least 5)

Every finding of run 007 is closed: rtl proves all 9,348 registers, the
crossings check finds every crossing listed, hold in shift mode is met,
and each scan input has its buffer. The one new failure is the budget of
the two scan outputs that are now timed against pclk: they kept a quarter
of the core period (1.875 ns) where a pclk port gets a quarter of pclk's
(5 ns). Commit 958d184 gives them that.

Slack by mode and corner (ns):

=====  ==========  ==========  ==========  ==========
Mode   Setup slow  Hold slow   Hold typ    Hold fast
=====  ==========  ==========  ==========  ==========
func   +0.401      +0.238      +0.139      +0.079
shift  +16.878     +0.186      +0.083      +0.041
=====  ==========  ==========  ==========  ==========

The worst setup path is the analysis engine's shared multiplier
(``multiplier_q[13]`` to ``product_q[31]``). The worst hold in shift mode is
the removal of ``core_rst_n`` at the first stage of its synchronizer, which
the tester drives directly in shift mode.

Layout figures from the same run: 106,184 placed cells, 1.518 mm2 of cell
area, utilisation 77.6% of the core counting the memories, 5.17 m of signal
wire and 801,974 vias, no router violation, no open or short, no antenna
violation, 0 DRC markers from 862 rules of the kit's deck, LVS clean on
185,646 instances, static IR drop 0.178% (2.13 mV) on VSS and 0.176% on VDD,
power 129.8 mW on the workload run at the typical corner (60.1 mW in the
memories, 12.9 mW in the clock trees).

Current density
---------------

``make current-density`` read this run's current files for both supplies
against the technology LEF's DC limits. Every segment and via is within
its limit:

.. code-block:: text

   net    layer       checked      worst  limit unit       ratio
   VDD    Metal1       432907      0.173      1 mA/um     17.30%
   VDD    Via1           7608    0.02516    0.4 mA/cut     6.29%
   VDD    Metal5         1968   0.003483      2 mA/um      0.17%
   VSS    Metal1       422024     0.1812      1 mA/um     18.12%
   VSS    Via1           7438    0.02485    0.4 mA/cut     6.21%
   PASS current density: 966388 segments and vias within the limits

The analysis feeds each supply over the whole of its TopMetal1 straps,
which are the block's pins, so the straps themselves carry almost no
current in it and the drop is that of the layers below. The chip's
TopMetal2 grid will feed the straps at its crossings only, which adds the
straps' own drop. That share is not analyzed here.

The check was seen to fail on a bad input: with every current scaled by
100 it reports 59,407 segments and 25,974 vias over their limits, and a
current file cut short, a malformed row or a missing file each fail it.
