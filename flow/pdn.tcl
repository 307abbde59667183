source $::env(CFA_FLOW_DIR)/plan.tcl

# supplies: the memories' periphery and array both run on the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: TopMetal1 straps are the block's supply pins, for the chip's TopMetal2 to land on.
# A power strap every 37.8 um crosses the 47 um wide VDD! stripes of every turned memory.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps run midway between two rails and stay narrow: the via stack from a rail to TopMetal1 lands on
# Metal5 too, and a strap within about 1.1 um of a rail's centre leaves that rail with no via at all (PDN-0178)
set strap_width 1.2
set offset [expr {10 * $plan::row_height + 0.5 * $plan::row_height - 0.5 * $strap_width}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing [expr {10 * $plan::row_height - $strap_width}] \
  -pitch [expr {20 * $plan::row_height}] -offset $offset
add_pdn_stripe -grid core -layer TopMetal1 -width 2.8 -pitch 37.8 -offset 9.45
# Each rail joins a TopMetal1 strap by a via stack two cuts wide: a full stack, seven cuts wide, took 9 of the
# 17 vertical Metal2 and Metal4 tracks under every strap, which global routing lacked where the lanes meet the
# memory band. A rail carries microamperes to each stack, far below one cut's DC limit.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memories: their Metal4 supply stripes run east-west once turned, and the crossing TopMetal1 straps reach them by via stacks
define_pdn_grid -name memory -macro -cells $plan::macro_master -voltage_domains CORE -halo $plan::halo
add_pdn_connect -grid memory -layers {Metal4 TopMetal1}
