DESIGN = tevel_chip

# The 125 MHz grade. signoff/tevel_chip.toml holds the same layout to the 117.5 MHz limits.
SIGNOFF_CONFIG ?= signoff/$(DESIGN)_125.toml

# The core period, from design.json's clock list, as the SDC reads it.
CORE_PERIOD := $(shell sed -n 's/.*"port": *"core_clk", *"period_ns": *\([0-9.]*\).*/\1/p' design.json)
ifeq ($(CORE_PERIOD),)
$(error design.json gives no core_clk period_ns)
endif

RTL_SOURCES ?= $(wildcard rtl/*.sv)
SDC ?= constraints/func.sdc

SYNTH_THREADS ?= 4
FLOW_THREADS ?= 8

BUILD = build/flow
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
FLOW_WORK = $(abspath $(BUILD))
RESULTS = $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base
FLOW_REPORTS = $(BUILD)/reports/ihp-sg13g2/$(DESIGN)/base
DEF_DIR = $(BUILD)/def

.PHONY: all synth floorplan place timing picture floorplan-check print-placed-def clean-flow \
  cts grt route finish eco gds signoff
all: place

include tools/tools.mk
-include mk/*.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
  SDC_FILE=$(abspath $(SDC)) CONSTRAINTS_FILE=$(abspath $(SDC)) NUM_CORES=$(FLOW_THREADS) $(FLOW_TOOL_VARS)

FLOORPLAN_SCRIPTS = flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/pad_ring.tcl \
  flow/scan_keep.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# FLOORPLAN
# The flow's SDC sources the project's, which reads the core period from
# design.json beside it.
$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(SDC) constraints/core_period.tcl design.json flow/config.mk
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(FLOW) do-floorplan

$(DEF_DIR)/floorplan.def: $(RESULTS)/2_floorplan.odb
	mkdir -p $(DEF_DIR)
	env ODB=$< DEF=$@ $(LAYOUT_TOOL) -exit -no_init flow/write_def.tcl < /dev/null > $(DEF_DIR)/floorplan.log 2>&1

floorplan: $(DEF_DIR)/floorplan.def

# PLACEMENT
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/global_place_hooks.tcl flow/scan_stitch.tcl \
  flow/clock_roots.tcl flow/place_repair.tcl
	$(FLOW) do-place

$(DEF_DIR)/placed.def: $(RESULTS)/3_place.odb
	mkdir -p $(DEF_DIR)
	env ODB=$< DEF=$@ $(LAYOUT_TOOL) -exit -no_init flow/write_def.tcl < /dev/null > $(DEF_DIR)/placed.log 2>&1

$(FLOW_REPORTS)/place_timing.rpt: $(RESULTS)/3_place.odb $(SDC) flow/report_timing.tcl
	env ODB=$< SDC_FILE=$(SDC) LIB_FILES="$(SYNTH_LIB_FILES)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$@ \
	  $(LAYOUT_TOOL) -exit -no_init flow/report_timing.tcl < /dev/null > $(FLOW_REPORTS)/place_timing.log 2>&1 \
	  || { sed -n '/^unconstrained/,/^$$/p' $@; exit 1; }
	grep -E '^(wns|tns|worst|unconstrained|constraints)' $@

place: $(DEF_DIR)/placed.def $(FLOW_REPORTS)/place_timing.rpt

timing: $(FLOW_REPORTS)/place_timing.rpt

# CLOCK TREE
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/late_stages.mk flow/cts_prepare.tcl flow/cts.tcl flow/clock_procs.tcl
	$(FLOW) do-cts

cts: $(RESULTS)/4_cts.odb

# ROUTING
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/fastroute.tcl flow/antennas.tcl
	$(FLOW) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/fill_cells.tcl
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

# FINISH
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

finish: $(RESULTS)/6_final.odb

# ECO
# A round of repair on the routed database, written as the fill stage of the
# eco variant, from which the final views are made. It times the routed layout
# with the sign-off command's own extraction of it: the flow's extraction read
# 0.41 ns more setup slack than sign-off on a long BIST compare net (r20).
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/$(DESIGN)/eco
ROUTE_EXTRACTION = $(BUILD)/so_route

$(DEF_DIR)/route.def: $(RESULTS)/5_route.odb
	mkdir -p $(DEF_DIR)
	env ODB=$< DEF=$@ $(LAYOUT_TOOL) -exit -no_init flow/write_def.tcl < /dev/null > $(DEF_DIR)/route.log 2>&1

$(ROUTE_EXTRACTION)/parasitics/slow_1p08V_125C.spef: $(DEF_DIR)/route.def
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D build=$(BUILD) -D layout=route --out $(ROUTE_EXTRACTION) \
	  > $(BUILD)/so_route.log 2>&1 || { tail -n 20 $(BUILD)/so_route.log; exit 1; }
	test -s $@ && test -s $(ROUTE_EXTRACTION)/parasitics/fast_1p32V_m40C.spef

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb $(ROUTE_EXTRACTION)/parasitics/slow_1p08V_125C.spef flow/eco.tcl flow/clock_procs.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(FLOW) FLOW_VARIANT=eco ECO_PARASITICS=$(abspath $(ROUTE_EXTRACTION))/parasitics \
	  run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report

eco: $(ECO_RESULTS)/6_final.def

# GDS
# The flow streams the routed layout with the kit's cells and SRAMs. The seal
# ring and the density fill are added to the top cell afterwards. The kit's
# own metal fill script had not finished after 14 minutes on this die, so the
# fill is tiled by flow/gds_fill.py.
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
FINAL_DIR = $(BUILD)/final
# The die side, from the floorplan's settings.
DIE_SIDE = $(shell sed -n 's/^\(CORE_SIDE\|PAD_RING_DEPTH\) = //p' flow/config.mk | paste -sd' ' | awk '{ print $$1 + 2 * $$2 }')

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(FLOW) FLOW_VARIANT=eco do-gds

$(FINAL_DIR)/$(DESIGN).gds: $(ECO_RESULTS)/6_final.gds flow/gds_fill.py
	mkdir -p $(FINAL_DIR)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) \
	  -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(FINAL_DIR)/sealed.gds > $(FINAL_DIR)/sealring.log 2>&1
	$(PYTHON_EXE) flow/gds_fill.py $(FINAL_DIR)/sealed.gds $@ > $(FINAL_DIR)/fill.log 2>&1

$(DEF_DIR)/final.def: $(ECO_RESULTS)/6_final.def
	mkdir -p $(DEF_DIR)
	cp $< $@

gds: $(FINAL_DIR)/$(DESIGN).gds $(DEF_DIR)/final.def

# SIGN-OFF
signoff: gds

print-placed-def:
	@echo $(DEF_DIR)/placed.def

# CHECKS AND PICTURES
floorplan-check: $(DEF_DIR)/placed.def
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl < /dev/null

picture: runs/placed.png runs/routed.png

# The picture is cut to 16 colours to stay small in the repository.
runs/placed.png: $(DEF_DIR)/placed.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(BUILD)/placed.png \
	  openroad -exit -no_init -no_splash flow/picture.tcl < /dev/null > $(BUILD)/picture.log 2>&1
	convert $(BUILD)/placed.png -colors 16 png8:$@

runs/routed.png: $(SIGNOFF_DEF) flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(BUILD)/routed.png \
	  openroad -exit -no_init -no_splash flow/picture.tcl < /dev/null > $(BUILD)/picture.log 2>&1
	convert $(BUILD)/routed.png -colors 16 png8:$@

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(DEF_DIR)
