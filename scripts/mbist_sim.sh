#!/usr/bin/env bash
# Usage: scripts/mbist_sim.sh NETLIST [PLUSARG ...]
# NETLIST_SIM is the four-state simulator's command (set by tools/tools.mk).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
shift
: "${NETLIST_SIM:?NETLIST_SIM is not set}"

# CORE CLOCK PERIOD
core_period=$(sed -n 's/.*"port": *"core_clk", *"period_ns": *\([0-9.]*\).*/\1/p' "$root/design.json")
if [ -z "$core_period" ]; then
  echo "design.json gives no core_clk period_ns" >&2
  exit 1
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_io/verilog/sg13g2_io.v"

# The SRAMs run on the project's models, which carry the fault of each pass and equal the kit's
# models otherwise (tests/unit/infra/sram_model_tb.sv).
srams="$root/tb/models/sram_fault_pkg.sv $root/tb/models/sram_macro_model.sv
  $root/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv $root/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"

start=$SECONDS
set +e
$NETLIST_SIM -DFUNCTIONAL --top mbist_tb $srams "$root/tb/netlist/mbist_tb.sv" "$netlist" $models \
  +period_ns="$core_period" "$@" 2>&1 \
  | tee mbist.log
status=${PIPESTATUS[0]}
set -e
echo "memory BIST simulation: $((SECONDS - start)) s, exit $status"

# RESULT TABLE
# One row per SRAM and one column per pass, kept beside the log in the working folder.
sed -n '/^SRAM /,/^as expected/p' mbist.log | sed 's/ *$//' > mbist_table.txt
if [ ! -s mbist_table.txt ]; then
  echo "memory BIST simulation printed no result table"
  status=1
fi
exit $status
