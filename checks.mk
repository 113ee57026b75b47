# Clock, trunk and SRAM checks and the layout picture

CHECK_DB ?= $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final,$(BUILD_DIR)/$(stage).odb)))
CHECK_REPORTS ?= $(BUILD_DIR)/reports
CHECK_THREADS ?= 4
CHECK_PICTURE_DEF ?= $(CHECK_DB:.odb=.def)
CHECK_PICTURE ?= $(BUILD_DIR)/$(DESIGN).png
CHECK_STAGE = $(basename $(notdir $(CHECK_DB)))
CHECK_CORNERS ?= slow typ fast

.PHONY: clock-report trunk-report trunk-faults sram-paths picture
clock-report trunk-report trunk-faults sram-paths: LAYOUT_THREADS = $(CHECK_THREADS)

# Sign-off parasitics of a routed stage
# The checks time a routed stage on sign-off's extraction at each corner, which is made from the
# DEF beside the database when the files are missing or older than it. A stage without both stops
# here, so that nothing falls back to the layout tool's own extraction. The old files are removed
# first, so that a linked SPEF is replaced rather than written through.
CHECK_DEF = $(CHECK_DB:.odb=.def)
CHECK_SPEFS = $(if $(filter 5_% 6_%,$(CHECK_STAGE)),$(foreach corner,slow typ fast,$(CHECK_DB:.odb=_$(corner).spef)))

ifneq ($(CHECK_SPEFS),)
$(CHECK_SPEFS) &: $(wildcard $(CHECK_DEF))
	@if [ ! -f $(CHECK_DEF) ]; then \
	  echo "[rc] ERROR: $(CHECK_DB) is routed, and has neither sign-off SPEFs nor a DEF to extract them from"; exit 1; fi
	@mkdir -p $(CHECK_REPORTS)
	@echo "[rc] extracting $(CHECK_DEF)"
	@rm -f $(CHECK_SPEFS)
	@set -o pipefail; RC_DEF=$(CHECK_DEF) RC_PREFIX=$(CHECK_DB:.odb=) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/extract_rc.tcl 2>&1 \
	  | tee $(CHECK_REPORTS)/$(CHECK_STAGE).extract_rc.log | sed -n '/^\[flow\]/p'
endif

# Run a check on one stage, keep its log beside the report and show its progress lines
define run_check
	@mkdir -p $(CHECK_REPORTS)
	@set -o pipefail; CHECK_DB=$(CHECK_DB) CHECK_REPORTS=$(CHECK_REPORTS) \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(CHECK_REPORTS)/$(CHECK_STAGE).$(1).log scripts/$(1).tcl | sed -n '/^\[$(2)\]/p'
endef

# Time the clocks in a session for each corner, since a session holds one corner's Liberty, then
# sum the corner reports up
clock-report: $(CHECK_SPEFS)
	@mkdir -p $(CHECK_REPORTS)
	@set -o pipefail; status=0; \
	for corner in $(CHECK_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_DB=$(CHECK_DB) CHECK_REPORTS=$(CHECK_REPORTS) \
	    $(LAYOUT_RUN) $(LAYOUT_LOG) $(CHECK_REPORTS)/$(CHECK_STAGE).clock_report_$$corner.log scripts/clock_report.tcl \
	    | sed -n '/^\[clock\]/p' || status=1; \
	done; \
	CLOCK_SUMMARY="$(CHECK_CORNERS)" CHECK_DB=$(CHECK_DB) CHECK_REPORTS=$(CHECK_REPORTS) \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(CHECK_REPORTS)/$(CHECK_STAGE).clock_report.log scripts/clock_report.tcl \
	  | sed -n '/^\[clock\]/p' || status=1; \
	exit $$status

# The final layout's fill, which lies in the GDS alone, is checked against the trunk too
TRUNK_FILL ?= $(if $(filter 6_final,$(CHECK_STAGE)),$(BUILD_DIR)/7_fill_shapes.txt)

trunk-report: $(CHECK_SPEFS) $(TRUNK_FILL)
	@mkdir -p $(CHECK_REPORTS)
	@set -o pipefail; TRUNK_FILL=$(TRUNK_FILL) CHECK_DB=$(CHECK_DB) CHECK_REPORTS=$(CHECK_REPORTS) \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(CHECK_REPORTS)/$(CHECK_STAGE).trunk_report.log scripts/trunk_report.tcl | sed -n '/^\[trunk\]/p'

# Make each bad copy of the routed layout and require the trunk check to fail it for its own
# fault, on the net that the copy names in its fault_net file. The gate_output copy takes the rule
# off the output net of the first clock gate by name whose output is a trunk net, and the
# gate_registers copy moves the clock pin of one register below that gate's root buffer onto the
# same net. The gate rule has no counter in the summary, so that copy is judged by the report's
# failure lines. Every copy is timed on the good layout's sign-off SPEFs, because the copies have
# no DEF to extract, and extraction would stop on the crowded copy's wire where it touches
# another. A net that a copy routes again keeps its old parasitics, which the rule count never
# reads.
TRUNK_FAULTS ?= $(BUILD_DIR)/trunk_faults

trunk-faults: $(CHECK_SPEFS) $(TRUNK_FILL)
	@set -o pipefail; for fault in unruled gate_output gate_registers crowded $(if $(TRUNK_FILL),fill_close); do \
	  folder=$(TRUNK_FAULTS)/$$fault; rm -rf $$folder; mkdir -p $$folder; \
	  echo "[trunk] making the $$fault copy in $$folder"; \
	  TRUNK_FILL=$(TRUNK_FILL) TRUNK_FAULT=$$fault FAULT_SOURCE=$(CHECK_DB) FAULT_DB=$$folder/$(notdir $(CHECK_DB)) \
	    $(LAYOUT_RUN) $(LAYOUT_LOG) $$folder/fault.log scripts/trunk_faults.tcl | sed -n '/^\[fault\]/p' || exit 1; \
	  for spef in $(abspath $(CHECK_SPEFS)); do ln -sf $$spef $$folder/ || exit 1; done; \
	  fill=$(TRUNK_FILL); if [ $$fault = fill_close ]; then fill=$$folder/fill_shapes.txt; fi; \
	  if TRUNK_FILL=$$fill CHECK_DB=$$folder/$(notdir $(CHECK_DB)) CHECK_REPORTS=$$folder \
	    $(LAYOUT_RUN) $(LAYOUT_LOG) $$folder/trunk_report.log scripts/trunk_report.tcl | sed -n '/^\[trunk\]/p'; then \
	    echo "[trunk] ERROR: the check passed the $$fault copy"; exit 1; fi; \
	  report=$$folder/$(CHECK_STAGE).trunk.rpt; \
	  net=$$(cat $$folder/fault_net) || exit 1; \
	  if [ $$fault = gate_registers ]; then \
	    sed -n '/^result: FAIL/,$$p' $$report | grep -qF "gate output $$net drives" \
	      || { echo "[trunk] ERROR: the check did not fail the gate output $$net of the $$fault copy"; exit 1; }; \
	    echo "[trunk] the check failed the gate output $$net of the $$fault copy, as it must"; continue; fi; \
	  case "$$fault" in unruled|gate_output) counter=rule; note="rule none";; crowded) counter=spacing; note="um from";; \
	    fill_close) counter=spacing; note="um from Metal4 fill";; esac; \
	  grep -q "^summary: .*$$counter [1-9]" $$report || { echo "[trunk] ERROR: the check failed the $$fault copy without a $$counter fault"; exit 1; }; \
	  FAULT_ROW_NET="$$net" awk '$$3 == ENVIRON["FAULT_ROW_NET"] && $$NF == "FAIL" { getline; print; exit }' $$report | grep -q "$$note" \
	    || { echo "[trunk] ERROR: the check did not fail $$net of the $$fault copy on $$counter"; exit 1; }; \
	  echo "[trunk] the check failed $$net of the $$fault copy on $$counter, as it must"; \
	done

sram-paths: $(CHECK_SPEFS)
	$(call run_check,sram_paths,sram)

# The picture is drawn in a viewer without a window, which can hang on a fault, hence the time limit
picture:
	PICTURE_DEF=$(CHECK_PICTURE_DEF) PICTURE_PNG=$(CHECK_PICTURE) QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl

# Flow against sign-off slacks
# The flow times sign-off's worst setup endpoints at the slow corner and its worst hold endpoints
# at the fast corner again, on the same SPEFs. Both sides run before the status is returned, so
# that the table shows every endpoint that lacks a flow slack.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SLACK_FILES = $(CHECK_REPORTS)/$(CHECK_STAGE).slack

.PHONY: slack-compare
slack-compare: LAYOUT_THREADS = $(CHECK_THREADS)
slack-compare: $(CHECK_SPEFS)
	@mkdir -p $(CHECK_REPORTS)
	@$(PYTHON) scripts/slack_compare.py pins $(SIGNOFF_OUT) $(SLACK_FILES)_setup.pins $(SLACK_FILES)_hold.pins
	@set -o pipefail; status=0; \
	for run in "slow max setup" "fast min hold"; do \
	  set -- $$run; \
	  CHECK_CORNER=$$1 SLACK_SIDE=$$2 SLACK_PINS=$(SLACK_FILES)_$$3.pins SLACK_OUT=$(SLACK_FILES)_$$3.tsv CHECK_DB=$(CHECK_DB) \
	    $(LAYOUT_RUN) $(LAYOUT_LOG) $(CHECK_REPORTS)/$(CHECK_STAGE).endpoint_slacks_$$1.log scripts/endpoint_slacks.tcl \
	    | sed -n '/^\[slack\]/p' || status=1; \
	done; \
	$(PYTHON) scripts/slack_compare.py table --stage $(CHECK_STAGE) $(SIGNOFF_OUT) \
	  $(SLACK_FILES)_setup.tsv $(SLACK_FILES)_hold.tsv $(CHECK_REPORTS)/$(CHECK_STAGE).slack_compare.rst || status=1; \
	exit $$status

# Resistance and capacitance of chosen nets, worked by hand from the technology LEF and read
# from the stage's sign-off parasitics and any other SPEF given as LABEL=FILE in RC_SPEFS. The
# nets are the layout's own, so RC_NETS names them.
RC_NETS ?=
RC_SPEFS ?=
.PHONY: rc-correlation
rc-correlation: $(CHECK_SPEFS)
	@if [ -z "$(RC_NETS)" ]; then echo "[rc] ERROR: RC_NETS names no net"; exit 1; fi
	@mkdir -p $(CHECK_REPORTS)
	$(PYTHON) scripts/rc_correlation.py --jobs 2 --def $(CHECK_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  $(foreach corner,slow typ fast,--spef signoff-$(corner)=$(CHECK_DB:.odb=_$(corner).spef)) \
	  $(foreach spef,$(RC_SPEFS),--spef $(spef)) $(foreach net,$(RC_NETS),--net '$(net)') \
	  --output $(CHECK_REPORTS)/$(CHECK_STAGE).rc_correlation.rst --csv $(CHECK_REPORTS)/$(CHECK_STAGE).rc_correlation.csv

# The clock check on the technology LEF's resistance
# scripts/extract_lef_rc.tcl extracts the stage's DEF with each wire's resistance from its sheet
# resistance and width and each via's from the LEF, which stands for the figures worked by hand.
# The clock check then times that extraction in a folder of its own, beside a link to the stage.
# Run by hand; sign-off and the other checks never read these files.
LEF_RC_DIR = $(CHECK_REPORTS)/lef_rc

.PHONY: clock-report-lef
clock-report-lef: LAYOUT_THREADS = $(CHECK_THREADS)
clock-report-lef:
	@if [ ! -f $(CHECK_DEF) ]; then echo "[rc] ERROR: $(CHECK_DEF) is missing"; exit 1; fi
	@rm -rf $(LEF_RC_DIR); mkdir -p $(LEF_RC_DIR)
	@ln -s $(abspath $(CHECK_DB)) $(LEF_RC_DIR)/$(notdir $(CHECK_DB))
	@set -o pipefail; RC_DEF=$(CHECK_DEF) RC_PREFIX=$(LEF_RC_DIR)/$(CHECK_STAGE) \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(LEF_RC_DIR)/$(CHECK_STAGE).extract_lef_rc.log scripts/extract_lef_rc.tcl \
	  | sed -n '/^\[flow\]/p'
	@$(MAKE) --no-print-directory clock-report CHECK_DB=$(LEF_RC_DIR)/$(notdir $(CHECK_DB)) CHECK_REPORTS=$(LEF_RC_DIR)
