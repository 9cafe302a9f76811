// Unit bench for the ring station against a handshake stand-in on the core clock.
module ring_if_tb;

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hs_rst_n = 1'b0;
  logic        core_hs_rst_n = 1'b0;
  logic [1:0]  ring_in = 2'b00;
  logic [1:0]  ring_out;
  logic        rq_req;
  logic [1:0]  rq_op;
  logic [15:0] rq_addr;
  logic [63:0] rq_wdata;
  logic        rq_ack = 1'b0;
  logic [1:0]  rq_status = 2'b00;
  logic [63:0] rq_rdata = '0;
  int          errors = 0;
  int          requests_seen = 0;
  int          answer_delay = 5;
  int          release_delay = 0;
  bit          core_hold = 1'b0;

  ring_if u_dut (
    .clk(ring_clk), .rst_n(rst_n), .hs_rst_n(hs_rst_n), .ring_in(ring_in), .ring_out(ring_out),
    .rq_req(rq_req), .rq_op(rq_op), .rq_addr(rq_addr), .rq_wdata(rq_wdata),
    .rq_ack(rq_ack), .rq_status(rq_status), .rq_rdata(rq_rdata)
  );

  always #20 ring_clk = ~ring_clk;

  initial begin
    real core_period;

    if (!$value$plusargs("period_ns=%f", core_period)) $fatal(1, "no core clock period: give +period_ns=");
    if (core_period <= 0.0) $fatal(1, "core clock period of %0.3f ns refused", core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  task automatic fail(input string what);
    $error("%s", what);
    errors++;
  endtask

  function automatic logic [63:0] memory_value(input logic [15:0] address);
    return {address, ~address, address ^ 16'h5A5A, 16'hC0DE};
  endfunction

  // HANDSHAKE STAND-IN
  // Answers after answer_delay core cycles: addresses from 0xF000 up are refused, reads return
  // memory_value and writes echo their data. core_hold keeps it from answering at all, and
  // release_delay keeps rq_ack high longer after rq_req falls.
  logic [1:0]  request_sync;
  logic [1:0]  held_op;
  logic [15:0] held_addr;
  logic [63:0] held_wdata;

  always @(posedge core_clk or negedge core_hs_rst_n) begin
    if (!core_hs_rst_n) begin
      request_sync <= '0;
      rq_ack <= 1'b0;
      rq_status <= 2'b00;
      rq_rdata <= '0;
    end else begin
      request_sync <= {request_sync[0], rq_req};
    end
  end

  always @(posedge request_sync[1]) begin
    requests_seen++;
    held_op = rq_op;
    held_addr = rq_addr;
    held_wdata = rq_wdata;
    repeat (answer_delay) @(posedge core_clk);
    wait (!core_hold);
    if (core_hs_rst_n && request_sync[1]) begin
      rq_status <= (rq_addr >= 16'hF000) ? 2'b01 : 2'b00;
      rq_rdata <= rq_op[0] ? rq_wdata : memory_value(rq_addr);
      @(posedge core_clk);
      rq_ack <= 1'b1;
      wait (!request_sync[1] || !core_hs_rst_n);
      repeat (release_delay) @(posedge core_clk);
      @(posedge core_clk);
      rq_ack <= 1'b0;
      rq_status <= 2'b11;
      rq_rdata <= '1;
    end
  end

  // Request fields must not move while rq_req is high.
  always @(posedge core_clk) begin
    if (request_sync[1] && rq_req && {rq_op, rq_addr, rq_wdata} !== {held_op, held_addr, held_wdata} && requests_seen > 0)
      fail("request fields changed while rq_req was high");
  end

  // HOST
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

  // Collects the next response frame, or returns all ones after limit ring cycles.
  task automatic receive_frame(output logic [83:0] frame, input int limit);
    int waited;
    waited = 0;
    frame = '1;
    while (ring_out !== 2'b11 && waited < limit) begin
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
    if (ring_out !== 2'b00) fail("ring_out not idle after a response");
  endtask

  task automatic transact(input logic [1:0] op, input logic [15:0] address, input logic [63:0] data,
                          input logic [1:0] status, input logic [63:0] answer);
    logic [83:0] frame;
    send_frame(op, address, data);
    receive_frame(frame, 1000);
    if (frame !== {2'b11, status, address, answer})
      fail($sformatf("op %b address %h: response %h, expected %h", op, address, frame, {2'b11, status, address, answer}));
  endtask

  // RESET HELPERS
  // Both handshake resets follow the ring and core levels through their own synchronizers.
  task automatic handshake_reset(input logic level);
    @(posedge core_clk);
    #0.1;
    core_hs_rst_n = level;
    repeat (3) @(posedge ring_clk);
    #0.1;
    hs_rst_n = level;
  endtask

  initial begin
    logic [83:0] frame;

    // idle during reset
    repeat (4) @(posedge ring_clk);
    send_frame(2'b00, 16'h0001, 64'd0);
    if (ring_out !== 2'b00 || rq_req !== 1'b0) fail("not idle during reset");
    #0.1;
    rst_n = 1'b1;
    handshake_reset(1'b1);
    repeat (2) @(posedge ring_clk);

    // reads, writes and refused addresses
    transact(2'b00, 16'h0001, 64'd0, 2'b00, memory_value(16'h0001));
    transact(2'b11, 16'h3045, 64'hFFFF_0000_3333_CCCC, 2'b00, 64'hFFFF_0000_3333_CCCC);
    transact(2'b10, 16'hB1FF, 64'd0, 2'b00, memory_value(16'hB1FF));
    transact(2'b01, 16'hF003, 64'h0000_0000_0000_0001, 2'b01, 64'h0000_0000_0000_0001);
    answer_delay = 60;
    transact(2'b10, 16'h2000, 64'd0, 2'b00, memory_value(16'h2000));
    answer_delay = 0;
    transact(2'b10, 16'h2001, 64'd0, 2'b00, memory_value(16'h2001));
    if (requests_seen != 6) fail($sformatf("%0d requests reached the core, expected 6", requests_seen));

    // the next request waits for rq_ack to fall
    release_delay = 2000;
    transact(2'b10, 16'h0031, 64'd0, 2'b00, memory_value(16'h0031));
    transact(2'b10, 16'h0032, 64'd0, 2'b00, memory_value(16'h0032));
    release_delay = 0;

    // a frame that starts while one is pending is ignored, and its end is still found: it overlaps
    // the response and carries start symbols only
    answer_delay = 100;
    fork
      begin
        send_frame(2'b10, 16'h0042, 64'd0);
        while (ring_out !== 2'b11) @(posedge ring_clk);
        repeat (20) @(negedge ring_clk);
        send_frame(2'b11, 16'hFFFF, '1);
      end
      receive_frame(frame, 400);
    join
    if (frame !== {2'b11, 2'b00, 16'h0042, memory_value(16'h0042)}) fail($sformatf("first of two frames: response %h", frame));
    receive_frame(frame, 100);
    if (frame !== '1) fail("a frame sent while one was pending was answered");
    answer_delay = 3;
    transact(2'b00, 16'h0044, 64'd0, 2'b00, memory_value(16'h0044));
    if (requests_seen != 10) fail($sformatf("%0d requests reached the core, expected 10", requests_seen));

    // handshake reset while a request is pending gives an aborted answer
    core_hold = 1'b1;
    fork
      send_frame(2'b11, 16'h0A05, 64'h1234);
      begin
        repeat (60) @(posedge ring_clk);
        handshake_reset(1'b0);
      end
    join
    receive_frame(frame, 100);
    if (frame !== {2'b11, 2'b10, 16'h0A05, 64'h1234}) fail($sformatf("reset during a request: response %h", frame));

    // a request while the handshake is held in reset is aborted too
    transact(2'b00, 16'h0002, 64'd0, 2'b10, 64'd0);
    core_hold = 1'b0;
    repeat (10) @(posedge ring_clk);
    if (rq_req !== 1'b0) fail("rq_req high during handshake reset");
    handshake_reset(1'b1);
    repeat (3) @(posedge ring_clk);
    transact(2'b10, 16'h1007, 64'd0, 2'b00, memory_value(16'h1007));

    // ring reset in the middle of a response silences ring_out at once
    answer_delay = 2;
    send_frame(2'b00, 16'h0011, 64'd0);
    while (ring_out !== 2'b11) @(posedge ring_clk);
    repeat (10) @(posedge ring_clk);
    #0.1;
    rst_n = 1'b0;
    handshake_reset(1'b0);
    for (int cycle = 0; cycle < 10; cycle++) begin
      @(posedge ring_clk);
      #1;
      if (ring_out !== 2'b00 || rq_req !== 1'b0) fail("ring not idle during ring reset");
    end
    #0.1;
    rst_n = 1'b1;
    handshake_reset(1'b1);
    @(posedge ring_clk);
    transact(2'b00, 16'h0012, 64'd0, 2'b00, memory_value(16'h0012));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
