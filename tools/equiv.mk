# equivalence by tools/equiv.sh, with the words OUT_DIR TOP NETLIST LAYOUT_ODB RTL_FILES
EQUIV_THREADS = 4
EQUIV_WALL_S = 600
EQUIV_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_CLOCKS = core_clk pclk

# scan flops held in function mode, and the scan outputs left out of the comparison
EQUIV_SCAN_ENABLE = scan_en
EQUIV_SCAN_OUTPUTS = scan_out

# laypnr writes the netlist of the layout
EQUIV_NETLIST_CMD = $(OPENROAD_EXE) -no_init -no_splash -threads $(EQUIV_THREADS) -exit

EQUIV_CMD = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_LIBERTY="$(EQUIV_LIBERTY)" \
  EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_SCAN_ENABLE=$(EQUIV_SCAN_ENABLE) EQUIV_SCAN_OUTPUTS="$(EQUIV_SCAN_OUTPUTS)" \
  EQUIV_NETLIST_CMD="$(EQUIV_NETLIST_CMD)" tools/equiv.sh
