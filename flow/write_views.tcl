# hand-off views of the final layout in one mode (SIGNOFF_MODE, which the constraints read) and corner, in VIEWS_DIR:
# the Liberty model, and in functional mode at the slow corner also the extracted parasitics, the LEF abstract and
# the netlist
source $::env(CFA_FLOW_DIR)/load_stage.tcl
source $::env(CFA_FLOW_DIR)/extract.tcl

set views $::env(VIEWS_DIR)
set mode $::env(SIGNOFF_MODE)
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_${mode}_$corner $views/${design}_${mode}_$corner.lib

if {$mode eq "func" && $corner eq "slow"} {
  write_spef $views/$design.spef
  write_abstract_lef $views/$design.lef
  write_verilog $views/$design.v
}
