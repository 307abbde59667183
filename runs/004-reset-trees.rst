Run 004: reset trees and edge limit at placement
================================================

The netlist of commit e2555c5 failed placement by 1.5 ns. It was placed
again with reset trees and an edge limit in the flow, and so was the netlist
of commit d0c0ca5, which registers the statistics empty flag. The clock tree
was then built once on the second. The flow is that of commit 6eb99f3. All
runs used eight threads, and all slacks are at the slow corner unless
stated.

Cause
-----

The synchronized core reset reached its 2,006 reset pins through 651
buffers, up to 73 of them in series. The placer's timing repair had strung
them one behind another on the flat net, about 0.1 ns each, and recovery
into the lane's last stage failed::

    u_core_reset_sync.stage2_q -> gen_lane[0].u_lane.s15_drive[0][1]/RESET_B   -1.263
        rebuffer14944 (buf_16) ... rebuffer14722 (buf_1), 73 levels, 8.320 ns at the pin

The APB reset had 105 buffers, 19 deep. The worst path ran from the
statistics pipelines into the analysis state machine, where an
``sg13g2_nor4_1`` drove a wire of about 500 um from a memory channel to the
north-east corner::

    u_stats.gen_field[3].access_engine_q -> u_analysis.field_q[1]   -1.500
        _108115_ (nor4_1)   0.091 pF   slew 2.401   delay 2.230

Design repair left that net alone, because the library's limit is 2.507 ns.

Fix
---

Each synchronized reset is found from the synchronizer's second stage
through the test multiplexer. Before global placement its net is flattened,
which removes the buffers and inverter pairs of earlier repairs, and it is
held, so that the placer's repair cannot buffer it. Its paths are also left
out of the placer's timing. A trial without this held the flat nets 74 ns
short of recovery, which steered the timing-driven placement and left the
lane multipliers at -0.804 ns.

After global placement each tree is built level by level. The reset pins
are cut into balanced groups of at most 8 (the library's fanout limit), and
each group gets a buffer at its centre, moved out of any memory halo. A
buffer beside the multiplexer drives the way to the top, and every branch
longer than 600 um gets a buffer half way. Every buffer takes the smallest
size that gives 0.15 ns edges at its loads, and the tree is then held, so
that the repairs of later steps leave it as built.

Without the half-way buffers the core tree had 5 levels and 1.34 to 1.76 ns
of insertion, but the repair's crosstalk estimate put a glitch of 0.68 of
the supply on its top net, four branches of up to 1.1 mm. With them the
warning is gone and the insertion is 0.3 ns longer.

Design repair now keeps edges within 1.5 ns (``SLEW_MARGIN`` of 40). No
length limit was set. The repair reports that limits under 1,472 um add
delay, and a trial at 500 um took the worst slack of a global placement from
-0.95 to -1.42 ns.

Results at placement
--------------------

The first two columns are the netlist of e2555c5, before and after. The
third is the netlist of d0c0ca5 with the flow as it was, the last the same
netlist with this fix. Insertion runs from the multiplexer's output to the
reset pins, and levels count the buffers on the longest way.

=========================  ===============  ===============  ===============  ===============
Figure                     e2555c5 before   e2555c5 after    d0c0ca5 before   d0c0ca5 after
=========================  ===============  ===============  ===============  ===============
worst slack (ns)           -1.500           +0.035           +0.180           +0.130
total negative slack (ns)  -73.576          0                0                0
failing endpoints          132              0                0                0
lane 0 (%)                 69.2             69.2             69.2             68.9
lane 1 (%)                 69.3             69.5             69.2             69.6
lane 2 (%)                 69.3             69.3             69.2             69.1
channels 0, 1, 2 (%)       69.5, 71.1,      70.0, 71.0,      69.8, 70.6,      69.6, 71.1,
                           71.0             71.5             71.3             71.9
core reset buffers         651              296              470              296
core reset levels          73               8                25               8
core reset insertion (ns)  0.770 to 7.798   1.370 to 2.136   0.934 to 5.354   1.495 to 2.070
APB reset buffers          105              80               104              79
APB reset levels           19               6                14               5
APB reset insertion (ns)   0.585 to 4.797   1.067 to 1.479   0.420 to 3.851   1.187 to 1.366
=========================  ===============  ===============  ===============  ===============

With the new RTL the old flow still built a chain 25 deep, but its worst
slack fell elsewhere. The fix costs that netlist 0.05 ns of worst slack at
placement. The worst paths are now the lane multipliers (``s00_pixel`` to
``s01_product``, ``gain_copy`` to ``s13_product``). On the netlist of
e2555c5 the path from ``access_engine_q`` into ``u_analysis.field_q`` has
+1.388 ns, and in d0c0ca5 that flag comes from a flop.

The floorplan and scan targets all pass. The synthesized and placed
netlists of d0c0ca5 are equivalent to the RTL.

After the tree
--------------

On the netlist of d0c0ca5 the setup slack is +0.350 ns with no failing
endpoint, and hold repair added 233 buffers. The repair after the tree left
both reset trees as built.

==========================  ===========  ===========
Check (ns)                  Slow corner  Fast corner
==========================  ===========  ===========
setup                       +0.350       n/a
hold                        +0.206       +0.100
reset recovery              +4.223       +5.877
reset removal               +1.582       +0.630
read paths                  +0.422       n/a
==========================  ===========  ===========

The core clock's tree has 1.22 to 1.89 ns of insertion (672 ps of skew, the
memory clock pins early) and the APB clock's 0.99 to 1.04 ns. The tree gives
each memory's capture flops a lead of 0.454 to 0.672 ns, so no delay cells
were added for it.

Open points
-----------

The core reset's insertion is over the 1.5 ns aimed at, by the half-way
buffers. Its recovery slack is over 4 ns, so this costs nothing now. Reset
nets are estimated with the average signal layer's resistance, clock trunks
with that of their own layers.

Channel 2 rose from 71.3 to 71.9%. Four tree buffers stand there (93 um2,
0.2 points), and the rest came with the changed placement. The lane bands
stay under 70%.

Routing, scan stitching and the sign-off were not run. Setup at placement
was read at the slow corner only, and all figures are the flow's own
estimates before extraction.

Placed layout
-------------

The picture is of the placement that continuous integration made from a
clean checkout of commit 56ab053, with the same figures (worst slack
+0.130 ns).

.. image:: 004-placed.png
   :width: 600
