LEVEL ?= twe_tile

# GRADES
# GRADE=900 builds the 900 MHz grade of the released function in folders,
# configurations and hand-off folders of its own (LEVEL_900), from the same
# floorplan; the 850 MHz grade keeps its names. The grade's clock periods and
# interface budgets are set in constraints/grade_GRADE.sdc, which is read
# ahead of each level's SDC, and its cluster places the grade's tile.
GRADE ?= 850
GRADES := 850 900
GRADE_SUFFIX := $(if $(filter 850,$(GRADE)),,_$(GRADE))
GRADE_SDC := constraints/grade_$(GRADE).sdc
BUILD := build/$(LEVEL)$(GRADE_SUFFIX)
TILE_BUILD := build/twe_tile$(GRADE_SUFFIX)
TILE_SIGNOFF := build/signoff/twe_tile$(GRADE_SUFFIX)
TILE_HANDOFF := build/handoff/twe_tile$(GRADE_SUFFIX)
THREADS := 4
SHELL := /bin/bash
comma := ,
.SHELLFLAGS := -eo pipefail -c

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS := RVT LVT SLVT
VT_TAGS := R L SL
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
corner_libs = $(foreach vt,$(VT_FLAVORS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(call corner_libs,SS)
TT_LIBS := $(call corner_libs,TT)
FF_LIBS := $(call corner_libs,FF)
GDS_CELLS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# CELL EXCLUSIONS
# The smallest drive strengths crowd the pins, as the platform notes. DFFHQx4
# has no scan twin, and scan flops come only from the scan swap. Clock gates
# stay usable, since the RTL's wrappers instantiate them and synthesis infers
# none of its own.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE_COMMON) SDF*
# The DC clock gates ask 110 to 170 ps of enable setup at SS, against 40 to
# 60 ps for the others, which the root gate's enable path can't spare.
LAYOUT_DONT_USE := $(DONT_USE_COMMON) ICG*DC*

# SYNTHESIS
SYNTH_AIM := 0.85

# LEVELS
RTL_twe_tile = rtl/twe_pkg.sv rtl/twe_clock_gate.sv rtl/twe_gated_register.sv $(sort $(wildcard rtl/twe_tile*.sv))
BLACKBOX_twe_tile :=
MACROS_twe_tile :=

# The cluster reads the tile as a black box, from its abstract, timing views
# and chain table, so the tile's RTL stays out. Every cluster stage depends on
# those views.
# The 900 MHz grade implements release 1.3's function, so its cluster reads
# ECO 1's patched copy of the RTL (see eco/eco1/eco.mk).
CLUSTER_RTL = rtl/twe_pkg.sv $(filter-out rtl/twe_pkg.sv rtl/twe_tile%,$(sort $(wildcard rtl/*.sv)))
RTL_twe_cluster = $(if $(GRADE_SUFFIX),$(ECO1_RTL),$(CLUSTER_RTL))
VIEWS_twe_cluster = $(TILE_BUILD)/twe_tile.lef $(foreach corner,ss tt ff,$(TILE_BUILD)/twe_tile_$(corner).lib) $(TILE_BUILD)/twe_tile.chains
GDS_BLOCKS_twe_cluster = $(TILE_BUILD)/final.gds
SOURCES_twe_cluster = $(if $(GRADE_SUFFIX),$(ECO1_SRC)/done)
BLACKBOX_twe_cluster := twe_tile
MACROS_twe_cluster := fakeram_256x64 fakeram_256x128

CLOCKS_twe_tile := clk
CLOCKS_twe_cluster := clk host_clk

RTL = $(RTL_$(LEVEL))
MACRO_LIBS = $(foreach macro,$(MACROS_$(LEVEL)),$(LIB_DIR)/$(macro).lib) \
    $(foreach block,$(BLACKBOX_$(LEVEL)),$(wildcard $(TILE_BUILD)/$(block)_ss.lib))
MACRO_LEFS = $(foreach macro,$(MACROS_$(LEVEL)),$(PLATFORM_DIR)/lef/$(macro).lef) \
    $(foreach block,$(BLACKBOX_$(LEVEL)),$(TILE_BUILD)/$(block).lef)
SDC_FUNC = constraints/$(LEVEL)_func.sdc
SDC_FILES = $(GRADE_SDC) $(SDC_FUNC)

# STAGES
# The tile stitches its chains after global placement and goes on to the
# routed layout. Stages from the clock tree on are timed at SS and FF, and
# run at more threads.
STAGES_twe_tile := floorplan scan grid global chains repair placed cts groute droute eco final
STAGES_twe_cluster := floorplan scan grid global chains repair placed cts groute droute eco final
STAGES = $(STAGES_$(LEVEL))
TREE_STAGES := groute droute eco final
CORNER_STAGES := cts $(TREE_STAGES)
ROUTE_THREADS := 8
LAYOUT_CPUS ?=

previous := synth.v
define link_stage
INPUT_$(1) := $$(BUILD)/$$(previous)
previous := $(1).odb
endef
$(foreach stage,$(STAGES),$(eval $(call link_stage,$(stage))))

STAGE_SCRIPT = $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl) flow/$(1).tcl)
STAGE_COMMON = tools/tools.mk flow/stage.tcl flow/lib.tcl flow/$(LEVEL)/setup.tcl $(wildcard flow/$(LEVEL)/grade_$(GRADE).tcl) $(wildcard flow/$(LEVEL)/lib.tcl) $(wildcard $(SDC_FILES)) $(wildcard tools/hooks/*.tcl) $(wildcard tools/hooks/$(LEVEL)/*.tcl) $(VIEWS_$(LEVEL))
stage_threads = $(if $(filter $(1),$(CORNER_STAGES)),$(ROUTE_THREADS),$(THREADS))
stage_corners = $(if $(filter $(1),$(CORNER_STAGES)),ss ff,ss)
stage_settings = $(LAYOUT_SETTINGS) $(if $(filter $(1),$(CORNER_STAGES)),$(FF_LIBS) $(ROUTE_THREADS))

export FLOW_LEVEL := $(LEVEL)
export FLOW_BUILD := $(BUILD)
export FLOW_PLATFORM := $(PLATFORM_DIR)
export FLOW_TECH_LEF := $(TECH_LEF)
export FLOW_CELL_LEFS := $(CELL_LEFS)
export FLOW_LIBS := $(SS_LIBS)
export FLOW_LIBS_SS := $(SS_LIBS)
export FLOW_LIBS_TT := $(TT_LIBS)
export FLOW_LIBS_FF := $(FF_LIBS)
export FLOW_DONT_USE := $(LAYOUT_DONT_USE)
export FLOW_MACROS := $(MACROS_$(LEVEL))
export FLOW_HARDENED := $(BLACKBOX_$(LEVEL))
export FLOW_MACRO_LEFS = $(MACRO_LEFS)
export FLOW_SDC = $(SDC_FILES)
export FLOW_GRADE := $(GRADE)
export FLOW_TILE_BUILD := $(TILE_BUILD)
export FLOW_GRADE_SUFFIX := $(GRADE_SUFFIX)
LAYOUT_SETTINGS = $(FLOW_PLATFORM) $(FLOW_CELL_LEFS) $(FLOW_LIBS) $(FLOW_DONT_USE) $(FLOW_MACROS) $(FLOW_HARDENED) $(THREADS)

include tools/tools.mk
include scripts/checks.mk
include eco/eco1/eco.mk

.PHONY: signoff handoff ci_flow ci_bench_twe_tile ci_bench_twe_cluster ci_bench_eco synth $(STAGES) place route gds views equiv early signoff_level tools_present quick_signoff check_floorplan check_floorplan_faults image image_routed ci clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
$(foreach stage,$(STAGES),$(eval $(stage): $(BUILD)/$(stage).odb))
place: placed
route: droute

$(BUILD)/logs $(BUILD)/reports:
	mkdir -p $@

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# runs again only when what it reads has changed, whatever the file dates say.
# The stamp is written under a name of the shell's own and moved in place,
# because makes that run side by side check the same stamps.
define write_stamp
	@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)' | sha256sum; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(BUILD)/synth.hash: $(SOURCES_$(LEVEL)) FORCE | $(BUILD)/logs $(BUILD)/reports
	$(call write_stamp,$(RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(VIEWS_$(LEVEL)),$(SS_LIBS) $(MACRO_LIBS) $(CELL_LEFS) $(SYNTH_DONT_USE) $(SYNTH_AIM) $(BLACKBOX_$(LEVEL)) $(THREADS))

$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(call run_synth)

# Routed stages read their parasitics from an extraction as sign-off's
# (flow/extract.tcl). The eco stage also reads its list of swaps (see ECO
# below) and scales the parasitics for the crosstalk bound.
ECO_MARGIN := 5
ECO_SCALE := scripts/checks/scale_coupling.py
ECO_LIBS = $(SS_LIBS) $(MACRO_LIBS)
ECO_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
STAGE_EXTRA_droute = flow/extract.tcl flow/routed.tcl
STAGE_EXTRA_eco = flow/extract.tcl flow/routed.tcl $(BUILD)/eco_swaps.txt $(ECO_SCALE)
STAGE_EXTRA_final = flow/extract.tcl flow/routed.tcl
export FLOW_ECO_SWAPS = $(BUILD)/eco_swaps.txt
export FLOW_ECO_SCALE = $(ECO_SCALE)
export FLOW_PYTHON = $(PYTHON_EXE)

define stage_rules
$(BUILD)/$(1).hash: $(INPUT_$(1)) $(STAGE_EXTRA_$(1)) FORCE | $(BUILD)/logs $(BUILD)/reports
	$$(call write_stamp,$(INPUT_$(1)) $(STAGE_EXTRA_$(1)) $(STAGE_COMMON) $(call STAGE_SCRIPT,$(1)),$(call stage_settings,$(1)))

$(BUILD)/$(1).odb: $(BUILD)/$(1).hash
	$$(call run_stage,$(1),$(INPUT_$(1)))
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

# ECO
# Cells on paths that miss setup under the crosstalk bound move to a faster
# threshold voltage (flow/eco_swaps.tcl), found by the open timer on the
# routed layout's parasitics. The eco stage applies the list to the routed
# database, then repairs hold where an endpoint misses it under the bound.

$(BUILD)/eco_swaps.hash: $(BUILD)/droute.odb FORCE
	$(call write_stamp,$(BUILD)/droute.odb $(BUILD)/droute.def $(BUILD)/droute.spef flow/eco_swaps.tcl $(ECO_SCALE) $(SDC_FILES) $(ECO_LEFS),$(ECO_LIBS) $(ECO_MARGIN) $(ROUTE_THREADS))

$(BUILD)/eco_swaps.txt: $(BUILD)/eco_swaps.hash
	@echo "eco swaps"; ECO_OUT=$(BUILD)/eco ECO_MARGIN=$(ECO_MARGIN) ECO_LEFS='$(ECO_LEFS)' ECO_LIBS='$(ECO_LIBS)' \
	ECO_DEF=$(BUILD)/droute.def ECO_SPEF=$(BUILD)/droute.spef ECO_SDC='$(SDC_FILES)' \
	ECO_PYTHON=$(PYTHON_EXE) ECO_SCALE=$(ECO_SCALE) \
	openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco_swaps.tcl > $(BUILD)/logs/eco_swaps.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/eco_swaps.log; exit 1; }
	cp $(BUILD)/eco/swaps.txt $@
	@grep '^before\|^round\|^after' $(BUILD)/logs/eco_swaps.log

# GDS
# KLayout streams the final DEF with the platform's layer map and puts the
# library's cell layouts in place of their LEF views.
GDS_SCRIPT = $(firstword $(wildcard flow/$(LEVEL)/gds.py) flow/gds.py)

$(BUILD)/final.gds: $(BUILD)/final.odb $(GDS_SCRIPT) $(GDS_BLOCKS_$(LEVEL))
	klayout -b -r $(GDS_SCRIPT) -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -rd lyt=$(LAYER_MAP) \
	    -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' -rd cells='$(GDS_CELLS)' -rd blocks='$(GDS_BLOCKS_$(LEVEL))' > $(BUILD)/logs/gds.log 2>&1 \
	    || { tail $(BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/gds.log

gds: $(BUILD)/final.gds

# VIEWS
# The abstract and the timing models of a hardened level, for the level above.
VIEW_CORNERS := ss tt ff
VIEWS = $(BUILD)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL)_$(corner).lib)

$(BUILD)/$(LEVEL)_%.lib: $(BUILD)/final.odb flow/views.tcl flow/lib.tcl $(SDC_FILES) $(wildcard flow/$(LEVEL)/grade_$(GRADE).tcl)
	$(call run_views,$*)

$(BUILD)/$(LEVEL).lef: $(BUILD)/$(LEVEL)_ss.lib

views: $(VIEWS)

# The tile's netlist is proved once its chains are stitched, and any later
# stage's with EQ_STAGE=NAME.
EQ_STAGE ?= $(if $(filter chains,$(STAGES)),chains,global)

equiv: $(BUILD)/$(EQ_STAGE).odb
	$(call run_equivalence)

# SIGN-OFF
# A level that is not placed yet is judged early on its synthesized netlist.
SIGNOFF_CONFIG ?= signoff/$(LEVEL)$(GRADE_SUFFIX).toml
SIGNOFF_DIR ?= build/signoff/$(LEVEL)$(GRADE_SUFFIX)
EARLY_twe_tile = placed
EARLY_twe_cluster = synth
EARLY_INPUT = $(if $(filter synth,$(EARLY_$(LEVEL))),$(BUILD)/synth.v,$(BUILD)/$(EARLY_$(LEVEL)).def)

early: $(EARLY_$(LEVEL))
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# A whole run on the routed level, which takes 15 to 30 minutes. RELEASE=1
# holds it to the release bars, with nothing open.
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release)

signoff_level: $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)

quick_signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR).quick

# FLOORPLAN CHECK
# The check reads the placed layout by default, and FLOORPLAN_STAGE=final the
# routed one. The cluster's chains are traced through the tile's chain
# definitions, which are taken as the scan shift takes them (SCAN_FROM).
FLOORPLAN_STAGE ?= placed
FLOORPLAN_LOG = $(BUILD)/reports/check_floorplan.$(FLOORPLAN_STAGE).log
BLOCK_SCANDEFS = $(foreach block,$(BLACKBOX_$(LEVEL)),$(call scandef_$(SCAN_FROM),$(block)))
CHECK_RUN = CHECK_LEVEL=$(LEVEL) CHECK_CONFIG=$(CHECK_CONFIG) CHECK_BLOCK_SCANDEF='$(BLOCK_SCANDEFS)' openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
FAULTS = $(BUILD)/floorplan_faults

check_floorplan: $(BUILD)/$(FLOORPLAN_STAGE).odb
	CHECK_DEF=$(BUILD)/$(FLOORPLAN_STAGE).def CHECK_SETTINGS=flow/$(LEVEL)/setup.tcl \
	    $(CHECK_RUN) > $(FLOORPLAN_LOG) 2>&1 \
	    || { grep -v '^\[INFO' $(FLOORPLAN_LOG); exit 1; }
	@grep -v '^\[INFO' $(FLOORPLAN_LOG)

# The check must reject a layout with planted faults, each for its own rule.
# At the tile, the test script writes copies of the placed DEF and of the
# settings, and the first scan input found in the DEF copy is then cut from
# its net, which breaks a chain. At the cluster, the test script plants its
# faults in the loaded design, in the check's own session.
PLANTED_FAULTS_twe_tile := pins.edge pins.clock scan.chains settings.top_layer settings.utilization
PLANTED_FAULTS_twe_cluster := scan.chains pins.edge pins.clock utilization outline layers
PLANTED_FAULTS = $(PLANTED_FAULTS_$(LEVEL))
plant_floorplan_twe_tile = tclsh tests/cases/floorplan_faults.tcl $(BUILD)/placed.def flow/$(LEVEL)/setup.tcl $(FAULTS) \
    && sed -i '0,/ ( [^ ()]* SI )/s/ ( [^ ()]* SI )//' $(FAULTS)/placed.def
plant_floorplan_twe_cluster = mkdir -p $(FAULTS)
fault_inputs_twe_tile = CHECK_DEF=$(FAULTS)/placed.def CHECK_SETTINGS=$(FAULTS)/setup.tcl
fault_inputs_twe_cluster = CHECK_DEF=$(BUILD)/placed.def CHECK_SETTINGS=flow/$(LEVEL)/setup.tcl \
    CHECK_PLANT=tests/cases/floorplan_faults.tcl

check_floorplan_faults: $(BUILD)/placed.odb
	$(plant_floorplan_$(LEVEL))
	if $(fault_inputs_$(LEVEL)) $(CHECK_RUN) > $(FAULTS)/check.log 2>&1; then \
	    echo "floorplan check of $(CHECK_CONFIG) passed a layout with planted faults"; exit 1; fi
	@grep '^planted\|^FAIL' $(FAULTS)/check.log
	for rule in $(PLANTED_FAULTS); do \
	    grep -q "^FAIL $$rule:" $(FAULTS)/check.log || { echo "planted fault $$rule not found"; exit 1; }; \
	done
	@echo "floorplan check of $(CHECK_CONFIG) rejects the planted faults: $(PLANTED_FAULTS)"

# PATH CLASSES
# The worst setup path of each class at SS on one stage's layout (PATHS_STAGE),
# with the flow's wire estimate before routing and the stage's extraction after.
PATHS_STAGE ?= placed
PATHS_SPEF = $(wildcard $(BUILD)/$(PATHS_STAGE).spef)
.PHONY: paths

paths: $(BUILD)/$(PATHS_STAGE).odb
	PATHS_DEF=$(BUILD)/$(PATHS_STAGE).def PATHS_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	    PATHS_LIBS='$(SS_LIBS) $(MACRO_LIBS)' PATHS_SDC='$(SDC_FILES)' PATHS_SPEF='$(PATHS_SPEF)' \
	    PATHS_TREE=$(if $(filter $(PATHS_STAGE),floorplan scan grid global chains repair placed),0,1) PATHS_PLATFORM=$(PLATFORM_DIR) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/path_classes.tcl > $(BUILD)/reports/paths.$(PATHS_STAGE).log 2>&1 \
	    || { tail -20 $(BUILD)/reports/paths.$(PATHS_STAGE).log; exit 1; }
	@grep -m 6 ' ps  \| no path' $(BUILD)/reports/paths.$(PATHS_STAGE).log

# PICTURE
image: $(BUILD)/placed.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/placed.def IMAGE_FILE=doc/images/$(LEVEL)$(GRADE_SUFFIX)_placed.png \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1 \
	    || { tail $(BUILD)/logs/image.log; exit 1; }

image_routed: $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/final.def IMAGE_FILE=doc/images/$(LEVEL)$(GRADE_SUFFIX)_routed.png \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/logs/image_routed.log 2>&1 \
	    || { tail $(BUILD)/logs/image_routed.log; exit 1; }


# CLOCK COUPLING BY TREE LEVEL
# Coupling of every clock tree level, from the final layout and the SPEF of
# the level's last whole sign-off run. The bad input is a copy of that SPEF
# that names a net of another layout, which the report must refuse.
COUPLING_OUT = $(BUILD)/reports/clock_coupling
COUPLING_SPEF = $(SIGNOFF_DIR)/parasitics/SS.spef
COUPLING_INPUTS = COUPLING_DEF=$(BUILD)/final.def COUPLING_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
    COUPLING_LIBS='$(SS_LIBS) $(MACRO_LIBS)' COUPLING_PORTS='$(CLOCKS_$(LEVEL))'
.PHONY: clock_coupling clock_coupling_faults

clock_coupling:
	@mkdir -p $(COUPLING_OUT)
	$(COUPLING_INPUTS) COUPLING_SPEF=$(COUPLING_SPEF) COUPLING_TABLE=$(COUPLING_OUT)/levels.tsv \
	    openroad -no_init -no_splash -exit -threads 1 scripts/clock_coupling.tcl > $(COUPLING_OUT)/report.log 2>&1 \
	    || { tail -5 $(COUPLING_OUT)/report.log; exit 1; }
	@grep -v '^\[' $(COUPLING_OUT)/report.log

clock_coupling_faults:
	$(COUPLING_INPUTS) tests/cases/clock_coupling_foreign.sh $(COUPLING_SPEF) $(COUPLING_OUT)/foreign

# CLOCK DETOURS
# Clock nets whose routed wire runs far beyond the box of their pins, worst
# first, from the final layout. The bad input is the tree stage's layout,
# whose clock nets have no wire yet, which the report must refuse.
DETOUR_RUN = DETOUR_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
    openroad -no_init -no_splash -exit -threads 1 scripts/clock_detours.tcl
.PHONY: clock_detours clock_detours_faults

clock_detours:
	@mkdir -p $(BUILD)/reports
	DETOUR_DEF=$(BUILD)/final.def $(DETOUR_RUN) > $(BUILD)/reports/clock_detours.log 2>&1 \
	    || { tail -3 $(BUILD)/reports/clock_detours.log; exit 1; }
	@grep -v '^\[' $(BUILD)/reports/clock_detours.log

clock_detours_faults:
	@mkdir -p $(BUILD)/reports
	if DETOUR_DEF=$(BUILD)/cts.def $(DETOUR_RUN) > $(BUILD)/reports/clock_detours_fault.log 2>&1; then \
	    echo "clock detours passed a layout without clock wires"; exit 1; fi
	@grep '^clock detours: FAIL' $(BUILD)/reports/clock_detours_fault.log

# IR DROP MAPS
# Static drop of one level's sign-off run on VDD and VSS, drawn over the
# outline into doc/images. IR_NAME names the run in the captions and the file
# names. Matplotlib comes from a virtual environment under build/.
IR_RUN ?= $(SIGNOFF_DIR)
IR_NAME ?=
IR_BUMPS ?= $(wildcard $(BUILD)/bumps.csv)
IR_VENV ?= build/venv
IR_PYTHON = $(IR_VENV)/bin/python
.PHONY: ir_maps

$(IR_PYTHON):
	python3 -m venv $(IR_VENV)
	$(IR_VENV)/bin/pip install --quiet matplotlib==3.11.2

ir_maps: | $(IR_PYTHON)
	@test -n "$(IR_NAME)" || { echo "ir_maps needs IR_NAME, the name of the run in $(IR_RUN)"; exit 1; }
	OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 $(IR_PYTHON) -B scripts/ir_maps.py $(IR_RUN) --name $(IR_NAME) \
	    $(if $(strip $(MACRO_LEFS)),--lef $(MACRO_LEFS)) $(if $(BLACKBOX_$(LEVEL)),--tile $(BLACKBOX_$(LEVEL))) \
	    $(if $(MACROS_$(LEVEL)),--sram $(MACROS_$(LEVEL))) $(if $(IR_BUMPS),--bumps $(IR_BUMPS))

# HAND-OFF NOTES
# The tables of the integration notes and the plan are written into
# doc/generated from one whole run: both sign-off runs, the own checks and
# the drop maps of both levels. The maps carry the run's name with hyphens
# for spaces, so draw them first with notes_maps. With GRADE=900 the tables,
# the maps and the fault cases' work folder carry the grade's suffix, so the
# 850 MHz ones are kept.
NOTES_RUN ?=
NOTES_BUILD ?= build
NOTES_TILE ?= twe_tile$(GRADE_SUFFIX)
NOTES_CLUSTER ?= twe_cluster$(GRADE_SUFFIX)
NOTES_FAULTS = build/notes_faults$(GRADE_SUFFIX)
NOTES_FOLDERS = --grade $(GRADE) --tile-folder $(NOTES_TILE) --cluster-folder $(NOTES_CLUSTER)
space := $(eval) $(eval)
NOTES_IMAGE_NAME = $(subst $(space),-,$(strip $(NOTES_RUN)))$(GRADE_SUFFIX)
.PHONY: notes notes_maps check_faults_notes

notes:
	@test -n "$(strip $(NOTES_RUN))" || { echo "notes needs NOTES_RUN, the name of the run in $(NOTES_BUILD)"; exit 1; }
	python3 -B scripts/notes_tables.py --run '$(NOTES_RUN)' --build $(NOTES_BUILD) $(NOTES_FOLDERS)

notes_maps:
	@test -n "$(strip $(NOTES_RUN))" || { echo "notes_maps needs NOTES_RUN"; exit 1; }
	$(MAKE) ir_maps LEVEL=twe_tile GRADE=$(GRADE) IR_NAME=$(NOTES_IMAGE_NAME) IR_RUN=$(NOTES_BUILD)/signoff/$(NOTES_TILE)
	$(MAKE) ir_maps LEVEL=twe_cluster GRADE=$(GRADE) IR_NAME=$(NOTES_IMAGE_NAME) IR_RUN=$(NOTES_BUILD)/signoff/$(NOTES_CLUSTER) \
	    IR_BUMPS=$(NOTES_BUILD)/$(NOTES_CLUSTER)/bumps.csv

# The generator must refuse a build with one report changed, for each case
# of tests/cases/notes_faults.py. It needs a whole run, so it is not in CI.
check_faults_notes:
	python3 -B tests/cases/notes_faults.py $(NOTES_BUILD) $(NOTES_FAULTS) $(NOTES_FOLDERS)

# WHOLE SIGN-OFF AND HAND-OFF
# Five designs from a clean checkout to GDS, each with its whole sign-off
# run: the tile and the release 1.2 cluster, ECO 1 on that cluster, and the
# 900 MHz grade's tile and cluster. Then the hand-off of the four that are
# handed off (both tiles, ECO 1's cluster and the grade's cluster) and the
# project's own checks on them. The two grades build side by side, each
# cluster after its tile's views and sign-off run. A cluster's sign-off run
# and its flat timing each take much of the memory, so they queue on one
# lock file and run one at a time. Everything keeps going past a miss and
# the make fails at the end.
SIGNOFF_QUEUE = flock build/cluster.queue
SIGNOFF_JOBS := 4
SIGNOFF_STEPS := tile_layout tile_signoff tile_handoff cluster_layout cluster_signoff
SIGNOFF_DESIGNS := $(foreach grade,$(GRADES),$(addsuffix _$(grade),$(SIGNOFF_STEPS))) \
    eco_layout_850 eco_signoff_850 eco_handoff_850 cluster_handoff_900
.PHONY: signoff $(addprefix signoff_,$(SIGNOFF_DESIGNS))

signoff: | build
	$(MAKE) eco_sources
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff_tile_handoff_850 signoff_eco_handoff_850 signoff_tile_handoff_900 \
	    signoff_cluster_handoff_900 signoff_cluster_signoff_850

$(foreach grade,$(GRADES),signoff_tile_layout_$(grade)): signoff_tile_layout_%:
	$(MAKE) gds views LEVEL=twe_tile GRADE=$*

$(foreach grade,$(GRADES),signoff_tile_signoff_$(grade)): signoff_tile_signoff_%: signoff_tile_layout_%
	$(MAKE) signoff_level LEVEL=twe_tile GRADE=$*

$(foreach grade,$(GRADES),signoff_tile_handoff_$(grade)): signoff_tile_handoff_%: signoff_tile_signoff_%
	$(MAKE) handoff LEVEL=twe_tile GRADE=$*
	$(MAKE) -k tile_own_checks GRADE=$*

# The grade's tile abstract is compared with the 850 MHz tile's hand-off.
signoff_tile_handoff_900: signoff_tile_handoff_850

$(foreach grade,$(GRADES),signoff_cluster_layout_$(grade)): signoff_cluster_layout_%: signoff_tile_layout_%
	$(MAKE) gds LEVEL=twe_cluster GRADE=$*

$(foreach grade,$(GRADES),signoff_cluster_signoff_$(grade)): signoff_cluster_signoff_%: signoff_cluster_layout_% \
    signoff_tile_signoff_%
	$(SIGNOFF_QUEUE) $(MAKE) signoff_level LEVEL=twe_cluster GRADE=$*

signoff_cluster_handoff_900: signoff_cluster_signoff_900 signoff_tile_handoff_900
	$(MAKE) handoff LEVEL=twe_cluster GRADE=900
	$(MAKE) -k cluster_own_checks GRADE=900

signoff_eco_layout_850: signoff_cluster_layout_850
	$(MAKE) eco

signoff_eco_signoff_850: signoff_eco_layout_850 signoff_tile_signoff_850
	$(SIGNOFF_QUEUE) $(MAKE) eco_signoff

signoff_eco_handoff_850: signoff_eco_signoff_850 signoff_tile_handoff_850
	$(MAKE) eco_handoff
	$(MAKE) -k eco_own_checks

# A level is a make variable, so each level's checks run in a make of their
# own. They follow the hand-off, so the scan shift and the views read back
# are those of the hand-off folders. Release 1.3 hands off ECO 1's cluster,
# so the release 1.2 cluster's own checks are a target of their own, run
# after make handoff LEVEL=twe_cluster.
TILE_OWN_CHECKS := checks_twe_tile floorplan_twe_tile handoff_checks_twe_tile crosstalk_twe_tile
CLUSTER_OWN_CHECKS := checks_twe_cluster floorplan_twe_cluster handoff_checks_twe_cluster crosstalk_twe_cluster \
    flat_twe_cluster xcheck
OWN_CHECKS := $(TILE_OWN_CHECKS) eco_own_checks
.PHONY: own_checks tile_own_checks cluster_own_checks release_1.2_checks xcheck flat_twe_cluster \
    $(filter checks_% floorplan_% handoff_checks_% crosstalk_%,$(TILE_OWN_CHECKS) $(CLUSTER_OWN_CHECKS))
own_checks: $(OWN_CHECKS)
tile_own_checks: $(TILE_OWN_CHECKS)
cluster_own_checks: $(CLUSTER_OWN_CHECKS)
release_1.2_checks: $(CLUSTER_OWN_CHECKS)

flat_twe_cluster:
	$(SIGNOFF_QUEUE) $(MAKE) check_flat LEVEL=twe_cluster

checks_twe_tile checks_twe_cluster: checks_%:
	$(MAKE) checks LEVEL=$* SCAN_FROM=handoff

# The floorplan check judges the placed layout, for which its utilization
# band is set, and the routed one, which alone has the signal wires, the
# clock tree and the hold buffers, and whose chains the hand-off describes.
FLOORPLAN_STAGES := placed final
.PHONY: $(addprefix check_floorplan_,$(FLOORPLAN_STAGES))
floorplan_twe_tile floorplan_twe_cluster: floorplan_%:
	$(MAKE) -k $(addprefix check_floorplan_,$(FLOORPLAN_STAGES)) LEVEL=$* SCAN_FROM=handoff

$(addprefix check_floorplan_,$(FLOORPLAN_STAGES)): check_floorplan_%:
	$(MAKE) check_floorplan FLOORPLAN_STAGE=$*

handoff_checks_twe_tile handoff_checks_twe_cluster: handoff_checks_%:
	$(MAKE) check_handoff LEVEL=$*

crosstalk_twe_tile crosstalk_twe_cluster: crosstalk_%:
	$(MAKE) -k check_crosstalk LEVEL=$*

# The grade's cluster runs on ECO 1's patched copy of the sources.
xcheck:
	XCHECK_CONFIG=$(CHECK_CONFIG_twe_cluster) $(if $(GRADE_SUFFIX),XCHECK_SRC=$(ECO1_SRC) XCHECK_OUT=build/twe_cluster$(GRADE_SUFFIX)/xcheck) tests/xcheck

# The views handed to chip integration, from the last routed layout and the
# parasitics of the level's whole sign-off run. The platform's extraction
# rules have a single corner, so one SPEF serves SS, TT and FF.
HANDOFF ?= build/handoff/$(LEVEL)$(GRADE_SUFFIX)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(BUILD)/handoff_sdc/$(LEVEL)_$(mode).sdc)

handoff: $(BUILD)/final.gds $(VIEWS) $(HANDOFF_SDC)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/$(LEVEL).scandef $(VIEWS) $(HANDOFF)/
	cp $(HANDOFF_SDC) $(HANDOFF)/
	cmp -s $(SIGNOFF_DIR)/parasitics/SS.spef $(SIGNOFF_DIR)/parasitics/FF.spef
	cp $(SIGNOFF_DIR)/parasitics/SS.spef $(HANDOFF)/$(LEVEL).spef

# HAND-OFF SDC
# The project SDCs set their port delays through the sign-off command's
# procedure at_mean_arrival, which a chip team's timer does not have. The
# hand-off gets each mode's SDC as OpenSTA holds it after reading the final
# layout with sign-off's parasitics at SS and FF, every port delay written
# out against its reference register.
resolve_libs = $($(1)_LIBS) \
    $(foreach macro,$(MACROS_$(LEVEL)),$(LIB_DIR)/$(macro).lib) \
    $(foreach block,$(BLACKBOX_$(LEVEL)),$(TILE_BUILD)/$(block)_$(subst S,s,$(subst F,f,$(1))).lib)
RESOLVE_SPEF = $(foreach corner,SS FF,$(SIGNOFF_DIR)/parasitics/$(corner).spef)

$(BUILD)/handoff_sdc/$(LEVEL)_%.sdc: constraints/$(LEVEL)_%.sdc $(GRADE_SDC) scripts/resolve_sdc.tcl $(BUILD)/final.odb $(RESOLVE_SPEF) \
    $(VIEWS_$(LEVEL))
	@mkdir -p $(dir $@)
	RESOLVE_LEVEL=$(LEVEL) RESOLVE_SDC=$< RESOLVE_GRADE_SDC=$(GRADE_SDC) RESOLVE_OUTPUT=$@ RESOLVE_DEF=$(BUILD)/final.def \
	    RESOLVE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	    RESOLVE_LIBS_SS='$(call resolve_libs,SS)' RESOLVE_LIBS_FF='$(call resolve_libs,FF)' \
	    RESOLVE_SPEF_SS=$(SIGNOFF_DIR)/parasitics/SS.spef RESOLVE_SPEF_FF=$(SIGNOFF_DIR)/parasitics/FF.spef \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/resolve_sdc.tcl > $@.log 2>&1 \
	    || { grep -v '^\[' $@.log | tail -20; exit 1; }
	@grep '^REFERENCE\|^written' $@.log

build:
	mkdir -p build

# CONTINUOUS INTEGRATION
# The mutant runs of both levels take most of the time, so they run beside
# the flow. The cluster is synthesized against the tile's views, which the
# tile's flow makes in about two minutes.
CI_LEVELS := twe_tile twe_cluster

ci: tools_present
	$(MAKE) eco_sources
	$(MAKE) -j5 $(foreach level,$(CI_LEVELS),ci_bench_$(level)) ci_bench_eco ci_flow ci_grade

$(foreach level,$(CI_LEVELS),ci_bench_$(level)): ci_bench_%: | build
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/$*.ci \
	    > build/signoff_$*.ci.log 2>&1 || { tail -40 build/signoff_$*.ci.log; exit 1; }
	tail -8 build/signoff_$*.ci.log

# ECO 1's bench runs on the patched copy of the sources.
ci_bench_eco: | build
	signoff run signoff/twe_cluster_eco1.toml --only lock,design,bench --out build/signoff/twe_cluster_eco1.ci \
	    > build/signoff_twe_cluster_eco1.ci.log 2>&1 || { tail -40 build/signoff_twe_cluster_eco1.ci.log; exit 1; }
	tail -6 build/signoff_twe_cluster_eco1.ci.log

# The 900 MHz grade: the lock, design and bench checks of both levels'
# configurations, with the core clock at 1.111 ns, and the early sign-off of
# the tile on its synthesized netlist.
GRADE_CONFIGS := twe_tile_900 twe_cluster_900
GRADE_CI_CHECKS_twe_tile_900 := lock,design,bench
GRADE_CI_CHECKS_twe_cluster_900 := lock,design,bench
.PHONY: ci_grade $(addprefix ci_bench_,$(GRADE_CONFIGS))
ci_grade: $(addprefix ci_bench_,$(GRADE_CONFIGS))
	$(MAKE) synth LEVEL=twe_tile GRADE=900
	signoff run signoff/twe_tile_900.toml --early build/twe_tile_900/synth.v --out build/signoff/twe_tile_900.early \
	    > build/signoff_twe_tile_900.early.log 2>&1 || { tail -40 build/signoff_twe_tile_900.early.log; exit 1; }
	tail -6 build/signoff_twe_tile_900.early.log
	$(MAKE) place LEVEL=twe_tile GRADE=900
	$(MAKE) ci_tile_checks LEVEL=twe_tile GRADE=900

$(addprefix ci_bench_,$(GRADE_CONFIGS)): ci_bench_%: | build
	signoff run signoff/$*.toml --only $(GRADE_CI_CHECKS_$*) --out build/signoff/$*.ci \
	    > build/signoff_$*.ci.log 2>&1 || { tail -40 build/signoff_$*.ci.log; exit 1; }
	tail -6 build/signoff_$*.ci.log

ci_flow:
	$(MAKE) place LEVEL=twe_tile
	$(MAKE) equiv LEVEL=twe_tile
	$(MAKE) early LEVEL=twe_tile
	$(MAKE) ci_tile_checks LEVEL=twe_tile
	$(MAKE) check_faults_latency LEVEL=twe_tile
	$(MAKE) views LEVEL=twe_tile
	$(MAKE) synth LEVEL=twe_cluster
	$(MAKE) early LEVEL=twe_cluster

# The tile's own checks on its placed layout, the floorplan check among
# them, and each on its planted fault. Their lines name the tile's sign-off
# configuration, twe_tile or twe_tile_900. The grade's abstract check needs
# the hand-off of both grades and runs in make signoff only.
.PHONY: ci_tile_checks
ci_tile_checks:
	$(MAKE) check_floorplan
	$(MAKE) check_floorplan_faults
	$(MAKE) check_slvt check_instances check_scan check_utilization
	$(MAKE) check_faults_tile_layout check_faults_scan

clean:
	rm -rf $(BUILD)
