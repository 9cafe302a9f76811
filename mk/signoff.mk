# SIGN-OFF
# make signoff builds the layout and judges it: the sign-off command runs whole
# on it under the 125 MHz limits, followed by the project's own scripts, the
# netlist simulations, the hand-off views with their check, the timing
# reports of every mode, the power table and the power at 117.5 MHz. The
# power of the workload's traffic interval is measured ahead of the scripts,
# for the IR drop. Every
# step runs whatever the earlier ones gave, and the run fails if the command's
# verdict is neither PASS nor OPEN or if any step fails.
# SIGNOFF_CONFIG=signoff/tevel_chip.toml judges the same layout under the
# 117.5 MHz limits.

SIGNOFF_DEF = $(DEF_DIR)/final.def
SIGNOFF_GDS = $(FINAL_DIR)/$(DESIGN).gds
SIGNOFF_ODB = $(ECO_RESULTS)/6_final.odb
SIGNOFF_OUT = $(BUILD)/so_full
SIGNOFF_LOG = $(BUILD)/signoff.log
SIGNOFF_SUMMARY = $(BUILD)/signoff_summary.txt
SIGNOFF_DFT = chain-check scan-sim mbist-sim reset-xcheck
SIGNOFF_STEPS = signoff-run power-traffic $(SIGNOFF_SCRIPTS) $(SIGNOFF_DFT) views views-check timing-reports power-table power-117

# The scripts take the command's own extraction, and the IR drop script the
# activity of the traffic interval. The netlist simulations run on the final
# layout, in a folder of their own so that a netlist written from the placed
# database is never taken for it.
SIGNOFF_STEP_VARS = IR_ACTIVITY=$(TRAFFIC_OUT)/activity/activity.tcl \
  SCAN_ODB=$(SIGNOFF_ODB) DFT_BUILD=$(BUILD)/dft_final

# Every step judges the layout that the command read. None of them remakes
# it, even where a source has changed during the run.
SIGNOFF_KEEP = -o $(ECO_RESULTS)/6_final.def -o $(SIGNOFF_GDS)

.PHONY: signoff-run signoff-steps

signoff: gds
	@$(MAKE) --no-print-directory signoff-steps

signoff-steps:
	@mkdir -p $(BUILD)
	@rm -f $(SIGNOFF_SUMMARY)
	@for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if env SPEF_DIR=$(SIGNOFF_OUT)/parasitics $(MAKE) --no-print-directory $(SIGNOFF_KEEP) $$step $(SIGNOFF_STEP_VARS); then \
	    echo "PASS  $$step" >> $(SIGNOFF_SUMMARY); \
	  else \
	    echo "FAIL  $$step" >> $(SIGNOFF_SUMMARY); \
	  fi; \
	done
	@echo "== summary"
	@verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOG) 2>/dev/null | tail -n 1 | cut -c1-200); \
	  echo "$${verdict:-no verdict in $(SIGNOFF_LOG)}"
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# A run empties its output folder, so its log is kept beside it.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_LOG)
	@grep -E '^SIGNOFF ' $(SIGNOFF_LOG) | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN)'

# POWER TABLE
# Power by cell class from the sign-off run's power check and from the
# traffic interval's, for runs/.
POWER_TABLE ?= runs/power_r39.txt
POWER_TRAFFIC_TABLE ?= runs/power_r39_traffic.txt
POWER_SOURCE ?= layout r39

.PHONY: power-table

power-table:
	$(PYTHON_EXE) scripts/power_table.py $(SIGNOFF_OUT) --source "$(POWER_SOURCE)" --output $(POWER_TABLE)
	$(PYTHON_EXE) scripts/power_table.py $(TRAFFIC_OUT) --source "$(POWER_SOURCE), traffic interval" \
	  --periods-from $(SIGNOFF_OUT)/report.json --output $(POWER_TRAFFIC_TABLE)
