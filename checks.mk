# Clock, trunk and SRAM checks and the layout picture

CHECK_DB ?= $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final,$(BUILD_DIR)/$(stage).odb)))
CHECK_REPORTS ?= $(BUILD_DIR)/reports
CHECK_THREADS ?= 4
CHECK_PICTURE_DEF ?= $(CHECK_DB:.odb=.def)
CHECK_PICTURE ?= $(BUILD_DIR)/$(DESIGN).png
CHECK_STAGE = $(basename $(notdir $(CHECK_DB)))

.PHONY: clock-report trunk-report trunk-faults sram-paths picture
clock-report trunk-report trunk-faults sram-paths: LAYOUT_THREADS = $(CHECK_THREADS)

# Run a check on one stage, keep its log beside the report and show its progress lines
define run_check
	@mkdir -p $(CHECK_REPORTS)
	@set -o pipefail; CHECK_DB=$(CHECK_DB) CHECK_REPORTS=$(CHECK_REPORTS) \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(CHECK_REPORTS)/$(CHECK_STAGE).$(1).log scripts/$(1).tcl | sed -n '/^\[$(2)\]/p'
endef

clock-report:
	$(call run_check,clock_report,clock)

trunk-report:
	$(call run_check,trunk_report,trunk)

# Make each bad copy of the routed layout and require the trunk check to fail it for its own
# fault. The crowded copy keeps the good layout's SPEF, because extraction stops on a wire
# that touches another.
TRUNK_FAULTS ?= $(BUILD_DIR)/trunk_faults

trunk-faults:
	@set -o pipefail; for fault in unruled crowded; do \
	  folder=$(TRUNK_FAULTS)/$$fault; rm -rf $$folder; mkdir -p $$folder; \
	  echo "[trunk] making the $$fault copy in $$folder"; \
	  TRUNK_FAULT=$$fault FAULT_SOURCE=$(CHECK_DB) FAULT_DB=$$folder/$(notdir $(CHECK_DB)) \
	    $(LAYOUT_RUN) $(LAYOUT_LOG) $$folder/fault.log scripts/trunk_faults.tcl | sed -n '/^\[fault\]/p' || exit 1; \
	  if [ $$fault = crowded ] && [ -f $(CHECK_DB:.odb=.spef) ]; then ln -sf $(abspath $(CHECK_DB:.odb=.spef)) $$folder/; fi; \
	  if CHECK_DB=$$folder/$(notdir $(CHECK_DB)) CHECK_REPORTS=$$folder \
	    $(LAYOUT_RUN) $(LAYOUT_LOG) $$folder/trunk_report.log scripts/trunk_report.tcl | sed -n '/^\[trunk\]/p'; then \
	    echo "[trunk] ERROR: the check passed the $$fault copy"; exit 1; fi; \
	  report=$$folder/$(CHECK_STAGE).trunk.rpt; \
	  case "$$fault" in unruled) counter=rule;; crowded) counter=spacing;; esac; \
	  grep -q "^summary: .*$$counter [1-9]" $$report || { echo "[trunk] ERROR: the check failed the $$fault copy without a $$counter fault"; exit 1; }; \
	  echo "[trunk] the check failed the $$fault copy on $$counter, as it must"; \
	done

sram-paths:
	$(call run_check,sram_paths,sram)

# The picture is drawn in a viewer without a window, which can hang on a fault, hence the time limit
picture:
	PICTURE_DEF=$(CHECK_PICTURE_DEF) PICTURE_PNG=$(CHECK_PICTURE) QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl
