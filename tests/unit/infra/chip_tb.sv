// Chip-level bench of the ring, context memory access and memory BIST through the pads.
module chip_tb;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] rx_data = '0;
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
  int          errors = 0;

  tevel_chip u_chip (
    .rx_clk(rx_clk), .rx_data(rx_data), .rx_valid(rx_valid), .rx_last(rx_last), .rx_ready(rx_ready),
    .tx_clk(tx_clk), .tx_data(tx_data), .tx_valid(tx_valid), .tx_last(tx_last), .tx_ready(tx_ready),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .link_rst_n(link_rst_n), .ring_rst_n(ring_rst_n),
    .ring_clk(ring_clk), .ring_in(ring_in), .ring_out(ring_out), .test_mode(test_mode), .scan_en(scan_en),
    .mbist_mode(mbist_mode)
  );

  initial begin
    real core_period;

    if (!$value$plusargs("period_ns=%f", core_period)) $fatal(1, "no core clock period: give +period_ns=");
    if (core_period <= 0.0) $fatal(1, "core clock period of %0.3f ns refused", core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #5 rx_clk = ~rx_clk;
  always #20 ring_clk = ~ring_clk;

  task automatic fail(input string what);
    $error("%s", what);
    errors++;
  endtask

  // RING HOST
  task automatic send_frame(input logic [1:0] op, input logic [15:0] address, input logic [63:0] data);
    logic [83:0] frame;
    frame = {2'b11, op, address, data};
    for (int index = 41; index >= 0; index--) begin
      @(negedge ring_clk);
      ring_in = frame[2 * index +: 2];
    end
    @(negedge ring_clk);
    ring_in = 2'b00;
  endtask

  task automatic receive_frame(output logic [83:0] frame);
    int waited;
    waited = 0;
    frame = '1;
    while (ring_out !== 2'b11 && waited < 400) begin
      @(posedge ring_clk);
      #1;
      waited++;
    end
    if (ring_out !== 2'b11) return;
    for (int index = 41; index >= 0; index--) begin
      frame[2 * index +: 2] = ring_out;
      @(posedge ring_clk);
      #1;
    end
  endtask

  task automatic access(input logic [1:0] op, input logic [15:0] address, input logic [63:0] data,
                        output logic [1:0] status, output logic [63:0] answer);
    logic [83:0] frame;
    send_frame(op, address, data);
    receive_frame(frame);
    if (frame[83:82] !== 2'b11 || frame[79:64] !== address) fail($sformatf("no response to op %b address %h", op, address));
    status = frame[81:80];
    answer = frame[63:0];
  endtask

  task automatic expect_access(input logic [1:0] op, input logic [15:0] address, input logic [63:0] data,
                               input logic [1:0] status, input logic [63:0] answer);
    logic [1:0]  got_status;
    logic [63:0] got_answer;
    access(op, address, data, got_status, got_answer);
    if (got_status !== status || got_answer !== answer)
      fail($sformatf("op %b address %h: status %b data %h, expected %b %h", op, address, got_status, got_answer, status, answer));
  endtask

  task automatic read_status(output logic [63:0] value);
    logic [1:0] status;
    access(2'b00, 16'h0001, 64'd0, status, value);
  endtask

  initial begin
    logic [63:0] value;
    int          polls;

    // RESET
    #400;
    if ($isunknown({rx_ready, tx_valid, tx_last, ring_out, tx_clk}) || rx_ready || tx_valid || ring_out != 2'b00)
      fail($sformatf("ports not idle in reset: rx_ready %b tx_valid %b tx_last %b ring_out %b", rx_ready, tx_valid, tx_last, ring_out));
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #400;
    if ($isunknown({rx_ready, tx_valid, tx_last, tx_data, ring_out})) fail("unknown port level after reset");

    // registers and a context row through the ring
    expect_access(2'b00, 16'h0000, 64'd0, 2'b00, 64'h5445_5645_4C53_0001);
    expect_access(2'b11, 16'h0005, 64'hDEAD_BEEF_0123_4567, 2'b00, 64'hDEAD_BEEF_0123_4567);
    expect_access(2'b11, 16'hA1FF, 64'h0F0F_0000_FFFF_1234, 2'b00, 64'h0F0F_0000_FFFF_1234);
    expect_access(2'b10, 16'h0005, 64'd0, 2'b00, 64'hDEAD_BEEF_0123_4567);
    expect_access(2'b10, 16'hA1FF, 64'd0, 2'b00, 64'h0F0F_0000_FFFF_1234);
    expect_access(2'b01, 16'h0002, 64'd0, 2'b01, 64'd0);
    read_status(value);
    if (value[5:0] !== 6'b000000) fail($sformatf("STATUS %h outside memory BIST mode", value));

    // memory BIST mode, run and leave
    mbist_mode = 1'b1;
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (!value[1] && polls < 10);
    if (value[1:0] !== 2'b11) fail($sformatf("STATUS %h: not drained in memory BIST mode", value));
    expect_access(2'b10, 16'h0005, 64'd0, 2'b01, 64'd0);
    expect_access(2'b01, 16'h0002, 64'd1, 2'b00, 64'd1);
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (!value[3] && polls < 100);
    if (value[4:2] !== 3'b010 || value[29:16] !== 14'd0) fail($sformatf("STATUS %h after the March test", value));
    mbist_mode = 1'b0;
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (value[0] && polls < 20);
    if (value[0] || value[5]) fail($sformatf("STATUS %h after leaving memory BIST mode", value));
    expect_access(2'b10, 16'h0005, 64'd0, 2'b00, {32{2'b01}});
    expect_access(2'b10, 16'hB000, 64'd0, 2'b00, 64'd0);

    // core reset just before a request completes: answered as aborted
    begin
      logic [83:0] frame;
      fork
        begin
          send_frame(2'b11, 16'h0007, 64'h77);
          receive_frame(frame);
        end
        begin
          repeat (40) @(posedge ring_clk);
          core_rst_n = 1'b0;
          #400;
          core_rst_n = 1'b1;
        end
      join
      if (frame[83:80] !== 4'b1110 || frame[79:64] !== 16'h0007) fail($sformatf("request across a core reset: response %h", frame));
    end
    #400;
    expect_access(2'b00, 16'h0000, 64'd0, 2'b00, 64'h5445_5645_4C53_0001);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #3ms;
    $error("watchdog");
    $finish;
  end

endmodule
