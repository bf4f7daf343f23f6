# ECO 1
# The frozen RTL and testbench stay in rtl/ and tb/. ECO 1 applies its
# patches to a copy of both under build/, synthesizes the copy with the
# frozen settings and edits the release 1.2 cluster's routed database.
ECO1 := build/twe_cluster_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(CLUSTER_RTL))
ECO1_CONFIG := signoff/twe_cluster_eco1.toml
ECO1_SIGNOFF := build/signoff/twe_cluster_eco1
ECO1_HANDOFF := build/handoff/twe_cluster_eco1

# In the ECO's folder no stage of the flow runs: its layout comes from the
# ECO script alone.
ifeq ($(BUILD),$(ECO1))
STAGES_twe_cluster :=
endif
.PHONY: eco eco_sources eco_synth eco_bench eco_diff eco_layout eco_frozen eco_frozen_check eco_signoff eco_image eco_picture

# PATCHED COPY
# The copy is made again only when the frozen sources or a patch change in
# content.
$(ECO1_SRC).hash: FORCE
	@mkdir -p $(ECO1)
	$(call write_stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv)) $(ECO1_PATCHES),)

$(ECO1_SRC)/done: $(ECO1_SRC).hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

eco_sources: $(ECO1_SRC)/done

# SYNTHESIS OF THE PATCHED RTL
# The frozen synthesis recipe, settings and constraints, on the patched copy.
eco_synth: $(ECO1_SRC)/done
	$(MAKE) synth LEVEL=twe_cluster BUILD=$(ECO1) RTL_twe_cluster='$(ECO1_RTL)'

# BENCH ON THE PATCHED COPY
eco_bench: $(ECO1_SRC)/done
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO1_SIGNOFF).bench

# DIFFERENCE
# The cells and nets that the synthesis of the patched RTL changes against
# the release 1.2 cluster's routed netlist, proved by the solver, before any
# is implemented.
ECO1_BASE := build/twe_cluster
ECO1_DIFF_LIBS = $(SS_LIBS) $(foreach macro,$(MACROS_twe_cluster),$(LIB_DIR)/$(macro).lib) build/twe_tile/twe_tile_ss.lib

$(ECO1)/patch.hash: FORCE
	@mkdir -p $(ECO1)/reports
	$(call write_stamp,$(ECO1)/synth.v $(ECO1_BASE)/final.v eco/eco1/diff.py build/twe_tile/twe_tile_ss.lib,$(ECO1_DIFF_LIBS))

$(ECO1)/patch.txt: $(ECO1)/patch.hash
	python3 -B eco/eco1/diff.py --old $(ECO1_BASE)/final.v --new $(ECO1)/synth.v --lib $(ECO1_DIFF_LIBS) \
	    --clock $(CLOCKS_twe_cluster) --skip-port 'scan_out*' --patch $@.new --report $(ECO1)/reports/diff.rpt
	mv $@.new $@

eco_diff:
	$(MAKE) eco_synth
	$(MAKE) $(ECO1)/patch.txt LEVEL=twe_cluster

# IMPLEMENTATION
# The patch goes into the release 1.2 cluster's routed database.
include tools/eco.mk

$(ECO1)/final.hash: FORCE
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	$(call write_stamp,$(ECO1)/patch.txt $(ECO1_BASE)/final.odb eco/eco1/eco.tcl $(STAGE_COMMON) flow/extract.tcl flow/routed.tcl $(ECO_SCALE),$(call stage_settings,final))

$(ECO1)/final.odb: $(ECO1)/final.hash
	$(call run_eco_script,eco/eco1/eco.tcl,eco1,ECO_START=$(ECO1_BASE)/final.odb ECO_PATCH=$(ECO1)/patch.txt)
	cp $(ECO1_BASE)/bumps.csv $(ECO1)/bumps.csv

eco_layout:
	$(MAKE) $(ECO1)/final.odb LEVEL=twe_cluster BUILD=$(ECO1)

# FROZEN TABLE
# The [frozen] table of ECO 1's configuration names the cells that the patch
# removes. eco_frozen writes it from the patch, and make eco refuses a
# committed table that differs.
eco_frozen:
	python3 -B eco/eco1/frozen_toml.py $(ECO1)/patch.txt signoff/twe_cluster_eco1.frozen.toml

eco_frozen_check:
	python3 -B eco/eco1/frozen_toml.py $(ECO1)/patch.txt $(ECO1)/frozen.toml
	cmp -s $(ECO1)/frozen.toml signoff/twe_cluster_eco1.frozen.toml \
	    || { echo "signoff/twe_cluster_eco1.frozen.toml differs from the patch's: run make eco_frozen"; exit 1; }

# WHOLE ECO
# The release 1.2 tile and cluster are rebuilt first (or found up to date),
# then the patch, the layout, the GDS and the views of ECO 1.
eco:
	$(MAKE) gds views LEVEL=twe_tile
	$(MAKE) final LEVEL=twe_cluster
	$(MAKE) eco_diff
	$(MAKE) eco_frozen_check
	$(MAKE) eco_layout
	$(MAKE) gds views LEVEL=twe_cluster BUILD=$(ECO1)

eco_signoff:
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF)

# HAND-OFF AND OWN CHECKS
# ECO 1's cluster gets the base cluster's hand-off and own checks, run on
# its own layout, sign-off run, hand-off folder and patched sources, and on
# the release 1.2 tile's. The layout is taken as it stands (-o), because only
# make eco may remake it and the sign-off run judged this one.
ECO1_FOLDERS = LEVEL=twe_cluster BUILD=$(ECO1) SIGNOFF_CONFIG=$(ECO1_CONFIG) SIGNOFF_DIR=$(ECO1_SIGNOFF) \
    HANDOFF=$(ECO1_HANDOFF) CLUSTER_BUILD=$(ECO1) CLUSTER_SIGNOFF=$(ECO1_SIGNOFF) CLUSTER_HANDOFF=$(ECO1_HANDOFF) \
    CLUSTER_RTL_DIR=$(ECO1_SRC)/rtl CLUSTER_TB_DIR=$(ECO1_SRC)/tb CLUSTER_DESIGN=eco/eco1/design.json \
    CLUSTER_CONFIG=$(ECO1_CONFIG)
ECO1_KEEP = -o $(ECO1)/final.odb
ECO1_CHECKS := eco_checks eco_floorplan eco_handoff_checks eco_crosstalk eco_flat eco_xcheck
.PHONY: eco_handoff eco_own_checks $(ECO1_CHECKS)

eco_handoff:
	$(MAKE) $(ECO1_KEEP) handoff $(ECO1_FOLDERS)

eco_own_checks:
	$(MAKE) -k $(ECO1_CHECKS)

eco_checks: $(ECO1_SRC)/done
	$(MAKE) $(ECO1_KEEP) checks $(ECO1_FOLDERS) SCAN_FROM=handoff

# The ECO starts from the release 1.2 routed database and has no placed
# layout of its own, so only the routed layout is judged.
eco_floorplan:
	$(MAKE) $(ECO1_KEEP) check_floorplan FLOORPLAN_STAGE=final $(ECO1_FOLDERS) SCAN_FROM=handoff

eco_handoff_checks:
	$(MAKE) $(ECO1_KEEP) check_handoff $(ECO1_FOLDERS)

eco_crosstalk:
	$(MAKE) $(ECO1_KEEP) -k check_crosstalk $(ECO1_FOLDERS)

eco_flat:
	$(SIGNOFF_QUEUE) $(MAKE) $(ECO1_KEEP) check_flat $(ECO1_FOLDERS)

eco_xcheck: $(ECO1_SRC)/done
	XCHECK_CONFIG=$(basename $(notdir $(ECO1_CONFIG))) XCHECK_SRC=$(ECO1_SRC) XCHECK_OUT=$(ECO1)/xcheck tests/xcheck

# PICTURE
# The area of the change, with the ECO's cells highlighted.
eco_image:
	$(MAKE) eco_picture LEVEL=twe_cluster

eco_picture:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO1)/final.def IMAGE_FILE=doc/images/twe_cluster_eco1_change.png \
	IMAGE_CELLS='eco1_*' openroad -no_init -no_splash -exit eco/eco1/image.tcl > $(ECO1)/logs/image.log 2>&1 \
	    || { tail $(ECO1)/logs/image.log; exit 1; }
	@grep 'cells in the box' $(ECO1)/logs/image.log
