// Testbench of the asynchronous FIFO: order, flow control and the reset handshake of each side.
`timescale 1ps / 1ps

module tb_cdc_fifo;

  localparam realtime LINK_PERIOD = 10ns;

  real     core_period;                     // ns
  realtime wr_period;
  realtime rd_period;
  string test_name;
  int seed;
  int failures;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_raw_n = 1'b0;
  logic rd_raw_n = 1'b0;
  logic wr_rst_n;
  logic rd_rst_n;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "fast_write";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      $fatal(1, "no core clock period: give +period_ns=");
    end
    if (core_period <= 0.0) begin
      $fatal(1, "core clock period of %0.3f ns refused", core_period);
    end
    wr_period = (test_name == "fast_write") ? core_period * 1ns : LINK_PERIOD;
    rd_period = (test_name == "fast_write") ? LINK_PERIOD : core_period * 1ns;
    fork
      forever #(wr_period / 2) wr_clk = !wr_clk;
      forever #(rd_period / 2) rd_clk = !rd_clk;
    join_none
  end

  reset_sync u_wr_reset (
    .clk       (wr_clk),
    .rst_in_n  (wr_raw_n),
    .test_mode (1'b0),
    .rst_out_n (wr_rst_n)
  );

  reset_sync u_rd_reset (
    .clk       (rd_clk),
    .rst_in_n  (rd_raw_n),
    .test_mode (1'b0),
    .rst_out_n (rd_rst_n)
  );

  logic        wr_en;
  logic [17:0] wr_data;
  logic        wr_full;
  logic [5:0]  wr_free;
  logic        wr_peer_alive;
  logic        rd_en;
  logic [17:0] rd_data;
  logic        rd_empty;
  logic        rd_peer_alive;

  cdc_fifo #(.WIDTH(18), .ADDR_BITS(5)) u_fifo (
    .wr_clk        (wr_clk),
    .wr_test_en    (1'b0),
    .wr_rst_n      (wr_rst_n),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .wr_full       (wr_full),
    .wr_free       (wr_free),
    .wr_peer_alive (wr_peer_alive),
    .rd_clk        (rd_clk),
    .rd_test_en    (1'b0),
    .rd_rst_n      (rd_rst_n),
    .rd_en         (rd_en),
    .rd_data       (rd_data),
    .rd_empty      (rd_empty),
    .rd_peer_alive (rd_peer_alive)
  );

  // WRITER
  // Writes a rising count. The count survives resets, so a word from before a reset is recognised.

  int  written;
  bit  wr_busy;
  int  resets_seen;

  assign wr_data = 18'(written);

  always @(negedge wr_clk) begin
    wr_en <= wr_busy && (($urandom() % 3) != 0);
  end

  always @(posedge wr_clk) begin
    if (wr_en && !wr_full) begin
      written <= written + 1;
    end
    if (wr_full && (wr_free != 0)) begin
      $error("full with %0d free", wr_free);
      failures++;
    end
    if (!wr_rst_n && (wr_free != 0)) begin
      $error("write side offers room during its reset");
      failures++;
    end
  end

  // READER

  int  last_read = -1;
  int  reads;
  int  gap_allowed;
  time settled;                             // a word lost before this time is excused by a reset

  always @(negedge rd_clk) begin
    rd_en <= (($urandom() % 4) != 0);
  end

  always @(posedge rd_clk) begin
    if (!rd_rst_n && !rd_empty) begin
      $error("read side offers data during its reset");
      failures++;
    end
    if (rd_en && !rd_empty) begin
      int value;
      value = int'(rd_data);
      if (value <= last_read) begin
        $error("read %0d after %0d", value, last_read);
        failures++;
      end else if ((value != last_read + 1) && (gap_allowed == 0)) begin
        $error("word lost without a reset: read %0d after %0d (settled %0t)", value, last_read, settled);
        failures++;
      end
      if (value >= written + 1) begin
        $error("read %0d that was never written", value);
        failures++;
      end
      last_read = value;
      if ($time > settled) begin
        gap_allowed = 0;
      end
      reads++;
    end
  end

  // RESETS

  task automatic pulse_reset(input int which);
    gap_allowed = 1;
    settled = 64'hffff_ffff_ffff;
    case (which)
      0: wr_raw_n = 1'b0;
      1: rd_raw_n = 1'b0;
      default: begin
        wr_raw_n = 1'b0;
        rd_raw_n = 1'b0;
      end
    endcase
    #(400ns);
    wr_raw_n = 1'b1;
    rd_raw_n = 1'b1;
    settled = $time + 1us;
    resets_seen++;
  endtask

  initial begin
    #(1ns);
    #(400ns);
    wr_raw_n = 1'b1;
    rd_raw_n = 1'b1;
    wr_busy = 1'b1;
    gap_allowed = 0;
    #(20us);
    for (int r = 0; r < 120; r++) begin
      #((1 + $urandom() % 3000) * 1ns + ($urandom() % 1000) * 1ps);
      pulse_reset(r % 3);
      // the first access after the release
      #((2 + $urandom() % 3) * 10ns);
    end
    #(20us);
    wr_busy = 1'b0;
    #(5us);
    if (last_read != written - 1) begin
      $error("FIFO did not drain: last read %0d of %0d written", last_read, written);
      failures++;
    end
    if (reads < 1000) begin
      $error("only %0d reads", reads);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS %s seed %0d at %0.2f ns: %0d written, %0d read, %0d resets", test_name, seed, core_period,
               written, reads, resets_seen);
    end else begin
      $display("FAIL %s seed %0d at %0.2f ns: %0d failures", test_name, seed, core_period, failures);
    end
    $finish;
  end

endmodule
