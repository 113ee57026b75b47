# Hand-off views and the chip-top trial

VIEWS := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_THREADS ?= 4
COMPARE_TOLERANCE ?= 0.025
COMPARE_OPTIMISM ?= 0.005
TRIAL_DIR ?= $(BUILD_DIR)/chip_top

.PHONY: views views-compare chip-top-trial
views views-compare chip-top-trial: LAYOUT_THREADS = $(VIEW_THREADS)

# Run one step of the views script and keep its log
define view_step
	@set -o pipefail; $(1) $(LAYOUT_RUN) $(LAYOUT_LOG) $(LOGS)/$(2).log $(FLOW_DIR)/views.tcl | sed -n '/^\[flow\]/p'

endef

# Parasitics at each corner, timing models, constraints and the abstract, then the model check
# and the trunk report of the released layout. Both checks run even if one fails, so that every
# view is written.
views: $(BUILD_DIR)/7_fill.gds
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "views: extracting the corners"
	@RC_DEF=$(BUILD_DIR)/6_final.def RC_PREFIX=$(VIEWS)/$(DESIGN) $(OPENROAD) -no_init -no_splash -exit -threads $(VIEW_THREADS) \
	  scripts/extract_rc.tcl > $(LOGS)/views_parasitics.log 2>&1 || (tail -20 $(LOGS)/views_parasitics.log; exit 1)
	@grep '^\[flow\]' $(LOGS)/views_parasitics.log
	$(foreach mode,$(VIEW_MODES),$(call view_step,VIEW_STEP=sdc VIEW_MODE=$(mode),views_sdc_$(mode)))
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_step,VIEW_MODE=$(mode) VIEW_CORNER=$(corner),views_$(mode)_$(corner))))
	$(PYTHON) scripts/abstract_lef.py $(BUILD_DIR)/reports/views_abstract_tool.lef $(BUILD_DIR)/6_final.def $(VIEWS)/$(DESIGN).lef
	cp $(BUILD_DIR)/7_fill.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD_DIR)/6_final.v $(VIEWS)/$(DESIGN).v
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-compare || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) trunk-report CHECK_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	cp $(BUILD_DIR)/reports/6_final.trunk.rpt $(VIEWS)/$(DESIGN).trunk.rpt || status=1; \
	ls -l $(VIEWS); \
	if [ $$status -ne 0 ]; then echo "views: written, but a check above failed"; fi; \
	exit $$status

# Each model against the block's own timing at its corner, in both modes
# The views run writes the block's func figures, and the shift figures are written here first, each
# in a session of its corner. Every comparison runs even if one fails, and the table at the end has
# a row for each corner and mode.
REPORTS := $(BUILD_DIR)/reports
define block_figures
	rm -f $(REPORTS)/views_shift_$(1).ports.txt; \
	COMPARE_STEP=block VIEW_MODE=shift VIEW_CORNER=$(1) VIEWS_DIR=$(VIEWS) \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(REPORTS)/views_block_shift_$(1).log scripts/views_compare.tcl \
	  | sed -n '/^\[compare\]/p' || status=1; \

endef

define compare_model
	echo "views-compare: $(1) model at $(2)"; \
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEWS_DIR=$(VIEWS) COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) COMPARE_OPTIMISM=$(COMPARE_OPTIMISM) \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(REPORTS)/views_compare_$(1)_$(2).log scripts/views_compare.tcl \
	  | sed -n '/^\[compare\]/p' > $(REPORTS)/views_compare_$(1)_$(2).rpt || status=1; \
	grep -v -E '[+-][0-9.]+(  \(false in the mode\))?$$' $(REPORTS)/views_compare_$(1)_$(2).rpt | grep -v ' row '; \
	grep -q '^\[compare\] row' $(REPORTS)/views_compare_$(1)_$(2).rpt || printf '[compare] row %-5s %-6s no result\n' $(2) $(1) >> $(REPORTS)/views_compare_$(1)_$(2).rpt; \

endef

views-compare:
	@mkdir -p $(REPORTS)
	@set -o pipefail; status=0; \
	$(foreach corner,$(VIEW_CORNERS),$(call block_figures,$(corner))) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call compare_model,$(mode),$(corner)))) \
	{ printf '%-5s %-6s %6s %7s %7s  %-16s %-16s %-16s %-16s %7s  %s\n' Corner Mode Inputs Outputs Untimed \
	    'Setup (ps)' 'Hold (ps)' 'Late out (ps)' 'Early out (ps)' Largest Result; \
	  cat $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(REPORTS)/views_compare_$(mode)_$(corner).rpt)) \
	    | sed -n 's/^\[compare\] row //p'; } | tee $(REPORTS)/views_compare.rpt; \
	if [ $$status -ne 0 ]; then echo "views-compare: FAIL"; else echo "views-compare: PASS"; fi; \
	exit $$status

# The abstract in a small chip top, routed in detail, and the top timed through the models
# The route comes first and stops the target if it fails. The top is then timed in both modes at
# every corner, each in a session of its own, and every session runs even if one fails. The timing
# takes the block's mean clock arrival from the shift figures that views-compare writes.
TRIAL_MODES ?= $(VIEW_MODES)
TRIAL_CORNERS ?= $(VIEW_CORNERS)
define trial_timing
	echo "chip-top-trial: $(1) mode at $(2)"; \
	TRIAL_MODE=$(1) TRIAL_CORNER=$(2) TRIAL_DIR=$(TRIAL_DIR) VIEWS_DIR=$(VIEWS) \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(TRIAL_DIR)/chip_top_timing_$(1)_$(2).log scripts/chip_top_timing.tcl \
	  | sed -n '/^\[trial\]/p' > $(TRIAL_DIR)/chip_top_$(1)_$(2).rpt || status=1; \
	grep -v ' row ' $(TRIAL_DIR)/chip_top_$(1)_$(2).rpt; \
	grep -q '^\[trial\] row' $(TRIAL_DIR)/chip_top_$(1)_$(2).rpt || printf '[trial] row %-6s %-5s no result\n' $(1) $(2) >> $(TRIAL_DIR)/chip_top_$(1)_$(2).rpt; \

endef

chip-top-trial:
	@mkdir -p $(TRIAL_DIR)
	@rm -f $(TRIAL_DIR)/chip_top.odb $(TRIAL_DIR)/chip_top.spef $(TRIAL_DIR)/chip_top_*.rpt
	@set -o pipefail; start=$$(date +%s); TRIAL_LEF=$(VIEWS)/$(DESIGN).lef TRIAL_DIR=$(TRIAL_DIR) \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(TRIAL_DIR)/chip_top_trial.log scripts/chip_top_trial.tcl | sed -n '/^\[trial\]/p'; \
	status=$$?; echo "chip-top-trial: layout took $$(( $$(date +%s) - start )) s"; exit $$status
	@set -o pipefail; status=0; start=$$(date +%s); \
	$(foreach mode,$(TRIAL_MODES),$(foreach corner,$(TRIAL_CORNERS),$(call trial_timing,$(mode),$(corner)))) \
	echo "chip-top-trial: timing took $$(( $$(date +%s) - start )) s"; \
	{ printf '%-6s %-5s %8s %8s %5s %5s\n' Mode Corner Setup Hold SDC Gaps; \
	  cat $(foreach mode,$(TRIAL_MODES),$(foreach corner,$(TRIAL_CORNERS),$(TRIAL_DIR)/chip_top_$(mode)_$(corner).rpt)) \
	    | sed -n 's/^\[trial\] row //p'; } | tee $(TRIAL_DIR)/chip_top_timing.rpt; \
	if [ $$status -ne 0 ]; then echo "chip-top-trial: FAIL"; else echo "chip-top-trial: PASS"; fi; \
	exit $$status
