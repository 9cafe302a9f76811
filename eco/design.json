{
  "top": "tevel_chip",
  "files": [
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sram_512x64.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/test_clocks.sv",
    "build/eco/src/rtl/cdc_fifo.sv",
    "build/eco/src/rtl/link_rx.sv",
    "build/eco/src/rtl/link_tx.sv",
    "build/eco/src/rtl/hdr_parse.sv",
    "build/eco/src/rtl/aes_sbox.sv",
    "build/eco/src/rtl/aes_ctr.sv",
    "build/eco/src/rtl/sha1_core.sv",
    "build/eco/src/rtl/hmac_ctrl.sv",
    "build/eco/src/rtl/pkt_buf.sv",
    "build/eco/src/rtl/pkt_rx.sv",
    "build/eco/src/rtl/pkt_crypt.sv",
    "build/eco/src/rtl/pkt_tx.sv",
    "build/eco/src/rtl/pkt_ctrl.sv",
    "build/eco/src/rtl/ctx_lookup.sv",
    "build/eco/src/rtl/seq_unit.sv",
    "build/eco/src/rtl/ctx_loader.sv",
    "build/eco/src/rtl/ring_if.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/srtp_core.sv",
    "build/eco/src/rtl/tevel_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "rx_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tevel_tb",
    "files": [
      "build/eco/src/tb/tevel_pins.sv",
      "build/eco/src/tb/srtp_model_pkg.sv",
      "build/eco/src/tb/models/sram_fault_pkg.sv",
      "build/eco/src/tb/srtp_bench_pkg.sv",
      "build/eco/src/tb/tevel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/srtp_vectors.hex"
    ],
    "plusargs": [
      "+test=basic +verilator+rand+reset+2 +verilator+seed+11",
      "+test=drops +verilator+rand+reset+2 +verilator+seed+12",
      "+test=rollover +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reload +verilator+rand+reset+2 +verilator+seed+14",
      "+test=workload +verilator+rand+reset+2 +verilator+seed+15",
      "+test=capacity +verilator+rand+reset+2 +verilator+seed+16",
      "+test=contention +verilator+rand+reset+2 +verilator+seed+17",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+18",
      "+test=crossings +verilator+rand+reset+2 +verilator+seed+19",
      "+test=ordering +verilator+rand+reset+2 +verilator+seed+20",
      "+test=backpressure +verilator+rand+reset+2 +verilator+seed+21",
      "+test=memory_faults"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/srtp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
