DESIGN := ellsworth_cfa
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD := build/$(DESIGN)
include tools/tools.mk

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/$(DESIGN).sdc
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SLOW_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

FLOW = $(FLOW_CMD) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/orfs
RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base
STAMPS := $(BUILD)/stamps
FLOORPLAN_INPUTS := $(NETLIST) $(SDC) flow/config.mk tools/tools.mk \
  $(addprefix flow/,plan.tcl tracks.tcl fastroute.tcl post_floorplan.tcl scan_swap.tcl memory_lead.tcl \
    pins.tcl macro_place.tcl cut_rows.tcl pdn.tcl write_def.tcl)

.PHONY: all synth outline floorplan place regions cts route final picture clean FORCE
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
$(eval $(call stamp,place,flow/slice_place.tcl flow/region_use.tcl))
$(eval $(call stamp,cts,flow/post_cts.tcl))

# synthesis
synth: $(NETLIST)
$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	mkdir -p $(BUILD)/synth
	$(SYNTH_CMD) $(DESIGN) $(BUILD)/synth $(SDC) $(RTL_FILES) 2>&1 | tee $(BUILD)/synth/synth.log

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
	REGION_DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(DEF_CMD) flow/region_use.tcl | tee $@.new
	mv $@.new $@

cts: $(BUILD)/4_cts.def
$(BUILD)/4_cts.def: $(BUILD)/3_place.def $(STAMPS)/cts
	$(FLOW) do-cts
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_DEF=$@ $(DEF_CMD) flow/write_def.tcl

route: $(BUILD)/5_route.def
$(BUILD)/5_route.def: $(BUILD)/4_cts.def
	$(FLOW) do-route
	STAGE_ODB=$(RESULTS)/5_route.odb STAGE_DEF=$@ $(DEF_CMD) flow/write_def.tcl

final: $(BUILD)/6_final.def
$(BUILD)/6_final.def: $(BUILD)/5_route.def
	$(FLOW) do-finish
	STAGE_ODB=$(RESULTS)/6_final.odb STAGE_DEF=$@ $(DEF_CMD) flow/write_def.tcl

# a picture of the latest stage's DEF
PICTURE_DEF ?= $(lastword $(wildcard $(BUILD)/2_floorplan.def $(BUILD)/3_place.def $(BUILD)/4_cts.def $(BUILD)/5_route.def $(BUILD)/6_final.def))
picture:
	@test -n "$(PICTURE_DEF)" || { echo "picture: no layout yet"; exit 1; }
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(basename $(PICTURE_DEF)).png \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(PICTURE_CMD) flow/picture.tcl

clean:
	rm -rf $(BUILD)
