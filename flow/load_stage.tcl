# a stage's database at one corner (CORNER slow or fast) with the libraries, the constraints and the wire values,
# the clock trees built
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
