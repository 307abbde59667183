# hand-off views of the final layout at one corner, in VIEWS_DIR: the Liberty model, and at the slow corner
# also the extracted parasitics, the LEF abstract and the netlist
source $::env(CFA_FLOW_DIR)/load_stage.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set views $::env(VIEWS_DIR)
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
  write_spef $views/$design.spef
  write_abstract_lef $views/$design.lef
  write_verilog $views/$design.v
}
