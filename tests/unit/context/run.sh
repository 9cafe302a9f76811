#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK_DIR:-$root/build/context/unit}
rtl=${RTL_DIR:-$root/rtl}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"

gates="$rtl/clock_gate.sv $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

declare -A sources=(
  [tb_seq_unit]="$rtl/seq_unit.sv $gates"
  [tb_ctx_lookup]="$rtl/ctx_lookup.sv $rtl/seq_unit.sv $gates $here/sram_model.sv"
  [tb_ctx_loader]="$rtl/ctx_loader.sv $rtl/sync_cell.sv $gates"
)

# Mutant mode: every line of mutants.txt breaks one rule in a copy of the RTL, and the
# named bench must fail on it.
if [ "${1:-}" = "--mutants" ]; then
  survivors=0
  number=0
  while IFS='~' read -r bench file text replacement; do
    case "$bench" in ''|'#'*) continue ;; esac
    number=$((number + 1))
    copy=$root/build/context/mutant/$number
    rm -rf "$copy"
    mkdir -p "$copy"
    cp "$root"/rtl/*.sv "$copy"/
    TEXT=$text REPLACEMENT=$replacement python3 -c '
import os, sys
path = sys.argv[1]
source = open(path).read()
text = os.environ["TEXT"]
if source.count(text) != 1:
    sys.exit("mutant text not found once: " + text)
open(path, "w").write(source.replace(text, os.environ["REPLACEMENT"]))
' "$copy/$file"
    if RTL_DIR=$copy WORK_DIR=$copy/work "$0" "$bench" > "$copy/result.log" 2>&1; then
      echo "mutant $number ($file: $text) SURVIVED $bench"
      survivors=$((survivors + 1))
    else
      echo "mutant $number killed by $bench: $(grep -m1 -E 'FAIL|build failed' "$copy/result.log")"
    fi
  done < "$here/mutants.txt"
  echo "$survivors of $number mutants survived"
  [ "$survivors" -eq 0 ]
  exit
fi

# CORE CLOCK PERIODS
. "$root/tests/unit/core_periods.sh"
declare -A periods=(
  [tb_ctx_loader]=$core_grades
)

benches=${*:-tb_seq_unit tb_ctx_lookup tb_ctx_loader}
status=0
for bench in $benches; do
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-DECLFILENAME \
    --top-module "$bench" --Mdir "$work/$bench" -o "$bench" \
    ${sources[$bench]} "$here/$bench.sv" > "$work/$bench.build.log" 2>&1 \
    || { echo "$bench: build failed, see $work/$bench.build.log"; status=1; continue; }
  for period in ${periods[$bench]:-none}; do
    log=$work/$bench.log
    label=""
    plusargs=()
    if [ "$period" != none ]; then
      log=$work/$bench.${period}ns.log
      label=" (core clock $period ns)"
      plusargs=("+period_ns=$period")
    fi
    if "$work/$bench/$bench" "${plusargs[@]}" > "$log" 2>&1; then
      grep -E "checks|PASSED" "$log" | sed "s/\$/$label/"
    else
      grep -E "FAIL|checks" "$log" | head -n 20
      echo "$bench: FAILED$label"
      status=1
    fi
  done
done
exit $status
