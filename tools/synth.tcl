# words: top module, output folder, constraints, RTL files
lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macro RM_IHPSG13_2P_512x32_c2_bm_bist

set_thread_count $::env(SYNTH_THREADS)

# slow corner; the macro's view last, since the first file sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef $sram/lef/$macro.lef

# pads, decaps, fill and antenna cells never serve logic; scan flops come from the swap after the floorplan
set_dont_use -quiet sg13g2_IOPad*
set_dont_use [list sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold \
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*]

# registers as written, stored uninverted, so that equivalence and the slice script find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
