#!/usr/bin/env bash
# Usage: scripts/scan_shift_sim.sh NETLIST CHAIN_TABLE CHAIN_ORDER
# NETLIST_SIM is the four-state simulator's command (set by tools/tools.mk).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
table=$2
order=$3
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

# NETLIST TAPS
# The D, Q and clock pins of every scan flop, in the chain check's order. The
# database escapes the brackets in a name, and the netlist writes the whole
# name as an escaped identifier.
taps=scan_netlist_taps.sv
awk -F'\t' '
  BEGIN {
    print "module scan_netlist_taps #(parameter int BITS = 4096) ("
    print "  output wire [7:0][BITS-1:0] d,"
    print "  output wire [7:0][BITS-1:0] q,"
    print "  output wire [7:0][BITS-1:0] clk"
    print ");"
  }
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
  }' "$order" > $taps || { echo "no scan flops in $order" >&2; exit 1; }

# The kit's SRAM model starts unknown, and its read registers would carry
# that into capture. Every word and read register gets a random value at time
# zero, so each captured bit has a known value to compare.
awk '
  BEGIN {
    print "  initial begin"
  }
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
$NETLIST_SIM -DFUNCTIONAL --top scan_shift_tb "$root/tb/netlist/scan_shift_tb.sv" $taps "$netlist" $models $lengths
status=$?
set -e
echo "scan shift simulation: $((SECONDS - start)) s, exit $status"
exit $status
