# setup timing of a saved stage at the slow corner, with the stage's own parasitic estimate
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(STAGE_ODB)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} { set ::clock_tree_built 1 }
read_sdc $::env(CFA_SDC)
source $::env(CFA_FLOW_DIR)/memory_lead.tcl
source $platform/setRC.tcl
estimate_parasitics -placement

# where an endpoint lies: lane and stage, or unit
proc owner {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[regexp {^gen_lane\[([0-9]+)\]\.u_lane\.(?:\S+\.)?s([0-9][0-9])_} $name -> lane stage]} {
    return "lane $lane S[scan $stage %d]"
  }
  if {[regexp {^gen_lane\[([0-9]+)\]} $name -> lane]} { return "lane $lane" }
  if {[regexp {^(u_[a-z_]+)(?:\.gen_field\[([0-9]+)\])?} $name -> unit field]} {
    return [expr {$field eq "" ? $unit : "$unit field $field"}]
  }
  return port
}

puts "corner slow, clocks [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]"
report_worst_slack -max -digits 3
report_tns -max -digits 3

# failing endpoints, worst first
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
puts "failing endpoints [llength $failing]"
set units {}
foreach path $failing {
  dict incr units [owner [get_property $path endpoint]]
}
dict for {unit count} $units { puts [format "  %-28s %6d" $unit $count] }

# the worst five endpoints, then the worst path of each of the five worst pairs of units
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set pairs {}
foreach title {"worst endpoints" "worst pairs of units"} {
  puts [format "\n%-22s %8s  %-22s %-22s  %s" $title slack start end "start -> end"]
  set shown 0
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set pair "[owner $start] [owner $end]"
    if {$title ne "worst endpoints"} {
      if {[dict exists $pairs $pair]} continue
      dict set pairs $pair 1
    }
    puts [format "%-22s %8.3f  %-22s %-22s  %s -> %s" "" [get_property $path slack] [owner $start] [owner $end] \
      [get_full_name $start] [get_full_name $end]]
    if {[incr shown] == 5} break
  }
}

# reset trees: depth and insertion below each synchronizer's multiplexer
source $::env(CFA_FLOW_DIR)/reset_nets.tcl
puts ""
foreach root [reset_roots] { puts "reset tree [reset_tree_summary $root]" }

# read paths: memory output to capture flop, with nothing between
set captures {}
foreach macro [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
  foreach out [get_pins -of_objects $macro -filter "direction == output"] {
    if {![string match A_DOUT* [get_property $out lib_pin_name]]} continue
    lappend captures {*}[get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]
  }
}
set worst [lindex [find_timing_paths -path_delay max -to $captures -sort_by_slack] 0]
puts [format "\nread paths: %d capture pins, worst slack %.3f at %s" [llength $captures] \
  [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
report_checks -path_delay max -to $captures -digits 3

# the tree: latency, skew and the capture flops' lead over their memory's clock pin
if {[info exists ::clock_tree_built]} {
  report_clock_latency -digits 3
  puts [format "%-42s %8s %17s %17s" memory "A_CLK" "capture CLK" "lead"]
  foreach macro [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
    set memory_clock ""
    set arrivals {}
    foreach pin [get_pins -of_objects $macro] {
      set name [get_property $pin lib_pin_name]
      if {$name eq "A_CLK"} { set memory_clock [get_property $pin arrival_max_rise] }
      if {![string match A_DOUT* $name]} continue
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set clock [get_pins -of_objects [get_cells -of_objects $load] -filter "is_register_clock == 1"]
        lappend arrivals [get_property $clock arrival_max_rise]
      }
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "%-42s %8.3f %8.3f - %6.3f %8.3f - %6.3f" [get_full_name $macro] $memory_clock $earliest $latest \
      [expr {$earliest - $memory_clock}] [expr {$latest - $memory_clock}]]
  }
}

puts ""
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3
