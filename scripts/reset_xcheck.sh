#!/usr/bin/env bash
# Usage: scripts/reset_xcheck.sh NETLIST [PLUSARG ...]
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
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

start=$SECONDS
set +e
$NETLIST_SIM -DFUNCTIONAL --top reset_xcheck_tb "$root/tb/netlist/reset_xcheck_tb.sv" "$netlist" $models \
  +period_ns="$core_period" "$@"
status=$?
set -e
echo "reset check simulation: $((SECONDS - start)) s, exit $status"
exit $status
