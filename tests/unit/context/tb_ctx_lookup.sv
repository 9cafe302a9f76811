// Unit testbench for ctx_lookup with seq_unit and behavioural SRAMs.
module tb_ctx_lookup;

  logic clk = 1'b0;
  logic test_en = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // LOOKUP PORTS
  logic               lk_start = 1'b0;
  logic [36:0]        lk_key = '0;
  logic [15:0]        lk_seq = '0;
  logic               lk_slot = 1'b0;
  logic               lk_done;
  logic               lk_slot_out;
  logic               lk_hit;
  logic [8:0]         lk_ctx;
  logic [127:0]       lk_key_out;
  logic [111:0]       lk_salt;
  logic [159:0]       lk_inner;
  logic [159:0]       lk_outer;
  logic [3:0]         lk_max_cycles;
  logic [47:0]        lk_index;
  logic [31:0]        lk_roc;
  logic [1:0]         lk_verdict;
  logic               lk_pending;
  logic [127:0]       lk_iv;

  // BETWEEN THE UNITS
  logic               base_load;
  logic [8:0]         base_ctx;
  logic [63:0]        base_seq0;
  logic [63:0]        base_seq1;
  logic               est_valid;
  logic               est_slot;
  logic               est_hit;
  logic [8:0]         est_ctx;
  logic               est_dir;
  logic [15:0]        est_seq;
  logic [31:0]        est_ssrc;
  logic [111:0]       est_salt;
  logic               est_stale;
  logic               commit_req;
  logic               commit_sel;
  logic [8:0]         commit_row;
  logic [63:0]        commit_wdata;
  logic               commit_grant;

  // PACKET CONTROL AND RING SIDE
  logic               tag_pass = 1'b0;
  logic               tag_fail = 1'b0;
  logic               tag_slot = 1'b0;
  logic               retire = 1'b0;
  logic               retire_slot = 1'b0;
  logic               res_valid;
  logic               res_slot;
  logic [1:0]         res_verdict;
  logic [47:0]        res_index;
  logic [31:0]        res_roc;
  logic               res_changed;
  logic [127:0]       res_iv;
  logic [1:0]         stale;
  logic               mem_req = 1'b0;
  logic               mem_we = 1'b0;
  logic [3:0]         mem_sel = '0;
  logic [8:0]         mem_row = '0;
  logic [63:0]        mem_wdata = '0;
  logic               mem_ack;
  logic [63:0]        mem_rdata;
  logic               ring_ctx_write;
  logic               ring_seq_write;
  logic [8:0]         ring_ctx_row;
  logic               tag_clear_start = 1'b0;
  logic               tag_clear_busy;

  // SRAM PORTS
  logic [8:0]         ctx_addr;
  logic [10:0]        ctx_en;
  logic [10:0]        ctx_we;
  logic [63:0]        ctx_wdata;
  logic [10:0][63:0]  ctx_rdata;
  logic               tag_en;
  logic               tag_we;
  logic [8:0]         tag_addr;
  logic [63:0]        tag_wdata;
  logic [63:0]        tag_rdata;

  assign ring_ctx_write = mem_ack & mem_we & (mem_sel <= 4'd10);
  assign ring_seq_write = ring_ctx_write & (mem_sel >= 4'd9);
  assign ring_ctx_row   = mem_row;

  ctx_lookup u_lookup (.*);

  seq_unit u_seq (.*);

  for (genvar i = 0; i < 11; i++) begin : g_ctx
    sram_model u_sram (
      .clk   (clk),
      .en    (ctx_en[i]),
      .we    (ctx_we[i]),
      .addr  (ctx_addr),
      .wdata (ctx_wdata),
      .rdata (ctx_rdata[i])
    );
  end

  sram_model u_tag (
    .clk   (clk),
    .en    (tag_en),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  // CHECKING
  int failures = 0;
  int checks = 0;

  task automatic check(input string name, input logic [159:0] got, input logic [159:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL %s: got %h expected %h", name, got, expected);
    end
  endtask

  // CYCLE COUNT AND LATENCY MONITOR
  int cycle = 0;
  int start_cycle = 0;
  int done_cycle = 0;
  int worst_latency = 0;
  int ctx_read_conflicts = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (lk_start)
      start_cycle <= cycle;
    if (lk_done) begin
      if (cycle - start_cycle > worst_latency)
        worst_latency <= cycle - start_cycle;
    end
  end

  // TABLE HELPERS
  function automatic logic [8:0] hash_a(input logic [36:0] key);
    return key[8:0] ^ key[17:9] ^ {key[32], key[36:33], 4'b0000};
  endfunction

  function automatic logic [8:0] hash_b(input logic [36:0] key);
    logic [8:0] row;
    row = key[26:18] ^ {key[31:27], 4'b0000} ^ {4'b0000, key[36:33], key[32]};
    if (row == hash_a(key))
      row = ~row;
    return row;
  endfunction

  function automatic logic [31:0] make_slot(input logic [36:0] key, input logic [8:0] ctx);
    return {1'b1, key[32], key[36:33], ctx, key[31:15]};
  endfunction

  function automatic logic [36:0] make_key(input logic [3:0] leg, input logic dir, input logic [31:0] ssrc);
    return {leg, dir, ssrc};
  endfunction

  // Context contents are derived from the pointer so that every field can be checked.
  function automatic logic [127:0] key_of(input logic [8:0] ctx);
    return {16{ctx[7:0] ^ 8'h5A}} ^ 128'h0011_2233_4455_6677_8899_AABB_CCDD_EEFF;
  endfunction

  function automatic logic [111:0] salt_of(input logic [8:0] ctx);
    return {14{ctx[7:0] ^ 8'hC3}};
  endfunction

  function automatic logic [319:0] hash_of(input logic [8:0] ctx);
    return {40{ctx[7:0] ^ 8'h96}} ^ {10{32'h1357_9BDF}};
  endfunction

  task automatic load_context(input logic [8:0] ctx, input logic [31:0] ssrc, input logic [31:0] roc,
                              input logic [15:0] high, input logic [63:0] window);
    logic [127:0] key;
    logic [111:0] salt;
    logic [319:0] hash;
    key  = key_of(ctx);
    salt = salt_of(ctx);
    hash = hash_of(ctx);
    g_ctx[0].u_sram.memory[ctx]  = key[127:64];
    g_ctx[1].u_sram.memory[ctx]  = key[63:0];
    g_ctx[2].u_sram.memory[ctx]  = salt[111:48];
    g_ctx[3].u_sram.memory[ctx]  = {salt[47:0], ssrc[31:16]};
    g_ctx[4].u_sram.memory[ctx]  = hash[319:256];
    g_ctx[5].u_sram.memory[ctx]  = hash[255:192];
    g_ctx[6].u_sram.memory[ctx]  = hash[191:128];
    g_ctx[7].u_sram.memory[ctx]  = hash[127:64];
    g_ctx[8].u_sram.memory[ctx]  = hash[63:0];
    g_ctx[9].u_sram.memory[ctx]  = {roc, high, ssrc[15:0]};
    g_ctx[10].u_sram.memory[ctx] = window;
  endtask

  function automatic logic [63:0] context_word(input logic [3:0] sel, input logic [8:0] row);
    case (sel)
      4'd0:    return g_ctx[0].u_sram.memory[row];
      4'd1:    return g_ctx[1].u_sram.memory[row];
      4'd2:    return g_ctx[2].u_sram.memory[row];
      4'd3:    return g_ctx[3].u_sram.memory[row];
      4'd4:    return g_ctx[4].u_sram.memory[row];
      4'd5:    return g_ctx[5].u_sram.memory[row];
      4'd6:    return g_ctx[6].u_sram.memory[row];
      4'd7:    return g_ctx[7].u_sram.memory[row];
      4'd8:    return g_ctx[8].u_sram.memory[row];
      4'd9:    return g_ctx[9].u_sram.memory[row];
      4'd10:   return g_ctx[10].u_sram.memory[row];
      default: return u_tag.memory[row];
    endcase
  endfunction

  task automatic clear_tags();
    for (int i = 0; i < 512; i++)
      u_tag.memory[i] = '0;
  endtask

  // LOOKUP DRIVER
  task automatic start_lookup(input logic [36:0] key, input logic [15:0] seq, input logic slot);
    @(negedge clk);
    lk_start = 1'b1;
    lk_key   = key;
    lk_seq   = seq;
    lk_slot  = slot;
    @(negedge clk);
    lk_start = 1'b0;
    lk_key   = '0;
  endtask

  task automatic wait_done();
    while (!lk_done)
      @(negedge clk);
    done_cycle = cycle;
  endtask

  // Full lookup with the expected context, or a miss when expected_ctx is -1.
  task automatic expect_lookup(input string name, input logic [36:0] key, input logic [15:0] seq,
                               input logic slot, input int expected_ctx, input logic [31:0] roc);
    start_lookup(key, seq, slot);
    wait_done();
    check({name, " latency"}, done_cycle - start_cycle, 9);
    check({name, " slot"}, lk_slot_out, slot);
    if (expected_ctx < 0) begin
      check({name, " miss"}, lk_hit, 0);
    end else begin
      check({name, " hit"}, lk_hit, 1);
      check({name, " ctx"}, lk_ctx, expected_ctx[8:0]);
      check({name, " key"}, lk_key_out, key_of(expected_ctx[8:0]));
      check({name, " salt"}, lk_salt, salt_of(expected_ctx[8:0]));
      check({name, " inner"}, lk_inner, hash_of(expected_ctx[8:0]) >> 160);
      check({name, " outer"}, lk_outer, hash_of(expected_ctx[8:0]) & {160{1'b1}});
      check({name, " index"}, lk_index, {roc, seq});
      check({name, " iv"}, lk_iv, {salt_of(expected_ctx[8:0]), 16'd0} ^ {32'd0, key[31:0], 64'd0}
                                  ^ {64'd0, roc, seq, 16'd0});
    end
  endtask

  task automatic pulse_retire(input logic slot);
    @(negedge clk);
    retire      = 1'b1;
    retire_slot = slot;
    @(negedge clk);
    retire = 1'b0;
  endtask

  // RING DRIVER
  // Behaves as ctx_loader: fields held with mem_req until mem_ack, then released.
  task automatic ring_access(input logic write, input logic [3:0] sel, input logic [8:0] row,
                             input logic [63:0] data, output logic [63:0] read_data);
    mem_req   = 1'b1;
    mem_we    = write;
    mem_sel   = sel;
    mem_row   = row;
    mem_wdata = data;
    @(posedge clk);
    while (!mem_ack)
      @(posedge clk);
    read_data = mem_rdata;
    @(negedge clk);
    mem_req = 1'b0;
  endtask

  // TAG PLACEMENT
  task automatic place(input logic [8:0] row, input logic slot, input logic [31:0] value);
    if (slot)
      u_tag.memory[row][63:32] = value;
    else
      u_tag.memory[row][31:0] = value;
  endtask

  // WATCHDOG
  initial begin
    #2000000;
    $fatal(1, "timeout");
  end

  initial begin
    logic [36:0] key;
    logic [36:0] decoy;
    logic [63:0] data;
    int          write_edge;
    int          read_edge;
    int          writes_before;

    clear_tags();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // SINGLE MATCHES
    key = make_key(4'd3, 1'b0, 32'h1234_5678);
    load_context(9'd5, key[31:0], 32'd11, 16'd0, 64'd0);
    place(hash_a(key), 1'b0, make_slot(key, 9'd5));
    expect_lookup("row A slot 0", key, 16'd77, 1'b0, 5, 32'd11);
    check("lookup max", lk_max_cycles, 9);
    pulse_retire(1'b0);

    key = make_key(4'd9, 1'b1, 32'hFEDC_BA98);
    load_context(9'd300, key[31:0], 32'd2, 16'd0, 64'd0);
    place(hash_b(key), 1'b1, make_slot(key, 9'd300));
    expect_lookup("row B slot 1", key, 16'd5, 1'b1, 300, 32'd2);
    pulse_retire(1'b1);

    // TWO PARTIAL MATCHES IN ONE ROW
    // The decoy differs in ssrc bits 9 and 0 only, so it has the same rows, dir, leg and
    // ssrc[31:15], but its context holds another full SSRC.
    key   = make_key(4'd1, 1'b0, 32'hA5A5_0101);
    decoy = make_key(4'd1, 1'b0, 32'hA5A5_0101 ^ 32'h201);
    load_context(9'd7, decoy[31:0], 32'd70, 16'd0, 64'd0);
    load_context(9'd8, key[31:0], 32'd80, 16'd0, 64'd0);
    place(hash_a(key), 1'b0, make_slot(decoy, 9'd7));
    place(hash_a(key), 1'b1, make_slot(key, 9'd8));
    expect_lookup("one row second", key, 16'd1, 1'b0, 8, 32'd80);
    pulse_retire(1'b0);
    expect_lookup("one row first", decoy, 16'd2, 1'b1, 7, 32'd70);
    pulse_retire(1'b1);

    // TWO PARTIAL MATCHES IN TWO ROWS
    key   = make_key(4'd2, 1'b1, 32'h0F0F_7777);
    decoy = make_key(4'd2, 1'b1, 32'h0F0F_7777 ^ 32'h201);
    load_context(9'd9, decoy[31:0], 32'd90, 16'd0, 64'd0);
    load_context(9'd10, key[31:0], 32'd100, 16'd0, 64'd0);
    place(hash_a(key), 1'b1, make_slot(decoy, 9'd9));
    place(hash_b(key), 1'b0, make_slot(key, 9'd10));
    expect_lookup("two rows second", key, 16'd3, 1'b0, 10, 32'd100);
    pulse_retire(1'b0);
    expect_lookup("two rows first", decoy, 16'd3, 1'b1, 9, 32'd90);
    pulse_retire(1'b1);

    // RESULT HELD UNTIL THE NEXT LK_DONE
    // Two lookups six cycles apart. The first result must stay on the outputs while the second runs.
    key   = make_key(4'd10, 1'b0, 32'hC0DE_0001);
    decoy = make_key(4'd11, 1'b1, 32'hC0DE_0002);
    load_context(9'd20, key[31:0], 32'd20, 16'd0, 64'd0);
    load_context(9'd21, decoy[31:0], 32'd21, 16'd0, 64'd0);
    place(hash_a(key), 1'b0, make_slot(key, 9'd20));
    place(hash_a(decoy), 1'b1, make_slot(decoy, 9'd21));
    start_lookup(key, 16'd1, 1'b0);
    repeat (4) @(negedge clk);
    start_lookup(decoy, 16'd1, 1'b1);
    while (!lk_done)
      @(negedge clk);
    @(negedge clk);
    while (!lk_done) begin
      check("held slot", lk_slot_out, 0);
      check("held hit", lk_hit, 1);
      check("held key", lk_key_out, key_of(9'd20));
      check("held inner", lk_inner, hash_of(9'd20) >> 160);
      check("held outer", lk_outer, hash_of(9'd20) & {160{1'b1}});
      @(negedge clk);
    end
    check("second after held slot", lk_slot_out, 1);
    check("second after held key", lk_key_out, key_of(9'd21));
    pulse_retire(1'b0);
    pulse_retire(1'b1);

    // RING TAG READ DURING A LOOKUP
    // The read takes the tag port after row B, and its data must not reach the match results.
    for (int k = 1; k < 5; k++) begin
      logic [8:0]  lookup_ctx;
      logic [8:0]  ring_row;
      logic [63:0] ring_result;

      lookup_ctx = 9'(460 + k);
      key        = make_key(4'd12, 1'b0, 32'hD000_0000 + 32'(k * 40503));
      load_context(lookup_ctx, key[31:0], 32'd5, 16'd0, 64'd0);
      u_tag.memory[hash_a(key)] = '0;
      place(hash_b(key), 1'b0, make_slot(key, lookup_ctx));
      ring_row = hash_b(key) ^ 9'h001;
      if (ring_row != hash_a(key))
        u_tag.memory[ring_row] = 64'h0123_4567_89AB_CDEF;
      start_lookup(key, 16'd1, 1'b0);
      repeat (k - 1) @(negedge clk);
      fork
        ring_access(1'b0, 4'd11, ring_row, 64'd0, ring_result);
        wait_done();
      join
      check($sformatf("tag read k=%0d latency", k), done_cycle - start_cycle, 9);
      check($sformatf("tag read k=%0d hit", k), lk_hit, 1);
      check($sformatf("tag read k=%0d ctx", k), lk_ctx, lookup_ctx);
      check($sformatf("tag read k=%0d key", k), lk_key_out, key_of(lookup_ctx));
      check($sformatf("tag read k=%0d data", k), ring_result, u_tag.memory[ring_row]);
      pulse_retire(1'b0);
    end

    // MISSES
    key = make_key(4'd2, 1'b1, 32'h0F0F_7777 ^ 32'h402);
    expect_lookup("two partial matches only", key, 16'd4, 1'b1, -1, 32'd0);
    pulse_retire(1'b1);
    key = make_key(4'd3, 1'b0, 32'h1234_5678);
    expect_lookup("leg differs", make_key(4'd4, 1'b0, 32'h1234_5678), 16'd4, 1'b0, -1, 32'd0);
    pulse_retire(1'b0);
    expect_lookup("dir differs", make_key(4'd3, 1'b1, 32'h1234_5678), 16'd4, 1'b1, -1, 32'd0);
    pulse_retire(1'b1);
    expect_lookup("empty rows", make_key(4'd0, 1'b0, 32'h0000_1111), 16'd4, 1'b0, -1, 32'd0);
    pulse_retire(1'b0);

    // COMMIT AND RING ACCESS IN EVERY CYCLE OF A LOOKUP
    // Packet P (slot 0) passes and a ring access starts in cycle k of lookup L (slot 1).
    for (int k = 0; k < 9; k++) begin
      logic [36:0] packet_key;
      logic [36:0] lookup_key;
      logic [8:0]  packet_ctx;
      logic [8:0]  lookup_ctx;
      logic [3:0]  ring_sel;
      logic [63:0] ring_data;
      logic [63:0] ring_result;

      packet_ctx = 9'(100 + k);
      lookup_ctx = 9'(200 + k);
      packet_key = make_key(4'd5, 1'b0, 32'h5000_0000 + 32'(k * 4099));
      lookup_key = make_key(4'd6, 1'b0, 32'h6000_0000 + 32'(k * 8191));
      load_context(packet_ctx, packet_key[31:0], 32'd1, 16'd50, 64'd1);
      load_context(lookup_ctx, lookup_key[31:0], 32'd2, 16'd0, 64'd0);
      place(hash_a(packet_key), 1'b0, make_slot(packet_key, packet_ctx));
      place(hash_b(lookup_key), 1'b1, make_slot(lookup_key, lookup_ctx));
      expect_lookup($sformatf("dr5 k=%0d packet", k), packet_key, 16'd60, 1'b0, packet_ctx, 32'd1);
      ring_sel  = (k % 3 == 2) ? 4'd11 : 4'(k);
      ring_data = 64'hD0D0_0000_0000_0000 + 64'(k);

      start_lookup(lookup_key, 16'd9, 1'b1);
      repeat (k) @(negedge clk);
      fork
        begin
          tag_pass = 1'b1;
          tag_slot = 1'b0;
          @(negedge clk);
          tag_pass = 1'b0;
        end
        begin
          ring_access(1'b1, ring_sel, 9'(300 + k), ring_data, ring_result);
        end
        begin
          wait_done();
          check($sformatf("dr5 k=%0d latency", k), done_cycle - start_cycle, 9);
          check($sformatf("dr5 k=%0d hit", k), lk_hit, 1);
          check($sformatf("dr5 k=%0d ctx", k), lk_ctx, lookup_ctx);
          check($sformatf("dr5 k=%0d key", k), lk_key_out, key_of(lookup_ctx));
          check($sformatf("dr5 k=%0d index", k), lk_index, {32'd2, 16'd9});
        end
      join
      repeat (12) @(negedge clk);
      check($sformatf("dr5 k=%0d commit seq0", k), g_ctx[9].u_sram.memory[packet_ctx],
            {32'd1, 16'd60, packet_key[15:0]});
      check($sformatf("dr5 k=%0d commit seq1", k), g_ctx[10].u_sram.memory[packet_ctx], 64'h401);
      check($sformatf("dr5 k=%0d ring write", k), context_word(ring_sel, 9'(300 + k)), ring_data);
      ring_access(1'b0, ring_sel, 9'(300 + k), 64'd0, ring_result);
      check($sformatf("dr5 k=%0d ring read back", k), ring_result, ring_data);
      pulse_retire(1'b0);
      pulse_retire(1'b1);
    end

    // RING WRITE TO THE LOOKED-UP CONTEXT IN EVERY CYCLE
    // Stale exactly when the write lands after the context read at e4.
    for (int k = 0; k < 9; k++) begin
      logic [36:0] lookup_key;
      logic [8:0]  lookup_ctx;
      logic [63:0] ring_result;
      logic        landed_after;

      lookup_ctx = 9'(400 + k);
      lookup_key = make_key(4'd7, 1'b1, 32'h7000_0000 + 32'(k * 65599));
      load_context(lookup_ctx, lookup_key[31:0], 32'd3, 16'd0, 64'd0);
      place(hash_a(lookup_key), 1'b1, make_slot(lookup_key, lookup_ctx));
      start_lookup(lookup_key, 16'd1, 1'b0);
      read_edge = start_cycle + 4;
      repeat (k) @(negedge clk);
      fork
        ring_access(1'b1, 4'd0, lookup_ctx, 64'hBEEF_0000_0000_0000 + 64'(k), ring_result);
        wait_done();
      join
      write_edge   = g_ctx[0].u_sram.last_write_cycle;
      landed_after = write_edge > read_edge;
      $display("stale k=%0d: ring write at e%0d, stale %0d", k, write_edge - start_cycle, stale[0]);
      check($sformatf("stale k=%0d latency", k), done_cycle - start_cycle, 9);
      check($sformatf("stale k=%0d write not on read edges", k),
            (write_edge == read_edge) || (write_edge == read_edge + 1), 0);
      check($sformatf("stale k=%0d flag", k), stale[0], landed_after);
      check($sformatf("stale k=%0d key word", k), lk_key_out[127:64],
            landed_after ? key_of(lookup_ctx) >> 64 : 64'hBEEF_0000_0000_0000 + 64'(k));
      pulse_retire(1'b0);
    end

    // COMMIT AND RING WRITE TO THE SAME ROW
    // Whatever the offset, the host's seq0 word must be what stays in the SRAM.
    for (int d = 0; d < 4; d++) begin
      logic [36:0] packet_key;
      logic [8:0]  packet_ctx;
      logic [63:0] ring_result;

      packet_ctx = 9'(450 + d);
      packet_key = make_key(4'd8, 1'b0, 32'h8000_0000 + 32'(d * 131071));
      load_context(packet_ctx, packet_key[31:0], 32'd4, 16'd10, 64'd1);
      place(hash_a(packet_key), 1'b0, make_slot(packet_key, packet_ctx));
      expect_lookup($sformatf("order d=%0d packet", d), packet_key, 16'd11, 1'b0, packet_ctx, 32'd4);
      @(negedge clk);
      fork
        ring_access(1'b1, 4'd9, packet_ctx, 64'h5EED_0000_0000_0000 + 64'(d), ring_result);
        begin
          repeat (d) @(negedge clk);
          tag_pass = 1'b1;
          tag_slot = 1'b0;
          @(negedge clk);
          tag_pass = 1'b0;
        end
      join
      repeat (12) @(negedge clk);
      check($sformatf("order d=%0d host seq0 kept", d), g_ctx[9].u_sram.memory[packet_ctx],
            64'h5EED_0000_0000_0000 + 64'(d));
      pulse_retire(1'b0);
    end

    // TAG CLEAR
    @(negedge clk);
    tag_clear_start = 1'b1;
    @(negedge clk);
    tag_clear_start = 1'b0;
    check("clear busy", tag_clear_busy, 1);
    key = make_key(4'd3, 1'b0, 32'h1234_5678);
    start_lookup(key, 16'd1, 1'b0);
    wait_done();
    check("lookup during clear latency", done_cycle - start_cycle, 9);
    pulse_retire(1'b0);
    while (tag_clear_busy)
      @(negedge clk);
    writes_before = 0;
    for (int i = 0; i < 512; i++)
      if (u_tag.memory[i] != 64'd0)
        writes_before++;
    check("tag rows left after clear", writes_before, 0);
    expect_lookup("after clear", key, 16'd1, 1'b1, -1, 32'd0);
    pulse_retire(1'b1);

    check("worst latency", worst_latency, 9);
    $display("tb_ctx_lookup: %0d checks, %0d failures", checks, failures);
    if (failures != 0)
      $fatal(1, "tb_ctx_lookup FAILED");
    $display("tb_ctx_lookup PASSED");
    $finish;
  end

endmodule
