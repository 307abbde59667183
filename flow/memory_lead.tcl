# The read-capture flops' clock will be built 0.4 ns behind the memories' clock pins after the tree.
# Until then it is modelled as latency on their clock pins. The tree builder ignores that latency, and the timer
# still takes it over the built tree, so it comes off once the tree stands and flow/capture_lead.tcl builds it.
set lead 0.4
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_clock_latency [all_registers -clock_pins]
  puts "memory lead: model taken off"
  return
}

set captures {}
foreach macro [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
  foreach out [get_pins -of_objects $macro -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $out]
    if {$net eq ""} continue
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $load lib_pin_name] ne "D" || ![get_property [get_property $cell liberty_cell] is_sequential]} continue
      lappend captures {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
  }
}
if {![llength $captures]} { error "memory lead: no read-capture flops found" }
set_clock_latency $lead $captures
puts "memory lead: [llength $captures] read-capture clock pins at $lead ns"
