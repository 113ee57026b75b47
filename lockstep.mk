# Lockstep comparison with release 1.2

include tools/sim_lockstep.mk

LOCKSTEP_DIR ?= $(VERIFY_DIR)/lockstep
LOCKSTEP_COMMIT ?= f971c61
LOCKSTEP_RTL ?= $(RTL_FILES)
LOCKSTEP_EVENTS ?= 60
LOCKSTEP_TOPS := balvi_vtx rel_balvi_vtx
LOCKSTEP_BENCH := tb/vtx_tb_pkg.sv tb/vtx_ahb_master.sv verify/lockstep/balvi_vtx_lockstep_tb.sv

# Each run is START/SEED, the registers' start state and the traffic seed. A run marked /strict also compares the
# data ports while their valid is low, which only holds when both copies start alike.
LOCKSTEP_RUNS ?= random:101/1 random:202/2 1/3/strict
LOCKSTEP_FAULT_RUNS ?= $(firstword $(LOCKSTEP_RUNS))

# Planted fault, as a sed command on one file of a copy of the RTL
LOCKSTEP_FAULT_FILE ?= vtx_lane.sv
LOCKSTEP_FAULT_SED ?= s/^  assign stage_enable\[0\] = bc_valid | bc_end;$$/  assign stage_enable[0] = bc_valid;/

.PHONY: lockstep lockstep-fault

# Write the released RTL with prefixed names and the file list beside it
define lockstep_files
	@rm -rf $(1)/released
	@echo "lockstep: taking the released RTL from commit $(LOCKSTEP_COMMIT)"
	@$(PYTHON) verify/lockstep/prefix_release.py --repo . --commit $(LOCKSTEP_COMMIT) --prefix rel_ \
	  --out $(1)/released --list $(1)/released.f
	$(call file_list,$(1)/lockstep.f,$(2) $$(cat $(1)/released.f) $(LOCKSTEP_BENCH))
endef

# $(call lockstep_check,DIR,RUNS,EXPECT): every run must end as EXPECT (pass or fail), each with its own log
define lockstep_check
	@failed=0; count=0; begin=$$(date +%s); \
	for run in $(2); do \
	  start=$${run%%/*}; seed=$${run#*/}; mode=; \
	  case $$seed in */strict) seed=$${seed%/strict}; mode=strict;; esac; \
	  log=$(1)/start_$$(echo $$start | tr -d ':')_seed$$seed$${mode:+_$$mode}.log; \
	  echo "lockstep: run from $$start, seed $$seed$${mode:+, $$mode}"; \
	  began=$$(date +%s); \
	  $(call sim_command,$(1)/lockstep.f,balvi_vtx_lockstep_tb,$(call sim_start_state,$$start,$(LOCKSTEP_TOPS)) \
	    +seed=$$seed +events=$(LOCKSTEP_EVENTS) $${mode:++$$mode}) > $$log 2>&1; \
	  status=$$?; last="$$(tail -n 1 $$log)"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "LOCKSTEP PASS" ] && ! grep -q "LOCKSTEP FAIL" $$log; then \
	    result=pass; \
	  elif [ $$status -ne 0 ] && [ "$$last" = "LOCKSTEP FAIL" ] && grep -q "^LOCKSTEP MISMATCH" $$log; then \
	    result=fail; \
	  else \
	    result=broken; \
	  fi; \
	  count=$$((count + 1)); \
	  echo "lockstep: $$result in $$(( $$(date +%s) - began )) s, exit $$status, log $$log"; \
	  if [ $$result = broken ]; then tail -n 5 $$log; else \
	    grep -h -m 8 -e "^LOCKSTEP MISMATCH" -e "samples compared" -e "^ERROR" $$log | sed 's/^/  /'; fi; \
	  [ "$$result" = "$(3)" ] || failed=$$((failed + 1)); \
	done; \
	if [ $$count -eq 0 ]; then echo "lockstep: no run given"; exit 1; fi; \
	echo "lockstep: $$((count - failed)) of $$count runs ended as $(3) expected, in $$(( $$(date +%s) - begin )) s"; \
	[ $$failed -eq 0 ]
endef

# Every run must match the released RTL at every output on every edge
lockstep:
	$(call lockstep_files,$(LOCKSTEP_DIR),$(LOCKSTEP_RTL))
	$(call lockstep_check,$(LOCKSTEP_DIR),$(LOCKSTEP_RUNS),pass)
	@echo "LOCKSTEP PASS in every run"

# The same comparison on a copy of the RTL with the planted fault, which must fail on a mismatch
lockstep-fault:
	@rm -rf $(LOCKSTEP_DIR)/fault/rtl
	@mkdir -p $(LOCKSTEP_DIR)/fault/rtl
	@cp $(LOCKSTEP_RTL) $(LOCKSTEP_DIR)/fault/rtl/
	@test -f $(LOCKSTEP_DIR)/fault/rtl/$(LOCKSTEP_FAULT_FILE) || \
	  { echo "lockstep-fault: $(LOCKSTEP_FAULT_FILE) is not in the RTL"; exit 1; }
	@sed -i -e '$(LOCKSTEP_FAULT_SED)' $(LOCKSTEP_DIR)/fault/rtl/$(LOCKSTEP_FAULT_FILE)
	@changed=$$(diff $(filter %/$(LOCKSTEP_FAULT_FILE),$(LOCKSTEP_RTL)) $(LOCKSTEP_DIR)/fault/rtl/$(LOCKSTEP_FAULT_FILE) | grep -c '^>'); \
	  if [ "$$changed" -eq 0 ]; then \
	    echo "lockstep-fault: the fault pattern matches no line of $(LOCKSTEP_FAULT_FILE)"; exit 1; \
	  fi; \
	  echo "lockstep-fault: lines changed in $(LOCKSTEP_FAULT_FILE): $$changed"; \
	  diff $(filter %/$(LOCKSTEP_FAULT_FILE),$(LOCKSTEP_RTL)) $(LOCKSTEP_DIR)/fault/rtl/$(LOCKSTEP_FAULT_FILE) | grep '^[<>]' | sed 's/^/  /'
	$(call lockstep_files,$(LOCKSTEP_DIR)/fault,$(addprefix $(LOCKSTEP_DIR)/fault/rtl/,$(notdir $(LOCKSTEP_RTL))))
	$(call lockstep_check,$(LOCKSTEP_DIR)/fault,$(LOCKSTEP_FAULT_RUNS),fail)
	@echo "lockstep-fault: the planted fault was caught"
