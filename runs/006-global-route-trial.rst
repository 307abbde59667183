Run 006: global route trials
============================

The placement of commit e6a47be, with the chains stitched, was taken
through the clock tree and global route with the scripts of commit f21a581, six
threads. Setup at global route is met at the slow corner, but global route
still ends with overflow, so detailed routing was not started.

=======================  ==================  ==================
Figure                   Stock settings      No reserve on
                                             Metal4 and Metal5
=======================  ==================  ==================
Overflow, first pass     1,504               442
Overflow, final          1,176 (843 edges)   450 (286 edges)
By layer, first pass     M2 1,043, M3 81,    M2 417, M3 25,
                         M4 354, M5 26       M4 0, M5 0
Wire length              6.95 m              6.94 m
Setup, slow (ns)         n/a                 +0.391, TNS 0
Hold, slow / fast (ns)   n/a                 +0.229 / +0.096
=======================  ==================  ==================

After the tree the slow-corner setup slack was +0.397 ns.

Where and why
-------------

All the remaining overflow is vertical, on Metal2, where lane 0 meets the
memory band, most of it under the north-east corner (x 1930 to 2246 um,
y 720 to 806 um) and in the 20 um gap between fields 5 and 6. About 800
nets cross the 313 um mouth of the north-east corner. Three causes were
found:

* Placement mixes lane 0 with the north-east corner: 361 of the analysis
  engine's registers and 96 of the table's sit in lane 0, and lane 0's 110
  gain_copy registers sit in the corner.
* The slice placement stacks lane 0's stage 13 to 15 register columns in
  the band's top rows, right at the mouth.
* The Metal1 to TopMetal1 via stacks are seven cuts wide and take 9 of 17
  vertical tracks under every TopMetal1 strap.

Trials of global route alone gave these final overflows:

====================================================  ========  ===========================
Change                                                Overflow  Outcome
====================================================  ========  ===========================
no reserve on Metal4 and Metal5 (kept)                450
and via stacks limited to three cut columns           232       IR drop not yet checked
and placement density 0.68                            101       lane 1 at 70.5%, over 70%
Metal2 reserve 0.5 instead of 0.65                    96        detailed routing harder
                                                                elsewhere (112% in lane 1)
soft blockage at the north-east mouth                 450       no gain
region fence for the analysis engine and table        n/a       wire 9.3 m, setup -4.3 ns
====================================================  ========  ===========================

Next
----

The fix belongs to placement and the power grid: keep the analysis engine
and table out of lane 0 and lane 0's table copies near the corner, spread
the top rows of lane 0's slices, and narrow the via stacks once their
current density and the IR drop are checked. The chain from fill to GDS was
exercised with detailed routing skipped, and its GDS carries the seven
memories' layout; no routed GDS exists yet.
