# tap transport: the worst setup path from each lane's statistics tap (its stage-4 demand registers) into the
# statistics unit, with the distance between its registers. The farthest lane band is the one to watch.
source $::env(CFA_FLOW_DIR)/load_stage.tcl
if {![design_is_routed]} { error "tap report: $::env(STAGE_ODB) is not routed" }
source $::env(CFA_FLOW_DIR)/extract.tcl
puts "corner $corner, extracted wires"

proc location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

set registers [lmap cell [all_registers -cells] { get_full_name $cell }]
set statistics [lsearch -all -inline -glob $registers {u_stats.*}]
set failures 0
for {set lane 0} {1} {incr lane} {
  set taps [lsearch -all -inline -regexp $registers "^gen_lane\\\[$lane\\\]\\.u_lane\\.s04_demand"]
  if {![llength $taps]} break
  set paths [find_timing_paths -from [get_cells $taps] -to [get_cells $statistics] -path_delay max -group_path_count 1]
  if {![llength $paths]} { puts "FAIL tap of lane $lane: no timed path into the statistics unit"; incr failures; continue }
  set path [lindex $paths 0]
  lassign [location [get_property $path startpoint]] x0 y0
  lassign [location [get_property $path endpoint]] x1 y1
  puts [format "lane %d tap: %d registers, worst slack %.3f ns over %.0f um (%.0f north, %.0f east), %s -> %s" $lane \
    [llength $taps] [get_property $path slack] [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [expr {$y1 - $y0}] \
    [expr {$x1 - $x0}] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$lane == 0} { puts "FAIL tap report: no lane tap registers found"; incr failures }
if {$failures} { exit 1 }
