# Metal-only ECO

METAL_START ?= $(BUILD_DIR)
METAL_CHANGES ?=
METAL_DIR ?=
METAL_THREADS ?= 4
METAL_FILL ?= 1
METAL_FAULT_DIR ?= $(BUILD_DIR)/metal_fault
METAL_FAULT_CHANGES ?= $(FLOW_DIR)/metal_bad_changes.tcl
METAL_FAULT_REASON ?= resized
METAL_ANTENNA_DIR ?= $(BUILD_DIR)/metal_antenna
METAL_ANTENNA_CHANGES ?= $(FLOW_DIR)/metal_antenna_changes.tcl
METAL_ANTENNA_NET ?= $(shell sed -n 's/^# net: //p' $(METAL_ANTENNA_CHANGES))

METAL_OUT = $(abspath $(METAL_DIR))
METAL_ENV = BUILD_DIR=$(METAL_OUT) METAL_START=$(abspath $(METAL_START)) METAL_CHANGES=$(abspath $(METAL_CHANGES))
METAL_SCRATCH = $(METAL_OUT)/scratch

.PHONY: metal-eco metal-eco-fault metal-eco-antenna
metal-eco metal-eco-fault metal-eco-antenna: LAYOUT_THREADS = $(METAL_THREADS)

# Run and time one step
define metal_step
	@set -o pipefail; start=$$(date +%s); \
	$(METAL_ENV) METAL_STEP=$(1) $(LAYOUT_RUN) $(LAYOUT_LOG) $(METAL_OUT)/logs/metal_$(1).log $(FLOW_DIR)/metal_eco.tcl \
	  | sed -n '/^\[flow\]/p'; status=$$?; \
	echo "metal $(1) took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(METAL_OUT)/logs/times.txt; exit $$status
endef

# Change a released layout in metal
# The GDS comes from the Makefile's rule with the new database taken as made (-o), since make would
# otherwise build every stage of the flow again in the new folder.
metal-eco:
	@if [ -z "$(METAL_DIR)" ] || [ -z "$(METAL_CHANGES)" ]; then echo "[metal] ERROR: give METAL_DIR and METAL_CHANGES"; exit 1; fi
	@for file in 6_final.def 1_synth.sdc; do \
	  [ -f $(METAL_START)/$$file ] || { echo "[metal] ERROR: $(METAL_START)/$$file is missing"; exit 1; }; done
	@[ -f $(METAL_CHANGES) ] || { echo "[metal] ERROR: no change list $(METAL_CHANGES)"; exit 1; }
	@[ "$(abspath $(METAL_START))" != "$(METAL_OUT)" ] || { echo "[metal] ERROR: METAL_DIR must not be the start"; exit 1; }
	@[ ! -f $(METAL_OUT)/5_eco.odb ] || { echo "[metal] ERROR: $(METAL_OUT) holds a flow build"; exit 1; }
	@rm -rf $(METAL_SCRATCH) $(METAL_OUT)/reports/metal_eco.* $(METAL_OUT)/logs/metal_* $(METAL_OUT)/logs/times.txt $(METAL_OUT)/6_final*
	@mkdir -p $(METAL_OUT)/logs $(METAL_OUT)/reports
	@cp $(METAL_START)/1_synth.sdc $(METAL_OUT)/
	@echo "metal: $(METAL_CHANGES) on $(METAL_START) into $(METAL_OUT)"
	$(call metal_step,route)
	@$(PYTHON) scripts/metal_splice.py splice --start $(METAL_START)/6_final.def --routed $(METAL_SCRATCH)/routed.def \
	  --changed $(METAL_SCRATCH)/changed_nets.txt --output $(METAL_SCRATCH)/patched.def
	$(call metal_step,load)
	@$(PYTHON) scripts/metal_splice.py compare --start $(METAL_START)/6_final.def --result $(METAL_OUT)/6_final.def \
	  --changed $(METAL_SCRATCH)/changed_nets.txt --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --nets-report $(METAL_OUT)/reports/metal_eco.nets.rpt --moved-report $(METAL_OUT)/reports/metal_eco.moved.rpt
	@echo "[rc] extracting $(METAL_OUT)/6_final.def"
	@RC_DEF=$(METAL_OUT)/6_final.def RC_PREFIX=$(METAL_OUT)/6_final $(OPENROAD) -no_init -no_splash -exit -threads $(METAL_THREADS) \
	  scripts/extract_rc.tcl > $(METAL_OUT)/logs/metal_extract.log 2>&1 || (tail -20 $(METAL_OUT)/logs/metal_extract.log; exit 1)
	$(call metal_step,finish)
	@$(MAKE) --no-print-directory -o $(METAL_OUT)/6_final.odb $(METAL_OUT)/6_final.gds BUILD_DIR=$(METAL_OUT)
	@rm -f $(METAL_SCRATCH)/routed.def $(METAL_SCRATCH)/patched.def
	@echo "metal: wrote $(METAL_OUT)/6_final.odb, .def, .v, .sdc and .gds"
ifeq ($(METAL_FILL),1)
	@[ -f $(METAL_START)/7_fill.gds ] || { echo "[metal] ERROR: the released layout $(METAL_START) has no fill"; exit 1; }
	@$(MAKE) --no-print-directory -o $(METAL_OUT)/6_final.odb -o $(METAL_OUT)/6_final.gds $(METAL_OUT)/7_fill.gds BUILD_DIR=$(METAL_OUT)
	@$(FILL_PYTHON) scripts/fill_compare.py --release $(METAL_START)/7_fill.gds --changed $(METAL_OUT)/7_fill.gds \
	  --settings $(FLOW_DIR)/fill.json --report $(METAL_OUT)/reports/metal_eco.fill.rpt
endif

# Refuse a bad change list
metal-eco-fault:
	@rm -rf $(METAL_FAULT_DIR); mkdir -p $(METAL_FAULT_DIR)
	@echo "[metal] running $(METAL_FAULT_CHANGES) in $(METAL_FAULT_DIR)"
	@if $(MAKE) --no-print-directory metal-eco METAL_DIR=$(METAL_FAULT_DIR) METAL_CHANGES=$(METAL_FAULT_CHANGES) METAL_FILL=0 \
	  > $(METAL_FAULT_DIR)/fault.log 2>&1; then \
	  echo "[metal] ERROR: the stage took $(METAL_FAULT_CHANGES)"; exit 1; fi
	@if ! grep -q "ERROR: the base layers changed by the change list: $(METAL_FAULT_REASON) " $(METAL_FAULT_DIR)/fault.log; then \
	  tail -5 $(METAL_FAULT_DIR)/fault.log; echo "[metal] ERROR: the stage did not stop on the change list's $(METAL_FAULT_REASON) cell"; exit 1; fi
	@grep "ERROR:" $(METAL_FAULT_DIR)/fault.log
	@echo "[metal] the stage refused the $(METAL_FAULT_REASON) cell, as it must"

# Mend an antenna fault with a spare diode
# The change list breaks the antenna rule on one net. Every cluster keeps a free diode, so the stage
# must mend the fault with the one nearest to the net's gate and end clear of faults. A stop on the
# fault fails here too.
metal-eco-antenna:
	@[ -n "$(METAL_ANTENNA_NET)" ] || { echo "[metal] ERROR: $(METAL_ANTENNA_CHANGES) names no net"; exit 1; }
	@rm -rf $(METAL_ANTENNA_DIR); mkdir -p $(METAL_ANTENNA_DIR)
	@echo "[metal] running $(METAL_ANTENNA_CHANGES) in $(METAL_ANTENNA_DIR)"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory metal-eco METAL_DIR=$(METAL_ANTENNA_DIR) METAL_CHANGES=$(METAL_ANTENNA_CHANGES) METAL_FILL=0 \
	  > $(METAL_ANTENNA_DIR)/antenna.log 2>&1 || status=1; \
	echo "[metal] the stage took $$(( $$(date +%s) - start )) s"; \
	grep -E "^\[(flow|metal)\] .*(antenna fault|antenna check|diode|ERROR)" $(METAL_ANTENNA_DIR)/antenna.log; \
	if [ $$status -ne 0 ]; then echo "[metal] ERROR: the stage stopped, where it should have mended the fault"; exit 1; fi
	@grep "round 1: antenna faults on " $(METAL_ANTENNA_DIR)/antenna.log | grep -q -F -- "$(METAL_ANTENNA_NET)" || \
	  { echo "[metal] ERROR: the change list left $(METAL_ANTENNA_NET) without an antenna fault"; exit 1; }
	@grep -q -F "[flow] antenna check: no violation" $(METAL_ANTENNA_DIR)/antenna.log || \
	  { echo "[metal] ERROR: no clean antenna check of the result"; exit 1; }
	@$(PYTHON) scripts/metal_splice.py diode --start $(METAL_START)/6_final.def --result $(METAL_ANTENNA_DIR)/6_final.def \
	  --net '$(METAL_ANTENNA_NET)' --cell-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
	@echo "[metal] the stage mended the antenna fault on $(METAL_ANTENNA_NET) with the nearest spare diode, as it must"

# The trial metal-only change, from committed files
# A copy of the committed project takes the trial patch and synthesizes it, the released layout
# goes to its build/release, the change list is carried out in metal into its build/trial, and
# the change is signed off there with the metal-only configuration, then checked by the project's
# own checks. TRIAL_SPARES are the spare cells that the change list uses, and TRIAL_PAIRS pairs
# the used spare flop with the register that the patch adds.
TRIAL_COPY ?= $(BUILD_DIR)/metal_trial
TRIAL_PATCH ?= eco/trial.patch
TRIAL_CHANGES ?= eco/trial_changes.tcl
TRIAL_SPARES ?= $(shell sed -n 's/^# spares: //p' $(TRIAL_CHANGES))
TRIAL_PAIRS ?= $(shell sed -n 's/^# pairs: //p' $(TRIAL_CHANGES))
TRIAL_JOBS ?= 8
TRIAL_MAKE = $(MAKE) --no-print-directory -C $(TRIAL_COPY) BUILD_DIR=build/trial KIT_DIR=build/kit
TRIAL_TAKEN = -o build/trial/6_final.odb -o build/trial/6_final.gds -o build/trial/7_fill.gds -o build/trial/7_fill_shapes.txt
.PHONY: metal-trial metal-trial-copy metal-trial-layout metal-trial-signoff metal-trial-checks

metal-trial: metal-trial-layout
	$(MAKE) --no-print-directory metal-trial-signoff metal-trial-checks

metal-trial-copy: $(BUILD_DIR)/7_fill.gds
	@[ -n "$(TRIAL_SPARES)" ] || { echo "[metal] ERROR: $(TRIAL_CHANGES) names no spare cells"; exit 1; }
	rm -rf $(TRIAL_COPY)
	mkdir -p $(TRIAL_COPY)/build/release
	git archive HEAD | tar -x -C $(TRIAL_COPY)
	cd $(TRIAL_COPY) && git apply --verbose $(TRIAL_PATCH)
	cp $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/1_synth.sdc $(BUILD_DIR)/7_fill.gds $(TRIAL_COPY)/build/release/
	$(TRIAL_MAKE) synth

metal-trial-layout: metal-trial-copy
	$(TRIAL_MAKE) metal-eco METAL_START=build/release METAL_CHANGES=$(TRIAL_CHANGES) METAL_DIR=build/trial

metal-trial-signoff:
	cd $(TRIAL_COPY) && signoff run signoff/balvi_vtx_metal.toml -D layout=trial -j $(TRIAL_JOBS) \
	  --out build/signoff/metal_trial $(SIGNOFF_FLAGS)

metal-trial-checks:
	$(TRIAL_MAKE) $(TRIAL_TAKEN) check-floorplan clock-report trunk-report sram-paths scan-sim reset-sim \
	  SPARES_IN_USE="$(TRIAL_SPARES)"
	$(TRIAL_MAKE) $(TRIAL_TAKEN) equiv NETLIST=build/trial/6_final.v EQUIV_PAIRS="$(TRIAL_PAIRS)"
