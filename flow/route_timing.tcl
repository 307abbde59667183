# setup and hold of a routed stage at one corner, on the global routes or on the extracted wires
set platform $::env(PLATFORM_DIR)
set memory $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set corner $::env(CORNER)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells suffix
read_liberty $platform/lib/$cells.lib
read_liberty $memory$suffix.lib
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(CFA_SDC)
source $::env(CFA_FLOW_DIR)/memory_lead.tcl
source $platform/setRC.tcl

if {[design_is_routed]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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
