# SIGN-OFF SCRIPTS
# Each reads the final layout, prints its figures and fails on a miss or a
# missing input. CHECK_DEF and CHECK_GDS point them at another layout, and
# CHECK_DIR keeps the results of each build apart.

CHECK_DEF ?= $(SIGNOFF_DEF)
CHECK_GDS ?= $(SIGNOFF_GDS)
CHECK_DIR ?= build/checks
CHECK_TOOL = openroad -exit -no_init -no_splash
CLOCK_MODES = func mbist shift capture
CLOCK_CORNERS = slow fast
SIGNOFF_SCRIPTS = die-util hold-buffers tm2-spacing clock-tree ir-drop

.PHONY: signoff-scripts $(SIGNOFF_SCRIPTS)

signoff-scripts:
	@failed=""; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  sign-off scripts:$$failed"; exit 1; fi; \
	echo "PASS  sign-off scripts"

die-util:
	@mkdir -p $(CHECK_DIR)
	@env DEF=$(CHECK_DEF) $(CHECK_TOOL) scripts/die_util.tcl < /dev/null > $(CHECK_DIR)/die_util.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL| )' $(CHECK_DIR)/die_util.log; exit $$status

hold-buffers:
	@mkdir -p $(CHECK_DIR)
	@env DEF=$(CHECK_DEF) $(CHECK_TOOL) scripts/hold_buffers.tcl < /dev/null > $(CHECK_DIR)/hold_buffers.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL| )' $(CHECK_DIR)/hold_buffers.log; exit $$status

tm2-spacing:
	@$(PYTHON_EXE) scripts/tm2_spacing.py $(CHECK_GDS)

# One session for each mode and corner, four at a time.
CLOCK_RUNS = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(mode)-$(corner)))

clock-tree:
	@mkdir -p $(CHECK_DIR)/clock_tree
	@printf '%s\n' $(CLOCK_RUNS) | xargs -P 4 -I RUN sh -c \
	  'mode=$${0%-*}; corner=$${0#*-}; env DEF=$(CHECK_DEF) MODE=$$mode CORNER=$$corner \
	   $(CHECK_TOOL) scripts/clock_tree.tcl < /dev/null > $(CHECK_DIR)/clock_tree/$$0.log 2>&1' RUN; \
	  status=0; \
	  for run in $(CLOCK_RUNS); do \
	    grep -E '^(PASS|FAIL| )' $(CHECK_DIR)/clock_tree/$$run.log; \
	    grep -q '^FAIL' $(CHECK_DIR)/clock_tree/$$run.log && status=1; \
	    grep -qE '^(PASS|FAIL)' $(CHECK_DIR)/clock_tree/$$run.log || { echo "FAIL  $$run gave no result"; status=1; }; \
	  done; \
	  exit $$status

# The GUI draws the maps but drops the exit status, so each case leaves its
# verdict in a file.
IR_ACTIVITY ?=

ir-drop:
	@mkdir -p $(CHECK_DIR)/ir_drop
	@status=0; \
	for case in workload shift; do \
	  rm -f $(CHECK_DIR)/ir_drop/$$case.status; \
	  env DEF=$(CHECK_DEF) CASE=$$case ACTIVITY=$(IR_ACTIVITY) OUTPUT=$(CHECK_DIR)/ir_drop QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_init -no_splash scripts/ir_drop.tcl < /dev/null > $(CHECK_DIR)/ir_drop/$$case.log 2>&1; \
	  grep -E '^(PASS|FAIL| )' $(CHECK_DIR)/ir_drop/$$case.log || echo "FAIL  $$case gave no result"; \
	  grep -qx PASS $(CHECK_DIR)/ir_drop/$$case.status 2>/dev/null || status=1; \
	done; \
	exit $$status

# The IR drop maps of the last ir-drop run, cut to 16 colours for the
# repository.
IR_MAPS = $(foreach case,workload shift,$(foreach net,VDD VSS,runs/ir_$(case)_$(net).png))

ir-maps: $(IR_MAPS)

runs/ir_%.png: $(CHECK_DIR)/ir_drop/%.png
	convert $< -colors 16 png8:$@
