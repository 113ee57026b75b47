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
views: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "views: extracting the corners"
	@RC_DEF=$(BUILD_DIR)/6_final.def RC_PREFIX=$(VIEWS)/$(DESIGN) $(OPENROAD) -no_init -no_splash -exit -threads $(VIEW_THREADS) \
	  scripts/extract_rc.tcl > $(LOGS)/views_parasitics.log 2>&1 || (tail -20 $(LOGS)/views_parasitics.log; exit 1)
	@grep '^\[flow\]' $(LOGS)/views_parasitics.log
	$(foreach mode,$(VIEW_MODES),$(call view_step,VIEW_STEP=sdc VIEW_MODE=$(mode),views_sdc_$(mode)))
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_step,VIEW_MODE=$(mode) VIEW_CORNER=$(corner),views_$(mode)_$(corner))))
	$(PYTHON) scripts/abstract_lef.py $(BUILD_DIR)/reports/views_abstract_tool.lef $(BUILD_DIR)/6_final.def $(VIEWS)/$(DESIGN).lef
	cp $(BUILD_DIR)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD_DIR)/6_final.v $(VIEWS)/$(DESIGN).v
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-compare || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) trunk-report CHECK_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	cp $(BUILD_DIR)/reports/6_final.trunk.rpt $(VIEWS)/$(DESIGN).trunk.rpt || status=1; \
	ls -l $(VIEWS); \
	if [ $$status -ne 0 ]; then echo "views: written, but a check above failed"; fi; \
	exit $$status

# Each functional model against the block's own timing at its corner
define compare_corner
	@set -o pipefail; VIEW_CORNER=$(1) VIEWS_DIR=$(VIEWS) COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) COMPARE_OPTIMISM=$(COMPARE_OPTIMISM) \
	  COMPARE_FIGURES=$(BUILD_DIR)/reports/views_func_$(1).ports.txt \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(BUILD_DIR)/reports/views_compare_$(1).log scripts/views_compare.tcl \
	  | sed -n '/^\[compare\]/p' | tee $(BUILD_DIR)/reports/views_compare_$(1).rpt

endef

views-compare:
	$(foreach corner,$(VIEW_CORNERS),$(call compare_corner,$(corner)))

# The abstract in a small chip top, with a stand-in for the link receiver in the notch
chip-top-trial:
	@mkdir -p $(TRIAL_DIR)
	@set -o pipefail; TRIAL_LEF=$(VIEWS)/$(DESIGN).lef TRIAL_DIR=$(TRIAL_DIR) \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(TRIAL_DIR)/chip_top_trial.log scripts/chip_top_trial.tcl | sed -n '/^\[trial\]/p'
