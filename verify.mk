# Bench and reset simulation

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
VERIFY_DIR ?= build/verify
SIM_CACHE ?= $(VERIFY_DIR)/sim_cache
RUN ?=

include tools/sim.mk

.PHONY: bench reset-sim reset-pins

# Kit models of the clock gate cell and the SRAM macros
VERIFY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VERIFY_SRAMS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
VERIFY_MODELS := $(VERIFY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(VERIFY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach sram,$(VERIFY_SRAMS),$(VERIFY_KIT)/sg13g2_sram/verilog/$(sram).v)

# Design and bench from design.json; a run's plusargs are joined by % so that each run is one word
design_value = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')
VERIFY_RTL = $(call design_value," ".join(d["files"]))
VERIFY_BENCH_FILES = $(call design_value," ".join(d["bench"]["files"]))
VERIFY_BENCH_TOP = $(call design_value,d["bench"]["top"])
VERIFY_PERIOD = $(call design_value,d["clocks"][0]["period_ns"])
VERIFY_RUNS = $(call design_value," ".join("%".join(a.split()) for a in d["bench"]["plusargs"]))

# Write a file list: kit models as libraries, then the named sources
define file_list
	@mkdir -p $(dir $(1))
	@rm -f $(1)
	@for model in $(VERIFY_MODELS); do echo "$(SIM_LIBRARY_FLAG) $$model" >> $(1); done
	@for source in $(2); do echo "$$source" >> $(1); done
endef

# Every run of the bench, or the one that RUN names, each with its own log
bench:
	$(call file_list,$(VERIFY_DIR)/bench/bench.f,$(VERIFY_RTL) $(VERIFY_BENCH_FILES))
	@failed=0; count=0; \
	for run in $(VERIFY_RUNS); do \
	  args="$$(echo $$run | tr '%' ' ')"; \
	  name="$$(echo $$run | tr '%' ',' | tr -d '+')"; \
	  case " $$args " in *" +test=$(RUN) "*) ;; *) [ -n "$(RUN)" ] && continue ;; esac; \
	  log=$(VERIFY_DIR)/bench/$$name.log; \
	  start=$$(date +%s); \
	  $(call sim_command,$(VERIFY_DIR)/bench/bench.f,$(VERIFY_BENCH_TOP),$$args +period_ns=$(VERIFY_PERIOD)) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  count=$$((count + 1)); \
	  echo "$$name: $$result in $$(( $$(date +%s) - start )) s, $$(grep -h '^FIGURE' $$log | sed 's/$$/,/' | tr '\n' ' ')log $$log"; \
	done; \
	if [ $$count -eq 0 ]; then echo "bench: no run found in design.json$(if $(RUN), named $(RUN))"; exit 1; fi; \
	echo "bench: $$((count - failed)) of $$count runs passed"; \
	[ $$failed -eq 0 ]

# Reset from the unknown state; the runs that skip a reset must fail, or the check proves nothing
reset-sim:
	$(call file_list,$(VERIFY_DIR)/reset/reset.f,$(VERIFY_RTL) tb/reset_check_tb.sv)
	@log=$(VERIFY_DIR)/reset/reset.log; \
	$(call sim_command,$(VERIFY_DIR)/reset/reset.f,reset_check_tb,) > $$log 2>&1; status=$$?; \
	grep -h -e '^\[' -e '^RESET' $$log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "RESET PASS" ]; then \
	  echo "reset-sim: FAIL, log $$log"; exit 1; \
	fi; \
	for skip in hresetn rst_n; do \
	  log=$(VERIFY_DIR)/reset/skip_$$skip.log; \
	  $(call sim_command,$(VERIFY_DIR)/reset/reset.f,reset_check_tb,+skip=$$skip) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q "^RESET FAIL.* x" $$log; then \
	    echo "reset-sim: the run without $$skip was not caught, log $$log"; exit 1; \
	  fi; \
	  echo "without $$skip: caught, $$(grep -m 1 '^RESET FAIL' $$log)"; \
	done; \
	echo "reset-sim: pass, and both runs without a reset failed as they must"

# Table macro pins across core resets; the run that forces one pin between clk edges must fail on that pin
PINS_FAULT_PIN := lane 1 u_trig_table A_ADDR
reset-pins:
	$(call file_list,$(VERIFY_DIR)/pins/pins.f,$(VERIFY_RTL) tb/vtx_tb_pkg.sv tb/vtx_ahb_master.sv tb/reset_pins_tb.sv)
	@log=$(VERIFY_DIR)/pins/pins.log; start=$$(date +%s); \
	$(call sim_command,$(VERIFY_DIR)/pins/pins.f,reset_pins_tb,+period_ns=$(VERIFY_PERIOD)) > $$log 2>&1; status=$$?; \
	grep -h -e '^\[' -e '^RESET PINS' -e '^BENCH FAIL' $$log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "RESET PINS PASS" ]; then \
	  echo "reset-pins: FAIL, log $$log"; exit 1; \
	fi; \
	echo "reset-pins: pass in $$(( $$(date +%s) - start )) s"; \
	log=$(VERIFY_DIR)/pins/fault_pins.log; start=$$(date +%s); \
	$(call sim_command,$(VERIFY_DIR)/pins/pins.f,reset_pins_tb,+fault=pins +period_ns=$(VERIFY_PERIOD)) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! tail -n 1 $$log | grep -q "^RESET PINS FAIL 1 failed check, the first: $(PINS_FAULT_PIN) "; then \
	  echo "reset-pins: the forced change of $(PINS_FAULT_PIN) was not caught on that pin alone, log $$log"; exit 1; \
	fi; \
	echo "with $(PINS_FAULT_PIN) forced between clk edges: caught in $$(( $$(date +%s) - start )) s, $$(tail -n 1 $$log)"; \
	echo "reset-pins: pass, and the run with a forced pin change failed on that pin as it must"
