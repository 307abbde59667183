source $::env(CFA_FLOW_DIR)/plan.tcl

# rows stop a halo short of every macro
cut_rows -halo_width_x $plan::halo -halo_width_y $plan::halo
