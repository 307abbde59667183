# bin-0 counts of release 2.0, brought into the north-east corner and the channels after global placement
# The region holds every cell already in the corner and the channels beside the new cells, since the placer
# keeps a region as a fence (stats::hold). An incremental placement brings the new cells in, and the region is
# removed again so that repair treats them like every other cell. Those that repair or legalization moves out
# are brought back by the next hooks.
source $::env(CFA_FLOW_DIR)/plan.tcl
source $::env(CFA_FLOW_DIR)/stats_cells.tcl

# the lane screen ends with global placement
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

set pattern $::env(STATS_REGION_REGISTERS)
set expected $::env(STATS_REGION_COUNT)
set registers [stats::registers $pattern]
if {[llength $registers] != $expected} {
  error "stats region: [llength $registers] registers match $pattern, $expected expected (STATS_REGION_COUNT)"
}
if {![llength $registers]} {
  puts "stats region: no register matches $pattern and none is expected, so no region is made"
  return
}

set block [ord::get_db_block]
set boxes [stats::region_boxes]
set cells [stats::cells $pattern]
set outside [llength [lmap inst $cells { if {[stats::inside $inst $boxes]} continue; set inst }]]

set region [stats::hold $cells $boxes]
set held [expr {[llength [$region getRegionInsts]] - [llength $cells]}]
puts "stats region: [llength $registers] registers and [expr {[llength $cells] - [llength $registers]}] gates,\
  $outside of them outside the corner and the channels, held with $held cells already there"

# Only the new cells keep their places from this pass. Every other cell goes back to where the timing-driven
# placement put it, since the incremental pass weighs no timing and cost the lanes and the analysis engine up
# to 0.3 ns of setup.
set new_cells [dict create]
foreach inst $cells { dict set new_cells $inst 1 }
set places {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  lappend places $inst {*}[$inst getLocation]
}
global_placement -incremental -density $::env(PLACE_DENSITY)
foreach {inst x y} $places { $inst setLocation $x $y }

stats::release

# The region holds each cell's centre only, so the cells are set fully inside, a row and two sites from the edges.
set moved [stats::bring_inside $cells $boxes]
puts "stats region: [llength $cells] cells inside the corner and the channels, $moved of them moved in from their edges"
