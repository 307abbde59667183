# bin-0 count cells that legalization moved out of a full channel, brought back and legalized again
# A region held through legalization kept them inside too, but it made the legalizer move other cells up to
# 600 um and cost the derivative's scanners 0.55 ns of setup.
source $::env(CFA_FLOW_DIR)/plan.tcl
source $::env(CFA_FLOW_DIR)/stats_cells.tcl
set cells [stats::cells $::env(STATS_REGION_REGISTERS)]
if {[llength $cells]} {
  set boxes [stats::region_boxes]
  set moved [stats::bring_inside [lmap inst $cells { if {[stats::inside $inst $boxes]} continue; set inst }] $boxes]
  if {$moved} { detailed_placement }
  set outside [llength [lmap inst $cells { if {[stats::inside $inst $boxes]} continue; set inst }]]
  puts "stats region: $moved cells brought back after legalization, $outside of [llength $cells] outside"
}
