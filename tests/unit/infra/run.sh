#!/usr/bin/env bash
# Builds and runs the infrastructure unit benches in Verilator and in the four-state simulator.
#
# Simulation models
#   Standard cells (clock_gate, clock_mux, tevel_chip pads aside):
#     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
#     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
#   SRAM macros:
#     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
#     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
#     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
#   or the project's own models in tb/models, which can carry a memory fault (mbist_tb). sram_model_tb
#   runs both side by side, with the kit's modules renamed kit_* in a copy under the work folder.
#   Pads: $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
#   reset_skew_tb drives the chip with the packages of the top-level testbench in tb/ (link and ring
#   agents, scoreboard, reference model), which go ahead of it in the file list, and the models in tb/models.
#   Define FUNCTIONAL, which selects the macro model without its specify block (both branches simulate
#   here, and sign-off builds with FUNCTIONAL). Verilator also needs --timing and a timescale
#   (1ns/1ps) because the kit models carry one and the project files do not, and -Wno-ASSIGNIN
#   because the pad model declares its pad pin inout.
#
# Usage: tests/unit/infra/run.sh [bench ...]
#   FOUR_STATE_SIM  command of the four-state simulator, given the bench top and then the files
#                   (the tool settings supply it); without it only Verilator runs
#   RTL_DIR         another copy of rtl/
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/infra/unit}
sims=verilator
if [ -n "${FOUR_STATE_SIM:-}" ]; then
  sims="verilator four_state"
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$root/tb/models/sram_fault_pkg.sv $root/tb/models/sram_macro_model.sv $root/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv $root/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"

# KIT MODELS RENAMED
mkdir -p "$work/kit_sram"
renamed=""
for source in $srams; do
  sed -e 's/\<\(RM_IHPSG13_1P_512x[0-9]*_c2_bm_bist\|SRAM_1P_behavioral_bm_bist\)\>/kit_\1/g' "$source" \
    > "$work/kit_sram/$(basename "$source")"
  renamed="$renamed $work/kit_sram/$(basename "$source")"
done

# BENCHES
declare -A files
files[cell_tb]="$rtl/clock_gate.sv $rtl/clock_mux.sv $cells"
files[sram_tb]="$rtl/sram_512x64.sv $rtl/sram_512x32.sv $rtl/clock_gate.sv $cells $srams"
files[reset_sync_tb]="$rtl/reset_sync.sv $rtl/sync_cell.sv"
files[test_clocks_tb]="$rtl/test_clocks.sv $rtl/clock_mux.sv $cells"
files[mbist_tb]="$rtl/mbist.sv $rtl/sram_512x64.sv $rtl/sram_512x32.sv $rtl/clock_gate.sv $cells $models"
files[sram_model_tb]="$models $renamed"
files[ring_if_tb]="$rtl/ring_if.sv $rtl/sync_cell.sv"
design="$(sed -n 's|^ *"rtl/\(.*\.sv\)",\?$|'"$rtl"'/\1|p' "$root/design.json")"
files[chip_tb]="$design $cells $srams $kit/sg13g2_io/verilog/sg13g2_io.v"
files[reset_skew_tb]="$design $root/tb/models/sram_macro_model.sv $root/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv $root/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv $cells $kit/sg13g2_io/verilog/sg13g2_io.v"

# Packages that a bench imports, ahead of it
declare -A ahead
ahead[reset_skew_tb]="+incdir+$root/tb $root/tb/tevel_pins.sv $root/tb/srtp_model_pkg.sv $root/tb/models/sram_fault_pkg.sv $root/tb/srtp_bench_pkg.sv"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  for bench in cell_tb sram_tb sram_model_tb reset_sync_tb test_clocks_tb mbist_tb ring_if_tb chip_tb reset_skew_tb; do
    if [ -f "$root/tests/unit/infra/$bench.sv" ]; then
      benches+=("$bench")
    fi
  done
fi

# CORE CLOCK PERIODS
. "$root/tests/unit/core_periods.sh"
declare -A periods
periods[test_clocks_tb]=$core_period
periods[ring_if_tb]=$core_grades
periods[chip_tb]=$core_grades
periods[reset_skew_tb]=$core_grades

# Seeds, and a random start state in Verilator
declare -A run_args
run_args[reset_skew_tb]="+seed=3 +verilator+rand+reset+2 +verilator+seed+13"

passed=0
failed=0
for bench in "${benches[@]}"; do
  source_files="${ahead[$bench]:-} $root/tests/unit/infra/$bench.sv ${files[$bench]}"
  for sim in $sims; do
    built=0
    if [ "$sim" = verilator ]; then
      verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
        -DFUNCTIONAL --Mdir "$work/$bench.obj" --top-module "$bench" -j 4 $source_files > "$work/$bench.build.log" 2>&1 \
        && built=1
    fi
    for period in ${periods[$bench]:-none}; do
      log=$work/$bench.$sim.log
      label=$sim
      plusargs=(${run_args[$bench]:-})
      if [ "$period" != none ]; then
        log=$work/$bench.$sim.${period}ns.log
        label="$sim, $period ns"
        plusargs+=("+period_ns=$period")
      fi
      if [ "$sim" = verilator ]; then
        cp "$work/$bench.build.log" "$log"
        [ "$built" -eq 1 ] && "$work/$bench.obj/V$bench" "${plusargs[@]}" >> "$log" 2>&1
      else
        $FOUR_STATE_SIM "$bench" $source_files "${plusargs[@]}" > "$log" 2>&1
      fi
      if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error\|Error:" "$log"; then
        echo "PASS $bench ($label)"
        passed=$((passed + 1))
      else
        echo "FAIL $bench ($label), see $log"
        grep "^CASE FAIL" "$log" | sed 's/^/  /'
        failed=$((failed + 1))
      fi
    done
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
