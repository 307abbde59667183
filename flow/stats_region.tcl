# bin-0 counts of release 2.0, kept in the north-east corner and the channels
# The placer keeps every region as a fence, in global and detailed placement alike: cells outside the region
# may not stand in its boxes. A region of the new cells alone would push the analysis engine, the
# read-modify-write pipelines and the derivative's lane logic in the corner out into the lane bands, which
# have no room. So the region holds the new cells and every cell that global placement left in the corner
# and the channels, an incremental placement brings the new cells in, and the region is removed again before
# repair and legalization, which then treat them like every other cell.
source $::env(CFA_FLOW_DIR)/plan.tcl
source $::env(CFA_FLOW_DIR)/stats_cells.tcl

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

set region [odb::dbRegion_create $block stats_bin0]
foreach box $boxes { odb::dbBox_create $region {*}$box }
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![stats::inside $inst $boxes]} continue
  $region addInst $inst
  incr held
}
foreach inst $cells {
  if {[$inst getRegion] eq "NULL"} { $region addInst $inst }
}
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

foreach inst [$region getRegionInsts] { $region removeInst $inst }
odb::dbRegion_destroy $region

# The region holds each cell's centre only. Every new cell is set at least a row and two sites inside a box,
# since legalization without the region could otherwise move one over the edge into a lane band.
set dbu [plan::dbu]
set row [expr {round($plan::row_height * $dbu)}]
set sites [expr {round(2 * $plan::site_width * $dbu)}]
set inner [lmap box $boxes {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 + $sites}] [expr {$y0 + $row}] [expr {$x1 - $sites}] [expr {$y1 - $row}]
}]
set moved 0
foreach inst $cells {
  if {[stats::inside $inst $inner] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set best {}
  foreach region_box $inner {
    lassign $region_box x0 y0 x1 y1
    set x [expr {min(max([$box xMin], $x0), $x1 - [$box getDX])}]
    set y [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr moved
}
puts "stats region: [llength $cells] cells inside the corner and the channels, $moved of them moved in from their edges"
