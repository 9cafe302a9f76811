# TIMING REPORTS
# Every mode at the slow corner for setup and hold and at the fast corner for
# hold, on the final layout that BUILD names, with the sign-off command's own
# extraction of it. One session for each mode and corner, four at a time.
# TIMING_LAYOUT names the layout in the summary, such as its run (r23).

TIMING_DIR ?= $(BUILD)/timing
TIMING_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
TIMING_LAYOUT ?=
TIMING_MODES = func shift capture mbist
TIMING_RUNS = $(foreach mode,$(TIMING_MODES),$(mode)-slow_1p08V_125C $(mode)-fast_1p32V_m40C)
TIMING_SUMMARY = runs/timing_summary.rst
TIMING_EXTRACTION = $(BUILD)/so_extraction

.PHONY: timing-reports timing-extraction

timing-reports:
	@scripts/layout_stamp.sh $(SIGNOFF_DEF) $(SIGNOFF_GDS) $(TIMING_PARASITICS) \
	  $(TIMING_DIR)/layout.sha256
	@printf '%s\n' $(TIMING_RUNS) | xargs -P 4 -I RUN sh -c \
	  'mode=$${0%%-*}; corner=$${0#*-}; checks=hold; [ $${corner%%_*} = slow ] && checks="setup hold"; \
	   rm -rf $(TIMING_DIR)/$$mode/$$corner; mkdir -p $(TIMING_DIR)/$$mode/$$corner; \
	   env DEF=$(SIGNOFF_DEF) MODE=$$mode CORNER=$$corner CHECKS="$$checks" \
	   SPEF=$(TIMING_PARASITICS)/$$corner.spef REPORT_DIR=$(TIMING_DIR)/$$mode/$$corner \
	   openroad -exit -no_init -no_splash -threads 1 scripts/timing_report.tcl \
	   < /dev/null > $(TIMING_DIR)/$$mode/$$corner/session.log 2>&1' RUN; \
	  status=0; \
	  for run in $(TIMING_RUNS); do \
	    log=$(TIMING_DIR)/$${run%%-*}/$${run#*-}/session.log; \
	    grep -E '^(PASS|FAIL| )' $$log; \
	    grep -q '^PASS' $$log || { echo "FAIL  $$run gave no reports"; status=1; }; \
	  done; \
	  [ $$status = 0 ] && $(PYTHON_EXE) scripts/timing_summary.py --reports $(TIMING_DIR) \
	    --signoff $(dir $(TIMING_PARASITICS))report.json --def $(SIGNOFF_DEF) \
	    --layout "$(TIMING_LAYOUT)" --output $(TIMING_SUMMARY)

# Sign-off's extraction and slack alone, for a layout that has had no whole
# sign-off run: make timing-extraction, then make timing-reports
# TIMING_PARASITICS=$(BUILD)/so_extraction/parasitics.
timing-extraction:
	signoff run $(SIGNOFF_CONFIG) --only parasitics,slack -D build=$(BUILD) --out $(TIMING_EXTRACTION) \
	  > $(TIMING_EXTRACTION).log 2>&1 || { tail -n 20 $(TIMING_EXTRACTION).log; exit 1; }
	test -s $(TIMING_EXTRACTION)/parasitics/slow_1p08V_125C.spef
	test -s $(TIMING_EXTRACTION)/parasitics/fast_1p32V_m40C.spef
