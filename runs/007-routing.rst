Run 007: global route without overflow, detailed routing and the first full sign-off
====================================================================================

The netlist of commit 83a22e0 was taken from the floorplan to GDS by the flow
of commit ad31781, eight threads, and signed off in full once. Global route
now ends with 6 tracks over the reserve on 4 gcell edges, all with free
tracks below it, and the router finished with no violation.

Global route
------------

Run 006 left 450 tracks of overflow, nearly all vertical Metal2 where lane 0
meets the north-east corner. Each change below was judged at global route
on a fresh placement; the last three rows changed only the global route.

===================================================  ==================  =========
Change                                               Overflow, final     Kept
===================================================  ==================  =========
run 006 (no reserve on Metal4 and Metal5)            450 on 286 edges
rail via stacks two cuts wide instead of seven       214 on 136 edges    yes
and lane 0's stage 13-15 columns at the band's foot  12 on 11 edges      yes
and one-cut stacks instead of two                    12 on 9 edges       no
and a keep-out at the corner's south-west mouth      25 on 24 edges      no
and Metal3 reserve 0.35 instead of 0.5               8 on 7 edges        yes
and Metal2 reserve 0.6 instead of 0.65               6 on 4 edges        yes
===================================================  ==================  =========

The columns of lane 0's last three stages had stood in the band's top rows,
right under the corner's mouth, so the placer put their adders in the
corner (10,585 logic cells sat there, among them lane 0's stage 13 and 14
logic) and 879 nets crossed the 313 um mouth. At the band's foot they draw
their logic down into lane 0. The remaining edges sit at the corners of the
last two memories at the band's foot (x 1922 to 1951 um and 1699 to
1706 um, y 799 to 806 um), one track each over the reserve:

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   Metal2          239433         95273           39.79%             0 /  2 /  4

Detailed routing was started with this, since the overflow is of the reserve
only. The router went from 1,132 violations to none in eight passes, antenna
repair found 182 nets over the ratio and one diode cleared them, and the
route stage took 15 s.

Timing
------

The routed timing script had extracted the wires without giving them to
the timer, so its first figures had no wire delay (hold -0.180 ns slow).
With the extracted wires:

=============================  ===========  ===========
Figure                         Slow         Fast
=============================  ===========  ===========
Setup, worst (ns)              +0.297       +2.548
Hold, worst (ns)               +0.111       +0.013
=============================  ===========  ===========

Full sign-off
-------------

``signoff run`` took 31 minutes on eight threads. Verdict:

.. code-block:: text

   SIGNOFF FAIL ellsworth_cfa (not signed off): 19 passed; failed: rtl, structure, crossings, slack,
   clocks, electrical, sdc, constrained, exceptions, record; open: goals
   figures: synth_cells=94809 die_area_um2=3.3947e+06 cell_area_um2=1.509e+06 wire_length_um=5.1673e+06
   power_mw=128.62 period_ns=7.501 setup_slack_ns=0.1766 hold_slack_ns=-0.47731

Passed: lock, design, size, bench, placement, grid, antenna, coverage,
macros, equiv, parasitics, corners, routing, gatesim, power, lvs, ir,
mutants and drc. The failures and what followed:

* rtl: ``180 of 9348 registers' next states differ from the RTL:
  gen_lane[0].u_lane.s02_sum[0][11] ...``. The check numbers the bits of
  ``logic signed [29:11] s02_sum`` from 0, synthesis from 11. The RTL now
  declares them ``[18:0]`` (commit 1bf8152).
* structure: 18 unread inputs, ``paddr[1:0]`` and ``pwdata[31:16]``, which
  the interface specification ignores. Listed under ``[[allow]]``.
* crossings: 491 crossings without an entry. The handshake synchronizers,
  the two reset synchronizers and the two held data words are listed.
* slack: hold in shift mode, -0.477 ns slow, on 302 functional inputs of the
  handshake's capture flops (pclk to core_clk), and output hold on
  ``scan_out[10]`` at -0.020 ns fast, a chain that ends on a pclk flop but was
  timed against core_clk. In shift mode those functional inputs now carry a
  hold false path (scan_en selects the scan input), and each scan output is
  timed against the clock of the flop that ends its chain.
* electrical: ``scan_in[3]``, ``[5]``, ``[6]``, ``[7]`` and ``[8]`` met logic with no
  buffer. Each scan input now gets a buffer by its pin when the chains are
  stitched.
* sdc, exceptions, clocks, constrained: did not run (``Error:
  constraints/ellsworth_cfa.sdc:106: unsupported object type Port``), because
  the constraints were edited while the run was going and the new lines
  asked the timer for the net of a port by ``-of_objects``. Fixed before the
  next run.
* record: no ``runs/signoff.csv`` yet.
* goals: the locked four pixels per cycle, pending as before.

Not run here: the current density of the straps, since this run's current
files were overwritten by the next run before they were read.
