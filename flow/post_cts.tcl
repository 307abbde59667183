# port budgets count from the built tree's mean arrival, so the constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(CFA_SDC)
source $::env(CFA_FLOW_DIR)/memory_lead.tcl
source $::env(CFA_FLOW_DIR)/capture_lead.tcl

repair_timing_helper
detailed_placement
