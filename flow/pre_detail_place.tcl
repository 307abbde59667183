source $::env(CFA_FLOW_DIR)/spare_cells.tcl

# bin-0 count cells that repair moved, back inside the corner and the channels
source $::env(CFA_FLOW_DIR)/stats_cells.tcl
set cells [stats::cells $::env(STATS_REGION_REGISTERS)]
if {[llength $cells]} {
  puts "stats region: [stats::bring_inside $cells [stats::region_boxes]] of [llength $cells] cells moved in after repair"
}
