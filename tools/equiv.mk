# Equivalence of a flow netlist with the RTL

EQUIV_DIR ?= build/eq
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 3600
EQUIV_SYNTH = $(BUILD_DIR)/1_synth.v
EQUIV_LIBS = $(sort $(wildcard $(KIT_DIR)/*slow*.lib))
NETLIST ?= $(firstword $(wildcard $(BUILD_DIR)/6_final.v) \
  $(if $(wildcard $(BUILD_DIR)/3_place.odb),$(EQUIV_DIR)/net/3_place.v) $(EQUIV_SYNTH))
# Used spare flops and the registers that a change adds, as SPARE=REGISTER pairs
EQUIV_PAIRS ?=
export EQUIV_PAIRS
EQUIV_TIME = /usr/bin/time -q -f "%e s, %M KB" -o $(abspath $(EQUIV_DIR))/$(1).time

.PHONY: equiv

# Synthesize again with the stages, which guide the proof against the RTL
$(EQUIV_DIR)/rtl/in/stages/hints.lec: $(RTL_FILES) $(SDC_FILE) $(EQUIV_LIBS) tools/synth.tcl tools/equiv_ref.tcl
	@mkdir -p $(EQUIV_DIR)/synth $(EQUIV_DIR)/rtl/in
	@echo "equiv: synthesizing with stages"
	@BUILD_DIR=$(EQUIV_DIR)/synth EQUIV_STAGES=$(@D) EQUIV_THREADS=$(EQUIV_THREADS) $(SYNTH_TOOL) tools/equiv_ref.tcl \
	  > $(EQUIV_DIR)/synth/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth/synth.log; exit 1; }

# Write the reference without the scan outputs
$(EQUIV_DIR)/rtl/in/ref.v: $(RTL_FILES) $(EQUIV_LIBS) $(EQUIV_DIR)/rtl/in/stages/hints.lec
	@echo "equiv: writing the reference"
	@$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $@.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }

# Run one job; the checker refuses paths through the build link, so it runs in the real folder
define equiv_prove
	@rm -rf $(EQUIV_DIR)/$(1)/eqcheck.* $(EQUIV_DIR)/$(1)/report.json
	@echo "equiv: proving $(2)"
	@cd $$(realpath $(EQUIV_DIR)/$(1)) && $(call EQUIV_TIME,$(1)) $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out | tail -1; \
	  echo "equiv: $(1) exit $$status, $$(cat $(abspath $(EQUIV_DIR))/$(1).time)"; exit $$status
endef

# The flow's synthesis netlist is proved against the RTL, and a layout netlist against that one
# register by register. A direct proof of a placed netlist against the RTL found no answer in
# the time that these two take together.
equiv: $(EQUIV_DIR)/rtl/in/ref.v
	@case "$(NETLIST)" in $(EQUIV_DIR)/net/*.v) \
	  stage=$$(basename $(NETLIST) .v); mkdir -p $(EQUIV_DIR)/net; \
	  echo "equiv: writing $(NETLIST) from $(BUILD_DIR)/$$stage.odb"; \
	  SCAN_LAYOUT=$(BUILD_DIR)/$$stage.odb SCAN_NETLIST=$(NETLIST) $(LAYOUT_TOOL) -exit -no_splash -threads $(EQUIV_THREADS) \
	    scripts/scan_netlist.tcl > $(EQUIV_DIR)/net/$$stage.log 2>&1 || { tail -20 $(EQUIV_DIR)/net/$$stage.log; exit 1; };; \
	  esac
	@test -f "$(NETLIST)" || { echo "equiv: no netlist $(NETLIST)"; exit 1; }
	@if cmp -s $(EQUIV_DIR)/synth/1_synth.v $(EQUIV_SYNTH); then echo "equiv: the stages belong to $(EQUIV_SYNTH)"; \
	  else echo "equiv: note: $(EQUIV_SYNTH) differs from the netlist of the stages"; fi
	@tclsh tools/equiv_job.tcl rtl $(EQUIV_DIR)/rtl - $(EQUIV_SYNTH) $(EQUIV_WALL) $(EQUIV_THREADS) $(EQUIV_LIBS)
	$(call equiv_prove,rtl,$(EQUIV_SYNTH) against the RTL)
	@if [ "$(NETLIST)" != "$(EQUIV_SYNTH)" ]; then \
	  tclsh tools/equiv_job.tcl netlist $(EQUIV_DIR)/netlist $(EQUIV_SYNTH) $(NETLIST) $(EQUIV_WALL) $(EQUIV_THREADS) $(EQUIV_LIBS); \
	fi
	$(if $(filter-out $(EQUIV_SYNTH),$(NETLIST)),$(call equiv_prove,netlist,$(NETLIST) against $(EQUIV_SYNTH)))
	@echo "equiv: $(NETLIST) equals the RTL"
