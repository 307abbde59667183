export DESIGN_NAME ?= ellsworth_cfa
export DESIGN_NICKNAME ?= $(DESIGN_NAME)
export PLATFORM = ihp-sg13g2

CFA_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CFA_ROOT := $(patsubst %/,%,$(dir $(CFA_FLOW_DIR)))
export CFA_FLOW_DIR
export SDC_FILE = $(CFA_ROOT)/constraints/ellsworth_cfa.sdc
export CFA_SDC = $(SDC_FILE)

# memories
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# cells: no decaps, besides the platform's own list; no pad library is read
export DONT_USE_CELLS = sg13g2_decap_4 sg13g2_decap_8
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# outline at 66% of the area left by the macros and their halos, with a 3:2 die (flow/outline.py)
CORE_WIDTH ?= 2236.32
CORE_HEIGHT ?= 1481.76
# margins of whole sites and rows keep the core on the tracks and rows that start at the die's corner
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 11.34
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(CORE_WIDTH) $(CORE_HEIGHT)" | awk '{ printf "%.2f %.2f", $$1 + $$3, $$2 + $$4 }')
export DIE_AREA = 0 0 $(shell echo "$(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(CORE_WIDTH) $(CORE_HEIGHT)" | awk '{ printf "%.2f %.2f", 2 * $$1 + $$3, 2 * $$2 + $$4 }')

# floorplan
export MAKE_TRACKS = $(CFA_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(CFA_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(CFA_FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS = $(CFA_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CFA_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(CFA_FLOW_DIR)/cut_rows.tcl
export PDN_TCL = $(CFA_FLOW_DIR)/pdn.tcl
# One tie cell for every tied pin took three points of utilization; placement repair shares them between
# neighbouring pins instead.
export SKIP_REPAIR_TIE_FANOUT = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# scan: every flop is swapped after the floorplan and stitched after global placement, in chains of equal length
# between the scan ports
export SCAN_CHAINS = 12

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CFA_FLOW_DIR)/pre_place.tcl
export PRE_GLOBAL_PLACE_TCL = $(CFA_FLOW_DIR)/reset_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(CFA_FLOW_DIR)/post_global_place.tcl
# Below the placed average of about 69%, so the cells spread evenly and no lane band starts over 70%.
export PLACE_DENSITY = 0.64
# release 2.0's bin-0 counts and the gates around them stay in the north-east corner and the channels. Placement
# fails unless exactly STATS_REGION_COUNT registers match, seven fields of 32 bits. Each ? stands for a bracket of
# the register's name.
export STATS_REGION_REGISTERS = u_stats.gen_field?*?.bin0_count_q*
export STATS_REGION_COUNT = 224
# The lane bands are held to 94% of their room in global placement, so that the cells that release 2.0 adds go to
# the corner and the channels. With release 2.0's RTL the release's bands reached 70.3% at 99 and 70.1% at 97, and
# at 94 its placed slack fell to -0.73 ns. With release 3.0's, 95 left the release's lane 1 and the derivative's
# lane 2 at 70.1% and a channel too full to take back every bin-0 count cell, while 94 placed the release's bands at
# 69.4 to 69.5% with +0.084 ns of placed slack.
export LANE_SCREEN_DENSITY = 94
# spare cells for metal-only ECOs, about 1% of the cell area, set before legalization where the placement leaves
# room. They fill the corner and the channels up to 76%, under the 77% that run 029 allowed there, and a lane band
# only up to 69.5%, since legalization moved up to 0.3 points of cells across the band's edges and the band's
# limit is 70%.
export PRE_DETAIL_PLACE_TCL = $(CFA_FLOW_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(CFA_FLOW_DIR)/post_detail_place.tcl
export SPARE_SHARE = 1.0
export SPARE_ROOM_LIMIT = 76
export SPARE_LANE_LIMIT = 69.5
# Repair keeps edges within 1.5 ns, 60% of the library's limit of 2.5 ns. At the library's limit a weak gate was
# left driving a 0.09 pF wire from a memory channel to the north-east corner, with a 2.4 ns edge and 2.2 ns of delay.
export SLEW_MARGIN = 40

# clock tree: the library's fanout limit of 8 binds the leaves too
export CTS_CLUSTER_SIZE = 8
# The smallest buffers that hold the clock-pin slew: at placement the tree took 10.5 mW in place of 12.3 mW on the
# default activity, with 68 ps of slew at the typical corner against 150 ps, and 1.35 ns of insertion for 0.9 ns.
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CFA_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# ECO on the routed layout. Its hold repair aims past the margin by the most that the flow reads over the sign-off
# on endpoints under 0.2 ns of hold at the fast corner, with both extractions scaled per corner: 10.5 ps on
# release 1.2's layout (memory data inputs). Its power recovery keeps setup at the slow corner at 0.05 ns, where
# the flow reads at most 27.5 ps more setup than the sign-off on any endpoint under 1 ns.
export ECO_HOLD_ALLOWANCE = 0.011
export ECO_SETUP_MARGIN = 0.05
# The repairs aim above that margin by the most that the route after them took from a path's setup, 38 ps on the
# release and 41 ps on the derivative where they aimed at the margin (run 038).
export ECO_WIRE_ALLOWANCE = 0.06

# routing
export PRE_GLOBAL_ROUTE_TCL = $(CFA_FLOW_DIR)/pre_global_route.tcl

# runs
export NUM_CORES = 8
export OR_SEED = 1
