# setup and hold of a routed stage at one corner, on the global routes or on the extracted wires with the
# sign-off's capacitance scaling for that corner
source $::env(CFA_FLOW_DIR)/load_stage.tcl

if {[design_is_routed]} {
  set extract_scenes [list {} $corner]
  source $::env(CFA_FLOW_DIR)/extract.tcl
  set wires "extracted wires"
} else {
  estimate_parasitics -global_routing
  set wires "global routes"
}

puts "corner $corner, $wires"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -digits 3
