// Unit testbench for ctx_loader: ring handshake, registers, statistics and memory access.
module tb_ctx_loader;

  logic clk = 1'b0;
  logic test_en = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic counter_rst_n = 1'b0;

  initial begin
    real core_period;

    if (!$value$plusargs("period_ns=%f", core_period)) $fatal(1, "no core clock period: give +period_ns=");
    if (core_period <= 0.0) $fatal(1, "core clock period of %0.3f ns refused", core_period);
    forever #(core_period / 2.0) clk = ~clk;
  end

  always #20 ring_clk = ~ring_clk;

  // DUT SIGNALS
  logic        rq_req = 1'b0;
  logic [1:0]  rq_op = '0;
  logic [15:0] rq_addr = '0;
  logic [63:0] rq_wdata = '0;
  logic        rq_ack;
  logic [1:0]  rq_status;
  logic [63:0] rq_rdata;
  logic        mem_req;
  logic        mem_we;
  logic [3:0]  mem_sel;
  logic [8:0]  mem_row;
  logic [63:0] mem_wdata;
  logic        mem_ack = 1'b0;
  logic [63:0] mem_rdata = '0;
  logic        ring_ctx_write;
  logic        ring_seq_write;
  logic [8:0]  ring_ctx_row;
  logic        ev_protected = 1'b0;
  logic        ev_unprotected = 1'b0;
  logic        ev_drop_frame = 1'b0;
  logic        ev_drop_header = 1'b0;
  logic        ev_drop_miss = 1'b0;
  logic        ev_drop_replay = 1'b0;
  logic        ev_drop_old = 1'b0;
  logic        ev_drop_auth = 1'b0;
  logic        ev_drop_stale = 1'b0;
  logic        ev_drop_abort = 1'b0;
  logic [3:0]  lk_max_cycles = 4'd9;
  logic        bist_start;
  logic        mbist_active = 1'b0;
  logic        drained = 1'b0;
  logic        bist_running = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_fail = 1'b0;
  logic [13:0] bist_fail_mask = '0;
  logic        tag_clear_busy = 1'b0;

  ctx_loader dut (.*);

  // CHECKING
  int failures = 0;
  int checks = 0;

  task automatic check(input string name, input logic [63:0] got, input logic [63:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL %s: got %h expected %h", name, got, expected);
    end
  endtask

  // MEMORY RESPONDER
  // Answers three cycles after mem_req rises, as ctx_lookup can when a slot is free. mem_ack
  // changes at the falling edge, because a change at the rising edge races the clock gates.
  int          mem_requests = 0;
  int          ring_writes = 0;
  int          ring_seq_writes = 0;
  logic [8:0]  last_ring_row;
  int          bist_pulses = 0;
  int          ack_before_request = 0;

  always @(posedge clk) begin
    if (ring_ctx_write) begin
      ring_writes   <= ring_writes + 1;
      last_ring_row <= ring_ctx_row;
    end
    if (ring_seq_write)
      ring_seq_writes <= ring_seq_writes + 1;
    if (bist_start)
      bist_pulses <= bist_pulses + 1;
  end

  initial begin
    forever begin
      @(posedge clk);
      if (mem_req && !mem_ack) begin
        mem_requests++;
        @(posedge clk);
        @(negedge clk);
        mem_ack   = 1'b1;
        mem_rdata = {4'd0, mem_sel, 23'd0, mem_row, 24'hABCDEF};
        @(negedge clk);
        mem_ack = 1'b0;
        repeat (2) @(posedge clk);
      end
    end
  end

  // RING SIDE
  // Four-phase handshake in the ring clock; the acknowledge is taken through two flops.
  logic [1:0] ack_sync = '0;

  always @(posedge ring_clk)
    ack_sync <= {ack_sync[0], rq_ack};

  logic ack_last = 1'b0;

  always @(posedge clk) begin
    ack_last <= rq_ack;
    if (rq_ack && !ack_last && !rq_req)
      ack_before_request <= ack_before_request + 1;
  end

  task automatic request(input logic [1:0] op, input logic [15:0] address, input logic [63:0] data,
                         output logic [1:0] status, output logic [63:0] read_data);
    @(posedge ring_clk);
    rq_op    <= op;
    rq_addr  <= address;
    rq_wdata <= data;
    rq_req   <= 1'b1;
    while (!ack_sync[1])
      @(posedge ring_clk);
    status    = rq_status;
    read_data = rq_rdata;
    rq_req <= 1'b0;
    while (ack_sync[1])
      @(posedge ring_clk);
  endtask

  task automatic expect_register(input string name, input logic [7:0] register, input logic [1:0] status,
                                 input logic [63:0] value);
    logic [1:0]  got_status;
    logic [63:0] got_data;
    request(2'b00, {8'd0, register}, 64'd0, got_status, got_data);
    check({name, " status"}, got_status, status);
    check({name, " data"}, got_data, value);
  endtask

  task automatic pulse_events(input logic [9:0] which, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      {ev_drop_abort, ev_drop_stale, ev_drop_auth, ev_drop_old, ev_drop_replay,
       ev_drop_miss, ev_drop_header, ev_drop_frame, ev_unprotected, ev_protected} = which;
    end
    @(negedge clk);
    {ev_drop_abort, ev_drop_stale, ev_drop_auth, ev_drop_old, ev_drop_replay,
     ev_drop_miss, ev_drop_header, ev_drop_frame, ev_unprotected, ev_protected} = '0;
  endtask

  // WATCHDOG
  initial begin
    #2000000;
    $fatal(1, "timeout");
  end

  initial begin
    logic [1:0]  status;
    logic [63:0] data;
    int          count;
    int          requests;

    repeat (4) @(negedge clk);
    rst_n         = 1'b1;
    counter_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // IDENTITY AND STATUS
    expect_register("ID", 8'h00, 2'b00, 64'h5445_5645_4C53_0001);
    mbist_active   = 1'b1;
    drained        = 1'b0;
    bist_running   = 1'b1;
    bist_done      = 1'b0;
    bist_fail      = 1'b1;
    bist_fail_mask = 14'h2A5;
    tag_clear_busy = 1'b1;
    expect_register("STATUS", 8'h01, 2'b00, {34'd0, 14'h2A5, 10'd0, 6'b110101});
    mbist_active   = 1'b0;
    bist_running   = 1'b0;
    bist_fail      = 1'b0;
    bist_fail_mask = '0;
    tag_clear_busy = 1'b0;
    expect_register("LOOKUP_MAX", 8'h12, 2'b00, 64'd9);

    // WRONG REGISTER ACCESSES
    expect_register("unknown 0x05", 8'h05, 2'b01, 64'd0);
    expect_register("unknown 0x13", 8'h13, 2'b01, 64'd0);
    expect_register("read BIST_START", 8'h02, 2'b01, 64'd0);
    expect_register("read CONTROL", 8'h03, 2'b01, 64'd0);
    request(2'b00, 16'h0100, 64'd0, status, data);
    check("register above 0xFF", status, 2'b01);
    request(2'b01, 16'h0000, 64'd5, status, data);
    check("write ID", status, 2'b01);
    request(2'b01, 16'h0008, 64'd5, status, data);
    check("write counter", status, 2'b01);

    // STATISTICS
    pulse_events(10'b00_0000_0001, 3);
    pulse_events(10'b00_1000_0000, 5);
    pulse_events(10'b11_1111_1111, 1);
    expect_register("PROTECTED", 8'h08, 2'b00, 64'd4);
    expect_register("UNPROTECTED", 8'h09, 2'b00, 64'd1);
    expect_register("DROP_FRAME", 8'h0A, 2'b00, 64'd1);
    expect_register("DROP_HEADER", 8'h0B, 2'b00, 64'd1);
    expect_register("DROP_MISS", 8'h0C, 2'b00, 64'd1);
    expect_register("DROP_REPLAY", 8'h0D, 2'b00, 64'd1);
    expect_register("DROP_OLD", 8'h0E, 2'b00, 64'd1);
    expect_register("DROP_AUTH", 8'h0F, 2'b00, 64'd6);
    expect_register("DROP_STALE", 8'h10, 2'b00, 64'd1);
    expect_register("DROP_ABORT", 8'h11, 2'b00, 64'd1);

    // SATURATION
    force dut.counter[4] = 32'hFFFF_FFFD;
    @(negedge clk);
    release dut.counter[4];
    pulse_events(10'b00_0001_0000, 5);
    expect_register("DROP_MISS saturates", 8'h0C, 2'b00, 64'hFFFF_FFFF);

    // HANDSHAKE RESET ALONE KEEPS THE COUNTERS
    // Packets go on during a ring reset, so an event in it still counts.
    @(negedge clk);
    rst_n = 1'b0;
    pulse_events(10'b00_0000_0001, 1);
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    expect_register("PROTECTED after handshake reset", 8'h08, 2'b00, 64'd5);

    // CLEAR
    request(2'b01, 16'h0003, 64'd0, status, data);
    check("CONTROL 0 status", status, 2'b00);
    expect_register("PROTECTED kept", 8'h08, 2'b00, 64'd5);
    request(2'b01, 16'h0003, 64'd1, status, data);
    check("CONTROL 1 status", status, 2'b00);
    expect_register("PROTECTED cleared", 8'h08, 2'b00, 64'd0);
    expect_register("DROP_MISS cleared", 8'h0C, 2'b00, 64'd0);

    // CORE RESET CLEARS THE COUNTERS
    pulse_events(10'b00_0000_0010, 2);
    @(negedge clk);
    counter_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    counter_rst_n = 1'b1;
    expect_register("UNPROTECTED after core reset", 8'h09, 2'b00, 64'd0);

    // BIST START
    drained = 1'b1;
    request(2'b01, 16'h0002, 64'd0, status, data);
    check("BIST_START outside mbist", status, 2'b01);
    check("BIST_START outside mbist pulse", bist_pulses, 0);
    mbist_active = 1'b1;
    drained      = 1'b0;
    request(2'b01, 16'h0002, 64'd0, status, data);
    check("BIST_START not drained", status, 2'b01);
    check("BIST_START not drained pulse", bist_pulses, 0);
    mbist_active = 1'b1;
    drained      = 1'b1;
    request(2'b01, 16'h0002, 64'd0, status, data);
    check("BIST_START drained", status, 2'b00);
    check("BIST_START drained pulse", bist_pulses, 1);
    bist_running = 1'b1;
    request(2'b01, 16'h0002, 64'd0, status, data);
    check("BIST_START while running", status, 2'b01);
    check("BIST_START while running pulse", bist_pulses, 1);

    // MEMORY REFUSED IN MBIST, BIST AND TAG CLEAR
    count = mem_requests;
    request(2'b10, 16'h3005, 64'd0, status, data);
    check("mem read while BIST runs", status, 2'b01);
    bist_running = 1'b0;
    request(2'b11, 16'h3005, 64'd1, status, data);
    check("mem write in mbist", status, 2'b01);
    mbist_active = 1'b0;
    drained      = 1'b0;
    tag_clear_busy = 1'b1;
    request(2'b10, 16'hB005, 64'd0, status, data);
    check("mem read during tag clear", status, 2'b01);
    tag_clear_busy = 1'b0;
    check("refused requests reach no SRAM", mem_requests - count, 0);

    // MEMORY ACCESS
    count = ring_writes;
    request(2'b11, 16'h3055, 64'h1122_3344_5566_7788, status, data);
    check("mem write status", status, 2'b00);
    check("mem write echo", data, 64'h1122_3344_5566_7788);
    check("mem write marks context row", ring_writes - count, 1);
    check("mem write row", last_ring_row, 9'h055);
    request(2'b11, 16'hB1FF, 64'h99, status, data);
    check("tag write status", status, 2'b00);
    check("tag write does not mark", ring_writes - count, 1);
    request(2'b10, 16'h9123, 64'd0, status, data);
    check("mem read status", status, 2'b00);
    check("mem read data", data, {4'd0, 4'd9, 23'd0, 9'h123, 24'hABCDEF});
    check("mem read does not mark", ring_writes - count, 1);
    check("key row is no sequence write", ring_seq_writes, 0);
    request(2'b11, 16'h8066, 64'h77, status, data);
    check("last hash row is no sequence write", ring_seq_writes, 0);
    request(2'b11, 16'h9066, 64'h77, status, data);
    check("seq0 row is a sequence write", ring_seq_writes, 1);
    request(2'b11, 16'hA066, 64'h77, status, data);
    check("seq1 row is a sequence write", ring_seq_writes, 2);
    check("sequence writes mark the context row", ring_writes - count, 4);
    check("sequence write row", last_ring_row, 9'h066);
    count = mem_requests;
    request(2'b10, 16'hC000, 64'd0, status, data);
    check("mem select 12", status, 2'b01);
    request(2'b10, 16'h0200, 64'd0, status, data);
    check("mem row above 511", status, 2'b01);
    check("bad addresses reach no SRAM", mem_requests - count, 0);

    // RING RESET DURING A MEMORY WRITE
    // The ring side drops and clears its request in the reset. The write still lands and must be
    // reported with its own row.
    count = ring_writes;
    requests = mem_requests;
    @(posedge ring_clk);
    rq_op    <= 2'b11;
    rq_addr  <= 16'h5077;
    rq_wdata <= 64'h0BAD_F00D;
    rq_req   <= 1'b1;
    while (mem_requests == requests)
      @(negedge clk);
    rst_n    = 1'b0;
    rq_req   = 1'b0;
    rq_op    = 2'b00;
    rq_addr  = '0;
    rq_wdata = '0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check("write across ring reset marks context row", ring_writes - count, 1);
    check("write across ring reset row", last_ring_row, 9'h077);

    check("acknowledge only with a request", ack_before_request, 0);

    $display("tb_ctx_loader: %0d checks, %0d failures", checks, failures);
    if (failures != 0)
      $fatal(1, "tb_ctx_loader FAILED");
    $display("tb_ctx_loader PASSED");
    $finish;
  end

endmodule
