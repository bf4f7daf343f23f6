# PROJECT CHECKS
CHECKS_OUT ?= $(BUILD)/checks
FAULTS_OUT ?= $(CHECKS_OUT)/faults
CHECK_PYTHON := python3 -B
CHECK_OPENROAD := openroad -no_init -no_splash -exit

# CLUSTER FOLDERS
# Checks that read the cluster beside the tile, or from another level's make,
# take its folders from here. A second layout of the cluster, such as ECO 1's,
# sets them to its own layout, sign-off run, hand-off and sources, together
# with BUILD, SIGNOFF_DIR and HANDOFF.
# The 900 MHz grade's cluster implements ECO 1's sources, and the tile's
# folders follow the grade (TILE_BUILD, TILE_SIGNOFF, TILE_HANDOFF).
CLUSTER_BUILD ?= build/twe_cluster$(GRADE_SUFFIX)
CLUSTER_SIGNOFF ?= build/signoff/twe_cluster$(GRADE_SUFFIX)
CLUSTER_HANDOFF ?= build/handoff/twe_cluster$(GRADE_SUFFIX)
CLUSTER_RTL_DIR ?= $(if $(GRADE_SUFFIX),$(ECO1_SRC)/rtl,rtl)
CLUSTER_TB_DIR ?= $(if $(GRADE_SUFFIX),$(ECO1_SRC)/tb,tb)
CLUSTER_DESIGN ?= $(if $(GRADE_SUFFIX),designs/twe_cluster$(GRADE_SUFFIX).json,design.json)
CLUSTER_CONFIG ?= signoff/twe_cluster$(GRADE_SUFFIX).toml
level_build = $(if $(filter twe_cluster,$(1)),$(CLUSTER_BUILD),$(TILE_BUILD))
level_handoff = $(if $(filter twe_cluster,$(1)),$(CLUSTER_HANDOFF),$(TILE_HANDOFF))
cluster_sources = $(patsubst rtl/%,$(CLUSTER_RTL_DIR)/%,$(patsubst tb/%,$(CLUSTER_TB_DIR)/%,$(1)))

# RESULT NAMES
# Each result line names the sign-off configuration of the design that it
# judged: the tile of the grade, or the cluster whose folders are read
# (ECO 1's make sets CLUSTER_CONFIG to its own configuration). A check of
# one level that also reads the other names the level that it judges.
CHECK_CONFIG_twe_tile = twe_tile$(GRADE_SUFFIX)
CHECK_CONFIG_twe_cluster = $(basename $(notdir $(CLUSTER_CONFIG)))
CHECK_CONFIG = $(CHECK_CONFIG_$(LEVEL))

# A level is judged on its newest layout from placement on, and the scan
# shift on its newest netlist with stitched chains. The newest file is taken
# rather than the last stage, because a stage rerun leaves the later stages
# of the previous run behind.
LAYOUT_CHECK_STAGES := placed cts groute droute final
SCAN_CHECK_STAGES := chains repair placed cts groute droute final
stage_files = $(wildcard $(foreach stage,$(2),$(1)/$(stage).$(3)))
latest = $(if $(call stage_files,$(1),$(2),$(3)),$(firstword $(shell ls -t $(call stage_files,$(1),$(2),$(3)))))

TILE_DEF = $(call latest,$(TILE_BUILD),$(LAYOUT_CHECK_STAGES),def)
CLUSTER_DEF = $(call latest,$(CLUSTER_BUILD),$(LAYOUT_CHECK_STAGES),def)
LEVEL_DESIGN = $(or $(call latest,$(BUILD),$(LAYOUT_CHECK_STAGES),def),$(wildcard $(BUILD)/synth.v))
CLUSTER_MACRO_LEFS = $(foreach macro,$(MACROS_twe_cluster),$(PLATFORM_DIR)/lef/$(macro).lef) $(TILE_BUILD)/twe_tile.lef

SCAN_CHAINS_twe_tile := 8
SCAN_CHAINS_twe_cluster := 10
# The scan shift runs on the hand-off netlist and chain definitions, so what
# is handed off is what was shifted. A level without a hand-off folder yet
# is shifted on its newest stitched netlist with the flow's definitions, and
# SCAN_FROM=handoff refuses that.
SCAN_FROM ?= $(if $(wildcard $(call level_handoff,$(LEVEL))/final.v),handoff,layout)
scan_netlist_handoff = $(call level_handoff,$(1))/final.v
scan_netlist_layout = $(call latest,$(call level_build,$(1)),$(SCAN_CHECK_STAGES),v)
scandef_handoff = $(call level_handoff,$(1))/$(1).scandef
scandef_layout = $(call level_build,$(1))/$(1).scandef
SCAN_NETLIST = $(call scan_netlist_$(SCAN_FROM),$(LEVEL))
SCAN_DEF = $(call scandef_$(SCAN_FROM),$(LEVEL))
# The cluster's chains run through the tiles' netlists, and its SRAMs take
# the project's simulation models.
SCAN_BLOCKS_twe_cluster = $(call cluster_sources,tb/twe_bench_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv) \
    $(call scan_netlist_$(SCAN_FROM),twe_tile)
SCAN_BLOCK_DEF_twe_cluster = $(call scandef_$(SCAN_FROM),twe_tile)
KIT_MODELS = $(filter-out %_SEQ_%,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

# Simulations run through the simulator recipe of tools/, which compiles the
# file list SIM_FILES with SIM_TOP as its top, passes the plusargs SIM_ARGS,
# writes SIM_LOG and fails on an error.
SIMULATE ?=
SIM_TOP ?=
SIM_FILES ?=
SIM_ARGS ?=
SIM_LOG ?=

.PHONY: check_grade_lef check_faults_grade_lef checks check_slvt check_instances check_utilization check_channels check_latency check_scan check_faults

# RESULT LINES
# Every check prints lines of the form "CHECK name: PASS|FAIL figure limit".
# It passes only when it exits 0 and prints a PASS line and no FAIL line, and
# its whole output stays in its log.
define run_check
	@mkdir -p $(dir $(2))
	@if { $(3); } > $(2) 2>&1; then status=0; else status=1; fi; \
	grep '^CHECK ' $(2) || echo "CHECK $(1): FAIL not measured: no result in $(2)"; \
	grep -q '^CHECK .*: PASS ' $(2) && ! grep -q '^CHECK .*: FAIL' $(2) && [ $$status = 0 ]
endef

# A bad input passes its test only when the check measures it and fails.
define expect_failure
	@mkdir -p $(dir $(2))
	@if { $(3); } > $(2) 2>&1; then status=0; else status=1; fi; \
	result=$$(grep '^CHECK .*: FAIL ' $(2) | grep -v ': FAIL not measured' | head -1 || true); \
	if [ $$status = 1 ] && [ -n "$$result" ]; then \
	    echo "CHECK fault.$(1): PASS rejected, $${result#CHECK }"; \
	else \
	    echo "CHECK fault.$(1): FAIL no measured failure on the bad input, see $(2)"; exit 1; \
	fi
endef

require_simulator = $(if $(strip $(SIMULATE)),true,echo "CHECK $(1): FAIL not measured: no simulator recipe (SIMULATE)"; false)

# The simulator's log holds the result lines, and is shown whatever the
# simulator's exit code.
SIMULATE_AND_SHOW = ( $(SIMULATE) || { cat $(SIM_LOG); exit 1; }; cat $(SIM_LOG) )

checks: check_slvt check_instances check_scan $(if $(filter twe_tile,$(LEVEL)),check_utilization $(if $(GRADE_SUFFIX),check_grade_lef),check_channels check_latency check_power)

# SLVT SHARE
slvt_run = $(CHECK_PYTHON) scripts/checks/slvt.py --config $(CHECK_CONFIG_$(1)) --lef $(CELL_LEFS) $(wildcard $(MACRO_LEFS)) --design

check_slvt:
	$(call run_check,$(CHECK_CONFIG).slvt_share,$(CHECKS_OUT)/slvt.log,$(call slvt_run,$(LEVEL)) $(or $(LEVEL_DESIGN),$(BUILD)/placed.def))

# INSTANCE COUNTS
instances_run = $(CHECK_PYTHON) scripts/checks/instances.py --config $(CHECK_CONFIG_$(1)) --lef $(CELL_LEFS) $(wildcard $(CLUSTER_MACRO_LEFS)) --tile-def

check_instances:
	$(call run_check,$(CHECK_CONFIG).instances,$(CHECKS_OUT)/instances.log,$(call instances_run,$(LEVEL)) $(or $(TILE_DEF),$(TILE_BUILD)/placed.def) \
	    $(if $(filter twe_cluster,$(LEVEL)),--cluster-def $(or $(CLUSTER_DEF),$(CLUSTER_BUILD)/placed.def)))

# TILE ABSTRACT OF A GRADE
# A grade's tile must drop into the released tile's place: the outline and
# every pin's shapes, in the same order, as in the 850 MHz tile's hand-off.
REFERENCE_LEF ?= build/handoff/twe_tile/twe_tile.lef
GRADE_LEF = $(TILE_HANDOFF)/twe_tile.lef
LEF_MATCH_RUN = $(CHECK_PYTHON) scripts/checks/lef_match.py --name $(CHECK_CONFIG_twe_tile).abstract_pins --reference $(REFERENCE_LEF) --lef

check_grade_lef:
	$(call run_check,$(CHECK_CONFIG_twe_tile).abstract_pins,$(CHECKS_OUT)/grade_lef.log,$(LEF_MATCH_RUN) $(GRADE_LEF))

# A pin moved by one track must fail the comparison.
check_faults_grade_lef:
	@mkdir -p $(FAULTS_OUT)
	$(call expect_failure,$(CHECK_CONFIG_twe_tile).abstract_pins,$(FAULTS_OUT)/grade_lef.log,\
	    awk '/^ *RECT/ && !moved { $$3 += 0.032; moved = 1 } { print }' $(GRADE_LEF) > $(FAULTS_OUT)/grade.lef; \
	    $(LEF_MATCH_RUN) $(FAULTS_OUT)/grade.lef)

# UTILIZATION AND CHANNELS
UTILIZATION_RUN = CHECK_LEVEL=twe_tile CHECK_CONFIG=$(CHECK_CONFIG_twe_tile) $(CHECK_OPENROAD) scripts/checks/utilization.tcl
CHANNELS_RUN = CHECK_CONFIG=$(CHECK_CONFIG_twe_cluster) FLOW_MACRO_LEFS='$(CLUSTER_MACRO_LEFS)' $(CHECK_OPENROAD) scripts/checks/channels.tcl

check_utilization:
	$(call run_check,$(CHECK_CONFIG_twe_tile).utilization,$(CHECKS_OUT)/utilization.log,CHECK_DEF=$(or $(TILE_DEF),$(TILE_BUILD)/placed.def) $(UTILIZATION_RUN))

check_channels:
	$(call run_check,$(CHECK_CONFIG_twe_cluster).channels,$(CHECKS_OUT)/channels.log,CHECK_DEF=$(or $(CLUSTER_DEF),$(CLUSTER_BUILD)/placed.def) $(CHANNELS_RUN))

# LATENCY
LATENCY_OUT = $(CHECKS_OUT)/latency
LATENCY_FILES = $(CLUSTER_RTL_DIR)/twe_pkg.sv scripts/checks/latency_tb.sv \
    $(call cluster_sources,$(filter-out rtl/twe_pkg.sv,$(sort $(RTL_twe_cluster) $(RTL_twe_tile)))) \
    scripts/checks/sram_models.sv scripts/checks/sequential_cells.sv

# The bench prints the result name that a header ahead of it defines.
latency_name = echo '`define LATENCY_NAME "$(CHECK_CONFIG_twe_cluster).latency"' > $(1)/name.svh

check_latency: SIM_TOP = latency_check
check_latency: SIM_FILES = $(LATENCY_OUT)/files.f
check_latency: SIM_LOG = $(LATENCY_OUT)/simulation.log
check_latency:
	@$(call require_simulator,$(CHECK_CONFIG_twe_cluster).latency)
	@mkdir -p $(LATENCY_OUT)
	@$(call latency_name,$(LATENCY_OUT))
	@printf '%s\n' $(LATENCY_OUT)/name.svh $(LATENCY_FILES) > $(SIM_FILES)
	$(call run_check,$(CHECK_CONFIG_twe_cluster).latency,$(LATENCY_OUT)/check.log,$(SIMULATE_AND_SHOW))

# SCAN SHIFT
SCAN_OUT = $(CHECKS_OUT)/scan
CELL_MODELS_RUN = $(CHECK_PYTHON) scripts/checks/cell_models.py --kit-models $(KIT_MODELS) \
    --sequential scripts/checks/sequential_cells.sv --lef $(CELL_LEFS)
scan_setup = $(CHECK_PYTHON) scripts/checks/scan_setup.py --level $(1) --config $(CHECK_CONFIG_$(1)) --count $(SCAN_CHAINS_$(1)) \
    --clocks $(CLOCKS_$(1)) --scandef $(3) $(if $(SCAN_BLOCK_DEF_$(1)),--block-scandef $(SCAN_BLOCK_DEF_$(1))) \
    --source $(4) --output $(2)

check_scan: SIM_TOP = scan_shift_check
check_scan: SIM_FILES = $(SCAN_OUT)/files.f
check_scan: SIM_LOG = $(SCAN_OUT)/simulation.log
check_scan:
	@$(call require_simulator,$(CHECK_CONFIG).scan_shift)
	@test -n "$(SCAN_NETLIST)" || { echo "CHECK $(CHECK_CONFIG).scan_shift: FAIL not measured: no stitched netlist in $(BUILD)"; exit 1; }
	@for input in $(SCAN_NETLIST) $(SCAN_DEF) $(filter build/%,$(SCAN_BLOCKS_$(LEVEL))) $(SCAN_BLOCK_DEF_$(LEVEL)); do \
	    test -f $$input || { echo "CHECK $(CHECK_CONFIG).scan_shift: FAIL not measured: no $$input"; exit 1; }; \
	done
	@mkdir -p $(SCAN_OUT)
	@$(CELL_MODELS_RUN) --output $(SCAN_OUT)/cells.v > $(SCAN_OUT)/cells.log
	@$(call scan_setup,$(LEVEL),$(SCAN_OUT)/setup.svh,$(SCAN_DEF),$(SCAN_NETLIST)) > $(SCAN_OUT)/setup.log || { cat $(SCAN_OUT)/setup.log; exit 1; }
	@printf '%s\n' $(SCAN_OUT)/setup.svh scripts/checks/scan_shift_tb.sv $(SCAN_BLOCKS_$(LEVEL)) $(SCAN_NETLIST) $(SCAN_OUT)/cells.v > $(SIM_FILES)
	$(call run_check,$(CHECK_CONFIG).scan_shift,$(SCAN_OUT)/check.log,$(SIMULATE_AND_SHOW))

# BAD INPUTS
# Each check meets a copy of a real input with one fault planted by a
# generator in tests/cases/.
FAULT_TILE_DEF = $(or $(TILE_DEF),$(TILE_BUILD)/placed.def)
FAULT_CLUSTER_DEF = $(or $(CLUSTER_DEF),$(CLUSTER_BUILD)/placed.def)
FAULT_SCAN_NETLIST = $(call scan_netlist_$(SCAN_FROM),twe_tile)
FAULT_SCAN_DEF = $(call scandef_$(SCAN_FROM),twe_tile)
plant = $(CHECK_PYTHON) tests/cases/layout_faults.py $(1) $(2) $(FAULTS_OUT)/$(1).def &&

check_faults: check_faults_layout check_faults_latency check_faults_scan check_faults_power check_faults_power_bound $(if $(GRADE_SUFFIX),check_faults_grade_lef) \
    check_faults_flat check_faults_flat_ports check_faults_skew

# The tile's layout faults need only the tile's placed layout, so CI runs
# them; the cluster's need the cluster's layout.
.PHONY: check_faults_layout check_faults_tile_layout check_faults_cluster_layout check_faults_latency check_faults_scan
check_faults_layout: check_faults_tile_layout check_faults_cluster_layout

check_faults_tile_layout:
	@mkdir -p $(FAULTS_OUT)
	$(call expect_failure,$(CHECK_CONFIG_twe_tile).slvt_share,$(FAULTS_OUT)/slvt.log,$(call plant,slvt,$(FAULT_TILE_DEF)) $(call slvt_run,twe_tile) $(FAULTS_OUT)/slvt.def)
	$(call expect_failure,$(CHECK_CONFIG_twe_tile).instances,$(FAULTS_OUT)/instances.log,$(call plant,instances,$(FAULT_TILE_DEF)) $(call instances_run,twe_tile) $(FAULTS_OUT)/instances.def)
	$(call expect_failure,$(CHECK_CONFIG_twe_tile).utilization,$(FAULTS_OUT)/utilization.log,$(call plant,utilization,$(FAULT_TILE_DEF)) CHECK_DEF=$(FAULTS_OUT)/utilization.def $(UTILIZATION_RUN))

check_faults_cluster_layout:
	@mkdir -p $(FAULTS_OUT)
	$(call expect_failure,$(CHECK_CONFIG_twe_cluster).top_logic_instances,$(FAULTS_OUT)/top_logic.log,$(call plant,top_logic,$(FAULT_CLUSTER_DEF)) $(call instances_run,twe_cluster) $(FAULT_TILE_DEF) --cluster-def $(FAULTS_OUT)/top_logic.def)
	$(call expect_failure,$(CHECK_CONFIG_twe_cluster).channels,$(FAULTS_OUT)/channels.log,$(call plant,channels,$(FAULT_CLUSTER_DEF)) CHECK_DEF=$(FAULTS_OUT)/channels.def $(CHANNELS_RUN))

# The fault goes into the tile source that the cluster's sources hold, which
# for the grade and ECO 1 is the patched copy's.
LATENCY_TILE_SOURCE = $(call cluster_sources,rtl/twe_tile.sv)

check_faults_latency: SIM_TOP = latency_check
check_faults_latency: SIM_FILES = $(FAULTS_OUT)/latency/files.f
check_faults_latency: SIM_LOG = $(FAULTS_OUT)/latency/simulation.log
check_faults_latency:
	@$(call require_simulator,$(CHECK_CONFIG_twe_cluster).latency)
	@mkdir -p $(FAULTS_OUT)/latency
	@$(CHECK_PYTHON) tests/cases/late_import.py $(LATENCY_TILE_SOURCE) $(FAULTS_OUT)/latency/twe_tile.sv > $(FAULTS_OUT)/latency/plant.log
	@$(call latency_name,$(FAULTS_OUT)/latency)
	@printf '%s\n' $(FAULTS_OUT)/latency/name.svh \
	    $(patsubst $(LATENCY_TILE_SOURCE),$(FAULTS_OUT)/latency/twe_tile.sv,$(LATENCY_FILES)) > $(SIM_FILES)
	@grep -qx '$(FAULTS_OUT)/latency/twe_tile.sv' $(SIM_FILES) \
	    || { echo "CHECK fault.$(CHECK_CONFIG_twe_cluster).latency: FAIL the faulty tile source is not in $(SIM_FILES)"; exit 1; }
	$(call expect_failure,$(CHECK_CONFIG_twe_cluster).latency,$(FAULTS_OUT)/latency/check.log,$(SIMULATE_AND_SHOW))

check_faults_scan: SIM_TOP = scan_shift_check
check_faults_scan: SIM_FILES = $(FAULTS_OUT)/scan/files.f
check_faults_scan: SIM_LOG = $(FAULTS_OUT)/scan/simulation.log
check_faults_scan:
	@$(call require_simulator,$(CHECK_CONFIG_twe_tile).scan_shift)
	@test -n "$(FAULT_SCAN_NETLIST)" || { echo "CHECK fault.$(CHECK_CONFIG_twe_tile).scan_shift: FAIL no stitched tile netlist"; exit 1; }
	@test -f $(FAULT_SCAN_DEF) || { echo "CHECK fault.$(CHECK_CONFIG_twe_tile).scan_shift: FAIL no $(FAULT_SCAN_DEF)"; exit 1; }
	@mkdir -p $(FAULTS_OUT)/scan
	@$(CELL_MODELS_RUN) --output $(FAULTS_OUT)/scan/cells.v > $(FAULTS_OUT)/scan/cells.log
	@$(call scan_setup,twe_tile,$(FAULTS_OUT)/scan/setup.svh,$(FAULT_SCAN_DEF),$(FAULTS_OUT)/scan/short.v) > $(FAULTS_OUT)/scan/setup.log \
	    || { cat $(FAULTS_OUT)/scan/setup.log; exit 1; }
	@$(CHECK_PYTHON) tests/cases/short_chain.py $(FAULT_SCAN_NETLIST) $(FAULT_SCAN_DEF) \
	    $(FAULTS_OUT)/scan/short.v > $(FAULTS_OUT)/scan/plant.log
	@printf '%s\n' $(FAULTS_OUT)/scan/setup.svh scripts/checks/scan_shift_tb.sv $(FAULTS_OUT)/scan/short.v \
	    $(FAULTS_OUT)/scan/cells.v > $(SIM_FILES)
	$(call expect_failure,$(CHECK_CONFIG_twe_tile).scan_shift,$(FAULTS_OUT)/scan/check.log,$(SIMULATE_AND_SHOW))

# POWER RATIOS
# The testbench's runs drive the final netlists of both levels, with the
# SRAM models that sign-off names. A first run finds the run's power window,
# and a second dumps the whole design over it. The top's standard cells are
# powered on the cluster's layout, and the tile's on its own layout with the
# activity summed over the eight instances, both with the TT parasitics of
# the levels' last whole sign-off runs.
POWER_OUT = $(CHECKS_OUT)/power
POWER_RUNS := workload two_tiles idle
POWER_PARTS := top tile
POWER_NETLISTS = $(CLUSTER_BUILD)/final.v $(TILE_BUILD)/final.v
POWER_DEF_top = $(CLUSTER_BUILD)/final.def
POWER_DEF_tile = $(TILE_BUILD)/final.def
POWER_SPEF_top = $(CLUSTER_SIGNOFF)/parasitics/TT.spef
POWER_SPEF_tile = $(TILE_SIGNOFF)/parasitics/TT.spef
POWER_MACRO_LEFS_top = $(CLUSTER_MACRO_LEFS)
POWER_MACRO_LIBS_top = $(foreach macro,$(MACROS_twe_cluster),$(LIB_DIR)/$(macro).lib) $(TILE_BUILD)/twe_tile_tt.lib
POWER_SDC_top = $(GRADE_SDC) constraints/twe_cluster_func.sdc
POWER_SDC_tile = $(GRADE_SDC) constraints/twe_tile_func.sdc
# Eight register reads ahead of the idle window write every entry of both
# host link FIFOs, whose storage has no reset.
POWER_PROLOGUE_idle := +prologue_reads=8
POWER_INPUTS = $(POWER_NETLISTS) $(foreach part,$(POWER_PARTS),$(POWER_DEF_$(part)) $(POWER_SPEF_$(part))) \
    $(POWER_MACRO_LEFS_top) $(POWER_MACRO_LIBS_top)
VCD_ACTIVITY = $(CHECKS_OUT)/bin/vcd_activity
power_plusargs = $$(cat $(POWER_OUT)/$(1).plusargs) $(POWER_PROLOGUE_$(1))
power_figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(1)_$(2)_ns" {print $$3}' $(3))
power_files = $(foreach part,$(POWER_PARTS),$(POWER_OUT)/$(1).$(part).power)

.PRECIOUS: $(POWER_OUT)/%.window $(foreach part,$(POWER_PARTS),$(POWER_OUT)/%.$(part).saif $(POWER_OUT)/%.$(part).power) \
    $(POWER_OUT)/%.bound.saif $(POWER_OUT)/%.bound.power $(POWER_OUT)/%.unknown.log
.PHONY: check_power check_faults_power check_faults_power_bound

$(POWER_OUT)/setup.done: FORCE
	@for input in $(POWER_INPUTS); do \
	    test -f $$input || { echo "CHECK $(CHECK_CONFIG_twe_cluster).power: FAIL not measured: no $$input"; exit 1; }; \
	done
	@mkdir -p $(POWER_OUT) $(dir $(VCD_ACTIVITY))
	@$(CXX) -O2 -std=c++17 -o $(VCD_ACTIVITY) scripts/checks/vcd_activity.cpp
	@$(CELL_MODELS_RUN) --output $(POWER_OUT)/cells.v > $(POWER_OUT)/cells.log
	@$(CHECK_PYTHON) scripts/checks/power_setup.py --config $(CHECK_CONFIG_twe_cluster) --design $(CLUSTER_DESIGN) --signoff $(CLUSTER_CONFIG) \
	    --block twe_tile --netlists $(POWER_NETLISTS) --cells $(POWER_OUT)/cells.v --runs $(POWER_RUNS) \
	    --output $(POWER_OUT) > $(POWER_OUT)/setup.log || { cat $(POWER_OUT)/setup.log; exit 1; }
	@touch $@

$(POWER_OUT)/%.window: SIM_TOP = power_bench
$(POWER_OUT)/%.window: SIM_FILES = $(POWER_OUT)/files.f
$(POWER_OUT)/%.window: SIM_LOG = $(POWER_OUT)/$*.first.log
$(POWER_OUT)/%.window: SIM_ARGS = $(call power_plusargs,$*)
$(POWER_OUT)/%.window: $(POWER_OUT)/setup.done
	@$(call require_simulator,$(CHECK_CONFIG_twe_cluster).power)
	@$(SIMULATE) || { echo "CHECK $(CHECK_CONFIG_twe_cluster).power: FAIL not measured: run $* failed, see $(SIM_LOG)"; exit 1; }
	@grep -q '^BENCH PASS' $(SIM_LOG) || { echo "CHECK $(CHECK_CONFIG_twe_cluster).power: FAIL not measured: run $* did not pass"; exit 1; }
	@$(if $(POWER_PROLOGUE_$*),grep -q '^POWER NOTE .* register reads queued' $(SIM_LOG) \
	    || { echo "CHECK $(CHECK_CONFIG_twe_cluster).power: FAIL not measured: run $* queued no prologue"; exit 1; })
	@echo "$(call power_figure,$*,start,$(SIM_LOG)) $(call power_figure,$*,end,$(SIM_LOG))" > $@
	@test "$$(wc -w < $@)" = 2 || { echo "CHECK $(CHECK_CONFIG_twe_cluster).power: FAIL not measured: run $* printed no window"; exit 1; }

# One dump gives both SAIF files, so the tile's is made with the top's.
$(POWER_OUT)/%.top.saif: SIM_TOP = power_bench
$(POWER_OUT)/%.top.saif: SIM_FILES = $(POWER_OUT)/files.f
$(POWER_OUT)/%.top.saif: SIM_LOG = $(POWER_OUT)/$*.dump.log
$(POWER_OUT)/%.top.saif: SIM_ARGS = $(call power_plusargs,$*) +dump_file=$(POWER_OUT)/$*.vcd \
    +dump_from_ns=$$(cut -d' ' -f1 $(POWER_OUT)/$*.window) +dump_to_ns=$$(cut -d' ' -f2 $(POWER_OUT)/$*.window)
$(POWER_OUT)/%.top.saif: $(POWER_OUT)/%.window
	@$(SIMULATE) || { echo "CHECK $(CHECK_CONFIG_twe_cluster).power: FAIL not measured: run $* failed with the dump, see $(SIM_LOG)"; exit 1; }
	@test "$(call power_figure,$*,start,$(SIM_LOG)) $(call power_figure,$*,end,$(SIM_LOG))" = "$$(cat $<)" \
	    || { echo "CHECK $(CHECK_CONFIG_twe_cluster).power: FAIL not measured: run $* moved its window when dumped"; exit 1; }
	@$(CHECK_PYTHON) scripts/checks/vcd_window.py $(POWER_OUT)/$*.vcd > $(POWER_OUT)/$*.activity.log
	@$(VCD_ACTIVITY) $(POWER_OUT)/$*.vcd $(POWER_OUT)/$*.tile.saif $$(cat $(POWER_OUT)/block.scopes) >> $(POWER_OUT)/$*.activity.log
	@$(VCD_ACTIVITY) $(POWER_OUT)/$*.vcd $@ $$(cat $(POWER_OUT)/top.scopes) >> $(POWER_OUT)/$*.activity.log
	@rm -f $(POWER_OUT)/$*.vcd

$(POWER_OUT)/%.tile.saif: $(POWER_OUT)/%.top.saif
	@test -f $@

# UNKNOWN SIGNALS
# Every signal at x for part of a run's window is listed with its time at x,
# its kind and its scope, in RUN.PART.unknown, and summed up in
# RUN.unknown.log.
power_unknown = $(CHECK_PYTHON) scripts/checks/power_unknown.py --config $(CHECK_CONFIG_twe_cluster) --saif $(POWER_OUT)/$(1).$(2).saif \
    --netlist $(POWER_NETLIST_$(2)) --cells $(POWER_OUT)/cells.v --list $(POWER_OUT)/$(1).$(2).unknown
POWER_NETLIST_top = $(CLUSTER_BUILD)/final.v
POWER_NETLIST_tile = $(TILE_BUILD)/final.v

$(POWER_OUT)/%.unknown.log: $(POWER_OUT)/%.top.saif $(POWER_OUT)/%.tile.saif
	@{ $(call power_unknown,$*,top) --title "$* top" --macros $$(cat $(POWER_OUT)/macro.models) $(POWER_NETLIST_tile) \
	      --blocks $$(cat $(POWER_OUT)/block.instances) \
	  && $(call power_unknown,$*,tile) --title "$* tile, all instances"; } > $@.part \
	    || { cat $@.part; exit 1; }
	@mv $@.part $@

# BOUND
# Time at x in a run's window is counted as toggling at the same signal's
# rate in the workload run.
# The workload's file of the same part is a prerequisite, since the runs are
# simulated side by side under make -j.
define power_bound_rule
$(POWER_OUT)/%.$(1).bound.saif: $(POWER_OUT)/%.$(1).saif $(POWER_OUT)/workload.$(1).saif
	@$$(CHECK_PYTHON) scripts/checks/power_bound.py --name $$(CHECK_CONFIG_twe_cluster) --run $$< --design $$(CLUSTER_DESIGN) \
	    --full $(POWER_OUT)/workload.$(1).saif --output $$@ > $$@.log || { cat $$@.log; exit 1; }
endef
$(foreach part,$(POWER_PARTS),$(eval $(call power_bound_rule,$(part))))

power_count_top = 1
power_count_tile = $$(wc -w < $(POWER_OUT)/block.scopes)

# One power run for a part's activity file, the run's own or its bound.
define power_run
POWER_NAME=$(CHECK_CONFIG_twe_cluster).power POWER_RUN=$(2) POWER_SAIF=$(3) POWER_RESULT=$(4) POWER_COUNT=$(power_count_$(1)) \
    POWER_DEF=$(POWER_DEF_$(1)) POWER_SPEF='$(POWER_SPEF_$(1))' POWER_LIBS='$(TT_LIBS) $(POWER_MACRO_LIBS_$(1))' \
    POWER_MACRO_LEFS='$(POWER_MACRO_LEFS_$(1))' POWER_SDC='$(POWER_SDC_$(1))' \
    $(CHECK_OPENROAD) scripts/checks/power.tcl > $(4).log 2>&1 \
    || { grep '^CHECK' $(4).log || echo "CHECK $(CHECK_CONFIG_twe_cluster).power: FAIL not measured: see $(4).log"; exit 1; }
endef

define power_part
$(POWER_OUT)/%.$(1).power: $(POWER_OUT)/%.$(1).saif
	@$$(call power_run,$(1),$$*,$$<,$$@)

$(POWER_OUT)/%.$(1).bound.power: $(POWER_OUT)/%.$(1).bound.saif
	@$$(call power_run,$(1),$$*,$$<,$$@)
endef
$(foreach part,$(POWER_PARTS),$(eval $(call power_part,$(part))))

POWER_SCOPE = "the final netlists at TT: the top's standard cells and the eight tiles'"
POWER_RATIO_RUN = $(CHECK_PYTHON) scripts/checks/power_ratio.py --name $(CHECK_CONFIG_twe_cluster) --scope $(POWER_SCOPE) \
    --full $(call power_files,workload)
bound_files = $(foreach part,$(POWER_PARTS),$(POWER_OUT)/$(1).$(part).bound.power)

check_power: $(foreach run,$(POWER_RUNS),$(call power_files,$(run)) $(POWER_OUT)/$(run).unknown.log) \
    $(call bound_files,idle) $(call bound_files,two_tiles)
	@head -qn1 $(foreach run,$(POWER_RUNS),$(POWER_OUT)/$(run).unknown.log)
	@grep -h 'at x counted' $(POWER_OUT)/*.bound.saif.log
	$(call run_check,$(CHECK_CONFIG_twe_cluster).power,$(POWER_OUT)/check.log,$(POWER_RATIO_RUN) --idle $(call power_files,idle) \
	    --two-tiles $(call power_files,two_tiles) --idle-bound $(call bound_files,idle) --two-tiles-bound $(call bound_files,two_tiles))

# The bad input takes the full load's activity as the idle run's.
check_faults_power: $(call power_files,workload) $(call power_files,two_tiles) $(call bound_files,two_tiles)
	$(call expect_failure,$(CHECK_CONFIG_twe_cluster).power,$(FAULTS_OUT)/power.log,$(POWER_RATIO_RUN) --idle $(call power_files,workload) \
	    --two-tiles $(call power_files,two_tiles) --idle-bound $(call power_files,workload) \
	    --two-tiles-bound $(call bound_files,two_tiles))

# The bound's bad input is the idle run with every signal that holds still
# through the window turned to x for all of it, as a run whose registers
# never left x would give. The ratio itself does not move, so the bound
# must fail the line.
POWER_FAULT_OUT = $(FAULTS_OUT)/power_bound
power_fault_files = $(foreach part,$(POWER_PARTS),$(POWER_FAULT_OUT)/idle.$(part).bound.power)

$(POWER_FAULT_OUT)/idle.%.bound.power: $(POWER_OUT)/idle.%.saif $(POWER_OUT)/workload.%.saif
	@mkdir -p $(POWER_FAULT_OUT)
	@$(CHECK_PYTHON) tests/cases/still_signals_x.py $< $(POWER_FAULT_OUT)/idle.$*.saif > $(POWER_FAULT_OUT)/idle.$*.plant.log
	@$(CHECK_PYTHON) scripts/checks/power_bound.py --name $(CHECK_CONFIG_twe_cluster) --run $(POWER_FAULT_OUT)/idle.$*.saif \
	    --full $(POWER_OUT)/workload.$*.saif --design $(CLUSTER_DESIGN) --output $(POWER_FAULT_OUT)/idle.$*.bound.saif \
	    > $(POWER_FAULT_OUT)/idle.$*.bound.saif.log
	@$(call power_run,$*,idle,$(POWER_FAULT_OUT)/idle.$*.bound.saif,$@)

check_faults_power_bound: $(call power_files,workload) $(call power_files,idle) $(call power_files,two_tiles) \
    $(call bound_files,two_tiles) $(power_fault_files)
	$(call expect_failure,$(CHECK_CONFIG_twe_cluster).idle_power_bound,$(FAULTS_OUT)/power_bound.log,$(POWER_RATIO_RUN) --idle $(call power_files,idle) \
	    --two-tiles $(call power_files,two_tiles) --idle-bound $(power_fault_files) \
	    --two-tiles-bound $(call bound_files,two_tiles))
	@grep -q '^CHECK $(CHECK_CONFIG_twe_cluster).idle_power_ratio: FAIL .*over the limit' $(FAULTS_OUT)/power_bound.log \
	    || { echo "CHECK fault.$(CHECK_CONFIG_twe_cluster).idle_power_bound: FAIL the bound did not fail, see $(FAULTS_OUT)/power_bound.log"; exit 1; }

# FLAT TIMING ACROSS THE HIERARCHY
# Reads the netlists and parasitics of both levels' last whole sign-off runs,
# with the cluster's functional SDC from its hand-off folder.
FLAT_OUT = $(CLUSTER_BUILD)/checks/flat
FLAT_SDC = $(CLUSTER_HANDOFF)/twe_cluster_func.sdc
FLAT_LIBS_SS = $(SS_LIBS) $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
FLAT_LIBS_FF = $(FF_LIBS) $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib

.PHONY: check_flat check_flat_SS check_flat_FF check_faults_flat check_faults_flat_ports check_faults_skew
check_flat: check_flat_SS check_flat_FF

check_flat_SS check_flat_FF: check_flat_%:
	@mkdir -p $(FLAT_OUT)
	$(call run_check,$(CHECK_CONFIG_twe_cluster).flat_$*,$(FLAT_OUT)/$*.log,FLAT_CORNER=$* FLAT_LIBS='$(FLAT_LIBS_$*)' \
	    FLAT_TILE_DIR=$(TILE_SIGNOFF) FLAT_TOP_DIR=$(CLUSTER_SIGNOFF) \
	    FLAT_CONFIG=$(CHECK_CONFIG_twe_cluster) FLAT_SDC=$(FLAT_SDC) sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl)

# The bad input is the functional SDC with clk cut from the grade's period
# (1,176 or 1,111 ps) to 1,000 ps, which the tile's E2 paths cannot meet.
FLAT_PERIOD = $(shell sed -n 's/^set grade_clk_period \([0-9]*\)$$/\1/p' $(GRADE_SDC))
check_faults_flat:
	@mkdir -p $(FLAT_OUT)/fault
	sed 's/^create_clock -name clk -period $(FLAT_PERIOD)\(\.0*\)\? /create_clock -name clk -period 1000 /' $(FLAT_SDC) > $(FLAT_OUT)/fault/fast.sdc
	@grep -q '^create_clock -name clk -period 1000 ' $(FLAT_OUT)/fault/fast.sdc \
	    || { echo "CHECK fault.$(CHECK_CONFIG_twe_cluster).flat_SS: FAIL no clk of $(FLAT_PERIOD) ps in $(FLAT_SDC) to cut"; exit 1; }
	$(call expect_failure,$(CHECK_CONFIG_twe_cluster).flat_SS,$(FLAT_OUT)/fault/SS.log,FLAT_CORNER=SS FLAT_LIBS='$(FLAT_LIBS_SS)' \
	    FLAT_TILE_DIR=$(TILE_SIGNOFF) FLAT_TOP_DIR=$(CLUSTER_SIGNOFF) \
	    FLAT_CONFIG=$(CHECK_CONFIG_twe_cluster) FLAT_SDC=$(FLAT_OUT)/fault/fast.sdc sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl)

# The bad input for the port paths is the functional SDC without its port
# delays (tests/cases/no_port_delays.py). No port path is timed then, and the
# check must end without a result rather than pass without printing one.
check_faults_flat_ports:
	@mkdir -p $(FLAT_OUT)/fault
	$(CHECK_PYTHON) tests/cases/no_port_delays.py $(FLAT_SDC) $(FLAT_OUT)/fault/no_ports.sdc
	@if FLAT_CORNER=SS FLAT_LIBS='$(FLAT_LIBS_SS)' FLAT_TILE_DIR=$(TILE_SIGNOFF) FLAT_TOP_DIR=$(CLUSTER_SIGNOFF) \
	    FLAT_CONFIG=$(CHECK_CONFIG_twe_cluster) FLAT_SDC=$(FLAT_OUT)/fault/no_ports.sdc sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl \
	    > $(FLAT_OUT)/fault/no_ports.log 2>&1; then status=0; else status=1; fi; \
	if [ $$status = 1 ] && grep -q '^CHECK $(CHECK_CONFIG_twe_cluster).flat_setup_SS: FAIL not measured: no timed path into an output port' \
	    $(FLAT_OUT)/fault/no_ports.log; then \
	    echo "CHECK fault.$(CHECK_CONFIG_twe_cluster).flat_ports_SS: PASS rejected, no port path to print"; \
	else \
	    echo "CHECK fault.$(CHECK_CONFIG_twe_cluster).flat_ports_SS: FAIL the check did not stop without a port path, see $(FLAT_OUT)/fault/no_ports.log"; exit 1; \
	fi

# The bad input for the skew is the functional SDC with the clock cells of
# one tile twice as slow, which delays its registers' clock by about the
# tile's insertion (234 ps at SS). The skew line itself must fail.
check_faults_skew:
	@mkdir -p $(FLAT_OUT)/fault
	{ cat $(FLAT_SDC); \
	  echo 'set_timing_derate -early -clock -cell_delay 2.0 [get_cells u_tile_3/*]'; \
	  echo 'set_timing_derate -late -clock -cell_delay 2.0 [get_cells u_tile_3/*]'; } > $(FLAT_OUT)/fault/slow_tile.sdc
	$(call expect_failure,$(CHECK_CONFIG_twe_cluster).tile_skew_SS,$(FLAT_OUT)/fault/skew.log,FLAT_CORNER=SS FLAT_LIBS='$(FLAT_LIBS_SS)' \
	    FLAT_TILE_DIR=$(TILE_SIGNOFF) FLAT_TOP_DIR=$(CLUSTER_SIGNOFF) \
	    FLAT_CONFIG=$(CHECK_CONFIG_twe_cluster) FLAT_SDC=$(FLAT_OUT)/fault/slow_tile.sdc sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl)
	@grep '^CHECK $(CHECK_CONFIG_twe_cluster).tile_skew_SS: FAIL [0-9]' $(FLAT_OUT)/fault/skew.log \
	    || { echo "CHECK fault.$(CHECK_CONFIG_twe_cluster).tile_skew_SS: FAIL the skew line did not fail, see $(FLAT_OUT)/fault/skew.log"; exit 1; }

# HAND-OFF VIEWS READ BACK
# A level's hand-off folder is read alone, as chip integration reads it, with
# the platform's cells and SRAM views and, at the cluster, the tile's own
# hand-off folder. The timing sessions read the same netlist, parasitics and
# SDC as sign-off, so their worst slack must agree with sign-off's figure to
# within HANDOFF_TOLERANCE_PS.
HANDOFF_IN ?= $(HANDOFF)
HANDOFF_TILE_IN ?= $(TILE_HANDOFF)
HANDOFF_OUT = $(CHECKS_OUT)/handoff
HANDOFF_TOLERANCE_PS := 2
HANDOFF_SIGNOFF ?= $(SIGNOFF_DIR)/report.json
HANDOFF_MODES := func shift
HANDOFF_SESSIONS := setup_func_SS hold_func_FF setup_shift_SS hold_shift_FF
HANDOFF_LIBERTY_CORNERS := ss tt ff
HANDOFF_SRAM_LEFS := $(foreach macro,$(MACROS_twe_cluster),$(PLATFORM_DIR)/lef/$(macro).lef)
HANDOFF_SRAM_LIBS := $(foreach macro,$(MACROS_twe_cluster),$(LIB_DIR)/$(macro).lib)
HANDOFF_BLOCK_twe_cluster := twe_tile
lower = $(subst S,s,$(subst F,f,$(1)))

# The platform's libraries are read as they stand.
handoff_libs = $($(1)_LIBS) $(if $(MACROS_$(LEVEL)),$(HANDOFF_SRAM_LIBS)) \
    $(foreach block,$(HANDOFF_BLOCK_$(LEVEL)),$(HANDOFF_TILE_IN)/$(block)_$(call lower,$(1)).lib)
handoff_lefs = $(TECH_LEF) $(CELL_LEFS) $(if $(MACROS_$(LEVEL)),$(HANDOFF_SRAM_LEFS)) \
    $(foreach block,$(HANDOFF_BLOCK_$(LEVEL)),$(HANDOFF_TILE_IN)/$(block).lef)

# Run as $(call handoff_timing,FOLDER,MODE,CORNER).
handoff_timing = HANDOFF_LEVEL=$(LEVEL) HANDOFF_CONFIG=$(CHECK_CONFIG) HANDOFF_DIR=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
    HANDOFF_LEFS='$(handoff_lefs)' HANDOFF_LIBS='$(call handoff_libs,$(3))' \
    HANDOFF_REPORT=$(HANDOFF_SIGNOFF) HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
    $(CHECK_OPENROAD) -threads 1 scripts/checks/handoff_timing.tcl

# Run as $(call handoff_sdc,FOLDER,MODE).
handoff_sdc = $(CHECK_PYTHON) scripts/checks/handoff_sdc.py --name $(CHECK_CONFIG).handoff_sdc_$(2) $(1)/$(LEVEL)_$(2).sdc

# Run as $(call handoff_liberty,FOLDER,CORNER,PINS).
handoff_liberty = HANDOFF_LEVEL=$(LEVEL) HANDOFF_CONFIG=$(CHECK_CONFIG) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY=$(1)/$(LEVEL)_$(2).lib HANDOFF_PINS=$(3) \
    sta -no_init -no_splash -exit -threads 1 scripts/checks/handoff_liberty.tcl

# Run as $(call handoff_views,FOLDER,PINS FOLDER).
handoff_views = $(PYTHON_EXE) -B scripts/checks/handoff_views.py --level $(LEVEL) --config $(CHECK_CONFIG) --folder $(1) --ports doc/interface.rst \
    --layer-map $(LAYER_MAP) --lef $(CELL_LEFS) $(HANDOFF_SRAM_LEFS) --cell-gds $(GDS_CELLS) \
    --liberty-pins $(foreach corner,$(HANDOFF_LIBERTY_CORNERS),$(2)/$(corner).pins) \
    $(foreach block,$(HANDOFF_BLOCK_$(LEVEL)),--block $(block) --block-folder $(HANDOFF_TILE_IN))

.PHONY: check_handoff check_handoff_views check_handoff_liberty check_handoff_timing check_handoff_sdc check_faults_handoff \
    $(addprefix check_handoff_,$(HANDOFF_SESSIONS) $(HANDOFF_LIBERTY_CORNERS)) $(addprefix check_handoff_sdc_,$(HANDOFF_MODES))
check_handoff: check_handoff_views check_handoff_sdc check_handoff_timing
check_handoff_timing: $(addprefix check_handoff_,$(HANDOFF_SESSIONS))
check_handoff_liberty: $(addprefix check_handoff_,$(HANDOFF_LIBERTY_CORNERS))
check_handoff_sdc: $(addprefix check_handoff_sdc_,$(HANDOFF_MODES))

$(addprefix check_handoff_sdc_,$(HANDOFF_MODES)): check_handoff_sdc_%:
	$(call run_check,$(CHECK_CONFIG).handoff_sdc_$*,$(HANDOFF_OUT)/sdc_$*.log,$(call handoff_sdc,$(HANDOFF_IN),$*))

$(addprefix check_handoff_,$(HANDOFF_SESSIONS)): check_handoff_%:
	$(call run_check,$(CHECK_CONFIG).handoff_$*,$(HANDOFF_OUT)/$*.log,$(call handoff_timing,$(HANDOFF_IN),$(word 2,$(subst _, ,$*)),$(lastword $(subst _, ,$*))))

$(addprefix check_handoff_,$(HANDOFF_LIBERTY_CORNERS)): check_handoff_%:
	$(call run_check,$(CHECK_CONFIG).handoff_liberty_$*,$(HANDOFF_OUT)/liberty_$*.log,$(call handoff_liberty,$(HANDOFF_IN),$*,$(HANDOFF_OUT)/$*.pins))

check_handoff_views: check_handoff_liberty
	$(call run_check,$(CHECK_CONFIG).handoff_views,$(HANDOFF_OUT)/views.log,$(call handoff_views,$(HANDOFF_IN),$(HANDOFF_OUT)))

# The bad inputs are copies of the tile's hand-off folder from
# tests/cases/handoff_faults.py: one without the LEF pin xin_valid, which the
# port table, the layout and the Liberty must each miss, one whose netlist
# has the E1 stage's clock gate changed to the weakest, which the layout's
# cell count and the setup slack at SS must each show, one with the
# project's functional SDC, which sources the sign-off command's procedures,
# and one whose shift SDC holds scan_en at the port, which leaves the
# registers behind the clock gates without a clock in the platform's
# libraries. The SDC check must fail the sourcing one on its text, and the
# timing session must refuse to read it.
HANDOFF_FAULTS = $(FAULTS_OUT)/handoff
handoff_read = $(foreach corner,$(HANDOFF_LIBERTY_CORNERS),$(call handoff_liberty,$(1),$(corner),$(2)/$(corner).pins) &&) \
    $(call handoff_views,$(1),$(2))
require_line = grep -q '^CHECK $(CHECK_CONFIG).handoff_$(1): FAIL [0-9]' $(2) \
    || { echo "CHECK fault.$(CHECK_CONFIG).handoff_$(1): FAIL the planted fault was not reported, see $(2)"; exit 1; }

.PHONY: handoff_faults
check_faults: check_faults_handoff
check_faults_handoff:
	$(MAKE) handoff_faults LEVEL=twe_tile

handoff_faults:
	@mkdir -p $(HANDOFF_FAULTS)/pin.read $(HANDOFF_FAULTS)/cell.read
	@$(CHECK_PYTHON) tests/cases/handoff_faults.py $(HANDOFF_IN) $(HANDOFF_FAULTS) $(LEVEL) constraints/$(LEVEL)_func.sdc \
	    > $(HANDOFF_FAULTS)/plant.log \
	    || { cat $(HANDOFF_FAULTS)/plant.log; exit 1; }
	$(call expect_failure,$(CHECK_CONFIG).handoff_views,$(HANDOFF_FAULTS)/pin.log,$(call handoff_read,$(HANDOFF_FAULTS)/pin,$(HANDOFF_FAULTS)/pin.read))
	@$(foreach line,ports pins liberty_pins,$(call require_line,$(line),$(HANDOFF_FAULTS)/pin.log);)
	$(call expect_failure,$(CHECK_CONFIG).handoff_views,$(HANDOFF_FAULTS)/cell.log,$(call handoff_read,$(HANDOFF_FAULTS)/cell,$(HANDOFF_FAULTS)/cell.read))
	@$(call require_line,gds,$(HANDOFF_FAULTS)/cell.log)
	$(call expect_failure,$(CHECK_CONFIG).handoff_setup_func_SS,$(HANDOFF_FAULTS)/timing.log,$(call handoff_timing,$(HANDOFF_FAULTS)/cell,func,SS))
	$(call expect_failure,$(CHECK_CONFIG).handoff_sdc_func,$(HANDOFF_FAULTS)/sdc.log,$(call handoff_sdc,$(HANDOFF_FAULTS)/sourcing,func))
	@if $(call handoff_timing,$(HANDOFF_FAULTS)/sourcing,func,SS) > $(HANDOFF_FAULTS)/sourcing.log 2>&1; then \
	    echo "CHECK fault.$(CHECK_CONFIG).handoff_setup_func_SS: FAIL the session read an SDC that sources a file"; exit 1; fi
	@result=$$(grep '^CHECK $(CHECK_CONFIG).handoff_setup_func_SS: FAIL not measured: .*sources' $(HANDOFF_FAULTS)/sourcing.log) \
	    || { echo "CHECK fault.$(CHECK_CONFIG).handoff_setup_func_SS: FAIL the source line was not refused, see $(HANDOFF_FAULTS)/sourcing.log"; exit 1; }; \
	echo "CHECK fault.$(CHECK_CONFIG).handoff_setup_func_SS: PASS rejected, $${result#CHECK }"
	$(call expect_failure,$(CHECK_CONFIG).handoff_setup_shift_SS,$(HANDOFF_FAULTS)/held.log,$(call handoff_timing,$(HANDOFF_FAULTS)/held,shift,SS))
	@grep -q '^CHECK .*check_setup warns' $(HANDOFF_FAULTS)/held.log \
	    || { echo "CHECK fault.$(CHECK_CONFIG).handoff_setup_shift_SS: FAIL check_setup did not warn, see $(HANDOFF_FAULTS)/held.log"; exit 1; }

# CROSSTALK BOUND
# The routed layout is timed on the parasitics of the level's last whole
# sign-off run with every coupling capacitor grounded at twice its value on
# late paths and at zero on early ones, setup at SS and hold at FF, with the
# libraries, SDC and tile views of the sign-off sessions.
CROSSTALK_OUT = $(CHECKS_OUT)/crosstalk
CROSSTALK_LATE_FACTOR := 2
CROSSTALK_EARLY_FACTOR := 0
CROSSTALK_SESSIONS := setup_func_SS hold_func_FF hold_shift_FF
CROSSTALK_NET_COUNT := 20
CROSSTALK_LEAST_FF := 10
CROSSTALK_TOLERANCE_PS := 2
CROSSTALK_THREADS := 4
CROSSTALK_DEF = $(BUILD)/final.def
CROSSTALK_PARASITICS = $(SIGNOFF_DIR)/parasitics
CROSSTALK_REPORT = $(SIGNOFF_DIR)/report.json
CROSSTALK_BLOCK_twe_cluster := twe_tile
crosstalk_libs = $($(1)_LIBS) $(if $(MACROS_$(LEVEL)),$(HANDOFF_SRAM_LIBS)) \
    $(foreach block,$(CROSSTALK_BLOCK_$(LEVEL)),$(TILE_BUILD)/$(block)_$(call lower,$(1)).lib)
CROSSTALK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(if $(MACROS_$(LEVEL)),$(HANDOFF_SRAM_LEFS)) \
    $(foreach block,$(CROSSTALK_BLOCK_$(LEVEL)),$(TILE_BUILD)/$(block).lef)

# Run as $(call crosstalk_run,FOLDER,SESSION,SPEF,EXTRA): the scaled copies
# and the net list are written to FOLDER, then the session is timed.
crosstalk_mode = $(word 2,$(subst _, ,$(1)))
crosstalk_corner = $(lastword $(subst _, ,$(1)))
crosstalk_inputs = $(CROSSTALK_DEF) $(CROSSTALK_PARASITICS)/$(call crosstalk_corner,$(1)).spef $(CROSSTALK_REPORT) \
    $(call crosstalk_libs,$(call crosstalk_corner,$(1))) $(CROSSTALK_LEFS) $(GRADE_SDC) constraints/$(LEVEL)_$(call crosstalk_mode,$(1)).sdc
require_inputs = for input in $(2); do \
	    test -f $$input || { echo "CHECK $(1): FAIL not measured: no $$input"; exit 1; }; \
	done
define crosstalk_run
$(CHECK_PYTHON) scripts/checks/coupling_nets.py --name $(CHECK_CONFIG).crosstalk_$(2) --spef $(3) --count $(CROSSTALK_NET_COUNT) \
    --least-ff $(CROSSTALK_LEAST_FF) --output $(1)/$(2).nets && \
$(CHECK_PYTHON) scripts/checks/scale_coupling.py --name $(CHECK_CONFIG).crosstalk_$(2) --spef $(3) \
    --factor $(CROSSTALK_LATE_FACTOR) --output $(1)/$(2).late.spef && \
$(CHECK_PYTHON) scripts/checks/scale_coupling.py --name $(CHECK_CONFIG).crosstalk_$(2) --spef $(3) \
    --factor $(CROSSTALK_EARLY_FACTOR) --output $(1)/$(2).early.spef && \
CROSSTALK_LEVEL=$(LEVEL) CROSSTALK_CONFIG=$(CHECK_CONFIG) CROSSTALK_MODE=$(call crosstalk_mode,$(2)) CROSSTALK_CORNER=$(call crosstalk_corner,$(2)) \
    CROSSTALK_LIBS='$(call crosstalk_libs,$(call crosstalk_corner,$(2)))' CROSSTALK_LEFS='$(CROSSTALK_LEFS)' \
    CROSSTALK_DEF=$(CROSSTALK_DEF) CROSSTALK_SDC=constraints/$(LEVEL)_$(call crosstalk_mode,$(2)).sdc CROSSTALK_GRADE_SDC=$(GRADE_SDC) \
    CROSSTALK_LATE_SPEF=$(1)/$(2).late.spef CROSSTALK_EARLY_SPEF=$(1)/$(2).early.spef \
    CROSSTALK_LATE_FACTOR=$(CROSSTALK_LATE_FACTOR) CROSSTALK_EARLY_FACTOR=$(CROSSTALK_EARLY_FACTOR) \
    CROSSTALK_NETS=$(1)/$(2).nets CROSSTALK_REPORT=$(CROSSTALK_REPORT) $(4) \
    $(CHECK_OPENROAD) -threads $(CROSSTALK_THREADS) scripts/checks/crosstalk.tcl
endef

.PHONY: check_crosstalk check_crosstalk_reference check_faults_crosstalk \
    $(addprefix check_crosstalk_,$(CROSSTALK_SESSIONS)) $(addprefix check_crosstalk_reference_,$(CROSSTALK_SESSIONS))
check_crosstalk: $(addprefix check_crosstalk_,$(CROSSTALK_SESSIONS))
check_crosstalk_reference: $(addprefix check_crosstalk_reference_,$(CROSSTALK_SESSIONS))

$(addprefix check_crosstalk_,$(CROSSTALK_SESSIONS)): check_crosstalk_%:
	@$(call require_inputs,$(CHECK_CONFIG).crosstalk_$*,$(call crosstalk_inputs,$*))
	@mkdir -p $(CROSSTALK_OUT)
	$(call run_check,$(CHECK_CONFIG).crosstalk_$*,$(CROSSTALK_OUT)/$*.log,$(call crosstalk_run,$(CROSSTALK_OUT),$*,\
	    $(CROSSTALK_PARASITICS)/$(call crosstalk_corner,$*).spef,$(if $(filter setup_%,$*),CROSSTALK_TABLE=$(CROSSTALK_OUT)/$*.table))) \
	    || { grep '^NET ' $(CROSSTALK_OUT)/$*.log; exit 1; }
	@grep '^NET ' $(CROSSTALK_OUT)/$*.log || true

# The same sessions with both factors at 1 must give sign-off's slack, which
# shows that they read the design as sign-off does.
$(addprefix check_crosstalk_reference_,$(CROSSTALK_SESSIONS)): CROSSTALK_LATE_FACTOR = 1
$(addprefix check_crosstalk_reference_,$(CROSSTALK_SESSIONS)): CROSSTALK_EARLY_FACTOR = 1
$(addprefix check_crosstalk_reference_,$(CROSSTALK_SESSIONS)): check_crosstalk_reference_%:
	@$(call require_inputs,$(CHECK_CONFIG).crosstalk_reference_$*,$(call crosstalk_inputs,$*))
	@mkdir -p $(CROSSTALK_OUT)/reference
	$(call run_check,$(CHECK_CONFIG).crosstalk_reference_$*,$(CROSSTALK_OUT)/reference/$*.log,$(call crosstalk_run,$(CROSSTALK_OUT)/reference,$*,\
	    $(CROSSTALK_PARASITICS)/$(call crosstalk_corner,$*).spef,CROSSTALK_REFERENCE=1 CROSSTALK_TOLERANCE_PS=$(CROSSTALK_TOLERANCE_PS)))

# The bad input is the tile's SPEF with every coupling capacitor three times
# as large (tests/cases/heavy_coupling.py), timed with the factors at 1, where
# the signed-off SPEF passes.
CROSSTALK_FAULTS = $(FAULTS_OUT)/crosstalk

.PHONY: crosstalk_faults
check_faults: check_faults_crosstalk
check_faults_crosstalk:
	$(MAKE) crosstalk_faults LEVEL=twe_tile

crosstalk_faults: CROSSTALK_LATE_FACTOR = 1
crosstalk_faults: CROSSTALK_EARLY_FACTOR = 1
crosstalk_faults:
	@$(call require_inputs,fault.$(CHECK_CONFIG).crosstalk_setup_func_SS,$(call crosstalk_inputs,setup_func_SS))
	@mkdir -p $(CROSSTALK_FAULTS)
	@$(CHECK_PYTHON) tests/cases/heavy_coupling.py $(CROSSTALK_PARASITICS)/SS.spef $(CROSSTALK_FAULTS)/SS.spef 3 \
	    > $(CROSSTALK_FAULTS)/plant.log
	$(call expect_failure,$(CHECK_CONFIG).crosstalk_setup_func_SS,$(CROSSTALK_FAULTS)/setup_func_SS.log,\
	    $(call crosstalk_run,$(CROSSTALK_FAULTS),setup_func_SS,$(CROSSTALK_FAULTS)/SS.spef))
