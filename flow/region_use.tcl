# utilization of each region of the floorplan on a placed DEF, with the share of the bin-0 counts' cells and of
# the spare cells; fails where a lane band is over the limit
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(REGION_DEF)
source [file dirname [info script]]/plan.tcl
source [file dirname [info script]]/stats_cells.tcl

set limit 70.0
if {[info exists ::env(REGION_LIMIT)]} { set limit $::env(REGION_LIMIT) }

set regions [lmap entry [plan::regions] { lrange $entry 1 2 }]
lappend regions [list core [plan::core]]

set stats [dict create]
foreach inst [stats::cells $::env(STATS_REGION_REGISTERS)] { dict set stats $inst 1 }

# cells in microns, as all, new statistics and spare cells
set dbu [plan::dbu]
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} { puts "regions: [$inst getName] is not placed"; exit 1 }
  set box [$inst getBBox]
  set kind [expr {[dict exists $stats $inst] ? "stats" : [string match spare_* [$inst getName]] ? "spare" : "other"}]
  lappend cells [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] $kind
}

puts [format "%-12s %10s %10s %7s %10s %10s" region "free um2" "cells um2" "use %" "stats um2" "spare um2"]
set over {}
foreach entry $regions {
  lassign $entry name rect
  set free [plan::free_area $rect]
  set used [dict create other 0.0 stats 0.0 spare 0.0]
  foreach {cell kind} $cells { dict set used $kind [expr {[dict get $used $kind] + [plan::overlap $rect $cell]}] }
  set total [tcl::mathop::+ {*}[dict values $used]]
  set use [expr {100.0 * $total / $free}]
  puts [format "%-12s %10.0f %10.0f %7.1f %10.0f %10.0f" $name $free $total $use [dict get $used stats] [dict get $used spare]]
  if {[string match "lane *" $name] && $use > $limit} { lappend over $name }
}
if {[llength $over]} {
  puts "regions: over $limit% in [join $over {, }]"
  exit 1
}
