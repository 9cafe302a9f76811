{
  "top": "tevel_chip",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/test_clocks.sv",
    "rtl/cdc_fifo.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/hdr_parse.sv",
    "rtl/aes_sbox.sv",
    "rtl/aes_ctr.sv",
    "rtl/sha1_core.sv",
    "rtl/hmac_ctrl.sv",
    "rtl/pkt_buf.sv",
    "rtl/pkt_rx.sv",
    "rtl/pkt_crypt.sv",
    "rtl/pkt_tx.sv",
    "rtl/pkt_ctrl.sv",
    "rtl/ctx_lookup.sv",
    "rtl/seq_unit.sv",
    "rtl/ctx_loader.sv",
    "rtl/ring_if.sv",
    "rtl/mbist.sv",
    "rtl/srtp_core.sv",
    "rtl/tevel_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "rx_clk", "period_ns": 10, "target_ns": 10},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tevel_tb",
    "files": ["tb/tevel_pins.sv", "tb/srtp_model_pkg.sv", "tb/models/sram_fault_pkg.sv", "tb/srtp_bench_pkg.sv", "tb/tevel_tb.sv"],
    "inc": [],
    "data": ["tests/cases/srtp_vectors.hex"],
    "plusargs": ["+test=basic +seed=2 +verilator+rand+reset+2 +verilator+seed+11", "+test=drops +seed=3 +verilator+rand+reset+2 +verilator+seed+12", "+test=rollover +seed=4 +verilator+rand+reset+2 +verilator+seed+13", "+test=reload +seed=5 +verilator+rand+reset+2 +verilator+seed+14", "+test=workload +verilator+rand+reset+2 +verilator+seed+15", "+test=capacity +seed=6 +verilator+rand+reset+2 +verilator+seed+16", "+test=contention +seed=7 +verilator+rand+reset+2 +verilator+seed+17", "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+18", "+test=crossings +seed=9 +period_ns=8.51 +verilator+rand+reset+2 +verilator+seed+19", "+test=ordering +seed=10 +period_ns=8.51 +verilator+rand+reset+2 +verilator+seed+20", "+test=backpressure +seed=11 +verilator+rand+reset+2 +verilator+seed+21", "+test=memory_faults +seed=12"]
  },
  "spec": "doc/spec.rst",
  "model": "model/srtp_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {"figure": "bench_cycles_per_packet", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
