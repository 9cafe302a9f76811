// Unit bench for the memory BIST on fourteen wrappers with the project's SRAM models and their faults.
module mbist_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mbist_req = 1'b0;
  logic        pkt_drained = 1'b0;
  logic        bist_start = 1'b0;
  logic        tag_clear_busy = 1'b0;
  logic        rx_enable;
  logic        mbist_active;
  logic        drained;
  logic        bist_running;
  logic        bist_done;
  logic        bist_fail;
  logic [13:0] bist_fail_mask;
  logic        tag_clear_start;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_pattern;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [13:0] bist_mismatch;
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata [14];
  int          errors = 0;
  int          accesses = 0;
  int          clear_pulses = 0;
  int          clear_cycles = 0;

  mbist u_dut (
    .clk(clk), .rst_n(rst_n), .mbist_req(mbist_req), .pkt_drained(pkt_drained), .rx_enable(rx_enable),
    .bist_start(bist_start), .mbist_active(mbist_active), .drained(drained), .bist_running(bist_running),
    .bist_done(bist_done), .bist_fail(bist_fail), .bist_fail_mask(bist_fail_mask),
    .tag_clear_start(tag_clear_start), .tag_clear_busy(tag_clear_busy),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern), .bist_check(bist_check), .bist_expect(bist_expect), .bist_clear(bist_clear),
    .bist_mismatch(bist_mismatch)
  );

  // FOURTEEN WRAPPERS
  for (genvar i = 0; i < 12; i++) begin : gen_wide
    sram_512x64 u_sram (
      .clk(clk), .test_en(1'b0), .rst_n(rst_n), .en(en), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata[i]),
      .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr),
      .bist_pattern(bist_pattern), .bist_check(bist_check), .bist_expect(bist_expect), .bist_clear(bist_clear),
      .bist_mismatch(bist_mismatch[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : gen_narrow
    sram_512x32 u_sram (
      .clk(clk), .test_en(1'b0), .rst_n(rst_n), .en(en), .we(we), .addr(addr), .wdata(wdata[31:0]), .rdata(rdata[12 + i][31:0]),
      .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr),
      .bist_pattern(bist_pattern), .bist_check(bist_check), .bist_expect(bist_expect), .bist_clear(bist_clear),
      .bist_mismatch(bist_mismatch[12 + i])
    );
    assign rdata[12 + i][63:32] = '0;
  end

  always #5 clk = ~clk;

  task automatic fail(input string what);
    $error("%s", what);
    errors++;
  endtask

  // TAG CLEAR STAND-IN
  always @(posedge clk) begin
    if (tag_clear_start) begin
      clear_pulses++;
      tag_clear_busy <= 1'b1;
      clear_cycles = 20;
    end else if (clear_cycles > 0) begin
      clear_cycles--;
      if (clear_cycles == 0) tag_clear_busy <= 1'b0;
    end
    if (tag_clear_busy && rx_enable) fail("receive enabled during the tag clear");
  end

  // EXPECTED MARCH SEQUENCE
  typedef struct packed {
    logic       write;
    logic [8:0] row;
    logic       value;
  } access_t;

  access_t expected [$];

  task automatic fill_expected();
    expected.delete();
    for (int row = 0; row < 512; row++) expected.push_back('{1'b1, row[8:0], 1'b0});
    for (int row = 0; row < 512; row++) begin
      expected.push_back('{1'b0, row[8:0], 1'b0});
      expected.push_back('{1'b1, row[8:0], 1'b1});
    end
    for (int row = 0; row < 512; row++) begin
      expected.push_back('{1'b0, row[8:0], 1'b1});
      expected.push_back('{1'b1, row[8:0], 1'b0});
    end
    for (int row = 511; row >= 0; row--) begin
      expected.push_back('{1'b0, row[8:0], 1'b0});
      expected.push_back('{1'b1, row[8:0], 1'b1});
    end
    for (int row = 511; row >= 0; row--) begin
      expected.push_back('{1'b0, row[8:0], 1'b1});
      expected.push_back('{1'b1, row[8:0], 1'b0});
    end
    for (int row = 0; row < 512; row++) expected.push_back('{1'b0, row[8:0], 1'b0});
  endtask

  // Every BIST access is taken from the front of the list, and each compare strobe must follow its
  // read by one cycle with that read's expected value.
  logic check_pipe;
  logic value_pipe;

  always @(posedge clk) begin
    logic read_now;
    logic read_value;
    access_t next;
    read_now = 1'b0;
    read_value = 1'b0;
    if (bist_men) begin
      accesses++;
      if (expected.size() == 0) begin
        fail("BIST access beyond the March sequence");
      end else begin
        next = expected.pop_front();
        read_now = !next.write;
        read_value = next.value;
        if (bist_wen !== next.write || bist_ren !== !next.write || bist_addr !== next.row)
          fail($sformatf("BIST access %0d: wen %b ren %b row %0d, expected write %b row %0d", accesses, bist_wen, bist_ren, bist_addr, next.write, next.row));
        if (next.write && bist_pattern !== next.value)
          fail($sformatf("BIST access %0d: pattern %b, expected %b", accesses, bist_pattern, next.value));
      end
      if (!bist_en) fail("BIST access with bist_en low");
    end
    if (rst_n) begin
      if (bist_check !== check_pipe) fail($sformatf("bist_check %b, expected %b", bist_check, check_pipe));
      if (check_pipe && bist_expect !== value_pipe) fail("bist_expect does not match the read it checks");
    end
    check_pipe <= read_now;
    value_pipe <= read_value;
  end

  // ENABLE SWITCH RULE
  // No functional or BIST access on the edges before, at and after the macros see bist_en change.
  logic [2:0] access_history;
  logic [2:0] change_history;
  logic       bist_en_seen;

  always @(posedge clk) begin
    access_history <= {access_history[1:0], en || bist_men};
    change_history <= {change_history[1:0], bist_en !== bist_en_seen};
    bist_en_seen   <= bist_en;
    if (change_history[1] && (access_history != 3'b000 || en || bist_men))
      fail("access within a cycle of a bist_en change");
  end

  // FUNCTIONAL PORT
  task automatic functional_write(input logic [8:0] row, input logic [63:0] value);
    @(negedge clk);
    en = 1'b1;
    we = 1'b1;
    addr = row;
    wdata = value;
    @(negedge clk);
    en = 1'b0;
    we = 1'b0;
  endtask

  task automatic functional_read(input logic [8:0] row, input logic [63:0] value);
    @(negedge clk);
    en = 1'b1;
    addr = row;
    @(negedge clk);
    en = 1'b0;
    @(negedge clk);
    for (int i = 0; i < 14; i++) begin
      logic [63:0] wanted;
      wanted = i < 12 ? value : {32'd0, value[31:0]};
      if (rdata[i] !== wanted) fail($sformatf("SRAM %0d row %0d: read %h, expected %h", i, row, rdata[i], wanted));
    end
  endtask

  // BIST RUN
  task automatic run_bist(input logic [13:0] mask);
    int cycles;
    fill_expected();
    accesses = 0;
    @(negedge clk);
    if (!drained) fail("not drained before BIST_START");
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    @(negedge clk);
    if (!bist_running || bist_done || drained) fail("BIST did not start");
    cycles = 0;
    while (bist_running && cycles < 7000) begin
      @(negedge clk);
      cycles++;
    end
    if (bist_running) fail("BIST did not finish");
    if (!bist_done) fail("bist_done not set");
    if (!drained) fail("not ready again after BIST");
    if (accesses != 10 * 512) fail($sformatf("%0d BIST accesses, expected %0d", accesses, 10 * 512));
    if (expected.size() != 0) fail($sformatf("%0d March accesses missing", expected.size()));
    if (bist_fail_mask !== mask) fail($sformatf("%s: fail mask %b, expected %b", sram_fault_pkg::describe(), bist_fail_mask, mask));
    if (bist_fail !== (mask != 0)) fail($sformatf("bist_fail %b with mask %b", bist_fail, mask));
  endtask

  initial begin
    access_history = '0;
    change_history = '0;
    bist_en_seen = 1'b0;
    check_pipe = 1'b0;
    value_pipe = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (!rx_enable || mbist_active || drained || bist_en || bist_running || bist_done) fail("not idle after reset");
    sram_fault_pkg::check_switch = 1'b1;

    // functional contents before the mode change
    functional_write(9'd3, 64'h0123_4567_89AB_CDEF);
    functional_read(9'd3, 64'h0123_4567_89AB_CDEF);

    // entering the mode stops receive and waits for the drain
    mbist_req = 1'b1;
    repeat (3) @(negedge clk);
    if (rx_enable || !mbist_active) fail("receive not stopped in memory BIST mode");
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    repeat (20) @(negedge clk);
    if (drained || bist_running || bist_en) fail("BIST started before the drain");
    pkt_drained = 1'b1;
    repeat (10) @(negedge clk);
    if (!drained) fail("drained not reported");
    if (bist_en) fail("bist_en raised before BIST_START");

    // good memories pass
    run_bist(14'd0);
    for (int row = 0; row < 512; row++) begin
      if (gen_wide[4].u_sram.u_macro.u_array.memory[row] !== {32{2'b01}}) fail($sformatf("row %0d not left at the final pattern", row));
      if (gen_narrow[0].u_sram.u_macro.u_array.memory[row] !== {16{2'b01}}) fail($sformatf("narrow row %0d not left at the final pattern", row));
    end

    // one fault at a time, in a wide and in a narrow memory
    sram_fault_pkg::stuck_at("gen_wide[10]", 37, 5, 1'b1);
    run_bist(14'b00_0100_0000_0000);
    sram_fault_pkg::coupling("gen_wide[0]", 300, 17, 12, 40, 1'b1);
    run_bist(14'b00_0000_0000_0001);
    sram_fault_pkg::stuck_at("gen_narrow[1]", 400, 2, 1'b0);
    run_bist(14'b10_0000_0000_0000);
    sram_fault_pkg::address("gen_narrow[0]", 129, 130);
    run_bist(14'b01_0000_0000_0000);

    // flags start clean on the next run
    sram_fault_pkg::clear();
    run_bist(14'd0);

    // leaving clears the tags once, then receive resumes
    mbist_req = 1'b0;
    repeat (4) @(negedge clk);
    if (!mbist_active || rx_enable) fail("receive resumed before the tag clear");
    while (mbist_active) @(negedge clk);
    repeat (2) @(negedge clk);
    if (clear_pulses != 1) fail($sformatf("%0d tag clear starts", clear_pulses));
    if (!rx_enable) fail("receive not resumed after the tag clear");
    if (bist_en) fail("bist_en still high in functional mode");
    functional_read(9'd3, {32{2'b01}});

    // a start outside memory BIST mode is ignored
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    repeat (10) @(negedge clk);
    if (bist_running || bist_en) fail("BIST started in functional mode");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
