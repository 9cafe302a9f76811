#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/datapath
work=${WORK_DIR:-$root/build/datapath/unit}
pdk_sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
pdk_cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"
. "$root/tests/unit/core_periods.sh"

flags="--binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --assert -O2"

build() {
  bench_name=$1
  bench_top=$2
  shift 2
  verilator $flags --top-module "$bench_top" -Mdir "$work/$bench_name" -o "$bench_name" "$@" \
    > "$work/$bench_name.build.log" 2>&1 || { tail -30 "$work/$bench_name.build.log"; exit 1; }
}

build_bench() {
  case $1 in
    tb_cdc_fifo)
      build tb_cdc_fifo tb_cdc_fifo \
        "$here/sync_cell_random.sv" "$root/rtl/reset_sync.sv" "$root/rtl/cdc_fifo.sv" $gate_sources "$here/tb_cdc_fifo.sv"
      ;;
    tb_datapath)
      build tb_datapath tb_datapath $datapath_sources "$here/hmac_standin.sv" "$here/tb_datapath.sv"
      ;;
    tb_datapath_real_mac)
      build tb_datapath_real_mac tb_datapath -DREAL_MAC $datapath_sources \
        "$root/rtl/hmac_ctrl.sv" "$root/rtl/sha1_core.sv" "$here/tb_datapath.sv"
      ;;
  esac
}

gate_sources="$root/rtl/clock_gate.sv $pdk_cells/sg13g2_stdcell.v $pdk_cells/sg13g2_udp.v"

datapath_sources="$here/dp_model_pkg.sv
  $root/rtl/sync_cell.sv $root/rtl/reset_sync.sv $root/rtl/cdc_fifo.sv
  $root/rtl/link_rx.sv $root/rtl/link_tx.sv $root/rtl/hdr_parse.sv $root/rtl/pkt_buf.sv
  $root/rtl/pkt_rx.sv $root/rtl/pkt_crypt.sv $root/rtl/pkt_tx.sv $root/rtl/pkt_ctrl.sv
  $root/rtl/sram_512x32.sv $pdk_sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $pdk_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $here/aes_standin.sv $here/lookup_standin.sv $gate_sources"

tests=${*:-"fifo:fast_write fifo:fast_read mixed drops throughput_protect throughput_unprotect throughput_mixed throughput_restart throughput_same_stream link_reset core_reset mbist mac:mixed mac:drops mac:throughput_protect mac:throughput_unprotect mac:throughput_mixed mac:throughput_restart mac:throughput_same_stream"}
status=0
built=""
for test in $tests; do
  case $test in
    fifo:*) bench=tb_cdc_fifo; name=${test#fifo:} ;;
    mac:*) bench=tb_datapath_real_mac; name=${test#mac:} ;;
    *) bench=tb_datapath; name=$test ;;
  esac
  case " $built " in
    *" $bench "*) ;;
    *) build_bench "$bench"; built="$built $bench" ;;
  esac
  for period in $core_grades; do
    for seed in 1 2 3; do
      log=$work/$bench.$name.${period}ns.$seed.log
      if "$work/$bench/$bench" +verilator+error+limit+50 +test="$name" +seed="$seed" +period_ns="$period" \
          > "$log" 2>&1 && grep -q '^PASS' "$log"; then
        grep -h '^PASS\|^FIGURE' "$log" | sed "s/^/$bench: /"
      else
        echo "$bench: FAIL $name seed $seed at $period ns (see $log)"
        grep -h '%Error\|Error:\|^FAIL' "$log" | head -5
        status=1
      fi
      case $name in throughput_*) break ;; esac
    done
  done
done
exit $status
