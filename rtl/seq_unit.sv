// Sequence state: rollover estimate, replay window, tentative records and commits.
module seq_unit (
  input  logic         clk,
  input  logic         test_en,
  input  logic         rst_n,

  // COMMITTED STATE SOURCE (lookup cycle 7, from ctx_lookup)
  input  logic         base_load,
  input  logic [8:0]   base_ctx,
  input  logic [63:0]  base_seq0,       // {roc, highest_seq, ssrc[15:0]} as read
  input  logic [63:0]  base_seq1,       // replay window as read

  // ESTIMATE INPUTS (lookup cycle 8, from ctx_lookup)
  input  logic         est_valid,
  input  logic         est_slot,
  input  logic         est_hit,
  input  logic [8:0]   est_ctx,
  input  logic         est_dir,         // 1 protect
  input  logic [15:0]  est_seq,
  input  logic [31:0]  est_ssrc,
  input  logic [111:0] est_salt,
  input  logic         est_stale,

  // LOOKUP RESULT (registered at e8, valid with lk_done, held until the next lk_done)
  output logic [47:0]  lk_index,        // optimistic: an unresolved earlier packet of the context is taken to pass
  output logic [31:0]  lk_roc,          // lk_index[47:16]
  output logic [1:0]   lk_verdict,      // 0 ok, 1 replay, 2 old; 0 for protect; optimistic like lk_index
  output logic         lk_pending,      // 1: the final result comes later with res_valid
  output logic [127:0] lk_iv,           // from lk_index

  // PACKET RESOLUTION (pulses from pkt_ctrl)
  input  logic         tag_pass,
  input  logic         tag_fail,
  input  logic         tag_slot,        // slot of tag_pass or tag_fail
  input  logic         retire,          // frees the slot after pass, fail or drop
  input  logic         retire_slot,

  // FINAL RESULT (one res_valid per lookup: with lk_done if lk_pending is low, else one cycle after the earlier packet resolves)
  output logic         res_valid,
  output logic         res_slot,
  output logic [1:0]   res_verdict,
  output logic [47:0]  res_index,
  output logic [31:0]  res_roc,         // res_index[47:16]
  output logic         res_changed,     // res_index differs from lk_index, keystream must restart with res_iv
  output logic [127:0] res_iv,          // valid with res_valid
  output logic [1:0]   stale,           // per slot, from the ring write's own cycle until the slot is looked up again

  // COMMIT WRITES (to ctx_lookup)
  output logic         commit_req,
  output logic         commit_sel,      // 0 seq0, 1 seq1
  output logic [8:0]   commit_row,
  output logic [63:0]  commit_wdata,
  input  logic         commit_grant,

  // RING WRITES TO CONTEXT ROWS (from ctx_loader, the cycle after the write edge)
  input  logic         ring_ctx_write,
  input  logic         ring_seq_write,  // with ring_ctx_write, to a sequence row (select 9 or 10)
  input  logic [8:0]   ring_ctx_row
);

  typedef struct packed {
    logic [31:0] roc;
    logic [15:0] high;
    logic [63:0] window;
  } seq_state_t;

  typedef struct packed {
    logic [47:0] index;
    logic [1:0]  verdict;
    seq_state_t  after;
  } estimate_t;

  localparam logic [1:0] VERDICT_OK     = 2'd0;
  localparam logic [1:0] VERDICT_REPLAY = 2'd1;
  localparam logic [1:0] VERDICT_OLD    = 2'd2;

  // ESTIMATE AND REPLAY CHECK
  // ahead = seq - highest as a 17-bit signed difference; ROC-1 when it is above 32768,
  // ROC+1 when it is below -32768. The index compare is the plain 48-bit one, so ROC 0 - 1
  // counts as newer and ROC max + 1 as too old.
  function automatic estimate_t estimate(input seq_state_t base, input logic [15:0] seq, input logic protect);
    logic [16:0] ahead;
    logic [15:0] behind;
    logic        first;
    logic        minus;
    logic        plus;
    logic        roc_max;
    logic        roc_zero;
    logic [31:0] roc_guess;
    logic        newer;
    logic        shift_far;
    logic        back_far;
    logic        old;
    logic        replay;
    estimate_t   result;

    ahead    = {1'b0, seq} - {1'b0, base.high};
    behind   = base.high - seq;
    first    = (base.window == 64'd0);
    minus    = !ahead[16] && ahead[15] && (ahead[14:0] != 15'd0);
    plus     = ahead[16] && !ahead[15];
    roc_max  = &base.roc;
    roc_zero = ~|base.roc;

    if (first)
      roc_guess = base.roc;
    else if (minus)
      roc_guess = base.roc - 32'd1;
    else if (plus)
      roc_guess = base.roc + 32'd1;
    else
      roc_guess = base.roc;

    newer     = first
              || (plus && !roc_max)
              || (minus && roc_zero)
              || (!minus && !ahead[16] && (ahead[15:0] != 16'd0));
    shift_far = first || (minus && roc_zero) || (ahead[15:6] != 10'd0);
    back_far  = (plus && roc_max) || (behind[15:6] != 10'd0);
    old       = !newer && back_far;
    replay    = !newer && !back_far && base.window[behind[5:0]];

    result.index = {roc_guess, seq};
    if (protect || !(old || replay))
      result.verdict = VERDICT_OK;
    else if (old)
      result.verdict = VERDICT_OLD;
    else
      result.verdict = VERDICT_REPLAY;

    if (newer) begin
      result.after.roc    = roc_guess;
      result.after.high   = seq;
      result.after.window = shift_far ? 64'd1 : ((base.window << ahead[5:0]) | 64'd1);
    end else begin
      result.after.roc    = base.roc;
      result.after.high   = base.high;
      result.after.window = back_far ? base.window : (base.window | (64'd1 << behind[5:0]));
    end
    return result;
  endfunction

  // IN-FLIGHT RECORDS (one per slot)
  logic [1:0]  rec_valid;
  logic [1:0]  rec_hit;
  logic [1:0]  rec_stale;
  logic [1:0]  rec_pending;
  logic [1:0]  rec_done;
  logic [1:0]  rec_committed;
  logic [8:0]  rec_ctx       [2];
  logic [15:0] rec_ssrc_low  [2];
  logic [1:0]  rec_verdict   [2];
  seq_state_t  rec_after     [2];

  // Committed-state alternative of the newest lookup. Only the newest lookup can be pending,
  // because the earlier packet it waits for must retire before another lookup starts.
  logic [47:0] alt_index;
  logic [1:0]  alt_verdict;
  seq_state_t  alt_after;

  // COMMIT ENTRIES (one per slot, kept after the write as the newest committed state of its context)
  logic [1:0]  entry_valid;
  logic [8:0]  entry_ctx      [2];
  seq_state_t  entry_state    [2];
  logic [15:0] entry_ssrc_low [2];
  logic [1:0]  entry_pending  [2];     // bit 0 seq0, bit 1 seq1 still to write
  logic        entry_newest;

  // RING WRITE MATCHES
  // Any context row makes a packet stale. Only a sequence row drops the commit of a packet
  // already decided or voids an entry, because other rows leave the committed state as it is.
  logic [1:0] rec_ring_hit;
  logic [1:0] rec_seq_hit;
  logic [1:0] entry_seq_hit;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      rec_ring_hit[i]  = ring_ctx_write && (ring_ctx_row == rec_ctx[i]);
      rec_seq_hit[i]   = ring_seq_write && (ring_ctx_row == rec_ctx[i]);
      entry_seq_hit[i] = ring_seq_write && (ring_ctx_row == entry_ctx[i]);
    end
  end

  // COMMIT QUEUE
  // The older waiting entry writes first. A ring write to a sequence row of a waiting commit
  // drops it, and the host's data stays. The ring match only masks the request, so the
  // write fields come straight from registers.
  logic [1:0] entry_waiting;
  logic       write_pick;

  always_comb begin
    for (int i = 0; i < 2; i++)
      entry_waiting[i] = (entry_pending[i] != 2'b00);
    if (&entry_waiting)
      write_pick = !entry_newest;
    else
      write_pick = entry_waiting[1];
  end

  assign commit_req   = entry_waiting[write_pick] && !entry_seq_hit[write_pick];
  assign commit_sel   = !entry_pending[write_pick][0];
  assign commit_row   = entry_ctx[write_pick];
  assign commit_wdata = commit_sel
                      ? entry_state[write_pick].window
                      : {entry_state[write_pick].roc, entry_state[write_pick].high, entry_ssrc_low[write_pick]};

  // TAG DECISIONS
  logic [1:0] pass_now;
  logic [1:0] fail_now;
  logic [1:0] retire_now;
  logic [1:0] commit_now;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pass_now[i]   = tag_pass && (tag_slot == i[0]);
      fail_now[i]   = tag_fail && (tag_slot == i[0]);
      retire_now[i] = retire && (retire_slot == i[0]);
      commit_now[i] = pass_now[i] && rec_valid[i] && rec_hit[i] && !rec_stale[i] && !rec_pending[i]
                    && (rec_verdict[i] == VERDICT_OK) && !rec_seq_hit[i];
    end
  end

  // COMMIT ENTRY NEXT STATE
  // A commit voids the other slot's entry of its context, which would otherwise stand in
  // for the memory once this entry is replaced. A waiting write of that entry is older and
  // still goes first.
  logic [1:0]  entry_superseded;
  logic [1:0]  entry_valid_next;
  logic [8:0]  entry_ctx_next   [2];
  seq_state_t  entry_state_next [2];
  logic        entry_newest_next;

  always_comb begin
    entry_newest_next = entry_newest;
    for (int i = 0; i < 2; i++) begin
      entry_superseded[i] = commit_now[!i[0]] && (rec_ctx[!i[0]] == entry_ctx[i]);
      entry_valid_next[i] = entry_valid[i] && !entry_seq_hit[i] && !entry_superseded[i];
      entry_ctx_next[i]   = entry_ctx[i];
      entry_state_next[i] = entry_state[i];
      if (commit_now[i]) begin
        entry_valid_next[i] = 1'b1;
        entry_ctx_next[i]   = rec_ctx[i];
        entry_state_next[i] = rec_after[i];
        entry_newest_next   = i[0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      entry_newest <= 1'b0;
      for (int i = 0; i < 2; i++)
        entry_pending[i] <= '0;
    end else begin
      entry_valid  <= entry_valid_next;
      entry_newest <= entry_newest_next;
      for (int i = 0; i < 2; i++) begin
        if (commit_now[i]) begin
          entry_pending[i] <= 2'b11;
        end else if (entry_seq_hit[i]) begin
          entry_pending[i] <= 2'b00;
        end else if (commit_grant && (write_pick == i[0])) begin
          entry_pending[i] <= commit_sel ? {1'b0, entry_pending[i][0]} : {entry_pending[i][1], 1'b0};
        end
      end
    end
  end

  // COMMIT ENTRY CONTENTS, GATED (power table u_seq_unit)
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic        entry_clk;
    logic [8:0]  ctx;
    seq_state_t  state;
    logic [15:0] ssrc_low;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (commit_now[slot]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        ctx      <= '0;
        state    <= '0;
        ssrc_low <= '0;
      end else begin
        ctx      <= rec_ctx[slot];
        state    <= rec_after[slot];
        ssrc_low <= rec_ssrc_low[slot];
      end
    end

    assign entry_ctx[slot]      = ctx;
    assign entry_state[slot]    = state;
    assign entry_ssrc_low[slot] = ssrc_low;
  end

  // COMMITTED BASE (cycle 7)
  // The matching commit entry, as it stands after this edge, else the SRAM words. At most
  // one entry of a context is valid.
  logic [1:0] base_entry_match;
  logic       base_entry_pick;
  seq_state_t base_committed;

  always_comb begin
    for (int i = 0; i < 2; i++)
      base_entry_match[i] = entry_valid_next[i] && (entry_ctx_next[i] == base_ctx);
    base_entry_pick = base_entry_match[1];
  end

  // COMMITTED BASE, GATED (power table u_seq_unit)
  logic base_clk;

  clock_gate u_base_gate (
    .clk     (clk),
    .en      (base_load),
    .test_en (test_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n)
      base_committed <= '0;
    else if (|base_entry_match)
      base_committed <= entry_state_next[base_entry_pick];
    else
      base_committed <= {base_seq0[63:32], base_seq0[31:16], base_seq1};
  end

  // ESTIMATES (cycle 8)
  // Against the committed base and against the tentative state of the other slot's packet.
  logic       other;
  logic       depends;
  estimate_t  committed_estimate;
  estimate_t  tentative_estimate;
  estimate_t  chosen;
  logic [127:0] chosen_iv;

  assign other   = !est_slot;
  assign depends = est_hit && rec_valid[other] && rec_hit[other] && !rec_done[other] && !rec_stale[other]
                 && (rec_verdict[other] == VERDICT_OK) && (rec_ctx[other] == est_ctx);

  assign committed_estimate = estimate(base_committed, est_seq, est_dir);
  assign tentative_estimate = estimate(rec_after[other], est_seq, est_dir);
  assign chosen             = depends ? tentative_estimate : committed_estimate;
  assign chosen_iv          = {est_salt, 16'd0} ^ {32'd0, est_ssrc, 64'd0} ^ {64'd0, chosen.index, 16'd0};

  // RESOLUTION OF A PENDING RECORD
  logic [1:0] resolve_now;
  logic       resolve_slot;
  logic       resolve_use_tentative;
  logic [47:0] resolve_index;

  always_comb begin
    for (int i = 0; i < 2; i++)
      resolve_now[i] = rec_pending[i] && (rec_done[!i[0]] || rec_stale[!i[0]]) && !est_valid;
    resolve_slot          = resolve_now[1];
    resolve_use_tentative = rec_committed[!resolve_slot];
    resolve_index         = resolve_use_tentative ? lk_index : alt_index;
  end

  // LOOKUP RESULT, GATED (power table u_seq_unit)
  logic lookup_clk;

  clock_gate u_lookup_gate (
    .clk     (clk),
    .en      (est_valid),
    .test_en (test_en),
    .gclk    (lookup_clk)
  );

  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_index    <= '0;
      lk_verdict  <= '0;
      lk_pending  <= 1'b0;
      lk_iv       <= '0;
      alt_index   <= '0;
      alt_verdict <= '0;
      alt_after   <= '0;
    end else begin
      lk_index    <= chosen.index;
      lk_verdict  <= chosen.verdict;
      lk_pending  <= depends;
      lk_iv       <= chosen_iv;
      alt_index   <= committed_estimate.index;
      alt_verdict <= committed_estimate.verdict;
      alt_after   <= tentative_estimate.after;
    end
  end

  assign lk_roc = lk_index[47:16];

  // RECORD FLAGS
  logic [1:0] record_load;
  logic [1:0] after_load;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      record_load[i] = est_valid && (est_slot == i[0]);
      after_load[i]  = record_load[i] || (resolve_now[i] && resolve_use_tentative);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid     <= '0;
      rec_hit       <= '0;
      rec_stale     <= '0;
      rec_pending   <= '0;
      rec_done      <= '0;
      rec_committed <= '0;
      for (int i = 0; i < 2; i++)
        rec_verdict[i] <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (record_load[i]) begin
          rec_valid[i]     <= 1'b1;
          rec_hit[i]       <= est_hit;
          rec_stale[i]     <= est_hit && (est_stale || (ring_ctx_write && (ring_ctx_row == est_ctx)));
          rec_pending[i]   <= depends;
          rec_done[i]      <= 1'b0;
          rec_committed[i] <= 1'b0;
          rec_verdict[i]   <= chosen.verdict;
        end else begin
          if (retire_now[i])
            rec_valid[i] <= 1'b0;
          if (rec_valid[i] && rec_hit[i] && rec_ring_hit[i])
            rec_stale[i] <= 1'b1;
          if (pass_now[i] || fail_now[i] || retire_now[i])
            rec_done[i] <= 1'b1;
          if (commit_now[i])
            rec_committed[i] <= 1'b1;
          if (resolve_now[i]) begin
            rec_pending[i] <= 1'b0;
            if (!resolve_use_tentative)
              rec_verdict[i] <= alt_verdict;
          end
        end
      end
    end
  end

  // RECORD CONTEXT, GATED (power table u_seq_unit)
  for (genvar slot = 0; slot < 2; slot++) begin : g_record
    logic        record_clk;
    logic [8:0]  ctx;
    logic [15:0] ssrc_low;

    clock_gate u_record_gate (
      .clk     (clk),
      .en      (record_load[slot]),
      .test_en (test_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        ctx      <= '0;
        ssrc_low <= '0;
      end else begin
        ctx      <= est_ctx;
        ssrc_low <= est_ssrc[15:0];
      end
    end

    assign rec_ctx[slot]      = ctx;
    assign rec_ssrc_low[slot] = ssrc_low;
  end

  // TENTATIVE STATE, GATED (power table u_seq_unit)
  // A pending record also loads here when the earlier packet commits, taking the estimate
  // against that packet's tentative state.
  for (genvar slot = 0; slot < 2; slot++) begin : g_tentative
    logic       after_clk;
    seq_state_t after;

    clock_gate u_after_gate (
      .clk     (clk),
      .en      (after_load[slot]),
      .test_en (test_en),
      .gclk    (after_clk)
    );

    always_ff @(posedge after_clk or negedge rst_n) begin
      if (!rst_n)
        after <= '0;
      else if (record_load[slot])
        after <= committed_estimate.after;
      else
        after <= alt_after;
    end

    assign rec_after[slot] = after;
  end

  // A ring write counts in its own cycle here. The tag decision in pkt_ctrl reads this one
  // cycle before tag_pass, when rec_stale does not yet show that write but commit_now will.
  assign stale = rec_valid & (rec_stale | (rec_hit & rec_ring_hit));

  // FINAL RESULT
  logic result_new;
  logic result_load;

  assign result_new  = est_valid && !depends;
  assign result_load = result_new || (|resolve_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= result_load;
  end

  // FINAL RESULT FIELDS, GATED (power table u_seq_unit)
  logic [47:0] res_iv_middle;
  logic        result_clk;

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (result_load),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_slot      <= 1'b0;
      res_verdict   <= '0;
      res_index     <= '0;
      res_changed   <= 1'b0;
      res_iv_middle <= '0;
    end else if (result_new) begin
      res_slot      <= est_slot;
      res_verdict   <= chosen.verdict;
      res_index     <= chosen.index;
      res_changed   <= 1'b0;
      res_iv_middle <= chosen_iv[63:16];
    end else begin
      res_slot      <= resolve_slot;
      res_verdict   <= resolve_use_tentative ? lk_verdict : alt_verdict;
      res_index     <= resolve_index;
      res_changed   <= resolve_index != lk_index;
      res_iv_middle <= lk_iv[63:16] ^ lk_index ^ resolve_index;
    end
  end

  // The upper IV bits do not depend on the index, and lk_iv holds them until the next lookup,
  // which cannot finish before this lookup resolves.
  assign res_roc = res_index[47:16];
  assign res_iv  = {lk_iv[127:64], res_iv_middle, 16'd0};

endmodule
