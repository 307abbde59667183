Integration notes
=================

Ellsworth-CFA is delivered as one flat hard block, ``ellsworth_cfa``, of
2256.48 x 1504.44 um in IHP SG13G2. It is built with ``LANES`` = 3, so it
takes three pixels per core clock on a 108-bit input and gives 252 bits of
field drives, which serves 3840 x 2160 at up to 45 Hz with reduced
blanking. The ports and registers are given in the interface document and
the function in the specification.

Hand-off
--------

``make views`` writes the views of the final layout to
``build/ellsworth_cfa/views``. It runs ``flow/write_views.tcl`` once for
each corner, fast first, in a session of its own. Each session reads the
cell and memory libraries of its corner, the final database and the
constraints without their input drivers (``model.sdc``). It extracts the
parasitics and writes the Liberty model of its corner. The slow session
also writes the SPEF, the LEF abstract and the netlist. The GDS and the
SDC are copied.

==============  ======================  ==============================================
View            File                    Contents
==============  ======================  ==============================================
GDS             ellsworth_cfa.gds       final layout with the cells and memories,
                                        filler cells, no metal or active fill
LEF abstract    ellsworth_cfa.lef       CLASS BLOCK, size, origin at the lower left
                                        corner, signal pins with their antenna areas,
                                        supply straps, obstructions
Liberty, slow   ellsworth_cfa_slow.lib  1.08 V, 125 C, cells and memories at
                                        slow_1p08V_125C
Liberty, fast   ellsworth_cfa_fast.lib  1.32 V, -40 C, cells at fast_1p32V_m40C and
                                        memories at fast_1p32V_m55C, the kit's only
                                        fast view of the memory
Netlist         ellsworth_cfa.v         routed netlist with scan, clock trees, tie and
                                        filler cells, no supply pins
Parasitics      ellsworth_cfa.spef      extracted from the final layout with the
                                        platform's nominal RC rules
Constraints     ellsworth_cfa.sdc       the block's SDC, both modes
Model SDC       model.sdc               the SDC without ``set_driving_cell``, as the
                                        Liberty models were written from it
==============  ======================  ==============================================

No Liberty model is written at the typical corner, although the sign-off
times that corner too.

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
outside.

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
It gives a drop of 0.185% (2.22 mV) against the specification's 3% per
rail. A sparser grid is not covered by that result. The block uses no
TopMetal2.

The block takes 129.7 mW on the testbench's workload at the typical
corner, 60.1 mW of it in the memories and 12.9 mW in the clock trees. The
activity comes from a simulation without cell delays, so glitch power is
left out.

Clocks and resets
-----------------

``core_clk`` and ``pclk`` are asynchronous, and the block needs no phase
relation between them. Both resets are asynchronous, active low and must
be held for at least 80 ns. The block synchronizes their release in its
own domains, except in test mode, where the tester controls them directly.

The formatter must take a new table only on ``tbl_valid``. The block pulses
it once with the reset table after every core reset, so the formatter and
the lanes always hold the same table. Software must commit the
configuration again after a core reset.

Timing
------

The pixel input expects its data 3.0 ns after the clock at the block's
registers, and the field drives and table are valid 3.75 ns before the next
edge, both against the mean clock arrival inside the block. The clock
latency of the block's registers is in its Liberty views, which the chip's
tree must balance against.

Test
----

Scan has 12 chains, entered on ``scan_in`` and left on ``scan_out``, with
``scan_en`` and ``test_mode`` high during shift at 25 MHz. Both clocks must
be driven during shift, from the same tester source. The memories are not
written while ``scan_en`` is high.
