// Unit testbench for seq_unit: estimate, replay, in-flight pairs, commits and stale flags.
module tb_seq_unit;

  logic clk = 1'b0;
  logic test_en = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // DUT SIGNALS
  logic         base_load = 1'b0;
  logic [8:0]   base_ctx = '0;
  logic [63:0]  base_seq0 = '0;
  logic [63:0]  base_seq1 = '0;
  logic         est_valid = 1'b0;
  logic         est_slot = 1'b0;
  logic         est_hit = 1'b0;
  logic [8:0]   est_ctx = '0;
  logic         est_dir = 1'b0;
  logic [15:0]  est_seq = '0;
  logic [31:0]  est_ssrc = '0;
  logic [111:0] est_salt = '0;
  logic         est_stale = 1'b0;
  logic [47:0]  lk_index;
  logic [31:0]  lk_roc;
  logic [1:0]   lk_verdict;
  logic         lk_pending;
  logic [127:0] lk_iv;
  logic         tag_pass = 1'b0;
  logic         tag_fail = 1'b0;
  logic         tag_slot = 1'b0;
  logic         retire = 1'b0;
  logic         retire_slot = 1'b0;
  logic         res_valid;
  logic         res_slot;
  logic [1:0]   res_verdict;
  logic [47:0]  res_index;
  logic [31:0]  res_roc;
  logic         res_changed;
  logic [127:0] res_iv;
  logic [1:0]   stale;
  logic         commit_req;
  logic         commit_sel;
  logic [8:0]   commit_row;
  logic [63:0]  commit_wdata;
  logic         commit_grant;
  logic         ring_ctx_write = 1'b0;
  logic         ring_seq_write = 1'b0;
  logic [8:0]   ring_ctx_row = '0;
  logic         grant_enable = 1'b1;

  assign commit_grant = commit_req & grant_enable;

  seq_unit dut (.*);

  // CHECKING
  int failures = 0;
  int checks = 0;

  task automatic check(input string name, input logic [127:0] got, input logic [127:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL %s: got %h expected %h", name, got, expected);
    end
  endtask

  // RESULT AND COMMIT MONITORS
  int          res_count = 0;
  logic        last_res_slot;
  logic [1:0]  last_res_verdict;
  logic [47:0] last_res_index;
  logic        last_res_changed;
  logic [127:0] last_res_iv;
  int          write_count = 0;
  logic        write_sel  [64];
  logic [8:0]  write_row  [64];
  logic [63:0] write_data [64];

  always @(posedge clk) begin
    if (res_valid) begin
      res_count        <= res_count + 1;
      last_res_slot    <= res_slot;
      last_res_verdict <= res_verdict;
      last_res_index   <= res_index;
      last_res_changed <= res_changed;
      last_res_iv      <= res_iv;
    end
    if (commit_grant) begin
      write_sel[write_count]  <= commit_sel;
      write_row[write_count]  <= commit_row;
      write_data[write_count] <= commit_wdata;
      write_count             <= write_count + 1;
    end
  end

  localparam logic [111:0] SALT = 112'h0123_4567_89AB_CDEF_FEDC_BA98_7654;

  function automatic logic [127:0] make_iv(input logic [31:0] ssrc, input logic [47:0] index);
    return {SALT, 16'd0} ^ {32'd0, ssrc, 64'd0} ^ {64'd0, index, 16'd0};
  endfunction

  // STIMULUS TASKS
  task automatic lookup(input logic slot, input logic [8:0] ctx, input logic protect, input logic [15:0] seq,
                        input logic [31:0] roc, input logic [15:0] high, input logic [63:0] window,
                        input logic [31:0] ssrc, input logic in_lookup_stale = 1'b0);
    @(negedge clk);
    base_load = 1'b1;
    base_ctx  = ctx;
    base_seq0 = {roc, high, ssrc[15:0]};
    base_seq1 = window;
    @(negedge clk);
    base_load = 1'b0;
    est_valid = 1'b1;
    est_slot  = slot;
    est_hit   = 1'b1;
    est_ctx   = ctx;
    est_dir   = protect;
    est_seq   = seq;
    est_ssrc  = ssrc;
    est_salt  = SALT;
    est_stale = in_lookup_stale;
    @(negedge clk);
    est_valid = 1'b0;
    est_stale = 1'b0;
  endtask

  task automatic pulse_pass(input logic slot);
    @(negedge clk);
    tag_pass = 1'b1;
    tag_slot = slot;
    @(negedge clk);
    tag_pass = 1'b0;
  endtask

  task automatic pulse_fail(input logic slot);
    @(negedge clk);
    tag_fail = 1'b1;
    tag_slot = slot;
    @(negedge clk);
    tag_fail = 1'b0;
  endtask

  task automatic pulse_retire(input logic slot);
    @(negedge clk);
    retire      = 1'b1;
    retire_slot = slot;
    @(negedge clk);
    retire = 1'b0;
  endtask

  task automatic ring_write(input logic [8:0] row, input logic seq_row = 1'b0);
    @(negedge clk);
    ring_ctx_write = 1'b1;
    ring_seq_write = seq_row;
    ring_ctx_row   = row;
    @(negedge clk);
    ring_ctx_write = 1'b0;
    ring_seq_write = 1'b0;
  endtask

  // Tag pass of a slot with a ring write to a row in the same cycle.
  task automatic pass_with_ring_write(input logic slot, input logic [8:0] row, input logic seq_row);
    @(negedge clk);
    tag_pass       = 1'b1;
    tag_slot       = slot;
    ring_ctx_write = 1'b1;
    ring_seq_write = seq_row;
    ring_ctx_row   = row;
    @(negedge clk);
    tag_pass       = 1'b0;
    ring_ctx_write = 1'b0;
    ring_seq_write = 1'b0;
  endtask

  // One lookup against a given committed state, checked at once, then retired.
  task automatic single(input string name, input logic protect, input logic [15:0] seq,
                        input logic [31:0] roc, input logic [15:0] high, input logic [63:0] window,
                        input logic [47:0] index, input logic [1:0] verdict);
    int mark;
    @(negedge clk);
    mark = res_count;
    lookup(1'b0, 9'd100, protect, seq, roc, high, window, 32'hCAFE_0001);
    check({name, " index"}, lk_index, index);
    check({name, " roc"}, lk_roc, index[47:16]);
    check({name, " verdict"}, lk_verdict, verdict);
    check({name, " pending"}, lk_pending, 0);
    check({name, " iv"}, lk_iv, make_iv(32'hCAFE_0001, index));
    @(negedge clk);
    check({name, " res count"}, res_count - mark, 1);
    check({name, " res index"}, last_res_index, index);
    check({name, " res changed"}, last_res_changed, 0);
    pulse_retire(1'b0);
  endtask

  // Commit of the packet in a slot: pass, then both writes must follow.
  task automatic expect_commit(input string name, input int mark, input logic [8:0] row,
                               input logic [63:0] seq0, input logic [63:0] seq1);
    repeat (4) @(negedge clk);
    check({name, " writes"}, write_count - mark, 2);
    check({name, " seq0 sel"}, write_sel[mark], 0);
    check({name, " seq0 row"}, write_row[mark], row);
    check({name, " seq0 data"}, write_data[mark], seq0);
    check({name, " seq1 sel"}, write_sel[mark + 1], 1);
    check({name, " seq1 row"}, write_row[mark + 1], row);
    check({name, " seq1 data"}, write_data[mark + 1], seq1);
  endtask

  // WATCHDOG
  initial begin
    #2000000;
    $fatal(1, "timeout");
  end

  initial begin
    int mark;
    int write_mark;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // ESTIMATE AND REPLAY, HAND-WORKED
    single("first packet", 0, 16'd7, 32'd5, 16'd100, 64'd0, 48'h0005_0007, 2'd0);
    single("in order", 0, 16'd103, 32'd5, 16'd100, 64'd1, 48'h0005_0067, 2'd0);
    single("wrap forward", 0, 16'd4, 32'd5, 16'hFFFA, 64'd1, 48'h0006_0004, 2'd0);
    single("wrap back", 0, 16'hFFFE, 32'd6, 16'd4, 64'h401, 48'h0005_FFFE, 2'd0);
    single("wrap back duplicate", 0, 16'hFFFA, 32'd6, 16'd4, 64'h441, 48'h0005_FFFA, 2'd1);
    single("duplicate of highest", 0, 16'd4, 32'd6, 16'd4, 64'h441, 48'h0006_0004, 2'd1);
    single("too old across wrap", 0, 16'd65000, 32'd6, 16'd4, 64'h441, 48'h0005_FDE8, 2'd2);
    single("window edge 63", 0, 16'd937, 32'd2, 16'd1000, 64'd1, 48'h0002_03A9, 2'd0);
    single("window edge 64", 0, 16'd936, 32'd2, 16'd1000, 64'd1, 48'h0002_03A8, 2'd2);
    single("jump forward", 0, 16'd1100, 32'd2, 16'd1000, 64'hFF, 48'h0002_044C, 2'd0);
    single("ahead 32768 keeps roc", 0, 16'd32868, 32'd2, 16'd100, 64'd1, 48'h0002_8064, 2'd0);
    single("ahead 32769 takes roc-1", 0, 16'd32869, 32'd2, 16'd100, 64'd1, 48'h0001_8065, 2'd2);
    single("protect duplicate accepted", 1, 16'd4, 32'd6, 16'd4, 64'h441, 48'h0006_0004, 2'd0);
    single("protect too old accepted", 1, 16'd65000, 32'd6, 16'd4, 64'h441, 48'h0005_FDE8, 2'd0);
    single("first packet ignores replay", 0, 16'd4, 32'd6, 16'd4, 64'd0, 48'h0006_0004, 2'd0);

    // COMMITTED STATE AFTER A PACKET
    // in order: window 1 shifted by 3 gives 9; wrap forward: shift 10 gives 0x401;
    // wrap back: bit 6 set; jump forward: window restarts at 1.
    lookup(1'b0, 9'd40, 1'b0, 16'd103, 32'd5, 16'd100, 64'd1, 32'h0000_1111);
    mark = write_count;
    pulse_pass(1'b0);
    expect_commit("commit in order", mark, 9'd40, {32'd5, 16'd103, 16'h1111}, 64'h9);
    pulse_retire(1'b0);
    lookup(1'b1, 9'd41, 1'b0, 16'd4, 32'd5, 16'hFFFA, 64'd1, 32'h0000_2222);
    mark = write_count;
    pulse_pass(1'b1);
    expect_commit("commit wrap forward", mark, 9'd41, {32'd6, 16'd4, 16'h2222}, 64'h401);
    pulse_retire(1'b1);
    lookup(1'b0, 9'd42, 1'b0, 16'hFFFE, 32'd6, 16'd4, 64'h401, 32'h0000_3333);
    mark = write_count;
    pulse_pass(1'b0);
    expect_commit("commit wrap back", mark, 9'd42, {32'd6, 16'd4, 16'h3333}, 64'h441);
    pulse_retire(1'b0);
    lookup(1'b1, 9'd43, 1'b0, 16'd1100, 32'd2, 16'd1000, 64'hFF, 32'h0000_4444);
    mark = write_count;
    pulse_pass(1'b1);
    expect_commit("commit jump forward", mark, 9'd43, {32'd2, 16'd1100, 16'h4444}, 64'h1);
    pulse_retire(1'b1);
    lookup(1'b0, 9'd44, 1'b0, 16'd9, 32'd7, 16'd3, 64'd0, 32'h0000_5555);
    mark = write_count;
    pulse_pass(1'b0);
    expect_commit("commit first packet", mark, 9'd44, {32'd7, 16'd9, 16'h5555}, 64'h1);
    pulse_retire(1'b0);

    // REPLAY VERDICT NEVER COMMITS
    mark = write_count;
    lookup(1'b0, 9'd45, 1'b0, 16'd4, 32'd6, 16'd4, 64'h441, 32'h0000_6666);
    pulse_pass(1'b0);
    repeat (4) @(negedge clk);
    check("replay commit", write_count - mark, 0);
    pulse_retire(1'b0);

    // PAIR IN FLIGHT, FIRST PASSES
    // Committed (3, 20000). P1 seq 52000 gives 3:52000. P2 seq 100 gives 4:100 after P1
    // and 3:100, too old, against the committed state.
    lookup(1'b0, 9'd20, 1'b0, 16'd52000, 32'd3, 16'd20000, 64'd1, 32'h0001_0014);
    check("pair pass P1 index", lk_index, 48'h0003_CB20);
    check("pair pass P1 pending", lk_pending, 0);
    @(negedge clk);
    mark = res_count;
    lookup(1'b1, 9'd20, 1'b0, 16'd100, 32'd3, 16'd20000, 64'd1, 32'h0001_0014);
    check("pair pass P2 index", lk_index, 48'h0004_0064);
    check("pair pass P2 verdict", lk_verdict, 0);
    check("pair pass P2 pending", lk_pending, 1);
    repeat (3) @(negedge clk);
    check("pair pass no result yet", res_count - mark, 0);
    write_mark = write_count;
    pulse_pass(1'b0);
    repeat (2) @(negedge clk);
    check("pair pass result", res_count - mark, 1);
    check("pair pass res slot", last_res_slot, 1);
    check("pair pass res index", last_res_index, 48'h0004_0064);
    check("pair pass res verdict", last_res_verdict, 0);
    check("pair pass res changed", last_res_changed, 0);
    repeat (2) @(negedge clk);
    check("pair pass held lk index", lk_index, 48'h0004_0064);
    check("pair pass held lk pending", lk_pending, 1);
    check("pair pass held res roc", res_roc, 32'd4);
    check("pair pass held res iv", res_iv, make_iv(32'h0001_0014, 48'h0004_0064));
    expect_commit("pair pass P1 commit", write_mark, 9'd20, {32'd3, 16'd52000, 16'h0014}, 64'd1);
    pulse_retire(1'b0);
    mark = write_count;
    pulse_pass(1'b1);
    expect_commit("pair pass P2 commit", mark, 9'd20, {32'd4, 16'd100, 16'h0014}, 64'd1);
    pulse_retire(1'b1);

    // PAIR IN FLIGHT, FIRST FAILS
    lookup(1'b0, 9'd21, 1'b0, 16'd52000, 32'd3, 16'd20000, 64'd1, 32'h0001_0015);
    @(negedge clk);
    mark = res_count;
    lookup(1'b1, 9'd21, 1'b0, 16'd100, 32'd3, 16'd20000, 64'd1, 32'h0001_0015);
    check("pair fail P2 pending", lk_pending, 1);
    pulse_fail(1'b0);
    repeat (2) @(negedge clk);
    check("pair fail result", res_count - mark, 1);
    check("pair fail res index", last_res_index, 48'h0003_0064);
    check("pair fail res verdict", last_res_verdict, 2);
    check("pair fail res changed", last_res_changed, 1);
    check("pair fail res iv", last_res_iv, make_iv(32'h0001_0015, 48'h0003_0064));
    mark = write_count;
    pulse_retire(1'b0);
    pulse_pass(1'b1);
    repeat (4) @(negedge clk);
    check("pair fail old P2 no commit", write_count - mark, 0);
    pulse_retire(1'b1);

    // PAIR IN FLIGHT, FIRST DROPPED WITHOUT A TAG DECISION
    lookup(1'b1, 9'd23, 1'b0, 16'd500, 32'd9, 16'd400, 64'd1, 32'h0001_0017);
    @(negedge clk);
    mark = res_count;
    lookup(1'b0, 9'd23, 1'b0, 16'd501, 32'd9, 16'd400, 64'd1, 32'h0001_0017);
    check("pair drop P2 pending", lk_pending, 1);
    check("pair drop P2 index", lk_index, 48'h0009_01F5);
    pulse_retire(1'b1);
    repeat (2) @(negedge clk);
    check("pair drop result", res_count - mark, 1);
    check("pair drop res index", last_res_index, 48'h0009_01F5);
    check("pair drop res changed", last_res_changed, 0);
    mark = write_count;
    pulse_pass(1'b0);
    expect_commit("pair drop P2 commit", mark, 9'd23, {32'd9, 16'd501, 16'h0017}, 64'h1);
    pulse_retire(1'b0);

    // PAIR IN FLIGHT ON TWO CONTEXTS
    // Each slot keeps its own row and SSRC while the other slot is looked up, in both orders.
    lookup(1'b0, 9'd24, 1'b0, 16'd10, 32'd1, 16'd9, 64'd1, 32'h0001_0018);
    lookup(1'b1, 9'd25, 1'b0, 16'd20, 32'd2, 16'd19, 64'd1, 32'h0001_0019);
    check("two rows second pending", lk_pending, 0);
    mark = write_count;
    pulse_pass(1'b0);
    expect_commit("two rows slot 0 commit", mark, 9'd24, {32'd1, 16'd10, 16'h0018}, 64'h3);
    pulse_retire(1'b0);
    mark = write_count;
    pulse_pass(1'b1);
    expect_commit("two rows slot 1 commit", mark, 9'd25, {32'd2, 16'd20, 16'h0019}, 64'h3);
    pulse_retire(1'b1);
    lookup(1'b1, 9'd26, 1'b0, 16'd30, 32'd3, 16'd29, 64'd1, 32'h0001_001A);
    lookup(1'b0, 9'd27, 1'b0, 16'd40, 32'd4, 16'd39, 64'd1, 32'h0001_001B);
    mark = write_count;
    pulse_pass(1'b1);
    expect_commit("two rows reversed slot 1 commit", mark, 9'd26, {32'd3, 16'd30, 16'h001A}, 64'h3);
    pulse_retire(1'b1);
    mark = write_count;
    pulse_pass(1'b0);
    expect_commit("two rows reversed slot 0 commit", mark, 9'd27, {32'd4, 16'd40, 16'h001B}, 64'h3);
    pulse_retire(1'b0);

    // COMMIT WAITING IN ITS ENTRY IS THE COMMITTED STATE
    grant_enable = 1'b0;
    lookup(1'b0, 9'd22, 1'b0, 16'd52000, 32'd3, 16'd20000, 64'd1, 32'h0001_0016);
    pulse_pass(1'b0);
    pulse_retire(1'b0);
    lookup(1'b1, 9'd22, 1'b0, 16'd52000, 32'd3, 16'd20000, 64'd1, 32'h0001_0016);
    check("waiting commit duplicate", lk_verdict, 1);
    check("waiting commit pending", lk_pending, 0);
    pulse_retire(1'b1);
    mark = write_count;
    grant_enable = 1'b1;
    expect_commit("waiting commit lands", mark, 9'd22, {32'd3, 16'd52000, 16'h0016}, 64'd1);

    // STALE FLAGS
    lookup(1'b0, 9'd30, 1'b0, 16'd10, 32'd1, 16'd9, 64'd1, 32'h0002_001E);
    ring_write(9'd31);
    check("stale other row", stale, 2'b00);
    ring_write(9'd30);
    check("stale own row", stale, 2'b01);
    mark = write_count;
    pulse_pass(1'b0);
    repeat (4) @(negedge clk);
    check("stale no commit", write_count - mark, 0);
    pulse_retire(1'b0);
    check("stale cleared by retire", stale, 2'b00);
    lookup(1'b1, 9'd32, 1'b0, 16'd10, 32'd1, 16'd9, 64'd1, 32'h0002_0020, 1'b1);
    check("stale during lookup", stale, 2'b10);
    pulse_retire(1'b1);

    // RING WRITE IN THE ESTIMATE CYCLE
    @(negedge clk);
    base_load = 1'b1;
    base_ctx  = 9'd33;
    base_seq0 = {32'd1, 16'd9, 16'h0021};
    base_seq1 = 64'd1;
    @(negedge clk);
    base_load      = 1'b0;
    est_valid      = 1'b1;
    est_slot       = 1'b0;
    est_hit        = 1'b1;
    est_ctx        = 9'd33;
    est_seq        = 16'd10;
    est_ssrc       = 32'h0002_0021;
    ring_ctx_write = 1'b1;
    ring_ctx_row   = 9'd33;
    @(negedge clk);
    est_valid      = 1'b0;
    ring_ctx_write = 1'b0;
    check("stale in estimate cycle", stale, 2'b01);
    pulse_retire(1'b0);

    // SEQUENCE ROW WRITE DROPS A WAITING COMMIT
    grant_enable = 1'b0;
    lookup(1'b0, 9'd34, 1'b0, 16'd10, 32'd1, 16'd9, 64'd1, 32'h0002_0022);
    pulse_pass(1'b0);
    pulse_retire(1'b0);
    check("waiting commit requests", commit_req, 1);
    ring_write(9'd34, 1'b1);
    check("waiting commit dropped", commit_req, 0);
    mark = write_count;
    grant_enable = 1'b1;
    repeat (4) @(negedge clk);
    check("dropped commit never written", write_count - mark, 0);
    lookup(1'b1, 9'd34, 1'b0, 16'd10, 32'd1, 16'd9, 64'd1, 32'h0002_0022);
    check("after drop uses SRAM", lk_verdict, 0);
    pulse_retire(1'b1);

    // DEPENDENT PAIR WHERE A RING WRITE MAKES BOTH STALE
    lookup(1'b0, 9'd35, 1'b0, 16'd52000, 32'd3, 16'd20000, 64'd1, 32'h0002_0023);
    @(negedge clk);
    mark = res_count;
    lookup(1'b1, 9'd35, 1'b0, 16'd100, 32'd3, 16'd20000, 64'd1, 32'h0002_0023);
    ring_write(9'd35);
    repeat (2) @(negedge clk);
    check("stale pair flags", stale, 2'b11);
    check("stale pair resolved", res_count - mark, 1);
    check("stale pair committed result", last_res_index, 48'h0003_0064);
    pulse_retire(1'b0);
    pulse_retire(1'b1);

    // OLDER ENTRY OF A CONTEXT AFTER THE SLOT ORDER SHIFTS
    // X passes 3099 on slot 1 and 309A on slot 0. Y fails on slot 1 and passes on slot 0,
    // which replaces X's newer entry. X's later lookups must see 309A from the memory words,
    // never 3099 from the entry left on slot 1.
    lookup(1'b1, 9'd70, 1'b0, 16'h3099, 32'd0, 16'h3098, 64'hFFFF, 32'h0003_0046);
    mark = write_count;
    pulse_pass(1'b1);
    expect_commit("shifted order X 3099", mark, 9'd70, {32'd0, 16'h3099, 16'h0046}, 64'h1_FFFF);
    pulse_retire(1'b1);
    lookup(1'b0, 9'd70, 1'b0, 16'h309A, 32'd0, 16'h3099, 64'h1_FFFF, 32'h0003_0046);
    mark = write_count;
    pulse_pass(1'b0);
    expect_commit("shifted order X 309A", mark, 9'd70, {32'd0, 16'h309A, 16'h0046}, 64'h3_FFFF);
    pulse_retire(1'b0);
    lookup(1'b1, 9'd71, 1'b0, 16'h0010, 32'd0, 16'h000F, 64'd1, 32'h0003_0047);
    pulse_fail(1'b1);
    pulse_retire(1'b1);
    lookup(1'b0, 9'd71, 1'b0, 16'h0011, 32'd0, 16'h000F, 64'd1, 32'h0003_0047);
    mark = write_count;
    pulse_pass(1'b0);
    expect_commit("shifted order Y", mark, 9'd71, {32'd0, 16'h0011, 16'h0047}, 64'h5);
    pulse_retire(1'b0);
    lookup(1'b1, 9'd70, 1'b0, 16'h309A, 32'd0, 16'h309A, 64'h3_FFFF, 32'h0003_0046);
    check("shifted order replay of 309A", lk_verdict, 1);
    pulse_retire(1'b1);
    lookup(1'b1, 9'd70, 1'b0, 16'h309B, 32'd0, 16'h309A, 64'h3_FFFF, 32'h0003_0046);
    check("shifted order 309B verdict", lk_verdict, 0);
    mark = write_count;
    pulse_pass(1'b1);
    expect_commit("shifted order X 309B", mark, 9'd70, {32'd0, 16'h309B, 16'h0046}, 64'h7_FFFF);
    pulse_retire(1'b1);

    // SUPERSEDED ENTRY STILL WRITES FIRST
    // Both commits of one context wait. The older one is written first, and lookups take
    // the newer entry over stale memory words.
    grant_enable = 1'b0;
    lookup(1'b0, 9'd72, 1'b0, 16'd10, 32'd1, 16'd9, 64'd1, 32'h0003_0048);
    pulse_pass(1'b0);
    pulse_retire(1'b0);
    lookup(1'b1, 9'd72, 1'b0, 16'd11, 32'd1, 16'd9, 64'd1, 32'h0003_0048);
    check("superseded base from entry", lk_index, 48'h0001_000B);
    pulse_pass(1'b1);
    pulse_retire(1'b1);
    lookup(1'b0, 9'd72, 1'b0, 16'd11, 32'd1, 16'd9, 64'd1, 32'h0003_0048);
    check("superseded entry not used", lk_verdict, 1);
    pulse_retire(1'b0);
    mark = write_count;
    grant_enable = 1'b1;
    repeat (6) @(negedge clk);
    check("superseded writes", write_count - mark, 4);
    check("superseded first seq0", write_data[mark], {32'd1, 16'd10, 16'h0048});
    check("superseded first seq1", write_data[mark + 1], 64'h3);
    check("superseded second seq0", write_data[mark + 2], {32'd1, 16'd11, 16'h0048});
    check("superseded second seq1", write_data[mark + 3], 64'h7);
    lookup(1'b1, 9'd72, 1'b0, 16'd11, 32'd1, 16'd9, 64'd1, 32'h0003_0048);
    check("superseded after writes", lk_verdict, 1);
    pulse_retire(1'b1);

    // RING WRITE IN THE CYCLE OF THE TAG DECISION
    // The decision reads stale one cycle before tag_pass, and must see a write of that cycle.
    lookup(1'b0, 9'd80, 1'b0, 16'd10, 32'd1, 16'd9, 64'd1, 32'h0004_0050);
    @(negedge clk);
    ring_ctx_write = 1'b1;
    ring_ctx_row   = 9'd80;
    #1;
    check("decision cycle write seen at once", stale, 2'b01);
    @(negedge clk);
    ring_ctx_write = 1'b0;
    check("decision cycle write held", stale, 2'b01);
    mark = write_count;
    pulse_fail(1'b0);
    repeat (4) @(negedge clk);
    check("decision cycle write no commit", write_count - mark, 0);
    pulse_retire(1'b0);
    lookup(1'b1, 9'd81, 1'b0, 16'd10, 32'd1, 16'd9, 64'd1, 32'h0004_0051);
    @(negedge clk);
    ring_ctx_write = 1'b1;
    ring_ctx_row   = 9'd82;
    #1;
    check("decision cycle other row", stale, 2'b00);
    @(negedge clk);
    ring_ctx_write = 1'b0;
    pulse_retire(1'b1);

    // KEY ROW WRITE AFTER THE TAG DECISION KEEPS THE COMMIT
    // In the cycle of tag_pass, and while the commit waits.
    lookup(1'b0, 9'd83, 1'b0, 16'd10, 32'd1, 16'd9, 64'd1, 32'h0004_0053);
    mark = write_count;
    pass_with_ring_write(1'b0, 9'd83, 1'b0);
    expect_commit("key write at tag pass", mark, 9'd83, {32'd1, 16'd10, 16'h0053}, 64'h3);
    pulse_retire(1'b0);
    grant_enable = 1'b0;
    lookup(1'b1, 9'd84, 1'b0, 16'd10, 32'd1, 16'd9, 64'd1, 32'h0004_0054);
    pulse_pass(1'b1);
    ring_write(9'd84, 1'b0);
    check("key write keeps waiting commit", commit_req, 1);
    pulse_retire(1'b1);
    lookup(1'b0, 9'd84, 1'b0, 16'd10, 32'd1, 16'd9, 64'd1, 32'h0004_0054);
    check("key write keeps entry", lk_verdict, 1);
    pulse_retire(1'b0);
    mark = write_count;
    grant_enable = 1'b1;
    expect_commit("key write while waiting", mark, 9'd84, {32'd1, 16'd10, 16'h0054}, 64'h3);

    // SEQUENCE ROW WRITE AT TAG PASS DROPS THE COMMIT
    lookup(1'b1, 9'd85, 1'b0, 16'd10, 32'd1, 16'd9, 64'd1, 32'h0004_0055);
    mark = write_count;
    pass_with_ring_write(1'b1, 9'd85, 1'b1);
    repeat (4) @(negedge clk);
    check("seq write at tag pass no commit", write_count - mark, 0);
    pulse_retire(1'b1);
    lookup(1'b0, 9'd85, 1'b0, 16'd10, 32'd1, 16'd9, 64'd1, 32'h0004_0055);
    check("seq write at tag pass uses SRAM", lk_verdict, 0);
    pulse_retire(1'b0);

    $display("tb_seq_unit: %0d checks, %0d failures", checks, failures);
    if (failures != 0)
      $fatal(1, "tb_seq_unit FAILED");
    $display("tb_seq_unit PASSED");
    $finish;
  end

endmodule
