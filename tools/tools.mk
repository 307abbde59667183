# Commands of the tools that run each step; everything that names them stays in this folder.
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
THREADS ?= 8

# synthesis: gatesyn, by tools/synth.tcl with the words TOP OUT_DIR SDC RTL_FILES
SYNTH_CMD = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SYNTH_THREADS=$(LAYOUT_THREADS) gatesyn tools/synth.tcl

# place and route: OpenROAD-flow-scripts with laypnr in place of openroad, fed gatesyn's netlist
OPENROAD_EXE := $(shell command -v laypnr)
FLOW_TOOL_VARS = OPENROAD_EXE=$(OPENROAD_EXE) PNR_TOOL=laypnr PNR_SEED=1
FLOW_CMD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_TOOL_VARS)

# laypnr runs the scripts on a stage's database or DEF, such as writing the DEF; openroad can't read laypnr's databases
DEF_CMD = $(OPENROAD_EXE) -no_init -exit

# pictures: openroad, since laypnr draws none
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# simulation: poppy, four-state, two threads, with its cache under build/
KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CACHE = build/poppy
SIM_CMD = poppy sim --threads 1 --build-threads 2 --seed 1 --cache $(SIM_CACHE)
SIM_KIT_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
MODEL_CHECK_CMD = $(SIM_CMD) --top check_model
XCHECK_CMD = $(SIM_CMD) --timescale 1ns/1ps +notimingchecks --top $(XCHECK_TOP) $(SIM_KIT_MODELS)
SCAN_SHIFT_CMD = $(SIM_CMD) --timescale 1ns/1ps +notimingchecks --top $(SCAN_SHIFT_TOP) $(SIM_KIT_MODELS)
# unit bench: $(call UNIT_SIM_CMD,TOP,LANES,DEFINES), then its sources and plusargs
UNIT_SIM_CMD = $(SIM_CMD) --timescale 1ns/1ps +notimingchecks --top $(1) -G LANES=$(2) $(addprefix +define+,$(3)) \
  $(SIM_KIT_MODELS)
# a design's bench on its RTL or a netlist: $(call BENCH_SIM_CMD,BENCH_TOP), then the design, the bench and plusargs
BENCH_SIM_CMD = $(SIM_CMD) --timescale 1ns/1ps +notimingchecks --top $(1) $(SIM_KIT_MODELS)
# a design's bench with a second top beside it: $(call BESIDE_SIM_CMD,BENCH_TOP,SECOND_TOP,DEFINES)
BESIDE_SIM_CMD = $(SIM_CMD) --timescale 1ns/1ps +notimingchecks --top $(1) --top $(2) $(addprefix +define+,$(3)) \
  $(SIM_KIT_MODELS)

# equivalence: gatesyn writes the reference from the RTL and eqcheck proves each netlist against it
include tools/equiv.mk
