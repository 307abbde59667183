# Release 2.1: OVERRUN_COUNT and LENGTH_ERROR_COUNT stop at 0xFFFF, as a metal-only ECO on release 2.0's final
# layout, whose base layers are taken as taped out. Read by the Makefile for the eco2 designs.

# the patches, applied to a copy of the released RTL, model, benches and flow, and the derivative's files derived
# again from the patched release files
ECO_PATCHES := $(sort $(wildcard eco/saturating_counts_*.patch))
.PHONY: eco-sources base-final base-release-match base-placement-checks eco count-saturation count-saturation-netlist \
  wrong-bit-fails moved-spare-fails eco-stage-fails eco-faults eco-picture layer-changes
eco-sources: $(STAMPS)/eco_sources
$(eval $(call stamp,eco_patches,$(ECO_PATCHES) scripts/derive_x4.py $(shell find rtl model tb flow -type f | sort)))
$(STAMPS)/eco_sources: $(STAMPS)/eco_patches
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl model tb flow $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	python3 scripts/derive_x4.py --root $(ECO_SOURCES)
	cp $< $@

# the base: release 2.0 as make rebuilds it from main, held to the final DEF of its release run (run 033)
BASE_RESULTS := $(BASE_BUILD)/orfs/results/ihp-sg13g2/$(TOP)/base
ECO_WORK := $(BUILD)/eco
base-final:
	$(MAKE) --no-print-directory DESIGN=$(BASE_DESIGN) final

base-release-match: $(call built,base-final)
	@grep -F "  $(BASE_BUILD)/final/$(TOP).def" eco/release_2.0.sha256 | sha256sum --check --status \
	  || { echo "FAIL base layout: $(BASE_BUILD)/final/$(TOP).def differs from release 2.0's"; exit 1; }
	@echo "PASS base layout: $(BASE_BUILD)/final/$(TOP).def is release 2.0's"

base-placement-checks:
	$(MAKE) --no-print-directory DESIGN=$(BASE_DESIGN) regions timing-limit

# the ECO stage on the base's final database: the new logic on spare cells, only the changed nets routed
ECO_STAGE_SCRIPTS := $(sort $(wildcard eco/saturating_counts*.tcl))
$(eval $(call stamp,saturating_counts,$(ECO_STAGE_SCRIPTS) flow/extract.tcl flow/pre_global_route.tcl $(SDC) flow/config.mk \
  $(FLOW_CONFIG) tools/tools.mk $(BASE_BUILD)/final/$(TOP).def))
$(STAMPS)/saturating_counts: base-release-match
ECO_STAGE_ENV = THREADS=$(THREADS) HOLD_SLACK_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) \
  ECO_SETUP_MARGIN=$(call flow_setting,ECO_SETUP_MARGIN) MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) ECO_FLOW_DIR=$(CURDIR)/eco ECO_INPUT=$(BASE_RESULTS)/6_final.odb \
  $(STAGE_ENV)
ECO_CELLS := $(ECO_WORK)/spares.tsv
ECO_NETS := $(ECO_WORK)/nets.tsv
ECO_SPARES := $(ECO_WORK)/spares.txt
eco: $(BUILD)/5_4_eco.def
$(BUILD)/5_4_eco.def: $(STAMPS)/saturating_counts
	mkdir -p $(RESULTS) $(ECO_WORK)
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	ECO_OUTPUT=$(RESULTS)/5_4_eco.odb ECO_DRC=$(BUILD)/5_4_eco_drc.rpt ECO_CELLS=$(ECO_CELLS) ECO_NETS=$(ECO_NETS) \
	  $(ECO_STAGE_ENV) $(DEF_CMD) eco/saturating_counts.tcl 2>&1 | tee $(BUILD)/5_4_eco.log
	awk -F'\t' 'NR > 1 { print $$1 }' $(ECO_CELLS) > $(ECO_SPARES)
	STAGE_ODB=$(RESULTS)/5_4_eco.odb STAGE_DEF=$@ $(DEF_CMD) flow/write_def.tcl

# floorplan and scan targets on the final layout, by the patched check, which holds the used spares connected and
# the others to the released rules
CHECK_FLOORPLAN_DEF := $(BASE_BUILD)/2_floorplan.def
CHECK_PLACED_DEF := $(BUILD)/6_final.def
CHECK_TARGETS_ENV = FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) FLOW_CONFIG=$(FLOW_CONFIG) $(STAGE_ENV)
check-targets: $(call built,eco-sources $(CHECK_PLACED_DEF))
	ECO_SPARES=$(ECO_SPARES) PLACED_DEF=$(CHECK_PLACED_DEF) $(CHECK_TARGETS_ENV) $(DEF_CMD) $(ECO_SOURCES)/flow/check_targets.tcl \
	  2>&1 | grep -E '^(PASS|FAIL|OPEN|placed design|check targets)|ERROR|Error'

# an unused spare listed as used, so left on its tie, must fail the check
check-targets-fails: $(call built,eco-sources $(CHECK_PLACED_DEF))
	mkdir -p $(PLANTED)/targets
	cp $(ECO_SPARES) $(PLANTED)/targets/spares.txt
	grep -o -E '^ *- spare_[a-z0-9]+_nand2_[0-9]+ ' $(CHECK_PLACED_DEF) | awk '{ print $$2 }' \
	  | grep -v -x -F -f $(ECO_SPARES) | head -1 >> $(PLANTED)/targets/spares.txt
	@if ECO_SPARES=$(PLANTED)/targets/spares.txt PLACED_DEF=$(CHECK_PLACED_DEF) $(CHECK_TARGETS_ENV) $(DEF_CMD) \
	  $(ECO_SOURCES)/flow/check_targets.tcl > $(PLANTED)/targets/check.log 2>&1; then \
	  echo "FAIL check-targets-fails: a used spare left on its tie passed"; exit 1; fi
	@grep -E '^FAIL spare connections .*is used and still tied' $(PLANTED)/targets/check.log

# both counts driven to 0xFFFF by traffic, on the patched RTL and on the final netlist
SATURATION_ARGS = $(MODEL_DIR)/cfa_model_pkg.sv $(BENCH_DIR)/$(BENCH_TOP).sv +test=count_saturation +period_ns=7.501
define saturation_run
	mkdir -p $(SIM_CACHE) $(ECO_WORK)
	$(call BENCH_SIM_CMD,$(BENCH_TOP)) $(1) $(SATURATION_ARGS) > $(ECO_WORK)/$(2).log 2>&1 || true
	@grep -E 'BENCH (PASS|FAIL)|saturation' $(ECO_WORK)/$(2).log | tail -5
	@test "$$(grep -v '^\s*$$' $(ECO_WORK)/$(2).log | tail -1)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(ECO_WORK)/$(2).log \
	  || { echo "FAIL count saturation on $(2): see $(ECO_WORK)/$(2).log"; exit 1; }
endef
count-saturation: eco-sources
	$(call saturation_run,$(RTL_FILES),count_saturation_rtl)

count-saturation-netlist: $(call built,eco-sources build/scan_shift/$(DESIGN).v)
	$(call saturation_run,build/scan_shift/$(DESIGN).v,count_saturation_netlist)

# Planted faults, each run once: a detector input on the wrong count bit must fail the equivalence proof, and a
# used spare moved by one site must fail the sign-off's frozen check.
wrong-bit-fails: $(STAMPS)/saturating_counts $(NETLIST)
	rm -rf $(PLANTED)/wrong_bit
	mkdir -p $(PLANTED)/wrong_bit
	ECO_FAULT=wrong_bit ECO_OUTPUT=$(PLANTED)/wrong_bit/5_4_eco.odb ECO_DRC=$(PLANTED)/wrong_bit/drc.rpt \
	  ECO_CELLS=$(PLANTED)/wrong_bit/spares.tsv ECO_NETS=$(PLANTED)/wrong_bit/nets.tsv $(ECO_STAGE_ENV) \
	  $(DEF_CMD) eco/saturating_counts.tcl > $(PLANTED)/wrong_bit/eco.log 2>&1
	@grep -E '^(eco2: planted fault|PASS|FAIL)' $(PLANTED)/wrong_bit/eco.log
	@if $(EQUIV_CMD) $(PLANTED)/wrong_bit/equiv $(TOP) $(NETLIST) $(PLANTED)/wrong_bit/5_4_eco.odb $(RTL_FILES) \
	  > $(PLANTED)/wrong_bit/equiv.log 2>&1; then echo "FAIL wrong-bit-fails: the equivalence proof passed"; exit 1; fi
	@grep -E '^equiv .*: FAIL' $(PLANTED)/wrong_bit/equiv.log

SITE_UM := 0.48
moved-spare-fails: $(call built,$(BUILD)/final/$(TOP).gds)
	rm -rf $(PLANTED)/moved_spare
	mkdir -p $(PLANTED)/moved_spare
	cp $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).gds $(PLANTED)/moved_spare/
	python3 tests/cases/plant.py move $(PLANTED)/moved_spare/$(TOP).def $$(head -1 $(ECO_SPARES)) $(SITE_UM)
	sed -e 's#"$(BUILD)/final/$(TOP)\.\(def\|gds\)"#"$(PLANTED)/moved_spare/$(TOP).\1"#' signoff/$(DESIGN).toml \
	  > $(PLANTED)/moved_spare/config.toml
	@if signoff run $(PLANTED)/moved_spare/config.toml -j $(THREADS) --only frozen --out $(PLANTED)/moved_spare/signoff \
	  > $(PLANTED)/moved_spare/signoff.log 2>&1; then echo "FAIL moved-spare-fails: the frozen check passed"; exit 1; fi
	@grep -E '^(FAIL|SIGNOFF)' $(PLANTED)/moved_spare/signoff.log
	@grep -q -E '^FAIL +frozen' $(PLANTED)/moved_spare/signoff.log

# the stage itself must refuse a layout in which a used spare moved
eco-stage-fails: $(STAMPS)/saturating_counts
	rm -rf $(PLANTED)/stage
	mkdir -p $(PLANTED)/stage
	@if ECO_FAULT=moved_spare ECO_OUTPUT=$(PLANTED)/stage/5_4_eco.odb ECO_DRC=$(PLANTED)/stage/drc.rpt \
	  ECO_CELLS=$(PLANTED)/stage/spares.tsv ECO_NETS=$(PLANTED)/stage/nets.tsv $(ECO_STAGE_ENV) \
	  $(DEF_CMD) eco/saturating_counts.tcl > $(PLANTED)/stage/eco.log 2>&1; then \
	  echo "FAIL eco-stage-fails: the stage passed a moved spare"; exit 1; fi
	@grep -E '^eco2: planted fault' $(PLANTED)/stage/eco.log
	@grep -E '^FAIL eco2: instances added, removed, moved' $(PLANTED)/stage/eco.log

eco-faults: wrong-bit-fails moved-spare-fails eco-stage-fails

# nets and mask layers that the ECO changed against release 2.0, for the run record
layer-changes: $(call built,$(BUILD)/final/$(TOP).gds) eco/layer_changes.py
	python3 eco/layer_changes.py --start $(BASE_BUILD)/final/$(TOP).def --eco $(BUILD)/final/$(TOP).def \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef | tee $(ECO_WORK)/layer_changes.txt

# the final layout with the used spares and the new nets as routed
eco-picture: $(call built,$(BUILD)/final/$(TOP).gds) eco/picture.py
	python3 eco/picture.py --def $(BUILD)/final/$(TOP).def --spares $(ECO_CELLS) --nets $(ECO_NETS) \
	  --macro-lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --output $(BUILD)/eco_spares.png
