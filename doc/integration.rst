Integration notes
=================

Ellsworth-CFA is delivered as one hard block, ``ellsworth_cfa``, with its
GDS, LEF, Liberty views at the slow and fast corners, the netlist, SPEF and
the SDC of both modes, which ``make views`` writes to ``build/ellsworth_cfa/views``
from the final layout. This page gives what the chip needs to place, supply
and time it. The ports and registers are in the interface document.

Each Liberty view is written at its own corner, in a session of its own,
from the block's constraints without their input drivers, so that the
chip's own drivers are not counted twice. The models leave out the
block's exceptions that end on registers (the crossing bounds between
``pclk`` and ``core_clk``), so those paths are modelled tighter than the
block's constraints time them.

Placement and supply
--------------------

The block is 2256.48 x 1504.44 um. Pixel inputs are on the west edge,
field drives and the duration table on the east edge, and APB, clocks,
resets and test ports on the south edge. Its supply pins are TopMetal1
straps, 2.8 um wide, with a VDD strap every 37.8 um from x = 19.53 um and
a VSS strap midway between each two. The chip's TopMetal2 grid must cross
every strap of each net at least every 200 um, because the block's static
IR drop was analyzed with feed points only at such crossings (VDD at y =
50 um and then every 200 um, VSS 100 um above each). The block uses no
TopMetal2, and the chip may route over it on TopMetal2 only.

The GDS holds filler cells but no metal or active fill, and the kit's
density rules have not been run on the block. The chip's fill must cover
it, and the chip's own TopMetal2 straps over it are held to the kit's
TopMetal2 spacing rules by the chip.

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
