#!/usr/bin/env bash
# Usage: scripts/scan_shift_sim.sh NETLIST CHAIN_TABLE CHAIN_ORDER CLOCK_GATES
# NETLIST_SIM is the four-state simulator's command (set by tools/tools.mk).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
table=$2
order=$3
gate_table=$4
: "${NETLIST_SIM:?NETLIST_SIM is not set}"

# KIT MODELS
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# CHAIN LENGTHS
lengths=$(awk -F'\t' 'NR > 1 { printf "+length%d=%d ", $1, $3 }' "$table")
if [ -z "$lengths" ]; then
  echo "no chains in $table" >&2
  exit 1
fi

# CLOCK GATES
# Every gating cell of the netlist must have a row in the chain check's gate
# table, which names the flops behind it.
if [ ! -s "$gate_table" ]; then
  echo "no clock gate table $gate_table" >&2
  exit 1
fi
gates=$(awk 'NR > 1' "$gate_table" | wc -l)
cells=$(grep -cE '^ *sg13g2_[a-z]*lgcp_[0-9]+ ' "$netlist" || true)
if [ "$gates" -ne "$cells" ]; then
  echo "$cells clock gates in $netlist, $gates in $gate_table" >&2
  exit 1
fi
if awk -F'\t' 'NR > 1 && ($2 < 0 || $6 == "-") { bad = 1 } END { exit !bad }' "$gate_table"; then
  echo "a clock gate in $gate_table has no group or no enable net" >&2
  exit 1
fi

# NETLIST TAPS
# The D, Q and clock pins of every scan flop, in the chain check's order. The
# database escapes the brackets in a name, and the netlist writes the whole
# name as an escaped identifier. A clock gate is read at the nets that the
# layout joins to its GATE and SCE pins, not at the pins, so a gate whose pin
# lost its enable in the simulated netlist is still held to that enable.
taps=scan_netlist_taps.sv
cat > $taps <<'MODULE'
module scan_netlist_taps #(parameter int BITS = 4096, parameter int GATES = 512) (
  output wire [7:0][BITS-1:0] d,
  output wire [7:0][BITS-1:0] q,
  output wire [7:0][BITS-1:0] clk,
  output wire [GATES-1:0]     gate_enable,
  output wire [GATES-1:0]     gate_test
);
MODULE

awk -F'\t' '
  NR > 1 {
    name = $3
    gsub(/\\/, "", name)
    printf "  assign d[%d][%d] = scan_shift_tb.u_chip.\\%s .D;\n", $1, $2, name
    printf "  assign q[%d][%d] = scan_shift_tb.u_chip.\\%s .Q;\n", $1, $2, name
    printf "  assign clk[%d][%d] = scan_shift_tb.u_chip.\\%s .CLK;\n", $1, $2, name
    flops++
  }
  END {
    if (flops == 0) {
      exit 1
    }
  }' "$order" >> $taps || { echo "no scan flops in $order" >&2; exit 1; }

awk -F'\t' '
  NR > 1 {
    enable = $6
    test = $7
    gsub(/\\/, "", enable)
    gsub(/\\/, "", test)
    printf "  assign gate_enable[%d] = scan_shift_tb.u_chip.\\%s ;\n", $1, enable
    if (test == "-") {
      printf "  assign gate_test[%d] = 1%sb0;\n", $1, "\047"
    } else {
      printf "  assign gate_test[%d] = scan_shift_tb.u_chip.\\%s ;\n", $1, test
    }
  }' "$gate_table" >> $taps

# Each gate's group and the gate above it, and the gate of every flop (-1
# where the flop's clock passes none).
echo "  initial begin" >> $taps
awk -F'\t' '
  NR > 1 {
    name = $5
    gsub(/\\/, "", name)
    printf "    scan_shift_tb.gate_group[%d] = %d;\n", $1, $2
    printf "    scan_shift_tb.gate_parent[%d] = %d;\n", $1, $3
    printf "    scan_shift_tb.gate_name[%d] = \"%s\";\n", $1, name
  }' "$gate_table" >> $taps
awk -F'\t' '
  NR > 1 {
    if (NF < 4 || $4 == "") {
      exit 1
    }
    printf "    scan_shift_tb.flop_gate[%d][%d] = %d;\n", $1, $2, $4
  }' "$order" >> $taps || { echo "no gate column in $order" >&2; exit 1; }

# The kit's SRAM model starts unknown, and its read registers would carry
# that into capture. Every word and read register gets a random value at time
# zero, so each captured bit has a known value to compare.
awk '
  /^ RM_IHPSG13_1P_512x(64|32)_/ {
    value = ($1 ~ /512x64/) ? "{$urandom, $urandom}" : "$urandom"
    path = "scan_shift_tb.u_chip." $2 " .i_SRAM_1P_behavioral_bm_bist"
    printf "    for (int row = 0; row < 512; row++) begin\n"
    printf "      %s.memory[row] = %s;\n", path, value
    printf "    end\n"
    printf "    %s.dr_r = %s;\n", path, value
    macros++
  }
  END {
    print "  end"
    print "endmodule"
    if (macros != 14) {
      exit 1
    }
  }' "$netlist" >> $taps || { echo "expected 14 SRAMs in $netlist" >&2; exit 1; }

start=$SECONDS
set +e
$NETLIST_SIM -DFUNCTIONAL --top scan_shift_tb "$root/tb/netlist/scan_shift_tb.sv" $taps "$netlist" $models $lengths \
  +gates=$gates
status=$?
set -e
echo "scan shift simulation: $((SECONDS - start)) s, exit $status"
exit $status
