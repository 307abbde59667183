source $::env(CFA_FLOW_DIR)/spare_cells.tcl

# bin-0 counts held in the corner and the channels through legalization
# Legalization moved a few of their gates two rows down out of a full channel. The region holds them, with
# every other cell that reaches into the corner and the channels, spares included, and the next hook
# removes it again.
source $::env(CFA_FLOW_DIR)/stats_cells.tcl
set cells [stats::cells $::env(STATS_REGION_REGISTERS)]
if {[llength $cells]} {
  set boxes [stats::region_boxes]
  set moved [stats::bring_inside $cells $boxes]
  set region [stats::hold $cells $boxes]
  puts "stats region: [llength $cells] cells held for legalization with\
    [expr {[llength [$region getRegionInsts]] - [llength $cells]}] others, $moved moved in after repair"
}
