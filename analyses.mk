# Margin analyses and low-resistance nets

# The targets fail when a step can't run or its output can't be read, and never on a slack, because
# they are analyses and not checks. The reference sessions time sign-off's extraction with the kit.
ANALYSIS_DIR ?= $(CHECK_REPORTS)/analyses
ANALYSIS_THREADS ?= 3
MARGIN_DIR = $(ANALYSIS_DIR)/margins
MARGIN_CORNERS ?= slow typ fast
MARGIN_MODES ?= func shift
MARGIN_PATHS ?= 5
PDK_KIT_DIR ?= $(ANALYSIS_DIR)/kit_pdk
LOW_R_DIR = $(ANALYSIS_DIR)/low_r_nets
LOW_R_CORNERS = slow fast
LOW_R_MODES = func shift

.PHONY: margins-lef margins-pdk-liberty low-r-nets
margins-lef margins-pdk-liberty low-r-nets: LAYOUT_THREADS = $(ANALYSIS_THREADS)
$(MARGIN_DIR)/%.rpt $(LOW_R_DIR)/%.rpt $(LEF_RC_DIR)/%.spef: LAYOUT_THREADS = $(ANALYSIS_THREADS)

# Keep to one session of the whole block at a time
.NOTPARALLEL: margins-lef margins-pdk-liberty low-r-nets

margin_reports = $(foreach corner,$(MARGIN_CORNERS),$(foreach mode,$(MARGIN_MODES),$(MARGIN_DIR)/$(1)_$(corner)_$(mode).rpt))
stem_corner = $(word 1,$(subst _, ,$*))
stem_mode = $(word 2,$(subst _, ,$*))

# Time one corner and mode in a session of its own, since a session with several corners mixes
# generated-clock latencies. The arguments are the analysis, the SPEF prefix and the Liberty folder.
define margin_session
	@mkdir -p $(@D)
	@set -o pipefail; MARGIN_ANALYSIS=$(1) CHECK_CORNER=$(stem_corner) MARGIN_MODE=$(stem_mode) \
	  MARGIN_SPEF=$(2)_$(stem_corner).spef KIT_DIR=$(3) MARGIN_REPORT=$@ MARGIN_PATHS=$(MARGIN_PATHS) \
	  MARGIN_NETS=$(4) CHECK_DB=$(CHECK_DB) \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(@:.rpt=.log) scripts/margins.tcl | sed -n '/^\[margin\]/p'
endef

$(MARGIN_DIR)/signoff_%.rpt: $(CHECK_SPEFS)
	$(call margin_session,signoff,$(CHECK_DB:.odb=),$(KIT_DIR))

# LEF resistance
# The extraction of clock-report-lef, kept in the same folder and made again only when the DEF is newer
LEF_RC_SPEFS = $(foreach corner,slow typ fast,$(LEF_RC_DIR)/$(CHECK_STAGE)_$(corner).spef)

$(LEF_RC_SPEFS) &: $(wildcard $(CHECK_DEF))
	@if [ ! -f $(CHECK_DEF) ]; then echo "[rc] ERROR: $(CHECK_DEF) is missing"; exit 1; fi
	@mkdir -p $(LEF_RC_DIR)
	@rm -f $(LEF_RC_SPEFS)
	@set -o pipefail; RC_DEF=$(CHECK_DEF) RC_PREFIX=$(LEF_RC_DIR)/$(CHECK_STAGE) \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(LEF_RC_DIR)/$(CHECK_STAGE).extract_lef_rc.log scripts/extract_lef_rc.tcl \
	  | sed -n '/^\[flow\]/p'

$(MARGIN_DIR)/lef_%.rpt: $(LEF_RC_SPEFS)
	$(call margin_session,lef,$(LEF_RC_DIR)/$(CHECK_STAGE),$(KIT_DIR))

margins-lef: $(call margin_reports,signoff) $(call margin_reports,lef)
	$(PYTHON) scripts/margin_table.py --title "Margins on the LEF's resistance" --reference signoff --analysis lef \
	  --output $(MARGIN_DIR)/margins_lef.rst $^

# PDK Liberty
$(PDK_KIT_DIR)/kit.md5: scripts/grade_pdk.py scripts/grade.py
	$(PYTHON) scripts/grade_pdk.py $(PDK_KIT_DIR)

$(MARGIN_DIR)/pdk_%.rpt: $(CHECK_SPEFS) $(PDK_KIT_DIR)/kit.md5
	$(call margin_session,pdk,$(CHECK_DB:.odb=),$(PDK_KIT_DIR))

margins-pdk-liberty: $(call margin_reports,signoff) $(call margin_reports,pdk)
	$(PYTHON) scripts/margin_table.py --title "Margins with the PDK's standard-cell Liberty" --reference signoff --analysis pdk \
	  --output $(MARGIN_DIR)/margins_pdk_liberty.rst $^

# Nets that read less resistance than their wire
# The DEF is extracted again as sign-off extracts it, with node coordinates, which sign-off's files
# leave out. Each resistor of a listed net that reads less than the wire between its nodes gets
# that wire back in copies of the slow and fast SPEF, which are timed beside the originals.
LOW_R_PATCHED = $(foreach corner,$(LOW_R_CORNERS),$(LOW_R_DIR)/patched/$(CHECK_STAGE)_$(corner).spef)

$(LOW_R_DIR)/nets.txt: $(CHECK_SPEFS)
	@mkdir -p $(LOW_R_DIR)
	$(PYTHON) scripts/net_resistance.py find --def $(CHECK_DEF) --spef $(CHECK_DB:.odb=_typ.spef) --out $(LOW_R_DIR)

$(LOW_R_DIR)/coordinates.spef: $(LOW_R_DIR)/nets.txt
	@rm -f $@
	@set -o pipefail; RC_DEF=$(CHECK_DEF) RC_PREFIX=$(LOW_R_DIR)/rerun/$(CHECK_STAGE) RC_COORDINATES=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(ANALYSIS_THREADS) $(LOW_R_DIR)/extract_coordinates.tcl 2>&1 \
	  | tee $(LOW_R_DIR)/extract_coordinates.log | sed -n '/^\[flow\]/p'

$(LOW_R_PATCHED) &: $(LOW_R_DIR)/coordinates.spef
	$(PYTHON) scripts/net_resistance.py patch --def $(CHECK_DEF) --coordinates $< --out $(LOW_R_DIR) \
	  --rerun $(LOW_R_DIR)/rerun/$(CHECK_STAGE)_typ.spef \
	  $(foreach corner,$(LOW_R_CORNERS),--spef $(CHECK_DB:.odb=_$(corner).spef))

$(LOW_R_DIR)/signoff_%.rpt: $(CHECK_SPEFS) $(LOW_R_DIR)/nets.txt
	$(call margin_session,signoff,$(CHECK_DB:.odb=),$(KIT_DIR),$(LOW_R_DIR)/nets.txt)

$(LOW_R_DIR)/patched_%.rpt: $(LOW_R_PATCHED)
	$(call margin_session,patched,$(LOW_R_DIR)/patched/$(CHECK_STAGE),$(KIT_DIR),$(LOW_R_DIR)/nets.txt)

low-r-nets: $(foreach kind,signoff patched,$(foreach corner,$(LOW_R_CORNERS),$(foreach mode,$(LOW_R_MODES),$(LOW_R_DIR)/$(kind)_$(corner)_$(mode).rpt)))
	$(PYTHON) scripts/net_resistance.py table --out $(LOW_R_DIR) $^

# Power table
# The folders are sign-off runs of the block's configurations with --only power,ir (power alone for the idle window)
POWER_RUNS_DIR ?= build/signoff
POWER_RUNS ?= stream=$(POWER_RUNS_DIR)/balvi_vtx idle=$(POWER_RUNS_DIR)/balvi_vtx-idle whole=$(POWER_RUNS_DIR)/balvi_vtx-whole
POWER_TABLE ?= runs/release_1_2_power.rst
POWER_TITLE ?= Power of release 1.2

.PHONY: power-table
power-table:
	$(PYTHON) scripts/power_table.py --title "$(POWER_TITLE)" --output $(POWER_TABLE) \
	  --command "make power-table POWER_RUNS_DIR=$(POWER_RUNS_DIR)" $(POWER_RUNS)

# Timing with fill
# The fill lies in the GDS alone, so sign-off's extraction does not see it. A copy of the final
# database carries the metal fill as grounded shapes of VSS, and both sign-off's slack check and
# the clock and SRAM path checks time that copy on its own extraction.
FILLED_DIR ?= build/$(DESIGN)_filled
FILLED_OUT ?= build/signoff/$(DESIGN)_filled
.PHONY: fill-database fill-timing
fill-database: $(FILLED_DIR)/6_final.odb
$(FILLED_DIR)/6_final.odb: $(BUILD_DIR)/7_fill_shapes.txt $(BUILD_DIR)/6_final.odb scripts/fill_database.tcl
	@mkdir -p $(FILLED_DIR)
	ln -sfn $(abspath $(BUILD_DIR))/1_synth.v $(FILLED_DIR)/1_synth.v
	ln -sfn $(abspath $(BUILD_DIR))/7_fill.gds $(FILLED_DIR)/7_fill.gds
	@set -o pipefail; FILL_SOURCE=$(BUILD_DIR)/6_final.odb FILL_SHAPES=$(BUILD_DIR)/7_fill_shapes.txt FILL_DB=$@ \
	  $(LAYOUT_RUN) $(LAYOUT_LOG) $(FILLED_DIR)/fill_database.log scripts/fill_database.tcl | sed -n '/^\[fill\]/p'

fill-timing: $(FILLED_DIR)/6_final.odb
	signoff run signoff/$(DESIGN).toml -D layout=$(notdir $(FILLED_DIR)) --only slack -j $(SIGNOFF_JOBS) --out $(FILLED_OUT)
	$(MAKE) clock-report sram-paths CHECK_DB=$(FILLED_DIR)/6_final.odb CHECK_REPORTS=$(FILLED_DIR)/reports TRUNK_FILL=
