Run 002: outline and first placement at three lanes
===================================================

The netlist of commit 6beeac5 (95,510 cells) was taken through floorplan,
power grid, scan swap, slice placement and global and detailed placement
with the scripts of commit e96c59e, eight threads. The clock tree was built
once as well.

Outline
-------

The cell area after synthesis is 1.2776 mm2, and swapping the 9,341 flops
to their scan twins adds 0.1365 mm2, so 1.4141 mm2 must fit at 66% of the
free area. The seven rotated memories with their halos block 1.1673 mm2.

======================  ==========================================
Die                     2256.48 x 1504.44 um, 3.3947 mm2 (3:2)
Core                    2236.32 x 1481.76 um, 3.3137 mm2
Utilization             65.72% of the free area at the floorplan
======================  ==========================================

.. image:: 002-placed.png
   :width: 600

Utilization by region
---------------------

The first placement at this outline put the lane bands at 71.1, 72.5 and
68.9%, over the plan's 70%. Three causes were found and fixed: the flow
gave every tied pin its own tie cell (8,642 cells, about 3 points), the
placer packed cells into the bands at its default density, and the pin
channels were narrower than the read-modify-write pipelines need. Ties are
now shared, the density is 0.64 and the channels are 105 um wide.

==========  ==========  ==========  ======
Region      Free um2    Cells um2   Use %
==========  ==========  ==========  ======
lane 0      579,206     403,018     69.6
lane 1      591,730     412,810     69.8
lane 2      583,277     407,166     69.8
channel 0   58,917      41,263      70.0
channel 1   58,917      41,735      70.8
channel 2   58,917      41,539      70.5
north-east  217,774     139,827     64.2
core        2,149,220   1,487,358   69.2
==========  ==========  ==========  ======

The bands sit less than half a point under the limit, because placement
adds about 5% of cell area in buffers (scan enable, resets, ties, ports and
timing) on top of the 66% of the floorplan. Over twelve trial placements
the bands landed between 69.3 and 70.8%. This margin is the main risk for
the tree and routing.

Timing at placement
-------------------

Slow corner, ideal clocks, scan flops, clock gates, 5% OCV, 225 ps setup
uncertainty and the 400 ps memory clock lead modeled on the 224 capture
flops::

    corner slow, clocks ideal
    worst slack max -0.088
    tns max -0.696
    failing endpoints 8
    u_core_reset_sync.stage2_q -> gen_lane[2].u_lane.gain_copy[74]/RESET_B   -0.088
    gen_lane[0].u_lane.s12_demand[3][3] -> s13_product[3][15]                +0.049
    gen_lane[2].u_lane.s07_t_white[1] -> s08_y1_white[14]                    +0.158
    read paths: 224 capture pins, worst slack 0.445

The worst slack is within 5% of the period (-0.375 ns). The eight failing
endpoints are reset recovery checks on the unbuffered reset net before the
tree; after the tree the same paths have +0.198 ns. The capture nets are
held from repair, so every A_DOUT pin drives one flop, placed 12.6 to
14.5 um from its pin.

Across trial placements the path from the lane valids through
``lanes_busy`` into the table swap and the analysis state machine moved
between -0.51 and +1.17 ns. It gathers 48 valid bits from three bands in
one cycle. The RTL now registers ``busy`` in each lane from the valids one
stage earlier, which gives the same value in every cycle.

After the tree
--------------

==================  ===========================================
Clock               Insertion delay and skew
==================  ===========================================
core_clk            1.19 to 1.81 ns, 621 ps (memory clock pins early)
pclk                0.99 to 1.04 ns, 46 ps
==================  ===========================================

Setup slack is +0.153 ns with 207 hold buffers, and the read paths have
+0.338 ns. The tree itself gives each memory's capture flops a lead of
0.410 to 0.638 ns, so the lead script added no delay cells. Field 6 keeps
only 10 ps over the 400 ps.

Not run
-------

Scan stitching, routing and the full sign-off were not run. The timing
above is the flow's own estimate before extraction.
