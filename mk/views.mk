# HAND-OFF VIEWS
# Written from the final layout that BUILD names into one folder, with a
# manifest. The SPEF of each corner is the sign-off command's own extraction,
# so a view matches what was signed off.

VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views_work
VIEWS_DEF = $(SIGNOFF_DEF)
VIEWS_GDS = $(SIGNOFF_GDS)
VIEWS_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift capture mbist
VIEW_MODEL_MODE = func
VIEW_SDC_FILES = $(notdir $(wildcard constraints/*.sdc))
VIEW_PERIOD_SED = s|^source .*core_period\.tcl.*|set core_period $(CORE_PERIOD)|

VIEW_FILES = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
  $(VIEW_SDC_FILES)
VIEWS_LAYOUT = $(VIEWS_WORK)/layout.sha256

.PHONY: views views-check FORCE

views: $(VIEWS_DIR)/manifest.txt
	@cat $<

# The make signoff steps keep the final layout's files from being remade, and
# with them anything that depends on their times. The views follow the
# layout's checksums instead.
$(VIEWS_LAYOUT): FORCE
	@scripts/layout_stamp.sh $(VIEWS_DEF) $(VIEWS_GDS) $(VIEWS_PARASITICS) $@

FORCE:

$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) scripts/views_manifest.sh
	scripts/views_manifest.sh $(VIEWS_DIR) $(VIEWS_LAYOUT) $(VIEW_FILES)

# LAYOUT, ABSTRACT AND NETLIST
$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_LAYOUT)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(VIEWS_LAYOUT) flow/write_views.tcl scripts/read_layout.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	env DEF=$(VIEWS_DEF) LEF=$(VIEWS_DIR)/$(DESIGN).lef NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	  $(LAYOUT_TOOL) -exit -no_init flow/write_views.tcl \
	  < /dev/null > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/abstract.log; exit 1; }

# PARASITICS
# The *DATE field of the extraction's header is emptied, so that the view
# keeps its checksum from one extraction of the same layout to the next.
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_LAYOUT)
	mkdir -p $(VIEWS_DIR)
	sed '1,20s/^\*DATE .*/*DATE ""/' $(VIEWS_PARASITICS)/$*.spef > $@.new
	head -n 20 $@.new | grep -qx '\*DATE ""' || { echo "FAIL  $(VIEWS_PARASITICS)/$*.spef has no *DATE in its header"; exit 1; }
	mv $@.new $@

# TIMING MODELS
# One session for each corner: with several corners loaded, the fast model
# takes the slow corner's clock-to-output and hides hold misses at the top.
# The model reads the mode's constraints without set_driving_cell, which it
# would otherwise count into every arc from an input. The setup arcs of paths
# under a set_max_delay bound come from a second model with ideal clocks.
$(VIEWS_WORK)/constraints/%.sdc: constraints/%.sdc design.json
	mkdir -p $(dir $@)
	sed -e '/set_driving_cell/d' -e '$(VIEW_PERIOD_SED)' $< > $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_LAYOUT) $(addprefix $(VIEWS_WORK)/constraints/,$(VIEW_SDC_FILES)) \
  flow/write_views_timing.tcl flow/views_bound_arcs.py scripts/corner_libraries.tcl scripts/read_layout.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/models
	env DEF=$(VIEWS_DEF) CORNER=$* DESIGN=$(DESIGN) SDC_FILE=$(VIEWS_WORK)/constraints/$(VIEW_MODEL_MODE).sdc \
	  SPEF=$(VIEWS_PARASITICS)/$*.spef LIBERTY=$(VIEWS_WORK)/models/$*.lib \
	  LIBERTY_IDEAL=$(VIEWS_WORK)/models/$*_ideal.lib BOUNDS=$(VIEWS_WORK)/models/$*_bounds.tsv \
	  $(LAYOUT_TOOL) -exit -no_init flow/write_views_timing.tcl \
	  < /dev/null > $(VIEWS_WORK)/$*.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/$*.log; exit 1; }
	$(PYTHON_EXE) flow/views_bound_arcs.py $(VIEWS_WORK)/models/$*.lib $(VIEWS_WORK)/models/$*_ideal.lib \
	  $(VIEWS_WORK)/models/$*_bounds.tsv $@

# CONSTRAINTS
# The modes' files as written, with scan.sdc, which shift and capture read
# from their own folder. The line that reads the core period from design.json
# becomes a plain setting of its value, so that each file stands alone.
$(VIEWS_DIR)/%.sdc: constraints/%.sdc design.json
	mkdir -p $(VIEWS_DIR)
	sed '$(VIEW_PERIOD_SED)' $< > $@

# VIEW CHECK
# The LEF against the GDS and the netlist, each Liberty model against flat
# timing of the netlist and SPEF at its corner, and each mode's SDC on the
# netlist. Every part runs whatever the others gave.
VIEW_CHECK_DIR = $(VIEWS_WORK)/check
VIEW_CHECK_TOOL = sta -no_init -no_splash -exit
VIEW_CHECK_RUNS = $(addprefix timing-,$(VIEW_CORNERS)) $(addprefix sdc-,$(VIEW_MODES))

views-check: $(VIEWS_DIR)/manifest.txt
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; \
	$(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR) $(DESIGN) || status=1; \
	printf '%s\n' $(VIEW_CHECK_RUNS) | xargs -P 4 -I RUN sh -c \
	  'kind=$${0%%-*}; name=$${0#*-}; \
	   env VIEWS_DIR=$(VIEWS_DIR) DESIGN=$(DESIGN) CHECK_DIR=$(VIEW_CHECK_DIR) NAME=$$name \
	   $(VIEW_CHECK_TOOL) scripts/check_view_$$kind.tcl < /dev/null > $(VIEW_CHECK_DIR)/$$0.log 2>&1' RUN; \
	for run in $(VIEW_CHECK_RUNS); do \
	  grep -E '^(PASS|FAIL| )' $(VIEW_CHECK_DIR)/$$run.log; \
	  grep -q '^FAIL' $(VIEW_CHECK_DIR)/$$run.log && status=1; \
	  grep -qE '^(PASS|FAIL)' $(VIEW_CHECK_DIR)/$$run.log || { echo "FAIL  $$run gave no result"; status=1; }; \
	done; \
	exit $$status

# PINOUT
# The pad table of doc/integration.rst, read from the final layout. The DEF is
# read as it stands and never remade from here.
.PHONY: pinout

pinout:
	@mkdir -p $(VIEWS_WORK)
	@env DEF=$(VIEWS_DEF) PINOUT=doc/pinout.csv openroad -exit -no_init -no_splash scripts/pinout.tcl < /dev/null \
	  > $(VIEWS_WORK)/pinout.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL| )' $(VIEWS_WORK)/pinout.log; exit $$status
