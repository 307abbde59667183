Integration notes
=================

Ellsworth-CFA is delivered as one flat hard block in IHP SG13G2, either
the release ``ellsworth_cfa`` or the four-lane derivative
``ellsworth_cfa_x4``, which is built from the same RTL units. The release
is 2256.48 x 1504.44 um. It is built with ``LANES`` = 3, so it takes three
pixels per core clock on a 108-bit input and gives 252 bits of field
drives, which serves 3840 x 2160 at up to 45 Hz with reduced blanking. The
derivative differs from it only as given under Four-lane derivative, with
figures of its own layout. The ports and registers are given in the
interface document and the function in the specification.

Release 3.1 is a new layout of both designs. The commit handshake no
longer counts a bare acknowledge in STATUS.pending, so pending can no
longer rise without a commit at a core reset (specification, Resets). The
ECO stage's setup repairs aim 0.06 ns above its setup margin, to allow for
the wires that its own route changes (Timing). The clock tree stage also
aims the memories' read-capture lead at 0.47 ns, 70 ps over the 0.4 ns
that the routed layout must keep. Both designs are signed off (SIGNOFF
PASS) by the record runs of run 038 at commit a9c076d. Release 3.1 is
commit 6eb7cce, whose release runs (run 039) built the same layouts byte
for byte and gave SIGNOFF PASS against that record. Every figure on this
page is release 3.1's, measured on the layouts of run 038, the views
written from them and their sign-off, unless it says otherwise. The pin
positions, straps and feed points have not moved since release 1.1.

Hand-off
--------

``make views`` writes the views of the final layout to
``build/ellsworth_cfa/views``. It runs ``flow/write_views.tcl`` once for
each mode and corner in a session of its own, shift mode first and the
fast corner before the slow one. Each session reads the cell and memory
libraries of its corner, the final database and the constraints without
their input drivers (``model.sdc``) in its mode, which it passes to the SDC
as ``SIGNOFF_MODE``. It extracts the parasitics and writes the Liberty
model of its mode and corner. The functional session at the slow corner
also writes the SPEF, the LEF abstract and the netlist. The GDS and the
SDC are copied.

==============  ============================  ==============================================
View            File                          Contents
==============  ============================  ==============================================
GDS             ellsworth_cfa.gds             final layout with the cells and memories,
                                              filler cells, no metal or active fill
LEF abstract    ellsworth_cfa.lef             CLASS BLOCK, size, origin at the lower left
                                              corner, signal pins with their antenna areas,
                                              supply straps, obstructions
Liberty, slow   ellsworth_cfa_func_slow.lib   functional mode, 1.08 V, 125 C, cells and
                                              memories at slow_1p08V_125C
                ellsworth_cfa_shift_slow.lib  shift mode at the same corner
Liberty, fast   ellsworth_cfa_func_fast.lib   functional mode, 1.32 V, -40 C, cells at
                                              fast_1p32V_m40C and memories at
                                              fast_1p32V_m55C, the kit's only fast view of
                                              the memory
                ellsworth_cfa_shift_fast.lib  shift mode at the same corner
Netlist         ellsworth_cfa.v               routed netlist with scan, clock trees, tie and
                                              filler cells, no supply pins
Parasitics      ellsworth_cfa.spef            extracted from the final layout with the
                                              platform's nominal RC rules and the
                                              technology LEF's cut resistances
Constraints     ellsworth_cfa.sdc             the block's SDC, both modes
Model SDC       model.sdc                     the SDC without ``set_driving_cell``, as the
                                              Liberty models were written from it
==============  ============================  ==============================================

The library in each file is named as the file, and its cell is
``ellsworth_cfa``. No Liberty model is written at the typical corner,
although the sign-off times that corner too.

The slice placement is handed off with the views, since the layout rests
on it. It fixes each lane pipeline register in a bit-slice column of its
stage. The scripts need ``CFA_FLOW_DIR`` set to the flow folder, and they
read the core, rows, memories and pins from the loaded database.

==============================  ================================================
Script                          Role
==============================  ================================================
``flow/slice_place.tcl``        fixes the lane pipeline registers in their
                                slices before global placement (run from
                                ``flow/pre_place.tcl``)
``flow/plan.tcl``               floorplan geometry, which is the core area,
                                lanes from the width of ``s_axis_tdata``,
                                memory slots, pin channels, lane bands and the
                                north-east corner
``flow/slices.tcl``             names of the lane registers and the box of each
                                slice, shared with ``make slice-check``
==============================  ================================================

``flow/plan.tcl`` derives the geometry from these values: 16 stages, a
10 um halo round each memory, a 105 um pin channel between the memories of
a pair, 0.48 um sites and 3.78 um rows. The rows below the memory band are
split into ``LANES`` equal bands, lane 0 at the north. A slice is the
lane's band and the stage's sixteenth of the core's width. On the final
layout the slice check finds 4,546 lane registers in 48 slices, none
outside (run 038).

Placement and pins
------------------

The core is 2236.32 x 1481.76 um at (10.08, 11.34) um from the die's
origin. The seven memories stand in one band along the north edge, which
has no pins. Each signal pin is 0.2 um wide and 0.72 um deep at the die
edge. Pins on the west and east edges alternate between Metal3 and Metal5,
and pins on the south edge between Metal2 and Metal4. The LEF gives the
layer and position of each pin.

Positions below are pin centres along the edge in um from the die's origin,
y on the west and east edges and x on the south edge. The pitch of
neighbouring pins takes two values where the pins fall on the routing
tracks.

=====================================  =========  =====  ===============  ========  ========  ==============
Group                                  Bits       Edge   Layers           From      To        Pitch
=====================================  =========  =====  ===============  ========  ========  ==============
``s_axis_tdata``, lane 0               35:0       west   Metal3, Metal5   553.14    781.20    6.30 or 6.72
``s_axis_tdata``, lane 1               71:36      west   Metal3, Metal5   288.54    520.38    6.30 or 6.72
``s_axis_tdata``, lane 2               107:72     west   Metal3, Metal5   27.72     255.78    6.30 or 6.72
``s_axis_tlast``, ``tuser``,                      west   Metal3, Metal5   532.56    540.96    4.20
``tvalid``
``m_axis_tdata``, lane 0               83:0       east   Metal3, Metal5   551.04    783.30    2.52 or 2.94
``m_axis_tdata``, lane 1               167:84     east   Metal3, Metal5   286.86    522.06    2.52 or 2.94
``m_axis_tdata``, lane 2               251:168    east   Metal3, Metal5   25.62     257.88    2.52 or 2.94
``m_axis_tlast``, ``tuser``,                      east   Metal3, Metal5   532.56    540.96    4.20
``tvalid``
``tbl_valid``, ``tbl_order``,                     east   Metal3, Metal5   819.84    1470.84   4.62 or 5.04
``tbl_duration``
``scan_in``                            11:0       south  Metal2, Metal4   242.88    447.84    18.24 or 18.72
``scan_en``, ``test_mode``                        south  Metal2, Metal4   686.40    697.92    11.52
``core_clk``, ``core_rst_n``                      south  Metal4, Metal2   1122.72   1133.76   11.04
APB, from ``pclk`` to ``pslverr``                 south  Metal2, Metal4   1354.56   1796.64   5.28 or 5.76
``scan_out``                           11:0       south  Metal2, Metal4   1920.48   2125.44   18.24 or 18.72
=====================================  =========  =====  ===============  ========  ========  ==============

The lanes run from lane 0 at the north to lane 2 at the south on both
edges, each beside its lane band, and within a lane the lowest bit is the
northmost pin. The table pins run north from ``tbl_valid`` through
``tbl_order[0]`` to ``tbl_duration[111]``. On the south edge the lowest bit of each bus is
the westmost pin, and the APB pins run ``pclk``, ``penable``, ``presetn``,
``psel``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``,
``pslverr`` from west to east.

The LEF obstructs most of the block on Metal1 to Metal5 and the whole
strap area on TopMetal1. The chip may route over the block on TopMetal2
only.

Supply
------

The supply pins are north-south TopMetal1 straps. The memories' periphery
and array both run on ``VDD``.

=====  ======  ==========  ===================  ==========  ==================
Net    Straps  Width (um)  First centre x (um)  Pitch (um)  Extent in y (um)
=====  ======  ==========  ===================  ==========  ==================
VDD    59      2.8         19.53                37.8        11.12 to 1493.32
VSS    59      2.8         38.43                37.8        10.71 to 1493.73
=====  ======  ==========  ===================  ==========  ==================

The chip's TopMetal2 grid must cross every strap of each net at least
every 200 um, because the block's static IR drop was analyzed with the
supplies fed only at such crossings. The analysis has one east-west strap
of each net every 200 um, ``VDD`` at y = 50 um to 1450 um (472 feed points)
and ``VSS`` 100 um above each, at y = 150 um to 1350 um (413 feed points).
It gives a drop of 0.114% (1.36 mV) against the specification's 3% per
rail (run 038). A sparser grid is not covered by that result. The block
uses no TopMetal2.

The block takes 97.8 mW on the testbench's workload at the typical corner
(run 038), 30.2 mW of it in the memories, 10.6 mW in the clock trees,
33.4 mW in the flops and 23.6 mW in the logic. The memories' power follows
their accesses, so a picture with fewer pixels at zero demand reads and
writes them more often than the workload does. The activity comes from a
simulation without cell delays, so glitch power is left out.

Clocks and resets
-----------------

==========  ==============  ========================  ===============  ===========  ===================
Clock       Pin             Functional                Shift            Uncertainty  Mean insertion
                                                                       setup, hold  slow, fast
==========  ==============  ========================  ===============  ===========  ===================
core_clk    south, Metal4   7.501 ns (133.3125 MHz)   40 ns (25 MHz)   225, 50 ps   2.804 ns, 1.085 ns
pclk        south, Metal2   20 ns (50 MHz)            40 ns (25 MHz)   600, 50 ps   1.364 ns, 0.524 ns
==========  ==============  ========================  ===============  ===========  ===================

In functional mode the two clocks are asynchronous, and the block needs no
phase relation between them. In shift mode the constraints create both at
40 ns with the same edges at the block's pins, as from one tester source,
and time them together. The insertion is the mean clock arrival at the
registers on the routed layout (run 038). At the slow corner the flops of
``core_clk`` take 2.630 to 3.108 ns and those of ``pclk`` 1.287 to
1.428 ns in the block's clock report.

==============  ==============  =========  ===================================  ==========================
Reset           Pin             Domain     Minimum length                       Release
==============  ==============  =========  ===================================  ==========================
``core_rst_n``  south, Metal2   core_clk   4 cycles of the slower clock,        two-stage synchronizer,
                                           80 ns at the functional clocks       bypassed in test mode
``presetn``     south, Metal2   pclk       4 cycles of the slower clock,        two-stage synchronizer,
                                           80 ns at the functional clocks       bypassed in test mode
==============  ==============  =========  ===================================  ==========================

Both resets are active low and asserted asynchronously, and either can be
asserted alone. The release timing and the first beat and access taken
after it are given in the interface document (Resets). Software must
commit the configuration again after a core reset.

Duration table
--------------

The formatter must take a new table only on ``tbl_valid``. It captures
``tbl_duration`` and ``tbl_order`` at the rising edge of ``core_clk`` at
which it samples ``tbl_valid`` high, and uses that table for the drives it
takes after that edge. The block pulses ``tbl_valid`` once with the reset
table after every release of ``core_rst_n`` and once at each table swap. A
swap falls in vertical blanking with the lanes empty, so no drive that
reaches the formatter after the pulse was computed with the previous table.
Between pulses both table outputs hold.

Timing
------

Port budgets count from the mean clock arrival at the block's registers.
The SDC takes as reference the register whose clock arrives nearest the
mean, through ``at_mean_arrival``, a proc that it sources from the sign-off
command's SDC helpers. A chip flow without that command must define the
proc. The port registers lie within 267 ps of the mean (run 038).

=============================  ===========  ===============================  ================
Ports                          Clock        Functional                       Shift
=============================  ===========  ===============================  ================
``s_axis_*``                   core_clk     input delay 3.0 ns               10 ns
``m_axis_*``, ``tbl_*``        core_clk     output delay 3.75 ns             10 ns
``paddr``, ``psel``,           pclk         input delay 9.0 ns               10 ns
``penable``, ``pwrite``,
``pwdata``
``prdata``, ``pready``,        pclk         output delay 9.0 ns              10 ns
``pslverr``
``scan_in[10:0]``              core_clk     input delay 25% of the period    10 ns
``scan_in[11]``                pclk         input delay 25% of the period    10 ns
``scan_out[9:0]``              core_clk     output delay 25% of the period   10 ns
``scan_out[11:10]``            pclk         output delay 25% of the period   10 ns
``core_rst_n``, ``presetn``    none         at most 7.5 ns without clock     10 ns on its own
                                            latency, no hold check           clock
``scan_en``, ``test_mode``     core_clk     held at 0                        held at 1
=============================  ===========  ===============================  ================

The delays above are maximum delays, and the minimum delays are zero.
Each scan port is timed on the clock of the flop at its end of the chain.
The SDC traces a scan input through its buffers and inverters, past
antenna diodes, to the chain's first flop, and a scan output back through
its buffer to the chain's last flop. Until the chains are stitched, which
covers synthesis and the floorplan, the scan ports take ``core_clk``. A
stitched scan input that reaches more than one pin, or a pin of anything
but a register on one clock, stops the SDC with an error. The inputs are
driven by sg13g2_buf_4 and the outputs loaded with 20 fF. The SDC picks
its mode from ``SIGNOFF_MODE``, a Tcl or environment variable, which is
``func`` by default and ``shift`` for scan shift.
Timing is closed at the slow corner with 5% on-chip variation, early and
late, on cells and nets, and hold is checked at the fast corner as well.
The clock latency of the block's registers is in its Liberty views, and the
chip's tree must balance against it.

In functional mode the configuration and status handshakes between
``pclk`` and ``core_clk``, and the scan paths between the two clocks, are
bounded by a maximum delay of 7.5 ns without clock latency and have no hold
check. In shift mode the handshakes' functional inputs have no hold check,
because ``scan_en`` selects the scan input of every flop.

The Liberty models leave out the following:

* The exceptions that end on registers, which are the crossing bounds
  between ``pclk`` and ``core_clk`` and their hold exclusions. No path from
  a port ends under one of them, so this changes no boundary arc.
* The input drivers of the block's constraints, so that the chip's own
  drivers are not counted twice.
* Capture mode and the typical corner. ``scan_en`` and ``test_mode`` are
  held by case analysis in both modes, so no model has arcs on them and
  none times a change of mode.
* The asynchronous release of the resets in functional mode. Each reset
  has a setup arc on its own clock there and no hold arc, because the
  models turn the recovery checks into setup checks and keep the hold
  exclusion. The chip must bound both resets as asynchronous inputs
  itself. In shift mode the resets have setup and hold arcs, from the
  recovery and removal checks behind the synchronizer bypass.

The views have been read back as the chip will read them (``make
view-readback``). For each mode and corner the technology LEF, the block's
LEF and one Liberty view are read in a session of their own, the block is
placed once in a wrapper and timed at the specification's clocks,
uncertainties, port budgets, driver and load of that mode, on propagated
clocks and with 5% derates. The wrapper launches the pixel and APB inputs
on their interface clocks, and the scan inputs and resets on the clock
that the model relates each of them to. Every view links, and every pin
agrees between the LEF and each Liberty view in name, direction and width.
The read-back is compared with the sign-off's timing of the same mode and
corner, and it lists what it can't compare, which is the typical corner
and, in functional mode, the two resets. The Liberty views give the
block's clock latency as clock tree paths, the same in both modes. The
longest is the latest register, 3.057 ns on ``core_clk`` and 1.397 ns on
``pclk`` at the slow corner, and 1.366 ns and 0.604 ns at the fast
corner (run 038). The chip's tree must balance its registers against the
longest figure. The shortest path on ``core_clk`` belongs to the
memories, which are clocked 0.48 to 0.78 ns early on purpose at the slow
corner, so that spread is not skew. These figures carry no derate and sit
0.2 to 2.2% below the latest flop of the block's own clock report.

The chip must time the block on propagated clocks. On ideal clocks the
timer moves the block's clock pin early by the shortest clock tree path,
which credits every input with the memories' lead. The chip must also
apply its own 5% derates, because the clock-to-output arcs are written
without the block's derates, while the setup and hold arcs include them.
The boundary slack read back then differs from the block's sign-off as
follows in both modes (run 038).

* At the slow corner setup reads better in the read-back, by 0.29 ns on
  the APB inputs and 0.05 ns on ``s_axis_``, and by 0.11 to 0.36 ns on the
  outputs, while the scan inputs read 0.03 ns worse and the recovery of
  the resets in shift mode 0.08 ns worse. At the fast corner setup reads
  worse on the inputs, by 0.11 to 0.21 ns, and within 0.05 ns of the block
  on the outputs. The known difference between the two sets of parasitics
  is in the wire capacitance. The views carry the router's extraction with
  the platform's nominal rules at both corners, 819.4 pF in all. That is
  2.7% more than the sign-off's own extraction at the typical corner
  (798.0 pF), and the views carry more on 92% of the nets, by 8.4% at the
  median, which run 031 traced to about 0.04 fF that the router counts at
  each via end and the sign-off's extraction does not. The sign-off scales
  its capacitance by 1.12 at the slow corner and 0.88 at the fast corner,
  so the views carry less wire capacitance than the sign-off at the slow
  corner and more at the fast one. The input setup gaps of the pixel and
  APB interfaces go the same way, as do the Liberty's clock tree paths
  against the sign-off's register arrivals (3.057 against 3.082 ns on
  ``core_clk`` at the slow corner, 1.366 against 1.241 ns at the fast
  corner). The read-back was not repeated on the sign-off's parasitics, so
  the share of each gap that this accounts for is not shown. On the views'
  own parasitics the block's input setup agreed with the read-back within
  0.02 ns in run 013, which was not repeated on release 3.1's layout.
* Hold reads better on the inputs, by 0.15 to 0.45 ns at the slow corner
  and 0.06 to 0.23 ns at the fast corner, and worse on the outputs, by
  0.14 to 0.50 ns and 0.05 to 0.23 ns. The thinnest hold read back is the
  output hold of ``m_axis_tdata[79]`` at the fast corner, -0.006 ns in
  both modes against the block's 0.221 ns on the same port, and
  ``scan_out[5]`` reads 0.060 ns against 0.275 ns. The read-back reports
  its slacks and does not judge them. A chip that times the block with
  these views at the budgets' minimum output delay of zero will see the
  same negative hold, so it must close that path in its own timing. The
  block counts its budgets from the derated arrival at a reference
  register near the mean, and credits output paths with the clock path
  they share with it. The read-back counts them from the longest clock
  tree path, which lies after the block's reference by 0.253 ns on
  ``core_clk`` and 0.033 ns on ``pclk`` at the slow corner, and by
  0.281 ns and 0.080 ns at the fast corner. That moves hold in the
  direction seen. At the slow corner it is about half of each ``core_clk``
  gap and a fifth to a third of each ``pclk`` gap, port by port, and the
  cause of the rest is not shown. At the fast corner it exceeds each gap
  of the pixel and APB interfaces by 0.02 to 0.05 ns.
* In shift mode the removal of the resets reads 0.197 ns at the fast
  corner on ``presetn``, against the block's 0.145 ns on the same port
  (0.152 ns on ``core_rst_n``).
* The model's setup and hold arcs on ``s_axis_tvalid`` were within 0.03 ns
  of the layout's paths in run 013. This was not rechecked on release
  3.1's layout.

The thinnest hold margin of the block is 0.106 ns at the fast corner in
functional mode, inside the block, from
``u_stats.gen_field[6].write_bin_q[1]`` to ``B_ADDR[1]`` of that field's
memory (run 038). In shift mode it is 0.108 ns, also inside the block,
from ``u_stats.gen_field[5].bin0_count_q[24]`` to the scan input of
``u_stats.gen_field[5].hit_far_q``. The ECO stage repairs hold in both
modes on the routed layout at the fast corner, on the flow's extraction
scaled per corner as the sign-off's. It aims at 0.111 ns, 0.011 ns past
its margin of 0.1 ns, because the flow still reads a little more hold than
the sign-off (up to 11 ps on release 1.2's layouts in run 031, 4 ps on the
release's layout of run 038 and 3 ps on the derivative's), and
it fails if either mode ends under the margin. Before the hold repair the
stage repairs setup where routing left it at the slow corner under
0.11 ns, which is the stage's setup margin of 0.05 ns plus a wire
allowance of 0.06 ns. The repairs are timed on the routed wires, and the
route that follows them gives the changed nets new wires, which took up to
41 ps from a path's setup while the repairs aimed at the margin. On the
release's layout routing left -0.002 ns in the flow's timing, on
``gen_lane[0].u_lane.s01_product[1][27]``, so the repair sized 21 cells,
and the stage ended at 0.117 ns after its route. In shift mode the removal
of the resets at their synchronizers has 0.152 ns (``core_rst_n``) and
0.145 ns (``presetn``), with the tester's release at the mean clock
arrival (the minimum input delay of zero). Before the ECO the flow gave
the removal of ``core_rst_n`` 0.040 ns at the fast corner, under the
margin. The chip's skew between its reset drivers and the block's clock
adds to the 50 ps of uncertainty that these margins already cover, so a
test program that changes the resets in test mode with the clocks stopped
keeps the most margin. In functional mode the resets are asynchronous
crossings with no removal check at the boundary.

Test
----

Scan has 12 chains, whose lengths are given in the specification (Modes).
In release 3.1 chains 0 to 5 are one flop longer than the others. Chain
k enters on ``scan_in[k]`` through a buffer beside the pin and leaves on
``scan_out[k]`` through a buffer beside its last flop.

=======  ====================  ===================  ==============================
Chain    Input                 Output               Clock
=======  ====================  ===================  ==============================
0 to 9   ``scan_in[9:0]``      ``scan_out[9:0]``    core_clk
10       ``scan_in[10]``       ``scan_out[10]``     core_clk, then pclk behind the
                                                    lockup latch
11       ``scan_in[11]``       ``scan_out[11]``     pclk
=======  ====================  ===================  ==============================

Each chain's scan input and scan output are timed on the clock of the
flop at that end of the chain, in both modes (Timing). ``scan_in[11]`` and
``scan_out[11:10]`` are therefore ``pclk`` ports, and every other scan
port is a ``core_clk`` port. Chain 10 is the only one that changes
clock. Its lockup latch (``scan_lockup_0``, sg13g2_dllrq_1) is open while
``core_clk`` is low and holds the bit for the first ``pclk`` flop, so that
skew between the two trees cannot break hold in shift.

During shift ``scan_en`` and ``test_mode`` are high and both clocks run at
25 MHz from the same tester source. ``scan_en`` selects the scan input of
every flop, enables every clock gate through its test enable and holds the
memory enables low, so shifting does not write the memories. ``test_mode``
bypasses the reset synchronizers, and the tester then drives both resets
directly.

Spare cells
-----------

The block carries spare cells for metal-only ECOs, about 1% of its
standard-cell area. They stand in clusters, each of the cells below with
its own two tie cells, and every input is tied low except the flop's
clock. The outputs are left open. A cluster takes 156.0 um2.

=========  ===================  =======  ====================================
Kind       Cell                 Number   Inputs
=========  ===================  =======  ====================================
``inv``    sg13g2_inv_2         2        tied low
``nand2``  sg13g2_nand2_2       2        tied low
``nor2``   sg13g2_nor2_2        2        tied low
``mux2``   sg13g2_mux2_2        1        tied low
``buf``    sg13g2_buf_4         1        tied low
``flop``   sg13g2_dfrbpq_1      1        ``D`` and ``RESET_B`` tied low,
                                         ``CLK`` on ``core_clk``
``tie``    sg13g2_tielo         2        none, each drives eight inputs
=========  ===================  =======  ====================================

The spare flop is a plain flop held in reset. It is added after the scan
swap and the stitching, so it is on no scan chain and the scan shift does
not count it. Its clock is on ``core_clk`` so that the clock tree reaches
it with balanced skew and an ECO never has to connect a clock. A tied
clock would also leave an unclocked register, which the sign-off's
constraint check fails.

Each spare is named ``spare_REGION_KIND_NN``, such as
``spare_ne_nand2_03``, numbered from 01 within its region and kind, and
the net of tie cell ``spare_REGION_tie_NN`` is ``spare_REGION_low_NN``.
The regions are the floorplan's
(specification, Floorplan): ``lane0`` to ``lane2``, ``lane3`` in the
derivative, the pin channels ``ch0`` to ``ch2`` from west to east, and
``ne`` for the north-east corner. A timing or layout session finds them by
name, for example all spare NAND gates of the corner with
``get_cells spare_ne_nand2_*`` and every spare flop with
``get_cells spare_*_flop_*``.

The placement sets the clusters after timing repair, at the emptiest tiles
of about 40 um of each region, and legalizes them with every other cell.
It shares them out by each region's room at that point, under 76% in the
corner and the channels and under 69.5% in a lane band, so a lane band
takes no more than its headroom under the 70% limit and a full one takes
none. The cells of the bin-0 counts are placed first, so the spares take
only the room that the counts leave. The floorplan and scan target check
holds every spare inside the region its name gives, every spare flop plain
and off the chains with its output open, every other input on a spare tie
cell, and the spare area at no more than 1.05 times the set share. The
release's layout at this level holds these spares:

======  ====  =====  ====  ====  ===  ====  ===  =========
Region  inv   nand2  nor2  mux2  buf  flop  tie  Area um2
======  ====  =====  ====  ====  ===  ====  ===  =========
lane0   10    10     10    5     5    5     10   780
lane1   2     2      2     1     1    1     2    156
lane2   2     2      2     1     1    1     2    156
ch0     10    10     10    5     5    5     10   780
ch1     8     8      8     4     4    4     8    624
ch2     8     8      8     4     4    4     8    624
ne      144   144    144   72    72   72    144  11,235
======  ====  =====  ====  ====  ===  ====  ===  =========

That is 92 clusters, 14,356 um2 and 0.95% of the cell area (run 038). The
lane bands then start at 69.4 to 69.5%, the channels at 75.5 to 76.0% and
the corner at 72.8%, each figure with the bin-0 counts and the spares. The
derivative's are given under Four-lane derivative.

The bin-0 counts and the gates of their fan-in and of the sweep select are
held to the north-east corner and the channels. The placement finds the
registers by name (``STATS_REGION_REGISTERS``) and their gates by tracing
the cones to the next registers, memories or ports, and fails unless it
finds exactly ``STATS_REGION_COUNT`` registers, 224 (seven fields of 32
bits). The placer keeps a placement region as a fence that no other cell
may enter, so a region of the count cells alone would push out every other
cell of the corner and the channels. The region therefore holds every cell
that global placement has left there beside the count cells, and it is
removed before timing repair. Cells that repair or legalization moves out
are brought back. Global placement also holds each lane band to 94% of its
room, because it spreads cells evenly and the count cells would otherwise
raise every band over its limit.

Release 2.1: saturating error counts
------------------------------------

Release 2.1 made OVERRUN_COUNT and LENGTH_ERROR_COUNT saturate as a
metal-only ECO on release 2.0's layouts (``ellsworth_cfa_eco2`` and
``ellsworth_cfa_x4_eco2``). It is built at commit 268bd83, and runs 034
and 035 give its figures. Releases 3.0 and 3.1 have the saturating counts
in their RTL.

Not checked
-----------

* The kit's density rules were not run on the block, and its GDS holds no
  metal or active fill. The chip's fill must cover the block, and the
  chip's TopMetal2 over it is held to the kit's TopMetal2 spacing rules by
  the chip.
* DRC and LVS take the seven memories as the kit's black boxes and do not
  check inside them.
* The IR drop is static, with ideal supplies at the feed points. No dynamic
  drop was analyzed.
* The platform's extraction rules are nominal only. The sign-off derives
  its maximum and minimum RC by scaling the nominal capacitance by 1.12 and
  0.88.
* The sign-off searched for clock domain crossings in functional mode only,
  since shift mode only shifts the chains.
* Capture, with ``scan_en`` low and ``test_mode`` high, is not a mode of
  the constraints and was not timed.
* Equivalence with the RTL was proved with ``scan_en`` at 0, without the
  scan outputs. The chains of the final netlist were checked by shifting a
  pattern through each of them in simulation.
* The memory clock lead is judged at the slow corner only, where the read
  path needs it. At the fast corner it is 0.21 to 0.31 ns in the release
  and 0.21 to 0.30 ns in the derivative.

Four-lane derivative
--------------------

``ellsworth_cfa_x4`` is built from the same RTL units at ``LANES`` = 4. It
takes four pixels per core clock on a 144-bit input and gives 336 bits of
field drives, which serves 3840 x 2160 at 60 Hz with reduced blanking. Its
die is 2426.88 x 1617.84 um. The chip integrates it by the rules of the
sections above, and this section gives only what differs. Every measured
figure in it comes from the derivative's layout of run 038 (commit
a9c076d), read in its final DEF and in the views and sign-off of its
record run.

Hand-off
~~~~~~~~

``make views DESIGN=ellsworth_cfa_x4`` writes the derivative's views to
``build/ellsworth_cfa_x4/views`` in the same sessions as the release's.
Each view holds what the release's view of the same kind holds, as given
under Hand-off above. The cell is ``ellsworth_cfa_x4`` in every view, and
the library in each Liberty file is named as the file. The SDC is the
release's constraints file unchanged, since it serves both configurations.

==============  ==================================
View            File
==============  ==================================
GDS             ellsworth_cfa_x4.gds
LEF abstract    ellsworth_cfa_x4.lef
Liberty, slow   ellsworth_cfa_x4_func_slow.lib
                ellsworth_cfa_x4_shift_slow.lib
Liberty, fast   ellsworth_cfa_x4_func_fast.lib
                ellsworth_cfa_x4_shift_fast.lib
Netlist         ellsworth_cfa_x4.v
Parasitics      ellsworth_cfa_x4.spef
Constraints     ellsworth_cfa_x4.sdc
Model SDC       model.sdc
==============  ==================================

Placement and pins
~~~~~~~~~~~~~~~~~~

The core is 2406.72 x 1595.16 um at (10.08, 11.34) um from the die's
origin. The pins are placed by the release's rules at the derivative's
widths, with the same size, layers and order within each group, and the
north edge again has none. The stream controls lie between lane 1 and
lane 2 on both edges. The positions below were read from the final DEF,
and the LEF abstract places every one of the 731 signal pins on the same
layer and centre.

=====================================  =========  =====  ===============  ========  ========  ==============
Group                                  Bits       Edge   Layers           From      To        Pitch
=====================================  =========  =====  ===============  ========  ========  ==============
``s_axis_tdata``, lane 0               35:0       west   Metal3, Metal5   701.82    897.12    5.46 or 5.88
``s_axis_tdata``, lane 1               71:36      west   Metal3, Metal5   475.44    673.68    5.46 or 5.88
``s_axis_tdata``, lane 2               107:72     west   Metal3, Metal5   252.00    447.30    5.46 or 5.88
``s_axis_tdata``, lane 3               143:108    west   Metal3, Metal5   25.62     223.86    5.46 or 5.88
``s_axis_tlast``, ``tuser``,                      west   Metal3, Metal5   456.96    465.36    4.20
``tvalid``
``m_axis_tdata``, lane 0               83:0       east   Metal3, Metal5   700.14    898.80    2.10 or 2.52
``m_axis_tdata``, lane 1               167:84     east   Metal3, Metal5   473.76    675.36    2.10 or 2.52
``m_axis_tdata``, lane 2               251:168    east   Metal3, Metal5   250.32    448.98    2.10 or 2.52
``m_axis_tdata``, lane 3               335:252    east   Metal3, Metal5   23.94     225.54    2.10 or 2.52
``m_axis_tlast``, ``tuser``,                      east   Metal3, Metal5   456.96    465.36    4.20
``tvalid``
``tbl_valid``, ``tbl_order``,                     east   Metal3, Metal5   933.24    1584.24   4.62 or 5.04
``tbl_duration``
``scan_in``                            11:0       south  Metal2, Metal4   260.64    481.44    19.68 or 20.16
``scan_en``, ``test_mode``                        south  Metal2, Metal4   738.24    750.24    12.00
``core_clk``, ``core_rst_n``                      south  Metal4, Metal2   1207.20   1219.68   12.48
APB, from ``pclk`` to ``pslverr``                 south  Metal2, Metal4   1456.80   1932.48   5.76 or 6.24
``scan_out``                           11:0       south  Metal2, Metal4   2065.92   2286.24   19.68 or 20.16
=====================================  =========  =====  ===============  ========  ========  ==============

Supply
~~~~~~

=====  ======  ==========  ===================  ==========  ==================
Net    Straps  Width (um)  First centre x (um)  Pitch (um)  Extent in y (um)
=====  ======  ==========  ===================  ==========  ==================
VDD    64      2.8         19.53                37.8        11.12 to 1606.72
VSS    63      2.8         38.43                37.8        10.71 to 1607.13
=====  ======  ==========  ===================  ==========  ==================

The chip's TopMetal2 grid must cross the straps as for the release. The
derivative's IR-drop analysis takes its feed points by the same rule,
``VDD`` at y = 50 um to 1450 um (512 feed points) and ``VSS`` at
y = 150 um to 1550 um (504 feed points). The set in the sign-off
configuration is the one that the final DEF's straps give.

Clocks and timing
~~~~~~~~~~~~~~~~~

The clocks, uncertainties, resets and port budgets are the release's. The
Liberty views give the derivative's clock latency as clock tree paths, the
same in both modes. Read as the read-back reads them, from a clock port
driven by sg13g2_buf_4 on the rising edge, they span the following.

==========  ==================  ==================
Clock       Slow corner         Fast corner
==========  ==================  ==================
core_clk    2.102 to 3.087 ns   0.896 to 1.337 ns
pclk        2.026 to 2.185 ns   0.870 to 0.935 ns
==========  ==================  ==================

The chip's tree must balance the block's registers against the longest
path, 3.087 ns on ``core_clk`` and 2.185 ns on ``pclk`` at the slow
corner, and 1.337 ns and 0.935 ns at the fast corner (run 038).

Each scan port is timed on the clock of the flop at its end of the chain,
as in the release, and the derivative's chains put only ``scan_out[11]``
on ``pclk``. These rows take the place of the release's scan rows under
Timing, and the Liberty views of both modes relate each scan port to the
clock given here.

=============================  ===========  ===============================  ================
Ports                          Clock        Functional                       Shift
=============================  ===========  ===============================  ================
``scan_in[11:0]``              core_clk     input delay 25% of the period    10 ns
``scan_out[10:0]``             core_clk     output delay 25% of the period   10 ns
``scan_out[11]``               pclk         output delay 25% of the period   10 ns
=============================  ===========  ===============================  ================

Test
~~~~

Scan has 12 chains, whose lengths are given in the specification (Modes).
As in the release, chains 0 to 5 are one flop longer than the others.

=======  ====================  ===================  ==============================
Chain    Input                 Output               Clock
=======  ====================  ===================  ==============================
0 to 10  ``scan_in[10:0]``     ``scan_out[10:0]``   core_clk
11       ``scan_in[11]``       ``scan_out[11]``     core_clk, then pclk behind the
                                                    lockup latch
=======  ====================  ===================  ==============================

Chain 11 is the only one that changes clock, where the release's is chain
10, and it holds every ``pclk`` flop of the derivative. Its lockup latch is
again ``scan_lockup_0`` (sg13g2_dllrq_1). The shift procedure is the
release's.

Spare cells
~~~~~~~~~~~

The derivative's spares follow the release's rules, with the same
clusters and names:

======  ====  =====  ====  ====  ===  ====  ===  =========
Region  inv   nand2  nor2  mux2  buf  flop  tie  Area um2
======  ====  =====  ====  ====  ===  ====  ===  =========
lane0   0     0      0     0     0    0     0    0
lane1   0     0      0     0     0    0     0    0
lane2   0     0      0     0     0    0     0    0
lane3   0     0      0     0     0    0     0    0
ch0     10    10     10    5     5    5     10   780
ch1     10    10     10    5     5    5     10   780
ch2     8     8      8     4     4    4     8    624
ne      206   206    206   103   103  103   206  16,072
======  ====  =====  ====  ====  ===  ====  ===  =========

That is 117 clusters, 18,256 um2 and 0.97% of the cell area (run 038).
No lane band has room for a cluster. The lane bands start at 69.4 to
69.7%, the channels at 75.4 to 75.9% and the corner at 72.9%.

The derivative's placement puts part of lane 0's and lane 1's logic in the
north-east corner, since its four bands have no room for it. The region
that holds the bin-0 counts takes every cell already in the corner as a
member, that lane logic included, so the counts do not push it out into
the bands. On the placed layout of run 038 the corner holds 79 lane
registers (``gain_copy``) and two lane clock gates, counting named cells
only, and every count cell lies in the corner or the
channels.

Sign-off figures
~~~~~~~~~~~~~~~~

The derivative's release 3.1 layout was signed off by its record run
(run 038), in which 30 checks passed and the frozen, rebuilt, levels and
record checks were not applicable. Its ECO stage aims hold at 0.111 ns,
as the release's does. Routing left setup at the slow corner over the
stage's repair margin, so the stage sized 2,240 cells down for power and
repaired no setup, and the flow then read +0.123 ns. The layout measured
the following in the record run.

=============================  ================================================
Item                           Derivative, run 038
=============================  ================================================
Worst setup, slow, func        0.213 ns, from
                               ``gen_lane[1].u_lane.s00_pixel[15]`` to
                               ``gen_lane[1].u_lane.s01_product[1][27]``
Clock slew, typical corner     55.7 ps at most against 150 ps, none of the
                               11,536 clock pins over the limit
Static IR drop                 0.099% (1.18 mV), fed at the feed points above
Strap and via current          11.2% of the technology LEF's limit at most
                               (VSS, Metal1)
Power                          100.0 mW on the workload at the typical corner,
                               26.8 mW of it in the memories and 12.6 mW in
                               the clock trees
Mean clock insertion           core_clk 2.928 ns slow, 1.128 ns fast; pclk
                               2.238 ns slow, 0.869 ns fast
Register clock arrivals, slow  core_clk flops 2.686 to 3.234 ns, pclk flops
                               2.127 to 2.292 ns
Memory clock lead, slow        497 to 776 ps
Port registers about the mean  within 211 ps
Thinnest hold, fast corner     0.108 ns in both modes, inside
                               ``u_stats.gen_field[6]`` (from
                               ``read_far_q`` to the scan input of
                               ``read_made_q``)
Reset removal, shift, fast     0.249 ns (``core_rst_n``), 0.156 ns
                               (``presetn``)
Slice check                    6,061 lane registers in 64 slices, none outside
=============================  ================================================

Worst boundary slack of the views in ns, setup / hold, read-back against
the block's sign-off:

==============  ===  =====  ================  ================  ================  ================
Interface       Dir  Mode   Slow, read-back   Slow, block       Fast, read-back   Fast, block
==============  ===  =====  ================  ================  ================  ================
s_axis\_        in   func   1.318 / 0.900     1.279 / 0.427     2.979 / 0.380     3.131 / 0.189
m_axis\_ tbl\_  out  func   2.476 / 0.036     2.229 / 0.484     3.081 / -0.007    3.026 / 0.186
APB             in   func   5.048 / 0.594     4.698 / 0.481     8.199 / 0.211     8.302 / 0.136
APB             out  func   8.382 / 0.369     8.256 / 0.504     9.578 / 0.128     9.657 / 0.192
test            in   func   2.566 / 1.041     2.571 / 0.581     4.190 / 0.406     4.424 / 0.198
test            out  func   3.610 / 0.260     3.280 / 0.762     4.657 / 0.089     4.630 / 0.276
test            in   shift  26.940 / 1.041    26.945 / 0.581    28.564 / 0.406    28.799 / 0.198
test            out  shift  27.985 / 0.260    27.654 / 0.762    28.959 / 0.089    29.004 / 0.276
resets          in   shift  26.133 / 0.611    26.163 / 0.458    28.092 / 0.220    28.226 / 0.156
==============  ===  =====  ================  ================  ================  ================

The views read back with one negative slack, the output hold of
``tbl_order[15]`` at the fast corner, -0.007 ns in both modes against the
block's 0.187 ns on the same port. The read-back reports its slacks and
does not judge them. A chip that times the block with these views at the
budgets' minimum output delay of zero will see the same hold, so it must
close that path in its own timing. Every other boundary slack read back
is positive, and the next thinnest is ``scan_out[7]`` at the fast
corner, 0.089 ns against 0.276 ns.

Hold differs with the release's signs, better on the inputs and worse on
the outputs, by 0.11 to 0.50 ns at the slow corner and 0.06 to 0.21 ns at
the fast corner. At the slow corner setup reads better in the read-back
on the pixel and APB interfaces and on the outputs, by 0.04 to 0.35 ns,
and within 0.01 ns on the scan inputs. At the fast corner the inputs read
0.10 to 0.23 ns worse and the outputs stay within 0.08 ns of the block.
The release's account of these gaps under Timing applies. How much of
each gap the longest clock tree path accounts for was not measured on
release 3.1's derivative.

RTL freeze and outline
----------------------

The release is built with ``LANES`` = 3, because the first synthesis gave
120,120 logic cells at four lanes and 93,933 at three, and three is nearer
the planned 105,000 (run 001).

The release's RTL is frozen at commit 1bf8152, its last change (the
zero-based range of the lane's stage-2 sums, which the sign-off's rtl
check called for). The derivative's RTL is frozen with the release's units
and the derived top of commit 251a111. Each outline is fixed from its
freeze on. The derivative's was sized by ``make outline`` at 66% over the
free area and 3:2, and its limits hold its die area to at most
3,926,304 um2. Releases 2.0, 3.0 and 3.1 change the RTL of both designs
within the same outlines (release 2.0 the table hold and the statistics
unit, release 3.0 the commit handshake and the saturating error counts,
release 3.1 the commit handshake's pending), so the cells at the floorplan
were measured again at each.

====================================  ========================  ========================
Item                                  ellsworth_cfa             ellsworth_cfa_x4
====================================  ========================  ========================
RTL freeze                            commit 1bf8152            commit 251a111
Die                                   2256.48 x 1504.44 um      2426.88 x 1617.84 um
Die area                              3,394,738.8 um2           3,926,303.5 um2
Core                                  2236.32 x 1481.76 um      2406.72 x 1595.16 um
Core area                                                       3,839,103.5 um2
Free area                             2,149,220 um2             2,674,634 um2
Cells at the floorplan, release 1.1   1,399,980 um2             1,761,543 um2
Utilization, measured, release 1.1    65.14% (run 023)          65.86% (run 023)
Utilization, estimated at the freeze  65.40%                    65.96%
Cells at the floorplan, release 3.0   1,426,556 um2             1,781,124 um2
Utilization, measured, release 3.0    66.38% (run 036)          66.59% (run 036)
Cells at the floorplan, release 3.1   1,423,963 um2             1,771,531 um2
Utilization, measured, release 3.1    66.25% (run 038)          66.23% (run 038)
====================================  ========================  ========================

The free area is the core less the memories and their 10 um halos. The
measured utilization is that of ``make check-targets``, the placed
instances of the floorplan DEF, scan flops and tie cells included, over
the free area. ``make outline`` gives the estimate before any layout, from
the synthesized cells with each flop counted as its scan twin and the
halos as whole rectangles. For the release it reads 65.40% on the frozen
netlist. The 65.72% that the specification gives for the release
(Floorplan, Outline) matches neither figure. It is the outline's estimate
from an earlier synthesis (design review, Review of the release and the
four-lane derivative, finding 26). The netlists of releases 2.0, 3.0 and
3.1 were not estimated again. Both designs stay within the floorplan
check's 66% plus or minus 1.

Table hold ECO (release 1.2)
----------------------------

Release 1.2 added the table hold register to release 1.1's layouts as a
functional ECO (``ellsworth_cfa_eco1`` and ``ellsworth_cfa_x4_eco1``). It
is built at commit 5bcc202, whose integration notes give its figures, and
releases 3.0 and 3.1 have the table hold in their RTL.
