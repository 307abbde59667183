source $::env(CFA_FLOW_DIR)/stats_region.tcl
source $::env(CFA_FLOW_DIR)/reset_tree.tcl
source $::env(CFA_FLOW_DIR)/scan_stitch.tcl
