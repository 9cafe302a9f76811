# 117.5 MHZ POWER
# The sign-off power check runs the workload at design.json's core period, so
# the 117.5 MHz grade is measured in a derived project that differs from the
# root only in that period. It reads the layout of the build that
# POWER_117_BUILD names, by its absolute path.

POWER_117_PERIOD = 8.51
POWER_117_DIR = $(abspath $(BUILD))/power_117
POWER_117_PROJECT = $(POWER_117_DIR)/project
POWER_117_OUT = $(POWER_117_DIR)/so_power
POWER_117_LOG = $(POWER_117_DIR)/so_power.log
POWER_117_BUILD ?= $(abspath $(BUILD))

.PHONY: power-117

power-117:
	@rm -f $(POWER_117_OUT)/report.json
	@$(PYTHON_EXE) scripts/grade_project.py --period $(POWER_117_PERIOD) --output $(POWER_117_PROJECT)
	@cd $(POWER_117_PROJECT) && signoff run signoff/tevel_chip.toml --only power -D build=$(POWER_117_BUILD) \
	  --out $(POWER_117_OUT) > $(POWER_117_LOG) 2>&1 || { tail -n 20 $(POWER_117_LOG); exit 1; }
	@$(PYTHON_EXE) -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); \
	  status = report["checks"].get("power", {}).get("status"); \
	  power = report["figures"].get("power_mw"); \
	  status == "pass" and power is not None or sys.exit(f"FAIL  power check {status}, no figure in {sys.argv[1]}"); \
	  print(f"power at $(POWER_117_PERIOD) ns  {power:.2f} mW")' $(POWER_117_OUT)/report.json

# TRAFFIC POWER
# The workload's traffic interval alone, whose activity the functional IR case
# takes. TRAFFIC_BUILD names the layout's build folder.
TRAFFIC_CONFIG = signoff/tevel_chip_125_traffic.toml
TRAFFIC_OUT = $(BUILD)/so_traffic
TRAFFIC_LOG = $(BUILD)/so_traffic.log
TRAFFIC_BUILD ?= $(BUILD)

.PHONY: power-traffic

power-traffic:
	@rm -f $(TRAFFIC_OUT)/report.json
	@signoff run $(TRAFFIC_CONFIG) --only power -D build=$(TRAFFIC_BUILD) --out $(TRAFFIC_OUT) \
	  > $(TRAFFIC_LOG) 2>&1 || { tail -n 20 $(TRAFFIC_LOG); exit 1; }
	@$(PYTHON_EXE) -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); \
	  status = report["checks"].get("power", {}).get("status"); \
	  power = report["figures"].get("power_mw"); \
	  span = report["figures"].get("workload_ns"); \
	  status == "pass" and power is not None and span is not None or sys.exit(f"FAIL  power check {status}, no figure in {sys.argv[1]}"); \
	  print(f"traffic power  {power:.2f} mW over {span / 1000:.1f} us")' $(TRAFFIC_OUT)/report.json
	@grep -h 'activity is counted from' $(TRAFFIC_LOG) || { echo "FAIL  $(TRAFFIC_LOG) gives no traffic interval"; exit 1; }
