# registers fixed ahead of global placement
source $::env(CFA_FLOW_DIR)/slice_place.tcl
source $::env(CFA_FLOW_DIR)/capture_place.tcl

source $::env(CFA_FLOW_DIR)/lane_screen.tcl
