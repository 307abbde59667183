# bin-0 count cells that legalization moved out of a full channel, brought back and legalized again
# A region held through legalization kept them inside too, but it made the legalizer move other cells up to
# 600 um and cost the derivative's scanners 0.55 ns of setup.
source $::env(CFA_FLOW_DIR)/plan.tcl
source $::env(CFA_FLOW_DIR)/stats_cells.tcl
set cells [stats::cells $::env(STATS_REGION_REGISTERS)]
if {[llength $cells]} {
  set boxes [stats::region_boxes]
  # legalizing the cells brought back can push others out of a full channel, so it goes round a few times
  set moved 0
  for {set round 0} {$round < 4} {incr round} {
    set count [stats::bring_inside [lmap inst $cells { if {[stats::inside $inst $boxes]} continue; set inst }] $boxes]
    if {!$count} break
    detailed_placement
    incr moved $count
  }
  set outside [llength [lmap inst $cells { if {[stats::inside $inst $boxes]} continue; set inst }]]
  puts "stats region: $moved cells brought back after legalization in $round rounds, $outside of [llength $cells]\
    outside"
}
