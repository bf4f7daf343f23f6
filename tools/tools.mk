# TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
SIMULATOR := poppy

# SIMULATION OF THE PROJECT'S CHECKS
# Compiles SIM_FILES with SIM_TOP as the top and exits non-zero on an error.
SIMULATE = $(SIMULATOR) sim -f $(SIM_FILES) --top $(SIM_TOP) --threads 2 $(SIM_ARGS) > $(SIM_LOG) 2>&1
SYNTH_SCRIPT := tools/synth.tcl

# SYNTHESIS
# Synthesis applies set_clock_gating_check to the whole design, not to the
# gate that the SDC names (GUESS-203). The check only matters to the timer
# after synthesis, so that message is allowed.
SYNTH_ALLOW := GUESS-203

# A hardened level has no timing view until it is routed. Until then
# synthesis guesses the times at its pins (GUESS-236) and says so in its log.
ifneq ($(strip $(foreach block,$(BLACKBOX_$(LEVEL)),$(if $(wildcard $(TILE_BUILD)/$(block)_ss.lib),,$(block)))),)
SYNTH_ALLOW := $(SYNTH_ALLOW),GUESS-236
endif

# Synthesis reads each SDC in a Tcl interpreter of its own, so the grade's
# periods and budgets reach the level's SDC in one file, written into the
# build folder from the SDC files in their order.
define run_synth
	@cat $(SDC_FILES) > $(BUILD)/synth.sdc
	@echo "synthesis"; SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(LEVEL) SYNTH_RTL='$(RTL)' \
	SYNTH_LIBS='$(SS_LIBS) $(MACRO_LIBS)' SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS='$(CELL_LEFS)' SYNTH_AIM=$(SYNTH_AIM) \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_BLACKBOX='$(BLACKBOX_$(LEVEL))' SYNTH_SDC=$(BUILD)/synth.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(BUILD)/stages SYNTH_NETLIST=$(BUILD)/synth.v \
	SYNTH_STAT=$(BUILD)/reports/synth.stat SYNTH_TIMING=$(BUILD)/reports/synth.timing \
	$(SYNTH_TOOL) --no-guess --allow $(SYNTH_ALLOW) --run-record $(BUILD)/logs/synth.run.json $(SYNTH_SCRIPT) > $(BUILD)/logs/synth.log 2>&1 \
	|| { tail -30 $(BUILD)/logs/synth.log; exit 1; }
	@tail -4 $(BUILD)/reports/synth.stat
endef

# LAYOUT
# LAYOUT_CPUS pins a run to a set of cores, as taskset takes them.
define run_stage
	@echo "stage $(1)"; FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_HOOKS=tools/hooks \
	FLOW_CORNERS='$(call stage_corners,$(1))' FLOW_TREE_BUILT=$(if $(filter $(1),$(TREE_STAGES)),1,0) \
	$(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS)) \
	$(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(call stage_threads,$(1)) --no-guess -log $(BUILD)/logs/$(1).log \
	--run-record $(BUILD)/logs/$(1).run.json flow/stage.tcl > /dev/null \
	|| { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
	@head -12 $(BUILD)/reports/$(1).rpt
endef

# VIEWS
# One session a corner, from the final database.
define run_views
	@echo "views at $(1)"; FLOW_CORNERS=$(1) FLOW_HOOKS=tools/hooks \
	$(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS)) \
	$(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(ROUTE_THREADS) --no-guess -log $(BUILD)/logs/views_$(1).log \
	--run-record $(BUILD)/logs/views_$(1).run.json flow/views.tcl > /dev/null \
	|| { tail -30 $(BUILD)/logs/views_$(1).log; exit 1; }
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. Scan outputs
# leave both sides, since only the netlist has chains behind them, and scan
# enable is held low.
EQ_NETLIST = $(BUILD)/$(EQ_STAGE).v
EQ_DIR = $(realpath $(BUILD))/eqcheck
EQ_REMOVED_PORTS := scan_out

define run_equivalence
	@echo "equivalence of $(EQ_NETLIST)"
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@$(SYNTH_TOOL) ref --top $(LEVEL) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
	    $(addprefix --blackbox ,$(BLACKBOX_$(LEVEL))) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
	    --ignore-assertions --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@tclsh tools/drop_ports.tcl $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v $(EQ_REMOVED_PORTS)
	@cp -r $(BUILD)/stages $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SS_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(CLOCKS_$(LEVEL)))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/run.log; exit 1; }
	@grep Verdict $(EQ_DIR)/run.log
endef

# TOOLS ON THE MACHINE
# The four tools come with the machine; a missing one fails CI here.
tools_present:
	@for command in gatesyn laypnr eqcheck poppy openroad signoff tclsh; do \
	    command -v $$command > /dev/null || { echo "not installed: $$command"; exit 1; }; \
	done
