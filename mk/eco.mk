# ECO SOURCES
# Release 1.1 is a functional ECO on release 1.0's layout. The frozen RTL and
# bench stay as they are, and the ECO's changes to them are patches, applied
# in this order to a copy in build/eco/src. ECO_PATCHES may name a subset, to
# run the new bench cases on the frozen RTL.
ECO_SRC = build/eco/src
ECO_RTL_PATCHES = eco/rx_abort_rtl.patch
ECO_BENCH_PATCHES = $(sort $(filter-out $(ECO_RTL_PATCHES),$(wildcard eco/*.patch)))
ECO_PATCHES ?= $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES)

.PHONY: eco-src

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done

# ECO LAYOUT
# The base is release 1.0's layout, rebuilt by the targets above from the
# frozen sources. Its final DEF must equal release 1.0's byte for byte before
# the ECO stage runs on its routed database. The stage writes the fill step of
# a flow variant of its own, from which the flow makes the final database and
# GDS; the seal ring and density fill follow as for the base.
ECO_BASE_SHA256 = bf3825d8015f1ecfad831e8a1504e0d59b56286ca86c170f3a5ed6392fa2cb9d
ECO_VARIANT = rx_abort
ECO_LAYOUT = $(BUILD)/results/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)
ECO_FINAL_DIR = $(BUILD)/$(ECO_VARIANT)
ECO_BASE_CHECK = $(BUILD)/eco_base.sha256

.PHONY: eco-base-check eco-layout eco-stage

$(ECO_BASE_CHECK): $(DEF_DIR)/final.def
	sha256sum $< | cut -d' ' -f1 > $@.new
	@if [ "$$(cat $@.new)" != "$(ECO_BASE_SHA256)" ]; then \
	  echo "FAIL  the base layout's DEF differs from release 1.0's ($$(cat $@.new))"; rm -f $@.new; exit 1; fi
	mv $@.new $@
	@echo "PASS  the base layout's DEF equals release 1.0's"

eco-base-check: $(ECO_BASE_CHECK)

$(ECO_LAYOUT)/6_1_fill.odb: $(ECO_BASE_CHECK) eco/rx_abort.tcl flow/fastroute.tcl
	mkdir -p $(ECO_LAYOUT)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_LAYOUT)/6_0_base.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_LAYOUT)/6_0_base.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_LAYOUT)/5_route.sdc
	$(MAKE) --no-print-directory eco-stage

# The stage alone, on a base that is already in place.
eco-stage:
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) ECO_FLOW_DIR=$(abspath flow) \
	  run RUN_SCRIPT=$(abspath eco/rx_abort.tcl) RUN_LOG_NAME_STEM=6_0_rx_abort

$(ECO_LAYOUT)/6_final.def: $(ECO_LAYOUT)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.def
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-gds

$(ECO_FINAL_DIR)/$(DESIGN).gds: $(ECO_LAYOUT)/6_final.gds flow/gds_fill.py
	mkdir -p $(ECO_FINAL_DIR)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) \
	  -rd input=$< -rd output=$(ECO_FINAL_DIR)/sealed.gds > $(ECO_FINAL_DIR)/sealring.log 2>&1
	$(PYTHON_EXE) flow/gds_fill.py $(ECO_FINAL_DIR)/sealed.gds $@ > $(ECO_FINAL_DIR)/fill.log 2>&1

$(DEF_DIR)/$(ECO_VARIANT).def: $(ECO_LAYOUT)/6_final.def
	mkdir -p $(DEF_DIR)
	cp $< $@

eco-layout: $(ECO_FINAL_DIR)/$(DESIGN).gds $(DEF_DIR)/$(ECO_VARIANT).def

# SIGN-OFF INPUTS
# The layout that make signoff, its scripts and the views judge, and the
# sources that the sign-off command reads for it.
SIGNOFF_DEF = $(DEF_DIR)/$(ECO_VARIANT).def
SIGNOFF_GDS = $(ECO_FINAL_DIR)/$(DESIGN).gds
SIGNOFF_ODB = $(ECO_LAYOUT)/6_final.odb

.PHONY: eco-inputs

eco-inputs:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory eco-synth

# ECO FOOTPRINT
# Instances added, removed, resized and moved, nets rerouted, and the GDS
# differences by layer, all of which must lie inside the ECO area.
# eco/moved_instances.txt, where it exists, lists a moved cell with its reason.
FOOTPRINT_DIR = $(BUILD)/eco_footprint
FOOTPRINT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(foreach m,$(SYNTH_MACROS),$(SRAM_DIR)/lef/$(m).lef)
FOOTPRINT_MOVED = $(wildcard eco/moved_instances.txt)

.PHONY: eco-footprint

eco-footprint:
	@mkdir -p $(FOOTPRINT_DIR)
	@$(PYTHON_EXE) scripts/eco_footprint.py \
	  --base-def $(DEF_DIR)/final.def --base-gds $(BUILD)/final/$(DESIGN).gds \
	  --eco-def $(SIGNOFF_DEF) --eco-gds $(SIGNOFF_GDS) \
	  $(addprefix --lef ,$(FOOTPRINT_LEFS)) $(addprefix --moved ,$(FOOTPRINT_MOVED)) \
	  --layer-names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --threads 4 --report $(FOOTPRINT_DIR)/report.txt --picture $(FOOTPRINT_DIR)/footprint.png \
	  > $(FOOTPRINT_DIR)/footprint.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|ECO FOOTPRINT)' $(FOOTPRINT_DIR)/report.txt || echo "FAIL  no footprint report"; exit $$status

# The footprint's picture for the run records.
runs/eco_footprint.png: $(FOOTPRINT_DIR)/footprint.png
	cp $< $@
