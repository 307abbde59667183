# utilization of each region of the floorplan on a placed DEF; fails where a lane band is over the limit
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(REGION_DEF)
source [file dirname [info script]]/plan.tcl

set limit 70.0
if {[info exists ::env(REGION_LIMIT)]} { set limit $::env(REGION_LIMIT) }

set regions {}
for {set lane 0} {$lane < [plan::lanes]} {incr lane} { lappend regions "lane $lane" [plan::lane_band $lane] }
set k 0
foreach channel [plan::channels] { lappend regions "channel $k" $channel; incr k }
lappend regions "north-east" [plan::northeast]
lappend regions "core" [plan::core]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} { return 0.0 }
  return [expr {$width * $height}]
}

# cells and macros with their halos, in microns
set dbu [plan::dbu]
set cells {}
set blocked {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set rect [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[$master isBlock]} {
    lassign $rect x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $plan::halo}] [expr {$y0 - $plan::halo}] [expr {$x1 + $plan::halo}] [expr {$y1 + $plan::halo}]]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    if {![$inst isPlaced]} { puts "regions: [$inst getName] is not placed"; exit 1 }
    lappend cells $rect
  }
}

puts [format "%-12s %10s %10s %7s" region "free um2" "cells um2" "use %"]
set over {}
foreach {name rect} $regions {
  set free [overlap $rect $rect]
  foreach box $blocked { set free [expr {$free - [overlap $rect $box]}] }
  set used 0.0
  foreach cell $cells { set used [expr {$used + [overlap $rect $cell]}] }
  set use [expr {100.0 * $used / $free}]
  puts [format "%-12s %10.0f %10.0f %7.1f" $name $free $used $use]
  if {[string match "lane *" $name] && $use > $limit} { lappend over $name }
}
if {[llength $over]} {
  puts "regions: over $limit% in [join $over {, }]"
  exit 1
}
