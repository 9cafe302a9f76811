`timescale 1ns/1ps

module reset_xcheck_tb;

  // CHIP PINS
  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        mbist_mode = 1'b0;

  tevel_chip u_chip (
    .rx_clk(rx_clk), .rx_data(rx_data), .rx_valid(rx_valid), .rx_last(rx_last), .rx_ready(rx_ready),
    .tx_clk(tx_clk), .tx_data(tx_data), .tx_valid(tx_valid), .tx_last(tx_last), .tx_ready(tx_ready),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .link_rst_n(link_rst_n), .ring_rst_n(ring_rst_n),
    .ring_clk(ring_clk), .ring_in(ring_in), .ring_out(ring_out), .test_mode(test_mode),
    .scan_en(scan_en), .mbist_mode(mbist_mode)
  );

  // CLOCKS
  real core_period;                         // ns

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) $fatal(1, "no core clock period: give +period_ns=");
    if (core_period <= 0.0) $fatal(1, "core clock period of %0.3f ns refused", core_period);
    $display("core clock period %0.3f ns", core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #5 rx_clk = ~rx_clk;
  always #20 ring_clk = ~ring_clk;

  wire [5:0] control = {rx_ready, tx_valid, tx_last, ring_out, tx_clk};
  int        unknown = 0;
  bit        checking = 1'b0;

  // Every control output must be known from the end of reset on, sampled
  // between the edges of every clock.
  always @(negedge core_clk or negedge rx_clk or negedge ring_clk) begin
    if (checking && $isunknown(control)) begin
      if (unknown < 8) begin
        $display("%t: unknown control outputs (rx_ready tx_valid tx_last ring_out tx_clk) = %b", $time, control);
      end
      unknown++;
    end
  end

  // The specified minimum reset is 400 ns; +reset_ns shortens it to show
  // what too short a reset leaves.
  initial begin
    int reset_ns;

    if (!$value$plusargs("reset_ns=%d", reset_ns)) begin
      reset_ns = 400;
    end
    #(reset_ns);
    checking = 1'b1;
    #100;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #2000;
    if (unknown == 0) begin
      $display("RESET XCHECK PASS: control outputs known %0d ns into reset and for 2 us after", reset_ns);
    end else begin
      $error("RESET XCHECK FAIL: %0d samples with unknown control outputs", unknown);
    end
    $finish;
  end

endmodule
