# Balvi-VTX build

DESIGN := balvi_vtx
BUILD_DIR ?= build/$(DESIGN)
KIT_DIR ?= build/kit
SDC_FILE ?= constraints/$(DESIGN).sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_DIR := flow/$(DESIGN)
ECO_CHANGES ?= $(FLOW_DIR)/eco_changes.tcl
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3
SHELL := /bin/bash

include tools/tools.mk
include tools/equiv.mk
include tools/sim_scan.mk
include checks.mk
include views.mk
include metal.mk
include analyses.mk
include lockstep.mk

export DESIGN BUILD_DIR KIT_DIR SDC_FILE PDK_ROOT FLOW_HOME PLATFORM_DIR LAYOUT_HOOKS ECO_CHANGES OPENROAD
export EXTRACT_THREADS = $(LAYOUT_THREADS)
export RTL_FILES := $(RTL_FILES)

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
FLOW_LIB := $(wildcard flow/lib/*.tcl)
SETUP := $(FLOW_DIR)/config.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/wire_rc.tcl $(FLOW_LIB) $(LAYOUT_HOOKS) tools/tools.mk

.PHONY: all kit synth floorplan place cts route eco finish fill views picture check-floorplan signoff early project-checks ci power-sources clean FORCE
.DELETE_ON_ERROR:

all: fill

kit: $(KIT_DIR)/kit.md5
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
finish: $(BUILD_DIR)/6_final.gds
fill: $(BUILD_DIR)/7_fill.gds

# Content stamps: a stage reruns when the sum of its inputs changes, not their dates
define stamp
$(STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

# Time a stage, keep its log and show its progress lines
define run_stage
	@mkdir -p $(LOGS)
	@echo "stage $(1) started"
	@set -o pipefail; start=$$(date +%s); \
	$(LAYOUT_RUN) $(LAYOUT_LOG) $(LOGS)/$(1).log $(FLOW_DIR)/$(2).tcl | sed -n '/^\[flow\]/p'; status=$$?; \
	echo "stage $(1) took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.txt; \
	exit $$status
endef

# Kit views
$(eval $(call stamp,kit,scripts/grade.py))
$(KIT_DIR)/kit.md5: $(STAMPS)/kit.md5
	$(PYTHON) scripts/grade.py $(KIT_DIR)
	md5sum $(KIT_DIR)/*.lib $(KIT_DIR)/*.tcl > $@

# Synthesis
$(eval $(call stamp,synth,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk $(KIT_DIR)/kit.md5))
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1; status=$$?; \
	echo "stage synth took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.txt; \
	tail -5 $(LOGS)/1_synth.log; exit $$status
	cp $(SDC_FILE) $(BUILD_DIR)/1_synth.sdc
	$(PYTHON) scripts/unit_cells.py $@ $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef > $(BUILD_DIR)/reports/1_synth.units.rpt
	cat $(BUILD_DIR)/reports/1_synth.units.rpt

# Layout stages
$(eval $(call stamp,floorplan,$(BUILD_DIR)/1_synth.v $(SETUP) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pins_release.tcl scripts/scan_swap.tcl $(KIT_DIR)/kit.md5))
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call run_stage,2_floorplan,floorplan)

$(eval $(call stamp,place,$(BUILD_DIR)/2_floorplan.odb $(SETUP) $(FLOW_DIR)/place.tcl scripts/scan_stitch.tcl))
$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.md5
	$(call run_stage,3_place,place)

$(eval $(call stamp,cts,$(BUILD_DIR)/3_place.odb $(SETUP) $(FLOW_DIR)/cts.tcl))
$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.md5
	$(call run_stage,4_cts,cts)

$(eval $(call stamp,route,$(BUILD_DIR)/4_cts.odb $(SETUP) $(FLOW_DIR)/route.tcl))
$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.md5
	$(call run_stage,5_route,route)

$(eval $(call stamp,eco,$(BUILD_DIR)/5_route.odb $(SETUP) $(FLOW_DIR)/eco.tcl $(ECO_CHANGES) scripts/trunk_lib.tcl scripts/extract_rc.tcl))
$(BUILD_DIR)/5_eco.odb: $(STAMPS)/eco.md5
	$(call run_stage,5_eco,eco)

$(eval $(call stamp,finish,$(BUILD_DIR)/5_eco.odb $(SETUP) $(FLOW_DIR)/finish.tcl scripts/merge_gds.py))
$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish.md5
	$(call run_stage,6_final,finish)

# Merge the cells' layouts into the final GDS
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
MERGE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)
MERGE_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(KLAYOUT) -zz -rd def=$(BUILD_DIR)/6_final.def -rd out=$@ -rd lefs="$(MERGE_LEFS)" -rd gds="$(MERGE_GDS)" \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -r scripts/merge_gds.py > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)

# Fill the final layout's GDS, and list the metal fill for the checks and the timing copy
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_THREADS ?= $(LAYOUT_THREADS)
$(eval $(call stamp,fill,$(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/fill.json scripts/fill.py scripts/clock_wires.tcl))
$(BUILD_DIR)/7_fill.gds $(BUILD_DIR)/7_fill_shapes.txt &: $(STAMPS)/fill.md5
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	@echo "stage 7_fill started"
	@set -o pipefail; start=$$(date +%s); \
	FILL_SOURCE=$(BUILD_DIR)/6_final.odb CLOCK_WIRES=$(BUILD_DIR)/7_clock_wires.txt \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(LOGS)/7_clock_wires.log scripts/clock_wires.tcl | sed -n '/^\[fill\]/p' && \
	FILL_THREADS=$(FILL_THREADS) $(FILL_PYTHON) scripts/fill.py $(BUILD_DIR)/6_final.gds $(FLOW_DIR)/fill.json $(BUILD_DIR)/7_clock_wires.txt \
	  $(BUILD_DIR)/7_fill.gds $(BUILD_DIR)/reports/7_fill.density.rpt $(BUILD_DIR)/7_fill_shapes.txt 2>&1 | tee $(LOGS)/7_fill.log; \
	status=$$?; echo "stage 7_fill took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.txt; exit $$status

# See the fill stage fail its density bounds on Metal2 when no piece may be narrower than 5 um
FILL_FAULT_DIR ?= $(BUILD_DIR)/fill_fault
.PHONY: fill-fault
fill-fault: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/7_fill.gds
	@rm -rf $(FILL_FAULT_DIR); mkdir -p $(FILL_FAULT_DIR)
	@$(FILL_PYTHON) -c 'import json, sys; settings = json.load(open(sys.argv[1])); settings["metal"]["Metal2"]["min_width"] = 5.0; \
	  json.dump(settings, open(sys.argv[2], "w"), indent=1)' $(FLOW_DIR)/fill.json $(FILL_FAULT_DIR)/fill.json
	@echo "[fill] filling Metal2 with pieces of 5 um at least in $(FILL_FAULT_DIR)"
	@if FILL_LAYERS=Metal2 FILL_THREADS=1 $(FILL_PYTHON) scripts/fill.py $(BUILD_DIR)/6_final.gds $(FILL_FAULT_DIR)/fill.json \
	  $(BUILD_DIR)/7_clock_wires.txt $(FILL_FAULT_DIR)/7_fill.gds $(FILL_FAULT_DIR)/density.rpt $(FILL_FAULT_DIR)/shapes.txt \
	  > $(FILL_FAULT_DIR)/fill.log 2>&1; then echo "[fill] ERROR: the stage passed a thin Metal2 fill"; exit 1; fi
	@grep -q "^FAIL  Metal2 global density" $(FILL_FAULT_DIR)/density.rpt || \
	  { tail -5 $(FILL_FAULT_DIR)/fill.log; echo "[fill] ERROR: the stage failed, but not on Metal2's density"; exit 1; }
	@grep "^FAIL" $(FILL_FAULT_DIR)/density.rpt
	@echo "[fill] the stage failed the thin Metal2 fill on its density, as it must"

# See the fill stage fail its own width and spacing check when the rules ask more than its TopMetal1 draws
FILL_RULE_DIR ?= $(BUILD_DIR)/fill_rule_fault
.PHONY: fill-rule-fault
fill-rule-fault: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/7_fill.gds
	@rm -rf $(FILL_RULE_DIR); mkdir -p $(FILL_RULE_DIR)
	@$(FILL_PYTHON) -c 'import json, sys; settings = json.load(open(sys.argv[1])); rule = settings["metal"]["TopMetal1"]; \
	  rule["rule_width"], rule["rule_space"] = 6.0, 3.5; json.dump(settings, open(sys.argv[2], "w"), indent=1)' \
	  $(FLOW_DIR)/fill.json $(FILL_RULE_DIR)/fill.json
	@echo "[fill] filling TopMetal1 for rules of 6.0 um width and 3.5 um spacing, drawn to 5.0 and 3.0, in $(FILL_RULE_DIR)"
	@if FILL_LAYERS=TopMetal1 FILL_THREADS=1 $(FILL_PYTHON) scripts/fill.py $(BUILD_DIR)/6_final.gds $(FILL_RULE_DIR)/fill.json \
	  $(BUILD_DIR)/7_clock_wires.txt $(FILL_RULE_DIR)/7_fill.gds $(FILL_RULE_DIR)/density.rpt $(FILL_RULE_DIR)/shapes.txt \
	  > $(FILL_RULE_DIR)/fill.log 2>&1; then echo "[fill] ERROR: the stage passed fill under its rules"; exit 1; fi
	@grep -q "^FAIL  TopMetal1 fill width" $(FILL_RULE_DIR)/density.rpt && grep -q "^FAIL  TopMetal1 fill space" $(FILL_RULE_DIR)/density.rpt || \
	  { tail -5 $(FILL_RULE_DIR)/fill.log; echo "[fill] ERROR: the stage failed, but not on TopMetal1's width and spacing"; exit 1; }
	@grep "^FAIL" $(FILL_RULE_DIR)/density.rpt
	@echo "[fill] the stage failed the TopMetal1 fill on its width and spacing, as it must"

# The kit's decks on the filled GDS: its main and maximal decks on a cut round each place of
# drc_places.json and each place where the fill stage cut a narrow piece back, and its maximal
# deck, which holds the fill's widths and spacings, on every fill shape of the block alone.
# fill-drc-fault plants a narrow Metal2 piece and two Metal3 pieces that meet at a corner, and
# requires both runs to find them.
FILL_DRC_DIR ?= $(BUILD_DIR)/fill_drc
FILL_DRC_THREADS ?= 4
FILL_DRC_INPUTS = $(BUILD_DIR)/7_fill.gds $(FLOW_DIR)/drc_places.json $(BUILD_DIR)/reports/7_fill.density.rpt
.PHONY: fill-drc fill-drc-fault
fill-drc: $(BUILD_DIR)/7_fill.gds
	@rm -rf $(FILL_DRC_DIR)/cuts $(FILL_DRC_DIR)/fill
	DRC_THREADS=$(FILL_DRC_THREADS) $(FILL_PYTHON) scripts/fill_drc.py cuts $(FILL_DRC_INPUTS) $(FILL_DRC_DIR)/cuts
	DRC_THREADS=$(FILL_DRC_THREADS) $(FILL_PYTHON) scripts/fill_drc.py fill $(BUILD_DIR)/7_fill.gds $(FILL_DRC_DIR)/fill

fill-drc-fault: $(BUILD_DIR)/7_fill.gds
	@rm -rf $(FILL_DRC_DIR)/planted_cuts $(FILL_DRC_DIR)/planted_fill
	DRC_THREADS=$(FILL_DRC_THREADS) $(FILL_PYTHON) scripts/fill_drc.py cuts $(FILL_DRC_INPUTS) $(FILL_DRC_DIR)/planted_cuts --plant
	DRC_THREADS=$(FILL_DRC_THREADS) $(FILL_PYTHON) scripts/fill_drc.py fill $(BUILD_DIR)/7_fill.gds $(FILL_DRC_DIR)/planted_fill --plant

# Floorplan, spare and scan check on the final layout
PLACED_DEF ?= $(BUILD_DIR)/3_place.def
FINAL_DEF ?= $(BUILD_DIR)/6_final.def
SPARES_IN_USE ?=
check-floorplan: $(BUILD_DIR)/6_final.odb
	CHECK_DEF=$(FINAL_DEF) SPARES_IN_USE="$(SPARES_IN_USE)" $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The spare map for the integration notes, written by the floorplan check
SPARE_MAP ?= doc/spare_clusters.rst
.PHONY: spare-map
spare-map: $(BUILD_DIR)/6_final.odb
	CHECK_DEF=$(FINAL_DEF) CHECK_SPARE_MAP=$(SPARE_MAP) SPARES_IN_USE="$(SPARES_IN_USE)" $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl

# The clock gate banks for the specification, from the synthesized netlist (committed)
CLOCK_BANKS ?= doc/clock_banks.rst
.PHONY: clock-banks
clock-banks: $(BUILD_DIR)/1_synth.v
	$(PYTHON) scripts/clock_banks.py $(BUILD_DIR)/1_synth.v --output $(CLOCK_BANKS)

# See the check fail on a final layout that lost one region's spares, and on a layout without wires
.PHONY: floorplan-faults
floorplan-faults: $(BUILD_DIR)/6_final.odb
	@if CHECK_DEF=$(FINAL_DEF) CHECK_FAULT=remove_spares:lane_3 $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(BUILD_DIR)/reports/floorplan_fault_spares.log 2>&1; then \
	  echo "floorplan: ERROR: the check passed a layout without lane_3's spares"; exit 1; fi
	@grep -q "^FAIL  spare_distance" $(BUILD_DIR)/reports/floorplan_fault_spares.log || \
	  { echo "floorplan: ERROR: the check failed the layout without lane_3's spares, but not on spare_distance"; exit 1; }
	@grep "^FAIL  spare_distance" $(BUILD_DIR)/reports/floorplan_fault_spares.log
	@if CHECK_DEF=$(PLACED_DEF) $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(BUILD_DIR)/reports/floorplan_fault_wires.log 2>&1; then \
	  echo "floorplan: ERROR: the check passed the placed layout, which has no wires"; exit 1; fi
	@grep -q "^FAIL  signal_wires .*no routed wire" $(BUILD_DIR)/reports/floorplan_fault_wires.log || \
	  { echo "floorplan: ERROR: the check failed the placed layout, but not on signal_wires"; exit 1; }
	@grep "^FAIL  signal_wires" $(BUILD_DIR)/reports/floorplan_fault_wires.log
	@echo "floorplan: both bad layouts failed for their own fault"

# Signal pins of a released layout for the floorplan (committed)
PIN_RELEASE ?= 1.2
PIN_SOURCE ?= build/release_1_2/6_final.def
.PHONY: pin-positions
pin-positions:
	$(PYTHON) scripts/pin_positions.py $(PIN_SOURCE) $(FLOW_DIR)/pins_release.tcl --release $(PIN_RELEASE)

# Supply feed points for sign-off's IR drop check, from the floorplan's grid (committed)
power-sources: $(BUILD_DIR)/2_floorplan.odb
	$(PYTHON) scripts/power_sources.py $(BUILD_DIR)/2_floorplan.def signoff/power_sources.toml

# Sign-off, with the project's own checks after it
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff: all
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	$(MAKE) project-checks slack-compare SIGNOFF_OUT=$(SIGNOFF_OUT)
	$(MAKE) tidy SIGNOFF_OUT=$(SIGNOFF_OUT)

# Remove the bad copies' layouts and sign-off's copies of the GDS, and keep their reports and logs
.PHONY: tidy
tidy:
	@before=$$(du -sm $(BUILD_DIR) $(SIGNOFF_OUT) 2>/dev/null | awk '{sum += $$1} END {print sum}'); \
	find $(BUILD_DIR)/trunk_faults $(BUILD_DIR)/metal_fault $(BUILD_DIR)/metal_antenna $(BUILD_DIR)/fill_fault $(BUILD_DIR)/fill_rule_fault $(BUILD_DIR)/fill_drc \
	  \( -name '*.odb' -o -name '*.def' -o -name '*.gds' -o -name '*.spef' -o -name 'shapes.txt' -o -name 'fill_shapes.txt' \) \
	  -delete 2>/dev/null; \
	find $(SIGNOFF_OUT) -name '*.gds' -delete 2>/dev/null; \
	after=$$(du -sm $(BUILD_DIR) $(SIGNOFF_OUT) 2>/dev/null | awk '{sum += $$1} END {print sum}'); \
	echo "tidy: $$before MB before, $$after MB after in $(BUILD_DIR) and $(SIGNOFF_OUT)"

early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early

# Checks that the project writes for itself, on the latest layout
PROJECT_FILL_CHECKS ?= fill-fault fill-rule-fault fill-drc fill-drc-fault
project-checks: $(PROJECT_FILL_CHECKS) check-floorplan floorplan-faults metal-eco-fault metal-eco-antenna clock-report trunk-report trunk-faults sram-paths scan-sim reset-sim reset-pins \
  lockstep lockstep-fault equiv

# Continuous integration: the function checks run beside the flow, then the layout's sign-off
# checks beside the project's own. Sign-off's routing check is left to make signoff: it takes over
# half an hour on its own, and the flow already stops on any violation that the router reports and
# on any net without wires.
CI_OUT ?= build/ci
CI_FUNCTION_JOBS ?= 6
CI_ROUTED_CHECKS ?= slack,antenna,grid,macros
.PHONY: ci-function ci-layout ci-checks ci-early ci-routed
ci:
	@echo "ci: started at $$(date +%T)"
	$(MAKE) -j 2 ci-function ci-layout
	@echo "ci: ended at $$(date +%T)"

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out $(CI_OUT)/function
	@echo "ci: function checks ended at $$(date +%T)"

ci-layout:
	$(MAKE) finish
	@echo "ci: layout ended at $$(date +%T)"
	$(MAKE) -j 5 ci-checks TRUNK_FILL= PROJECT_FILL_CHECKS=

ci-checks: ci-early ci-routed project-checks

ci-early:
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) -j 2 --out $(CI_OUT)/early
	@echo "ci: early sign-off ended at $$(date +%T)"

ci-routed:
	signoff run signoff/$(DESIGN).toml --only $(CI_ROUTED_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/routed
	@echo "ci: routed sign-off checks ended at $$(date +%T)"

clean:
	rm -rf $(BUILD_DIR)
include verify.mk
