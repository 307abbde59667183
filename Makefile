DESIGN ?= ellsworth_cfa
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD := build/$(DESIGN)

# the release, or the four-lane derivative of the same units, each with its own description, flow settings and
# benches. Synthesis and the layout's stages run at a thread count pinned for each design, the one that its
# recorded layout was built at, so that the layout repeats exactly whatever THREADS the checks and the sign-off take.
TOP := $(DESIGN)
ifeq ($(DESIGN),ellsworth_cfa)
DESCRIPTION := design.json
FLOW_CONFIG := flow/config.mk
LAYOUT_THREADS := 8
BENCH_DIR := tb
BENCH_TOP := ellsworth_cfa_tb
XCHECK_TOP := ellsworth_cfa_xcheck_tb
SCAN_SHIFT_TOP := scan_shift_tb
else ifeq ($(DESIGN),ellsworth_cfa_x4)
DESCRIPTION := designs/$(DESIGN).json
FLOW_CONFIG := flow/$(DESIGN).mk
LAYOUT_THREADS := 4
BENCH_DIR := tb/x4
BENCH_TOP := $(DESIGN)_tb
XCHECK_TOP := $(DESIGN)_xcheck_tb
SCAN_SHIFT_TOP := $(DESIGN)_scan_shift_tb
else
$(error DESIGN is ellsworth_cfa or ellsworth_cfa_x4, not $(DESIGN))
endif
MODEL_DIR := model
include tools/tools.mk
include tools/eco.mk

# CHECK_ONLY=1 runs the own checks on the build folder as it stands, without remaking what they read
built = $(if $(filter 1,$(CHECK_ONLY)),,$(1))

RTL_FILES ?= $(sort $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESCRIPTION)))
SDC := constraints/ellsworth_cfa.sdc
NETLIST ?= $(BUILD)/synth/$(TOP).v
SLOW_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) CFA_FLOW_DIR=$(CURDIR)/flow CFA_SDC=$(CURDIR)/$(SDC)
FLOW = $(FLOW_CMD) DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) NUM_CORES=$(LAYOUT_THREADS) WORK_HOME=$(CURDIR)/$(BUILD)/orfs
RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/$(TOP)/base
STAMPS := $(BUILD)/stamps
FLOORPLAN_INPUTS := $(NETLIST) $(SDC) $(sort flow/config.mk $(FLOW_CONFIG)) tools/tools.mk \
  $(addprefix flow/,plan.tcl tracks.tcl fastroute.tcl post_floorplan.tcl scan_swap.tcl memory_lead.tcl \
    pins.tcl macro_place.tcl cut_rows.tcl pdn.tcl write_def.tcl)

.PHONY: all bench mutants model-check xcheck timing-limit ci synth outline floorplan place regions timing cts-timing check-targets early equiv scan-shift cts grt grt-timing route final final-timing picture floorplan-picture added-picture clean FORCE slice-check clock-report tap-report \
  layout-signoff current-density signoff release signoff-x4 ci-x4 views power-sources faults fault-memory-clock view-readback current-density-fails view-readback-fails scan-clock-fails floor-proof floor-proof-fails
all: final regions

# A stamp holds the hashes of a stage's inputs and is rewritten only when one of them changes,
# so stages follow content, not dates.
define stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,tools/synth.tcl $(SDC) $(RTL_FILES)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,flow/pre_place.tcl flow/slice_place.tcl flow/slices.tcl flow/capture_place.tcl flow/reset_nets.tcl \
  flow/reset_hold.tcl flow/post_global_place.tcl flow/reset_tree.tcl flow/buffer_tree.tcl flow/scan_stitch.tcl \
  flow/plan.tcl flow/region_use.tcl flow/stats_cells.tcl flow/stats_region.tcl flow/spare_cells.tcl flow/lane_screen.tcl \
  flow/pre_detail_place.tcl flow/post_detail_place.tcl))
$(eval $(call stamp,cts,flow/post_cts.tcl flow/capture_lead.tcl))
$(eval $(call stamp,grt,flow/pre_global_route.tcl))

# synthesis
synth: $(NETLIST)
$(BUILD)/synth/$(TOP).v: $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	mkdir -p $(BUILD)/synth
	$(SYNTH_CMD) $(TOP) $(BUILD)/synth $(SDC) $(RTL_FILES) 2>&1 | tee $(BUILD)/synth/synth.log

# the outline that the first synthesis asks for
outline: $(NETLIST)
	python3 flow/outline.py --liberty $(SLOW_LIBERTY) --netlist $(NETLIST)

# layout stages, each ending with a DEF
floorplan: $(BUILD)/2_floorplan.def
$(BUILD)/2_floorplan.def: $(NETLIST) $(STAMPS)/floorplan
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	STAGE_ODB=$(RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(DEF_CMD) flow/write_def.tcl

place: $(BUILD)/3_place.def regions
$(BUILD)/3_place.def: $(BUILD)/2_floorplan.def $(STAMPS)/place
	$(FLOW) do-place
	STAGE_ODB=$(RESULTS)/3_3_place_gp.odb STAGE_DEF=$(BUILD)/3_3_place_gp.def $(DEF_CMD) flow/write_def.tcl
	STAGE_ODB=$(RESULTS)/3_place.odb STAGE_DEF=$@ $(DEF_CMD) flow/write_def.tcl

# utilization of each floorplan region on the placed design, held to the plan's 70%
regions: $(BUILD)/3_place_regions.txt
$(BUILD)/3_place_regions.txt: $(BUILD)/3_place.def
	REGION_DEF=$< STATS_REGION_REGISTERS='$(call flow_setting,STATS_REGION_REGISTERS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  SRAM_DIR=$(SRAM_DIR) $(DEF_CMD) flow/region_use.tcl | tee $@.new
	mv $@.new $@

# setup timing at the slow corner of the placed design, and of the tree once it is built
timing: $(BUILD)/3_place_timing.txt
$(BUILD)/3_place_timing.txt: $(BUILD)/3_place.def flow/stage_timing.tcl
	STAGE_ODB=$(RESULTS)/3_place.odb $(STAGE_ENV) $(DEF_CMD) flow/stage_timing.tcl > $@.new
	mv $@.new $@
	sed -n '/^corner/,/^Startpoint/p' $@ | head -n -1

cts-timing: $(BUILD)/4_cts_timing.txt
$(BUILD)/4_cts_timing.txt: $(BUILD)/4_cts.def flow/stage_timing.tcl
	STAGE_ODB=$(RESULTS)/4_cts.odb CLOCK_TREE_BUILT=1 $(STAGE_ENV) $(DEF_CMD) flow/stage_timing.tcl > $@.new
	mv $@.new $@
	sed -n '/^corner/,/^Startpoint/p' $@ | head -n -1

# floorplan and scan targets on the floorplan and placed DEF files and the flow's settings
CHECK_FLOORPLAN_DEF := $(BUILD)/2_floorplan.def
CHECK_PLACED_DEF ?= $(BUILD)/3_place.def
check-targets: $(call built,$(CHECK_FLOORPLAN_DEF) $(CHECK_PLACED_DEF))
	FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) PLACED_DEF=$(CHECK_PLACED_DEF) FLOW_CONFIG=$(FLOW_CONFIG) \
	  $(STAGE_ENV) $(DEF_CMD) flow/check_targets.tcl 2>&1 | grep -E '^(PASS|FAIL|OPEN|placed design|check targets)|ERROR|Error'

# Faults in copies of the placed DEF and of the settings, each of which the check must fail: a spare moved out of
# its region, a spare input left open, a spare flop made a scan flop, more bin-0 count registers expected than the
# RTL has, and a register of a stand-in region moved into a lane band.
.PHONY: check-targets-fails
check-targets-fails: $(call built,$(CHECK_FLOORPLAN_DEF) $(CHECK_PLACED_DEF))
	PLANTED_DIR=$(PLANTED)/targets FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) PLACED_DEF=$(CHECK_PLACED_DEF) \
	  FLOW_CONFIG=$(FLOW_CONFIG) DEF_CMD="$(DEF_CMD)" $(STAGE_ENV) tests/cases/placement_faults.sh

cts: $(BUILD)/4_cts.def
$(BUILD)/4_cts.def: $(BUILD)/3_place.def $(STAMPS)/cts
	$(FLOW) do-cts
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_DEF=$@ $(DEF_CMD) flow/write_def.tcl

# global route, whose overflow is judged before detailed routing starts
grt: $(BUILD)/5_1_grt.def
$(BUILD)/5_1_grt.def: $(BUILD)/4_cts.def $(STAMPS)/grt
	$(FLOW) do-5_1_grt
	STAGE_ODB=$(RESULTS)/5_1_grt.odb STAGE_DEF=$@ $(DEF_CMD) flow/write_def.tcl

# detailed route with antenna repair, then fill cells
route: $(BUILD)/5_route.def
$(BUILD)/5_route.def: $(BUILD)/5_1_grt.def
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	STAGE_ODB=$(RESULTS)/5_2_route.odb STAGE_DEF=$(BUILD)/5_2_route.def $(DEF_CMD) flow/write_def.tcl
	STAGE_ODB=$(RESULTS)/5_route.odb STAGE_DEF=$@ $(DEF_CMD) flow/write_def.tcl

# power recovery and hold repair of the routed layout in both modes, with the touched nets routed again and the rows
# filled. The repair commands themselves stand in the hooks, since they take the router's own options.
# a setting of the flow as make reads it, includes followed
flow_setting = $(shell printf 'include $(FLOW_CONFIG)\n$$(info $$($(1)))\nnone: ;\n' | $(MAKE) --no-print-directory -s -f -)
ECO_HOLD_TCL ?= tools/eco_hold.tcl
ECO_POWER_TCL ?= tools/eco_power.tcl
$(eval $(call stamp,eco,flow/eco.tcl flow/extract.tcl flow/pre_global_route.tcl $(SDC) flow/config.mk $(FLOW_CONFIG) tools/tools.mk \
  $(ECO_HOLD_TCL) $(ECO_POWER_TCL)))
ECO_ENV = THREADS=$(LAYOUT_THREADS) HOLD_SLACK_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) \
  ECO_HOLD_ALLOWANCE=$(call flow_setting,ECO_HOLD_ALLOWANCE) ECO_SETUP_MARGIN=$(call flow_setting,ECO_SETUP_MARGIN) \
  ECO_WIRE_ALLOWANCE=$(call flow_setting,ECO_WIRE_ALLOWANCE) \
  FILL_CELLS="$(call flow_setting,FILL_CELLS)" \
  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
  $(if $(ECO_HOLD_TCL),ECO_HOLD_TCL=$(CURDIR)/$(ECO_HOLD_TCL)) $(if $(ECO_POWER_TCL),ECO_POWER_TCL=$(CURDIR)/$(ECO_POWER_TCL)) \
  $(STAGE_ENV)
.PHONY: eco eco-fails
eco: $(BUILD)/5_4_eco.def
$(BUILD)/5_4_eco.def: $(BUILD)/5_route.def $(STAMPS)/eco
	ECO_INPUT=$(RESULTS)/5_route.odb ECO_OUTPUT=$(RESULTS)/5_4_eco.odb ECO_DRC=$(BUILD)/5_4_eco_drc.rpt $(ECO_ENV) \
	  $(DEF_CMD) flow/eco.tcl 2>&1 | tee $(BUILD)/5_4_eco.log
	STAGE_ODB=$(RESULTS)/5_4_eco.odb STAGE_DEF=$@ $(DEF_CMD) flow/write_def.tcl

# The stage must fail where its hold repair aims under the margin, here at 0.03 ns, where setup falls under its
# margin and where a slew limit is broken, and it must find a wider master that has no room and legalize it. The faults are
# planted in one run, behind the hold repair, with its output in a scratch folder.
eco-fails: $(BUILD)/5_route.def
	mkdir -p $(PLANTED)/eco
	@if ECO_INPUT=$(RESULTS)/5_route.odb ECO_OUTPUT=$(PLANTED)/eco/5_4_eco.odb ECO_DRC=$(PLANTED)/eco/drc.rpt \
	  $(ECO_ENV) ECO_HOLD_ALLOWANCE=-0.07 ECO_HOLD_TCL=$(CURDIR)/tests/cases/eco_planted.tcl \
	  ECO_PLANTED_HOLD=$(CURDIR)/$(ECO_HOLD_TCL) $(DEF_CMD) flow/eco.tcl > $(PLANTED)/eco/eco.log 2>&1; \
	  then echo "FAIL eco passed a repair aimed at 0.03 ns"; exit 1; fi
	@status=0; for pattern in '^FAIL eco: (func|shift) hold' '^FAIL eco: func setup .* under the margin' \
	  '^FAIL eco: [0-9]+ slew limit violations' '^eco: .* of which [1-9][0-9]* legalized'; do \
	  grep -E "$$pattern" $(PLANTED)/eco/eco.log || { echo "FAIL eco-fails: no line '$$pattern' in $(PLANTED)/eco/eco.log"; status=1; }; \
	done; exit $$status

# final database and its GDS with the cells' and memories' layouts, copied where sign-off reads them. The block has
# no metal fill, so the finish's fill step would only copy the routed database: the ECO's database takes its place.
final: $(BUILD)/final/$(TOP).gds
$(BUILD)/6_final.def: $(BUILD)/5_4_eco.def
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	$(FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	STAGE_ODB=$(RESULTS)/6_final.odb STAGE_DEF=$@ $(DEF_CMD) flow/write_def.tcl
$(BUILD)/final/$(TOP).gds: $(BUILD)/6_final.def
	$(FLOW) do-gds
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.def $(@D)/$(TOP).def
	cp $(RESULTS)/6_final.gds $@

# setup and hold at both corners, on the global routes and on the final wires
define route_timing
$(BUILD)/$(1)_timing.txt: $(BUILD)/$(1).def flow/route_timing.tcl flow/load_stage.tcl flow/extract.tcl
	for corner in slow fast; do \
	  STAGE_ODB=$(RESULTS)/$(1).odb CORNER=$$$$corner $(STAGE_ENV) $(DEF_CMD) flow/route_timing.tcl || exit 1; \
	done > $$@.new
	mv $$@.new $$@
	grep -E '^(corner|worst slack|tns)' $$@
endef
$(eval $(call route_timing,5_1_grt))
$(eval $(call route_timing,6_final))
grt-timing: $(BUILD)/5_1_grt_timing.txt
final-timing: $(BUILD)/6_final_timing.txt

# lane pipeline registers within their slices on the routed layout
SLICE_ENV = CFA_FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR)
slice-check: $(call built,$(BUILD)/6_final.def)
	SLICE_DEF=$(BUILD)/6_final.def $(SLICE_ENV) $(DEF_CMD) flow/slice_check.tcl 2>&1 | grep -E '^(PASS|FAIL|outside|slice check)|ERROR|Error'

# clock trees of the routed layout at both corners: insertion delay, spread, memory lead, clock net fanout
clock-report: $(call built,$(BUILD)/6_final.def)
	status=0; for corner in slow fast; do \
	  STAGE_ODB=$(RESULTS)/6_final.odb CORNER=$$corner $(STAGE_ENV) $(DEF_CMD) flow/clock_report.tcl 2>&1 \
	    | grep -E '^(corner|clock|PASS|FAIL|INFO)|ERROR|Error' || status=1; \
	done > $(BUILD)/6_final_clocks.txt; \
	cat $(BUILD)/6_final_clocks.txt; \
	! grep -q -E '^FAIL|ERROR|Error' $(BUILD)/6_final_clocks.txt && exit $$status

# tap transport from every lane band into the statistics unit, on the routed layout at the slow corner
tap-report: $(call built,$(BUILD)/6_final.def)
	STAGE_ODB=$(RESULTS)/6_final.odb CORNER=slow $(STAGE_ENV) $(DEF_CMD) flow/tap_report.tcl 2>&1 \
	  | grep -E '^(corner|lane|FAIL)|ERROR|Error' | tee $(BUILD)/6_final_taps.txt
	! grep -q -E '^FAIL|ERROR|Error' $(BUILD)/6_final_taps.txt

# a small picture of the routed layout
PICTURE_DEF ?= $(BUILD)/6_final.def
PICTURE_ENV = PICTURE_PNG=$(@:.png=_full.png) PICTURE_WIDTH=800 PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR)
define shrink_picture
	convert $(@:.png=_full.png) -colors 32 -strip PNG8:$@.new
	rm $(@:.png=_full.png)
	@test $$(stat -c %s $@.new) -lt 300000 || { echo "picture: $@ is over 300 kB"; exit 1; }
	mv $@.new $@
endef
picture: $(basename $(PICTURE_DEF))_small.png
$(basename $(PICTURE_DEF))_small.png: $(call built,$(PICTURE_DEF)) flow/picture.tcl
	PICTURE_DEF=$(PICTURE_DEF) $(PICTURE_ENV) $(PICTURE_CMD) flow/picture.tcl
	$(shrink_picture)

# the placed floorplan, its lanes and units highlighted in separate colors
FLOORPLAN_PICTURE_DEF ?= $(BUILD)/3_place.def
floorplan-picture: $(basename $(FLOORPLAN_PICTURE_DEF))_floorplan_small.png
$(basename $(FLOORPLAN_PICTURE_DEF))_floorplan_small.png: $(call built,$(FLOORPLAN_PICTURE_DEF)) flow/floorplan_picture.tcl flow/plan.tcl \
  flow/stats_cells.tcl
	PICTURE_DEF=$(FLOORPLAN_PICTURE_DEF) STATS_REGION_REGISTERS='$(call flow_setting,STATS_REGION_REGISTERS)' \
	  STATS_REGION_COUNT=$(call flow_setting,STATS_REGION_COUNT) $(PICTURE_ENV) $(PICTURE_CMD) flow/floorplan_picture.tcl
	$(shrink_picture)

# the same placed layout with only the spare cells and the bin-0 counts drawn
added-picture: $(basename $(FLOORPLAN_PICTURE_DEF))_added_small.png
$(basename $(FLOORPLAN_PICTURE_DEF))_added_small.png: $(call built,$(FLOORPLAN_PICTURE_DEF)) flow/floorplan_picture.tcl \
  flow/plan.tcl flow/stats_cells.tcl
	PICTURE_DEF=$(FLOORPLAN_PICTURE_DEF) STATS_REGION_REGISTERS='$(call flow_setting,STATS_REGION_REGISTERS)' \
	  STATS_REGION_COUNT=$(call flow_setting,STATS_REGION_COUNT) PICTURE_ADDED_ONLY=1 $(PICTURE_ENV) $(PICTURE_CMD) \
	  flow/floorplan_picture.tcl
	$(shrink_picture)

# constraints and taps of the placed design, by the sign-off command's early run
early: $(BUILD)/3_place.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $< --out build/signoff/$(DESIGN)-early

# the synthesized netlist and the final routed one against the RTL
equiv: $(NETLIST) $(BUILD)/6_final.def
	$(EQUIV_CMD) build/equiv/$(DESIGN) $(TOP) $(NETLIST) $(RESULTS)/6_final.odb $(RTL_FILES)

# a pattern shifted through every scan chain of the final netlist, whose flop count sets the chain lengths
SCAN_NETLIST ?= build/scan_shift/$(DESIGN).v
scan-shift: $(call built,$(SCAN_NETLIST))
	mkdir -p $(SIM_CACHE)
	$(SCAN_SHIFT_CMD) +scan_flops=$$(grep -c '^ *sg13g2_sdf' $(SCAN_NETLIST)) $(SCAN_NETLIST) $(BENCH_DIR)/$(SCAN_SHIFT_TOP).sv
build/scan_shift/$(DESIGN).v: $(BUILD)/6_final.def flow/write_verilog.tcl
	mkdir -p $(@D)
	STAGE_ODB=$(RESULTS)/6_final.odb STAGE_VERILOG=$@ $(DEF_CMD) flow/write_verilog.tcl

# Both error counts driven to 0xFFFF by traffic, on the RTL and on the final netlist. The run and the model's
# saturating counts are patches to copies of the bench and the model, which stay as the specification holds them.
SATURATION_PATCHES := eco/saturating_counts_bench.patch eco/saturating_counts_model.patch
SATURATION_SOURCES := $(BUILD)/saturation
.PHONY: saturation-sources count-saturation count-saturation-netlist
saturation-sources: $(STAMPS)/saturation_sources
$(eval $(call stamp,saturation_patches,$(SATURATION_PATCHES) scripts/derive_x4.py $(shell find rtl tb model -type f | sort)))
$(STAMPS)/saturation_sources: $(STAMPS)/saturation_patches $(if $(wildcard $(SATURATION_SOURCES)/model/cfa_model_pkg.sv),,FORCE)
	rm -rf $(SATURATION_SOURCES)
	mkdir -p $(SATURATION_SOURCES)
	cp -r rtl model tb $(SATURATION_SOURCES)/
	for patch in $(SATURATION_PATCHES); do patch -p1 -s -d $(SATURATION_SOURCES) < $$patch || exit 1; done
	python3 scripts/derive_x4.py --root $(SATURATION_SOURCES)
	cp $< $@

SATURATION_ARGS = $(SATURATION_SOURCES)/model/cfa_model_pkg.sv $(SATURATION_SOURCES)/$(BENCH_DIR)/$(BENCH_TOP).sv \
  +test=count_saturation +period_ns=7.501
define saturation_run
	mkdir -p $(SIM_CACHE)
	$(call BENCH_SIM_CMD,$(BENCH_TOP)) $(1) $(SATURATION_ARGS) > $(SATURATION_SOURCES)/$(2).log 2>&1 || true
	@grep -E 'BENCH (PASS|FAIL)|saturation' $(SATURATION_SOURCES)/$(2).log | tail -5
	@test "$$(grep -v '^\s*$$' $(SATURATION_SOURCES)/$(2).log | tail -1)" = "BENCH PASS" \
	  && ! grep -q 'BENCH FAIL' $(SATURATION_SOURCES)/$(2).log \
	  || { echo "FAIL count saturation on $(2): see $(SATURATION_SOURCES)/$(2).log"; exit 1; }
endef
count-saturation: saturation-sources
	$(call saturation_run,$(RTL_FILES),count_saturation_rtl)

count-saturation-netlist: $(call built,saturation-sources build/scan_shift/$(DESIGN).v)
	$(call saturation_run,build/scan_shift/$(DESIGN).v,count_saturation_netlist)

clean:
	rm -rf $(BUILD)

# reference model against its hand-worked cases
model-check:
	mkdir -p $(SIM_CACHE)
	$(MODEL_CHECK_CMD) $(MODEL_DIR)/cfa_model_pkg.sv $(MODEL_DIR)/check_model.sv

# no control output unknown after reset, four-state
xcheck:
	mkdir -p $(SIM_CACHE)
	$(XCHECK_CMD) $(RTL_FILES) $(BENCH_DIR)/$(XCHECK_TOP).sv

# the testbench on the RTL, and its mutants, by the sign-off command
bench: saturation-sources
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/$(DESIGN)-function

MUTANT_SEED ?=
mutants: saturation-sources
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only mutants $(if $(MUTANT_SEED),--seed $(MUTANT_SEED)) \
	  --out build/signoff/$(DESIGN)-mutants$(if $(MUTANT_SEED),-seed$(MUTANT_SEED))

# placed worst slack within 5% of the period
PLACED_SLACK_LIMIT ?= -0.375
timing-limit: $(BUILD)/3_place_timing.txt
	awk -v limit=$(PLACED_SLACK_LIMIT) '/^worst slack max/ { found = 1; if ($$4 + 0 < limit + 0) { print "placed worst slack " $$4 " below " limit; bad = 1 } } \
	  END { if (!found) { print "placed timing: no worst slack line"; exit 1 } ; if (bad) exit 1; print "placed worst slack within " limit }' $<

# the sign-off's layout, logic and timing checks on the routed layout, while the full run waits for release
LAYOUT_CHECKS = placement,macros,grid,antenna,routing,structure,crossings,parasitics,corners,slack,electrical,sdc,constrained,exceptions
layout-signoff: final
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only $(LAYOUT_CHECKS) --out build/signoff/$(DESIGN)-layout

# feed points of the IR-drop analysis at the chip's TopMetal2 crossings, found on the final layout's straps.
# The sign-off reads the committed copy, which must match the layout.
SOURCES := signoff/$(DESIGN).sources.toml
SOURCE_GRID = --pitch 200 --offset 50
power-sources: $(call built,$(BUILD)/final/$(TOP).gds)
	python3 flow/power_sources.py --def $(BUILD)/final/$(TOP).def $(SOURCE_GRID) --output $(BUILD)/power_sources.toml
	@diff -q $(SOURCES) $(BUILD)/power_sources.toml > /dev/null || { echo "FAIL power sources: $(SOURCES) differs from the layout"; exit 1; }
	@echo "PASS power sources: $(SOURCES) matches the layout"

# current density of every strap and via, from the full sign-off run's analysis of each supply
SIGNOFF_OUT := build/signoff/$(DESIGN)
CURRENTS ?= $(SIGNOFF_OUT)/ir
DENSITY_REPORT ?= $(BUILD)/current_density.txt
current-density:
	python3 flow/current_density.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --macro-lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --macro-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --def $(BUILD)/final/$(TOP).def \
	  --current $(CURRENTS)/VDD.current.csv --current $(CURRENTS)/VSS.current.csv \
	  --report $(DENSITY_REPORT)

# hand-off views: GDS, LEF abstract, Liberty of both modes at both corners, netlist, parasitics and the constraints.
# Each mode and corner's model is written in a session of its own, and from constraints without the input drivers,
# which would otherwise count into every arc of the model. The functional slow session comes last, since it also
# writes the LEF that make takes for the whole set.
VIEWS := $(BUILD)/views
VIEW_MODES := shift func
views: $(VIEWS)/$(TOP).lef
$(VIEWS)/$(TOP).lef: $(BUILD)/final/$(TOP).gds flow/write_views.tcl flow/load_stage.tcl flow/extract.tcl $(SDC)
	mkdir -p $(VIEWS)
	rm -f $@ $(VIEWS)/$(TOP)_*.lib
	grep -v '^set_driving_cell' $(SDC) > $(VIEWS)/model.sdc
	for mode in $(VIEW_MODES); do for corner in fast slow; do \
	  SIGNOFF_MODE=$$mode STAGE_ODB=$(RESULTS)/6_final.odb CORNER=$$corner VIEWS_DIR=$(VIEWS) $(STAGE_ENV) \
	    CFA_SDC=$(CURDIR)/$(VIEWS)/model.sdc $(DEF_CMD) flow/write_views.tcl > $(VIEWS)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	cp $(SDC) $(VIEWS)/$(TOP).sdc
	cp $(BUILD)/final/$(TOP).gds $(VIEWS)/$(TOP).gds
	ls -l $(VIEWS)

# The views read back as the chip will: the block in a wrapper at the specification's clocks, budgets, drivers and
# loads, one session a mode and corner, beside the sign-off's boundary slack and clock arrivals of that mode.
READBACK := $(BUILD)/readback
READBACK_TABLE := $(BUILD)/views/readback.txt
READBACK_SESSIONS := func_slow func_fast shift_slow shift_fast
READBACK_ENV = DESIGN=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing
READBACK_LIMITS = python3 flow/readback_limits.py --limits signoff/$(DESIGN).limits.toml
view-readback: $(call built,$(VIEWS)/$(TOP).lef) flow/read_views.tcl flow/readback_limits.py signoff/$(DESIGN).limits.toml
	mkdir -p $(READBACK) $(dir $(READBACK_TABLE))
	rm -f $(READBACK)/*.txt $(READBACK)/limits_*.tcl $(READBACK_TABLE)
	$(READBACK_LIMITS) --mode func --output $(READBACK)/limits_func.tcl
	$(READBACK_LIMITS) --mode shift --output $(READBACK)/limits_shift.tcl
	status=0; for session in $(READBACK_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; log=$(READBACK)/$$session.log; \
	  MODE=$$mode CORNER=$$corner VIEWS_DIR=$(VIEWS) READBACK_DIR=$(READBACK) $(READBACK_ENV) $(DEF_CMD) flow/read_views.tcl \
	    > $$log 2>&1 || { status=1; grep -q '^FAIL' $$log \
	    || echo "FAIL view read-back in $$mode mode at the $$corner corner: the session stopped, see $$log"; }; \
	  grep -E '^(PASS|FAIL|INFO)|^Error' $$log; \
	done; \
	for facts in $(SIGNOFF_OUT)/timing/*/*; do \
	  case " $(READBACK_SESSIONS) " in *" $$(basename $$(dirname $$facts))_$$(basename $$facts | cut -d_ -f1) "*) ;; \
	    *) echo "not compared: $$facts, since no view is written in that mode and corner";; esac; \
	done > $(READBACK)/uncompared.txt; \
	if [ $$status = 0 ]; then cat $(addprefix $(READBACK)/,$(addsuffix .txt,$(READBACK_SESSIONS))) $(READBACK)/uncompared.txt \
	  > $(READBACK_TABLE); cat $(READBACK_TABLE); fi; \
	exit $$status

# faults that the sign-off run plants in a copy of the build, each for an own check to catch
fault-memory-clock:
	STAGE_ODB=$(RESULTS)/6_final.odb $(DEF_CMD) tests/cases/memory_clock_delayed.tcl

# a scan input that also feeds a flop of another chain must stop the constraints rather than take a clock
scan-clock-fails: $(call built,$(BUILD)/6_final.def)
	@if STAGE_ODB=$(RESULTS)/6_final.odb CORNER=fast $(STAGE_ENV) $(DEF_CMD) tests/cases/scan_input_fanout.tcl \
	  > $(BUILD)/scan_clock_fails.log 2>&1; then echo "FAIL the constraints took a scan input that feeds two flops"; exit 1; fi
	@grep -E '^Error: .*scan input scan_in\[0\] reaches 2 pins past its buffers' $(BUILD)/scan_clock_fails.log

# the sign-off's faults check alone, on what is built; those that need a whole run's results wait for it
faults:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only faults --out build/signoff/$(DESIGN)-faults

# the level from its sources to GDS, every own check, then the whole sign-off run and the checks that read its
# results. Every check runs even after one fails, and the target fails unless all pass and the verdict is
# SIGNOFF PASS.
OWN_CHECKS := model-check xcheck stats-check stats-check-fails handshake-check handshake-check-fails memory-accesses \
  regions timing-limit check-targets check-targets-fails final-timing slice-check clock-report scan-shift equiv \
  power-sources scan-clock-fails eco-fails tap-report count-saturation count-saturation-netlist
RESULT_CHECKS := current-density view-readback power-breakdown current-density-fails view-readback-fails power-breakdown-fails
SIGNOFF_FLAGS ?=
signoff: final views saturation-sources
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL own check: make $$check"; status=1; }; \
	done; \
	mkdir -p $(dir $(SIGNOFF_OUT)); \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT).log || { echo "FAIL sign-off: the verdict is not SIGNOFF PASS"; status=1; }; \
	for check in $(RESULT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL own check: make $$check"; status=1; }; \
	done; \
	exit $$status

# Failing cases of the two checks that read the whole run's results, planted in copies of those results once the
# run has ended. The sign-off's faults check can't take them, because its copies of the build do not carry the
# results of the run that is going on.
PLANTED := $(BUILD)/planted
current-density-fails:
	rm -rf $(PLANTED)/ir
	mkdir -p $(PLANTED)/ir
	cp $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv $(PLANTED)/ir/
	python3 tests/cases/plant.py scale $(PLANTED)/ir/VDD.current.csv 16
	@if $(MAKE) --no-print-directory current-density CURRENTS=$(PLANTED)/ir DENSITY_REPORT=$(PLANTED)/current_density.txt \
	  > $(PLANTED)/current_density.log 2>&1; then echo "FAIL current density passed supply currents scaled by 16"; exit 1; fi
	@grep -E '^FAIL current density: [0-9]+ segments? and [0-9]+ vias? over the limit' $(PLANTED)/current_density.log

view-readback-fails:
	rm -rf $(PLANTED)/views
	mkdir -p $(PLANTED)/views
	ln -s $(abspath $(VIEWS))/* $(PLANTED)/views/
	for mode in func shift; do \
	  python3 tests/cases/damage_view.py --liberty $(VIEWS)/$(TOP)_$${mode}_fast.lib --pin pready \
	    --output $(PLANTED)/views/$(TOP)_$${mode}_fast.lib || exit 1; \
	done
	@if $(MAKE) --no-print-directory view-readback CHECK_ONLY=1 VIEWS=$(PLANTED)/views READBACK=$(PLANTED)/readback \
	  READBACK_TABLE=$(PLANTED)/readback.txt \
	  > $(PLANTED)/view_readback.log 2>&1; then echo "FAIL view read-back passed fast Liberty views without pready"; exit 1; fi
	@grep '^FAIL port pready: output in the LEF, not in the func fast Liberty' $(PLANTED)/view_readback.log
	@grep '^FAIL port pready: output in the LEF, not in the shift fast Liberty' $(PLANTED)/view_readback.log

# the release: the same from the sources, with the sign-off's release bars, against the committed record
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# the four-lane derivative: the same sign-off, and what CI runs of it
signoff-x4:
	$(MAKE) --no-print-directory signoff DESIGN=ellsworth_cfa_x4

ci-x4:
	$(MAKE) --no-print-directory DESIGN=ellsworth_cfa_x4 xcheck bench mutants place timing timing-limit check-targets early

# duration floor on the RTL: the divider held to its shadow, the shadow's product, then the table floor.
# Each task reads a design whose clock gates have become enables, so the solver sees one clock.
FORMAL := build/formal
FORMAL_RTL := $(addprefix rtl/,cfa_clock_gate.sv cfa_divider.sv cfa_scanner.sv cfa_analysis.sv cfa_table.sv)
FORMAL_SHADOW := formal/gate_cell.sv formal/division_step.sv formal/divider_shadow.sv
SBY = sby -f -j 2

define formal_design
$(FORMAL)/$(1).il: formal/ungate.py formal/$(2).sv $(FORMAL_SHADOW) $(FORMAL_RTL)
	mkdir -p $(FORMAL)
	FORMAL_TOP=$(2) FORMAL_PARAMETERS="$(3)" FORMAL_SOURCES="$(FORMAL_SHADOW) formal/$(2).sv $(FORMAL_RTL)" \
	  FORMAL_OUT=$$@ yosys -q -y formal/ungate.py
endef
$(eval $(call formal_design,divider,divider_proof,))
$(eval $(call formal_design,wrong,divider_proof,WRONG_DIVISOR=1))
$(eval $(call formal_design,filter,floor_proof,TABLE_FLOOR=0))
$(eval $(call formal_design,floor,floor_proof,))
$(eval $(call formal_design,unclamped,floor_proof,TABLE_FLOOR=0 CLAMPED=0))

$(FORMAL)/%: formal/%
	mkdir -p $(@D)
	cp $< $@

floor-proof: $(addprefix $(FORMAL)/,divider.sby floor.sby divider_shadow.sv division_step.sv divider.il filter.il floor.il)
	cd $(FORMAL) && $(SBY) divider.sby divider product
	cd $(FORMAL) && $(SBY) floor.sby filter
	cd $(FORMAL) && $(SBY) floor.sby floor

# The divider job fed a divisor one too large must end in a counterexample from reset, and the
# filter step without the clamp on the filter constants must fail where the duration leaves its bounds.
floor-proof-fails: $(addprefix $(FORMAL)/,divider.sby floor.sby wrong.il unclamped.il)
	cd $(FORMAL) && if $(SBY) divider.sby wrong > wrong.log 2>&1; then echo "floor proof: the wrong divisor passed"; exit 1; fi
	cd $(FORMAL) && if $(SBY) floor.sby unclamped > unclamped.log 2>&1; then echo "floor proof: the unclamped filter passed"; exit 1; fi
	grep -h -E 'failed assertion|DONE' $(FORMAL)/wrong.log $(FORMAL)/unclamped.log
	grep -q 'DONE (FAIL' $(FORMAL)/wrong.log
	grep -q -F 'failed assertion divider_proof.\u_shadow.shadow_holds' $(FORMAL)/wrong.log
	grep -q -F 'failed assertion floor_proof.filter_between' $(FORMAL)/unclamped.log

# the four-lane derivative's RTL top and benches against the release files they are written from
.PHONY: derived
derived:
	python3 scripts/derive_x4.py --check

# continuous integration: the release's flow and checks in one job, and beside it the derivative's function and
# placement in another, on fewer threads. The planted faults, the hand-off views and
# their read-back are left to make signoff.
CI_RELEASE := derived model-check xcheck stats-check stats-check-fails handshake-check handshake-check-fails bench \
  mutants place regions timing timing-limit check-targets check-targets-fails early final final-timing slice-check \
  clock-report scan-shift scan-clock-fails equiv power-sources layout-signoff picture count-saturation
CI_VARIANT_THREADS ?= 4
.PHONY: ci-release ci-variants
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-release ci-variants

ci-release:
	$(MAKE) --no-print-directory -j1 $(CI_RELEASE)

ci-variants:
	$(MAKE) --no-print-directory -j1 THREADS=$(CI_VARIANT_THREADS) SIM_CACHE=build/poppy-variants ci-x4
	$(MAKE) --no-print-directory -j1 THREADS=$(CI_VARIANT_THREADS) SIM_CACHE=build/poppy-variants DESIGN=ellsworth_cfa_x4 \
	  count-saturation

# sign-off power by class and by unit, the flow's flat-named cells placed by the cells they drive, checked against
# the run's report.json; the failing case drops the memories' rows from a copy of the power table
POWER_INSTANCES ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_GROUPS ?= $(SIGNOFF_OUT)/power/clocks.log
POWER_REPORT ?= $(SIGNOFF_OUT)/report.json
POWER_DEF ?= $(BUILD)/final/$(TOP).def
POWER_BREAKDOWN ?= $(BUILD)/power_breakdown.txt
.PHONY: power-breakdown power-breakdown-fails
power-breakdown:
	python3 flow/power_breakdown.py --instances $(POWER_INSTANCES) --groups $(POWER_GROUPS) --report $(POWER_REPORT) \
	  --def $(POWER_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	  --output $(POWER_BREAKDOWN) --csv $(POWER_BREAKDOWN:.txt=.csv)

power-breakdown-fails:
	rm -rf $(PLANTED)/power
	mkdir -p $(PLANTED)/power
	awk -F'\t' '$$2 !~ /^RM_IHPSG13_/' $(POWER_INSTANCES) > $(PLANTED)/power/instances.tsv
	@if $(MAKE) --no-print-directory power-breakdown POWER_INSTANCES=$(PLANTED)/power/instances.tsv \
	  POWER_BREAKDOWN=$(PLANTED)/power/power_breakdown.txt > $(PLANTED)/power/power_breakdown.log 2>&1; then \
	  echo "FAIL power breakdown passed a power table without the memories"; exit 1; fi
	@grep -E '^FAIL power breakdown: memories is 0.000 mW here and [0-9.]+ mW in report.json' $(PLANTED)/power/power_breakdown.log

# Statistics unit: its own bench and access checker at three and four lanes in the simulator and at three lanes in
# Verilator, and the planted faults, each applied to a copy of the unit, which the bench must fail with the message
# named in the patch. STATS_RTL takes another copy of the unit, STATS_DEFINES the bench's defines.
STATS_RTL ?= rtl/cfa_stats.sv
STATS_DEFINES ?=
STATS_OUT := build/stats
STATS_RUNS := 3:1 4:1 3:2 4:3
STATS_UNITS := rtl/cfa_clock_gate.sv rtl/cfa_hist_ram.sv
STATS_BENCH := tests/stats/stats_checker.sv tests/stats/stats_tb.sv
STATS_FAULTS := $(sort $(wildcard tests/cases/stats_*.patch))
STATS_MEMORY_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# --unroll-count keeps the bench's loops rolled, without which its build takes 11 minutes instead of one
STATS_VERILATOR = verilator --binary --timing -j 2 --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL $(addprefix -D,$(STATS_DEFINES)) --top-module stats_tb
stats_run = $(call UNIT_SIM_CMD,stats_tb,$(1),$(STATS_DEFINES)) $(STATS_UNITS) $(4) $(STATS_BENCH) +seed=$(2) > $(3) 2>&1
.PHONY: stats-check stats-check-fails memory-accesses

stats-check:
	@mkdir -p $(STATS_OUT) $(SIM_CACHE)
	@status=0; \
	for run in $(STATS_RUNS); do \
	  lanes=$${run%:*}; seed=$${run#*:}; log=$(STATS_OUT)/lanes$$lanes-seed$$seed.log; \
	  $(call stats_run,$$lanes,$$seed,$$log,$(STATS_RTL)) || status=1; \
	  grep -E '^STATS (PASS|FAIL)' $$log || { echo "FAIL stats bench at $$lanes lanes, seed $$seed: no verdict in $$log"; \
	    tail -3 $$log; status=1; }; \
	  grep -q '^STATS PASS' $$log || { grep -m 8 '^STATS ERROR' $$log; status=1; }; \
	done; \
	log=$(STATS_OUT)/verilator.log; rm -rf $(STATS_OUT)/verilator; \
	if $(STATS_VERILATOR) --Mdir $(STATS_OUT)/verilator -o stats_tb $(STATS_MEMORY_MODELS) tests/stats/gate_cell.sv \
	  $(STATS_UNITS) $(STATS_RTL) $(STATS_BENCH) > $$log 2>&1; then \
	  $(STATS_OUT)/verilator/stats_tb +seed=1 > $(STATS_OUT)/verilator_run.log 2>&1 || status=1; \
	  grep -E '^STATS (PASS|FAIL)' $(STATS_OUT)/verilator_run.log | sed 's/^/Verilator: /' \
	    || { echo "FAIL stats bench in Verilator: no verdict"; status=1; }; \
	  grep -q '^STATS PASS' $(STATS_OUT)/verilator_run.log || status=1; \
	else \
	  echo "FAIL stats bench: Verilator did not build it, see $$log"; grep -m 5 '%Error' $$log; status=1; \
	fi; \
	if [ $$status = 0 ]; then echo "PASS stats check: $(STATS_RTL)"; else echo "FAIL stats check: $(STATS_RTL)"; fi; \
	exit $$status

stats-check-fails:
	@mkdir -p $(STATS_OUT)/faults $(SIM_CACHE)
	@test -n "$(STATS_FAULTS)" || { echo "FAIL stats faults: no tests/cases/stats_*.patch"; exit 1; }
	@status=0; \
	for patch in $(STATS_FAULTS); do \
	  name=$$(basename $$patch .patch); dir=$(STATS_OUT)/faults/$$name; log=$$dir/bench.log; \
	  says=$$(sed -n 's/^caught by: //p' $$patch); \
	  rm -rf $$dir; mkdir -p $$dir; \
	  if [ -z "$$says" ]; then echo "FAIL $$name: the patch names no message"; status=1; continue; fi; \
	  if ! patch -s -r - -o - $(STATS_RTL) $$patch > $$dir/cfa_stats.sv 2> $$dir/patch.log; then \
	    echo "FAIL $$name: the patch does not apply to $(STATS_RTL)"; status=1; continue; \
	  fi; \
	  if $(call stats_run,3,1,$$log,$$dir/cfa_stats.sv); then \
	    echo "FAIL $$name: the bench passed the planted fault"; status=1; \
	  elif grep -q -F "$$says" $$log; then \
	    echo "caught $$name: $$(grep -m 1 -F "$$says" $$log)"; \
	  else \
	    echo "FAIL $$name: the bench failed without '$$says', see $$log"; status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "PASS stats faults: $(words $(STATS_FAULTS)) caught"; else echo "FAIL stats faults"; fi; \
	exit $$status

# Reads and writes of each field's memory on the testbench's workload, in both designs, counted by a second top
# beside the bench. ACCESS_RTL takes another statistics unit in place of rtl/cfa_stats.sv.
ACCESS_RTL ?= rtl/cfa_stats.sv
ACCESS_BENCHES := design.json:ellsworth_cfa_tb designs/ellsworth_cfa_x4.json:ellsworth_cfa_x4_tb
memory-accesses:
	@mkdir -p $(STATS_OUT) $(SIM_CACHE)
	@status=0; \
	for entry in $(ACCESS_BENCHES); do \
	  description=$${entry%:*}; bench=$${entry#*:}; log=$(STATS_OUT)/accesses_$$bench.log; \
	  sources=$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
	    $$description | sed 's#rtl/cfa_stats.sv#$(ACCESS_RTL)#'); \
	  $(call BESIDE_SIM_CMD,$$bench,stats_access_count,ACCESS_DUT=$$bench.dut.u_stats) $$sources \
	    tests/stats/access_count.sv +test=workload > $$log 2>&1 || status=1; \
	  grep -q '^BENCH PASS' $$log || { echo "FAIL memory accesses: the workload did not pass in $$bench, see $$log"; status=1; }; \
	  echo "$$bench with $(ACCESS_RTL)"; sed -n 's/^ACCESSES //p' $$log; \
	done; \
	exit $$status

# Commit handshake: its own bench on the unit, with a crossing model in place of every synchronizer, on each seed,
# and the planted faults, each applied to a copy of the unit, which the bench must fail with the message named in
# the patch on every seed. HANDSHAKE_RTL takes another copy of the unit.
HANDSHAKE_RTL ?= rtl/cfa_config_sync.sv
HANDSHAKE_OUT := build/handshake
HANDSHAKE_SEEDS := 1 2 3 4
HANDSHAKE_BENCH := rtl/cfa_clock_gate.sv tests/handshake/sync_model.sv tests/handshake/handshake_tb.sv
HANDSHAKE_FAULTS := $(sort $(wildcard tests/cases/handshake_*.patch))
handshake_run = $(call BENCH_SIM_CMD,handshake_tb) $(3) $(HANDSHAKE_BENCH) +seed=$(1) > $(2) 2>&1
.PHONY: handshake-check handshake-check-fails

handshake-check:
	@mkdir -p $(HANDSHAKE_OUT) $(SIM_CACHE)
	@status=0; \
	for seed in $(HANDSHAKE_SEEDS); do \
	  log=$(HANDSHAKE_OUT)/seed$$seed.log; \
	  $(call handshake_run,$$seed,$$log,$(HANDSHAKE_RTL)) || status=1; \
	  grep -E '^HANDSHAKE (PASS|FAIL)' $$log || { echo "FAIL handshake bench, seed $$seed: no verdict in $$log"; \
	    tail -3 $$log; status=1; }; \
	  grep -q '^HANDSHAKE PASS' $$log || { grep -m 8 '^HANDSHAKE ERROR' $$log; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "PASS handshake check: $(HANDSHAKE_RTL)"; else echo "FAIL handshake check: $(HANDSHAKE_RTL)"; fi; \
	exit $$status

handshake-check-fails:
	@mkdir -p $(HANDSHAKE_OUT)/faults $(SIM_CACHE)
	@test -n "$(HANDSHAKE_FAULTS)" || { echo "FAIL handshake faults: no tests/cases/handshake_*.patch"; exit 1; }
	@status=0; \
	for patch in $(HANDSHAKE_FAULTS); do \
	  name=$$(basename $$patch .patch); dir=$(HANDSHAKE_OUT)/faults/$$name; \
	  says=$$(sed -n 's/^caught by: //p' $$patch); \
	  rm -rf $$dir; mkdir -p $$dir; \
	  if [ -z "$$says" ]; then echo "FAIL $$name: the patch names no message"; status=1; continue; fi; \
	  if ! patch -s -r - -o - $(HANDSHAKE_RTL) $$patch > $$dir/cfa_config_sync.sv 2> $$dir/patch.log; then \
	    echo "FAIL $$name: the patch does not apply to $(HANDSHAKE_RTL)"; status=1; continue; \
	  fi; \
	  for seed in $(HANDSHAKE_SEEDS); do \
	    log=$$dir/seed$$seed.log; \
	    if $(call handshake_run,$$seed,$$log,$$dir/cfa_config_sync.sv); then \
	      echo "FAIL $$name: the bench passed the planted fault on seed $$seed"; status=1; \
	    elif grep -q -F "$$says" $$log; then \
	      echo "caught $$name on seed $$seed: $$(grep -m 1 -F "$$says" $$log)"; \
	    else \
	      echo "FAIL $$name: the bench failed without '$$says' on seed $$seed, see $$log"; status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "PASS handshake faults: $(words $(HANDSHAKE_FAULTS)) caught"; else echo "FAIL handshake faults"; fi; \
	exit $$status
