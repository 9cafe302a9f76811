`timescale 1ns/1ps

module tevel_tb;

  import srtp_bench_pkg::*;

  tevel_pins pins ();

  // CHIP PINS
  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        link_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [15:0] rx_data = 16'h0;
  logic        rx_valid = 1'b0;
  logic        rx_last = 1'b0;
  wire         rx_ready;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_last;
  logic        tx_ready = 1'b1;
  logic [1:0]  ring_in = 2'b00;
  wire  [1:0]  ring_out;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic        mbist_mode = 1'b0;
  tevel_bench  bench;

  // POWER-UP
  // test_mode falls 0.1 ns into the run, before the first clock edge. It stands in for the step from
  // unknown to low at power-up, which Verilator's two states cannot show. Without a falling edge the
  // RTL never applies the asynchronous clear of the test-clock registers, which get no clock in
  // functional mode, so they would keep their start values (a scan enable high at every clock gate).
  // The reset pins are held high until then and fall 0.1 ns later. While test_mode is high every reset
  // synchronizer is bypassed, and a low pin would clear each domain at once. On the chip test_mode is
  // low from power-up, so each domain leaves its start state only through its own synchronizer.
  initial begin
    #(0.1);
    test_mode = 1'b0;
    #(0.1);
    {core_rst_n, link_rst_n, ring_rst_n} = 3'b000;
    bench.reset_pins_low_at = $realtime;
  end

  // BENCH TO PINS
  // The bench sets its drive at the falling edge, and it reaches the pins 1 ns later, half a cycle
  // before the chip samples it.
  always @(negedge rx_clk) begin
    if (bench != null)
      bench.link_step();
    #(1.0);
    if (bench != null) begin
      rx_data = bench.rx_data;
      rx_valid = bench.rx_valid;
      rx_last = bench.rx_last;
      tx_ready = bench.tx_ready;
    end
  end

  always @(negedge ring_clk) begin
    if (bench != null)
      bench.ring_step();
    #(1.0);
    if (bench != null)
      ring_in = bench.ring_in;
  end

  // Resets and mbist_mode follow the bench's plan to the picosecond.
  initial begin
    forever begin
      #(20.0);
      if (bench != null && bench.control_valid) begin
        if (bench.control_time > $realtime)
          #(bench.control_time - $realtime);
        {core_rst_n, link_rst_n, ring_rst_n} = bench.control_resets_n;
        mbist_mode = bench.control_mbist;
        bench.control_valid = 0;
      end
    end
  end

  // PINS TO BENCH
  always @(rx_ready)
    if (bench != null)
      bench.rx_ready = rx_ready;

  always @(tx_valid or tx_last or tx_data)
    if (bench != null) begin
      bench.tx_valid = tx_valid;
      bench.tx_last = tx_last;
      bench.tx_data = tx_data;
    end

  always @(ring_out)
    if (bench != null)
      bench.ring_out = ring_out;

  always @(core_clk)
    pins.core_clk = core_clk;

  always @(rx_clk)
    pins.rx_clk = rx_clk;

  always @(ring_clk)
    pins.ring_clk = ring_clk;

  tevel_chip dut (
    .rx_clk     (rx_clk),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_last    (rx_last),
    .rx_ready   (rx_ready),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_last    (tx_last),
    .tx_ready   (tx_ready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .ring_rst_n (ring_rst_n),
    .ring_clk   (ring_clk),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .mbist_mode (mbist_mode)
  );

  string       test_name = "basic";
  int unsigned seed = 1;
  realtime     core_period = 8.51;

  // SETTINGS
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.51;
    bench = new(pins, test_name, seed, core_period);
    bench.rx_ready = rx_ready;
    bench.tx_valid = tx_valid;
    bench.tx_last = tx_last;
    bench.tx_data = tx_data;
    bench.ring_out = ring_out;
    bench.run();
  end

  // CLOCKS
  // Each clock starts at its own seed-dependent offset, so the crossings see different phases.
  initial begin
    #(0.37 + (seed % 7) * 0.61);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(1.13 + (seed % 5) * 0.77);
    forever #(5.0) rx_clk = ~rx_clk;
  end

  initial begin
    #(2.9 + (seed % 3) * 6.1);
    forever #(20.0) ring_clk = ~ring_clk;
  end

  // FORWARDED CLOCK
  // The far end samples the transmit link on rx_clk, which tx_clk forwards without delay in simulation.
  always @(negedge rx_clk) begin
    #(2.0);
    if (tx_clk !== 1'b0 && link_rst_n === 1'b1 && core_rst_n === 1'b1)
      bench.fail($sformatf("tx_clk is %b while rx_clk is low", tx_clk));
  end

  always @(posedge rx_clk) begin
    #(2.0);
    if (tx_clk !== 1'b1 && link_rst_n === 1'b1 && core_rst_n === 1'b1)
      bench.fail($sformatf("tx_clk is %b while rx_clk is high", tx_clk));
  end

  // WATCHDOG
  initial begin
    #1;
    while ($realtime < bench.watchdog_ns)
      #(10000.0);
    bench.fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, bench.watchdog_ns));
    bench.report_state();
    bench.finish_run();
  end

endmodule
