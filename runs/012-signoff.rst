Run 012: sign-off with the supplies fed at the chip's crossings
================================================================

``make signoff THREADS=8`` was run on commit 15b5803. The RTL, constraints
and flow are those of run 011, so the flow's stages were taken from that
build, and the layout is the one of runs 010 and 011
(``runs/010-routed.png``). Two inputs of the sign-off changed: the
testbench, which now holds every table to a duration floor and starves
the white field in its saturation run (``runs/003-function-checks.rst``),
and the IR-drop analysis, which is now fed only where the chip's TopMetal2
straps cross the block's TopMetal1 straps.

.. code-block:: text

   SIGNOFF OPEN ellsworth_cfa (not signed off): 29 passed; open: goals; not applicable: frozen,
   rebuilt, levels, faults
   fail bench_min_pixels_per_cycle: 3 (at least 4) [open: 3.0 pixels per cycle: LANES is 3 ...]
   note: static, with ideal supplies: VDD at the 472 points of power.sources; VSS at the 413 points
   of power.sources

Slack by mode and corner (ns), unchanged from run 010:

=====  ==========  ==========  ==========  ==========  ==========  ==========
Mode   Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +0.125      +2.082      +2.673      +0.232      +0.146      +0.079
shift  +16.836     +17.821     +18.373     +0.184      +0.081      +0.040
=====  ==========  ==========  ==========  ==========  ==========  ==========

Feed points
-----------

The block's supply pins are the TopMetal1 straps, and until this run the
analysis fed each supply over the whole length of every strap, as if the
chip's TopMetal2 grid touched it everywhere. ``flow/power_sources.py`` now
reads the straps from the final layout and puts a feed point where a chip
strap of the same net would cross: one east-west strap of each net every
200 um, VDD from 50 um above the die's origin and VSS 100 um above each
VDD strap. The sign-off reads the generated points from
``signoff/ellsworth_cfa.sources.toml``, and ``make power-sources`` fails
when that file no longer matches the layout (``make power-sources-fails``
shows it failing on points 10 um off).

==============================  ================  ================
Figure                          Run 011           Run 012
==============================  ================  ================
Feed points                     whole straps      472 VDD, 413 VSS
Static IR drop                  0.179% (2.15 mV)  0.185% (2.22 mV)
TopMetal1 current, worst        0.00% of limit    0.96% of limit
Metal4 current, worst           1.47% of limit    2.43% of limit
Metal1 current, worst           17.9% of limit    17.9% of limit
==============================  ================  ================

The drop rose by 0.07 mV, so the straps between the chip's crossings add
little to it.

Function checks
---------------

The bench passes its twelve runs in 15.9 s of simulation. Coverage is
unchanged at 99.30% of lines and 97.52% of branches, and mutants at 29 of
30 and 18 of 20. The same three mutants survive, as run record 003
explains.

Not checked
-----------

The kit's density rules, which the sign-off leaves out for a block. The
block carries no metal fill, and the integration notes leave fill to the
chip.
