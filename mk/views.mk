# HAND-OFF VIEWS
# Written from the final layout into one folder. The SPEF of each corner is
# the sign-off command's own extraction, so a view matches what was signed
# off, and each corner's Liberty model is written in a session of its own,
# since with several corners loaded the fast model takes the slow corner's
# clock-to-output.

VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEWS_ODB = $(ECO_RESULTS)/6_final.odb
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODEL_MODE = func
VIEW_SDC_FILES = $(notdir $(wildcard constraints/*.sdc))

VIEWS = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
  $(addprefix $(VIEWS_DIR)/sdc/,$(VIEW_SDC_FILES))

.PHONY: views

views: $(VIEWS)
	@ls -l $(VIEWS)

# The layout's folders are set after this file is read, so the prerequisites
# that name them are expanded a second time.
.SECONDEXPANSION:

$(VIEWS_DIR)/$(DESIGN).gds: $$(FINAL_DIR)/$(DESIGN).gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).lef: $$(ECO_RESULTS)/6_final.def flow/write_views.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	env ODB=$(VIEWS_ODB) LEF=$@ $(LAYOUT_TOOL) -exit -no_init flow/write_views.tcl \
	  < /dev/null > $(VIEWS_WORK)/lef.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/lef.log; exit 1; }

# The same writer as the netlist simulations' netlist.
$(VIEWS_DIR)/$(DESIGN).v: $$(ECO_RESULTS)/6_final.def flow/write_netlist.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	env ODB=$(VIEWS_ODB) NETLIST=$@ $(LAYOUT_TOOL) -exit -no_init flow/write_netlist.tcl \
	  < /dev/null > $(VIEWS_WORK)/netlist.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/netlist.log; exit 1; }

# PARASITICS
# A SPEF older than the layout comes from an earlier sign-off run.
$(VIEWS_DIR)/$(DESIGN)_%.spef: $$(SIGNOFF_OUT)/parasitics/%.spef $$(ECO_RESULTS)/6_final.def
	@[ $< -nt $(ECO_RESULTS)/6_final.def ] || { echo "$< is older than the layout: run make signoff"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(SIGNOFF_OUT)/parasitics/%.spef:
	@echo "$@ is missing: the sign-off command writes it (make signoff)"
	@exit 1

# TIMING MODELS
# The model reads the mode's constraints without set_driving_cell, which it
# would otherwise count into every arc from an input.
$(VIEWS_WORK)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(addprefix $(VIEWS_WORK)/constraints/,$(VIEW_SDC_FILES)) \
  flow/write_views_timing.tcl
	env ODB=$(VIEWS_ODB) CORNER=$* DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=$(VIEWS_WORK)/constraints/$(VIEW_MODEL_MODE).sdc SPEF=$< LIBERTY=$@ \
	  $(LAYOUT_TOOL) -exit -no_init flow/write_views_timing.tcl \
	  < /dev/null > $(VIEWS_WORK)/$*.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/$*.log; exit 1; }

# CONSTRAINTS
# The modes' files as written, with scan.sdc, which shift and capture read.
$(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	cp $< $@
