// Packet sequencer: slot bookkeeping, drop decisions, keystream and tag control.
module pkt_ctrl (
  input  logic          clk,
  input  logic          test_en,
  input  logic          rst_n,
  input  logic          fifo_rst_n,          // core side of the link FIFOs

  // RECEIVE FIFO
  output logic          rxf_rd_en,
  input  logic [17:0]   rxf_rd_data,         // {abort, last, data}
  input  logic          rxf_rd_empty,

  // TRANSMIT FIFO
  output logic          txf_wr_en,
  output logic [16:0]   txf_wr_data,         // {last, data}
  input  logic          txf_wr_full,
  input  logic [4:0]    txf_wr_free,

  // HEADER PARSER
  output logic          hp_word_valid,
  output logic [15:0]   hp_word,
  output logic [10:0]   hp_word_idx,
  output logic          hp_dir,
  output logic [3:0]    hp_leg,
  output logic [10:0]   hp_len,
  input  logic          hp_ssrc_done,
  input  logic [31:0]   hp_ssrc,
  input  logic [15:0]   hp_seq,
  input  logic          hp_hdr_done,
  input  logic [10:0]   hp_hdr_len,
  input  logic          hp_hdr_bad,

  // CONTEXT LOOKUP
  output logic          lk_start,
  output logic [36:0]   lk_key,              // {leg, dir, ssrc}
  output logic [15:0]   lk_seq,
  output logic          lk_slot,
  input  logic          lk_done,
  input  logic          lk_slot_out,
  input  logic          lk_hit,
  input  logic [1:0]    lk_verdict,
  input  logic [31:0]   lk_roc,
  input  logic [127:0]  lk_key_out,
  input  logic [127:0]  lk_iv,
  input  logic [159:0]  lk_inner,
  input  logic [159:0]  lk_outer,
  input  logic          lk_pending,

  // SEQUENCE STATE
  output logic          tag_pass,
  output logic          tag_fail,
  output logic          tag_slot,
  output logic          retire,
  output logic          retire_slot,
  input  logic          res_valid,
  input  logic          res_slot,
  input  logic [1:0]    res_verdict,
  input  logic [31:0]   res_roc,
  input  logic          res_changed,
  input  logic [127:0]  res_iv,
  input  logic [1:0]    stale,

  // KEYSTREAM
  output logic          aes_start,
  output logic [127:0]  aes_key,
  output logic [127:0]  aes_iv,
  output logic [6:0]    aes_blocks,
  output logic          aes_flush,
  input  logic          aes_busy,
  input  logic          ks_valid,
  input  logic [31:0]   ks_word,
  output logic          ks_pop,

  // MAC
  output logic          mac_start,
  output logic [159:0]  mac_inner,
  output logic [159:0]  mac_outer,
  output logic [10:0]   mac_len,
  output logic          mac_valid,
  output logic [31:0]   mac_data,
  output logic [2:0]    mac_bytes,
  input  logic          mac_ready,
  input  logic          mac_done,
  input  logic [79:0]   mac_tag,

  // PACKET BUFFER
  output logic          pb_rx_valid,
  output logic          pb_rx_buf,
  output logic          pb_rx_first,
  output logic          pb_rx_last,
  output logic [15:0]   pb_rx_word,
  output logic          pb_cr_req,
  output logic          pb_cr_we,
  output logic          pb_cr_buf,
  output logic [8:0]    pb_cr_addr,
  output logic [31:0]   pb_cr_wdata,
  input  logic          pb_cr_gnt,
  input  logic          pb_cr_rvalid,
  input  logic [31:0]   pb_cr_rdata,
  output logic          pb_tx_req,
  output logic          pb_tx_buf,
  output logic [8:0]    pb_tx_addr,
  input  logic          pb_tx_gnt,
  input  logic          pb_tx_rvalid,
  input  logic [31:0]   pb_tx_rdata,

  // STATISTICS EVENTS
  output logic          ev_protected,
  output logic          ev_unprotected,
  output logic          ev_drop_frame,
  output logic          ev_drop_header,
  output logic          ev_drop_miss,
  output logic          ev_drop_replay,
  output logic          ev_drop_old,
  output logic          ev_drop_auth,
  output logic          ev_drop_stale,
  output logic          ev_drop_abort,

  // MEMORY BIST
  input  logic          mbist_req,
  input  logic          rx_enable,
  output logic          drained
);

  localparam logic [10:0] TAG_BYTES = 11'd10;

  // SLOT RECORDS
  // A slot is one packet buffer and the packet in it, from its descriptor until it is sent or dropped.

  logic [1:0]  busy;
  logic [1:0]  slot_dir;
  logic [3:0]  slot_leg [2];
  logic [10:0] slot_len [2];
  logic [10:0] slot_hdr_len [2];
  logic [6:0]  slot_blocks [2];
  logic [1:0]  received;
  logic [1:0]  lk_started;
  logic [1:0]  lk_seen;
  logic [1:0]  hit;
  logic [1:0]  verdict [2];
  logic [1:0]  pending;
  logic [1:0]  res_seen;
  logic [1:0]  accepted;
  logic [1:0]  dropped;
  logic [1:0]  aes_started;
  logic [1:0]  cr_started;
  logic [1:0]  decided;
  logic [1:0]  send_ok;
  logic [1:0]  retired;
  logic [1:0]  tx_started;
  logic [1:0]  tx_done;
  logic        older;                        // slot of the older packet when both are busy

  // LOOKUP RESULT
  // The lookup and sequence units hold their last result until the next lookup is done. The next
  // lookup therefore waits until the packet of the held result has both AES and the MAC started.

  logic          lr_valid;                   // a result is held for slot lr_slot
  logic          lr_wait;                    // lookup running
  logic          lr_slot;
  logic [127:0]  lr_iv;
  logic [31:0]   lr_roc;

  assign lr_iv = res_seen[lr_slot] ? res_iv : lk_iv;
  assign lr_roc = res_seen[lr_slot] ? res_roc : lk_roc;

  // RECEIVE STAGE

  logic        start_ok;
  logic        start_slot;
  logic        rx_begin;
  logic        rx_slot;
  logic        rx_dir;
  logic [3:0]  rx_leg;
  logic [10:0] rx_len;
  logic        rx_done;
  logic [10:0] rx_hdr_len;
  logic        rx_drop;
  logic        rx_idle;
  logic        rx_ev_frame;
  logic        rx_ev_header;
  logic        rx_ev_abort;

  assign start_ok = fifo_rst_n && rx_enable && !mbist_req && !(busy[0] && busy[1]);
  assign start_slot = busy[0];

  pkt_rx u_rx (
    .clk           (clk),
    .test_en       (test_en),
    .rst_n         (rst_n),
    .fifo_rst_n    (fifo_rst_n),
    .rxf_rd_en     (rxf_rd_en),
    .rxf_rd_data   (rxf_rd_data),
    .rxf_rd_empty  (rxf_rd_empty),
    .start_ok      (start_ok),
    .start_slot    (start_slot),
    .lookup_ok     (!lr_valid && !lr_wait),
    .pkt_begin     (rx_begin),
    .pkt_slot      (rx_slot),
    .pkt_dir       (rx_dir),
    .pkt_leg       (rx_leg),
    .pkt_len       (rx_len),
    .pkt_done      (rx_done),
    .pkt_hdr_len   (rx_hdr_len),
    .pkt_drop      (rx_drop),
    .idle          (rx_idle),
    .hp_word_valid (hp_word_valid),
    .hp_word       (hp_word),
    .hp_word_idx   (hp_word_idx),
    .hp_dir        (hp_dir),
    .hp_leg        (hp_leg),
    .hp_len        (hp_len),
    .hp_ssrc_done  (hp_ssrc_done),
    .hp_ssrc       (hp_ssrc),
    .hp_seq        (hp_seq),
    .hp_hdr_done   (hp_hdr_done),
    .hp_hdr_len    (hp_hdr_len),
    .hp_hdr_bad    (hp_hdr_bad),
    .lk_start      (lk_start),
    .lk_key        (lk_key),
    .lk_seq        (lk_seq),
    .lk_slot       (lk_slot),
    .pb_rx_valid   (pb_rx_valid),
    .pb_rx_buf     (pb_rx_buf),
    .pb_rx_first   (pb_rx_first),
    .pb_rx_last    (pb_rx_last),
    .pb_rx_word    (pb_rx_word),
    .ev_frame      (rx_ev_frame),
    .ev_header     (rx_ev_header),
    .ev_abort      (rx_ev_abort)
  );

  // CRYPTO STAGE

  logic        cr_go;
  logic        cr_go_slot;
  logic        cr_active;
  logic        cr_slot;
  logic [9:0]  cr_progress;
  logic        cr_done;
  logic        cr_match;
  logic [79:0] cr_tag;

  pkt_crypt u_crypt (
    .clk           (clk),
    .test_en       (test_en),
    .rst_n         (rst_n),
    .start         (cr_go),
    .start_slot    (cr_go_slot),
    .start_dir     (slot_dir[cr_go_slot]),
    .start_len     (slot_len[cr_go_slot]),
    .start_hdr_len (slot_hdr_len[cr_go_slot]),
    .start_roc     (lr_roc),
    .active        (cr_active),
    .slot          (cr_slot),
    .progress      (cr_progress),
    .done          (cr_done),
    .tag_match     (cr_match),
    .tag           (cr_tag),
    .cr_req        (pb_cr_req),
    .cr_we         (pb_cr_we),
    .cr_buf        (pb_cr_buf),
    .cr_addr       (pb_cr_addr),
    .cr_wdata      (pb_cr_wdata),
    .cr_gnt        (pb_cr_gnt),
    .cr_rvalid     (pb_cr_rvalid),
    .cr_rdata      (pb_cr_rdata),
    .ks_valid      (ks_valid),
    .ks_word       (ks_word),
    .ks_pop        (ks_pop),
    .mac_start     (mac_start),
    .mac_len       (mac_len),
    .mac_valid     (mac_valid),
    .mac_data      (mac_data),
    .mac_bytes     (mac_bytes),
    .mac_ready     (mac_ready),
    .mac_done      (mac_done),
    .mac_tag       (mac_tag)
  );

  assign mac_inner = lk_inner;
  assign mac_outer = lk_outer;

  // TRANSMIT STAGE

  logic        tx_go;
  logic        tx_go_slot;
  logic        tx_active;
  logic        tx_slot;
  logic        tx_end;
  logic        tx_cut;
  logic        tx_end_dir;
  logic [9:0]  tx_limit;

  assign tx_limit = (cr_active && (cr_slot == tx_slot)) ? cr_progress : 10'd512;

  pkt_tx u_tx (
    .clk           (clk),
    .test_en       (test_en),
    .rst_n         (rst_n),
    .fifo_rst_n    (fifo_rst_n),
    .start         (tx_go),
    .start_slot    (tx_go_slot),
    .start_dir     (slot_dir[tx_go_slot]),
    .start_leg     (slot_leg[tx_go_slot]),
    .start_len     (slot_len[tx_go_slot]),
    .read_limit    (tx_limit),
    .tag_load      (cr_done),
    .tag_load_slot (cr_slot),
    .tag_value     (cr_tag),
    .tag_ready     (decided[tx_slot]),
    .active        (tx_active),
    .slot          (tx_slot),
    .done          (tx_end),
    .done_cut      (tx_cut),
    .done_dir      (tx_end_dir),
    .tx_req        (pb_tx_req),
    .tx_buf        (pb_tx_buf),
    .tx_addr       (pb_tx_addr),
    .tx_gnt        (pb_tx_gnt),
    .tx_rvalid     (pb_tx_rvalid),
    .tx_rdata      (pb_tx_rdata),
    .txf_wr_en     (txf_wr_en),
    .txf_wr_data   (txf_wr_data),
    .txf_wr_full   (txf_wr_full)
  );

  // ADMISSION
  // A received packet with its lookup and any pending resolution is accepted or dropped, the older slot first.

  logic [1:0] admit_ready;
  logic       admit;
  logic       admit_slot;
  logic       admit_miss;
  logic       admit_replay;
  logic       admit_old;
  logic       admit_drop;

  for (genvar s = 0; s < 2; s++) begin : g_admit
    assign admit_ready[s] = busy[s] && received[s] && lk_seen[s] && (!pending[s] || res_seen[s])
                            && !accepted[s] && !dropped[s];
  end

  assign admit = admit_ready[0] || admit_ready[1];
  assign admit_slot = (admit_ready[0] && admit_ready[1]) ? older : admit_ready[1];
  assign admit_miss = !hit[admit_slot];
  assign admit_replay = hit[admit_slot] && !slot_dir[admit_slot] && (verdict[admit_slot] == 2'd1);
  assign admit_old = hit[admit_slot] && !slot_dir[admit_slot] && verdict[admit_slot][1];
  assign admit_drop = admit_miss || admit_replay || admit_old;

  // KEYSTREAM START
  // AES may start on a tentative index. A changed resolution or a drop then flushes it, which is safe
  // because the older packet's keystream is used up before its tag decision and the next lookup
  // waits for this packet's crypto start.

  logic start_verdict_ok;
  logic aes_go;
  logic flush_now;
  logic flush_slot;

  assign start_verdict_ok = slot_dir[lr_slot] || (pending[lr_slot] && !res_seen[lr_slot])
                            || (verdict[lr_slot] == 2'd0);
  assign aes_go = lr_valid && busy[lr_slot] && received[lr_slot] && hit[lr_slot] && !dropped[lr_slot]
                  && start_verdict_ok && !aes_started[lr_slot] && (slot_blocks[lr_slot] != 7'd0)
                  && !aes_busy && !aes_start && !aes_flush;

  // CRYPTO START
  // Protect packets are checked for stale here, because their transmit follows the crypto pass.

  logic cr_pick;
  logic cr_ready;
  logic cr_stale;

  assign cr_pick = (busy[older] && !cr_started[older] && !dropped[older]) ? older : !older;
  assign cr_ready = busy[cr_pick] && accepted[cr_pick] && !cr_started[cr_pick] && !dropped[cr_pick]
                    && !cr_active && !cr_go && lr_valid && (lr_slot == cr_pick);
  assign cr_stale = slot_dir[cr_pick] && stale[cr_pick];

  // TAG DECISION

  logic decide_stale;
  logic decide_auth;
  logic decide_pass;

  assign decide_stale = stale[cr_slot];
  assign decide_auth = !slot_dir[cr_slot] && !cr_match;
  assign decide_pass = !decide_stale && !decide_auth;

  // RETIRE
  // Every slot that started a lookup is retired once, after its result and any resolution are in.

  logic [1:0] retire_ready;
  logic       retire_now;
  logic       retire_pick;

  for (genvar s = 0; s < 2; s++) begin : g_retire
    assign retire_ready[s] = busy[s] && lk_started[s] && !retired[s] && lk_seen[s]
                             && (!pending[s] || res_seen[s]) && (decided[s] || dropped[s])
                             && !aes_started[s];
  end

  // Decided packets have used their keystream, so their AES flag is cleared at the decision.
  assign retire_now = retire_ready[0] || retire_ready[1];
  assign retire_pick = !retire_ready[0];

  // TRANSMIT START

  logic tx_pick;
  logic tx_ready;

  assign tx_pick = (busy[older] && !tx_started[older] && !dropped[older]) ? older : !older;
  assign tx_ready = busy[tx_pick] && accepted[tx_pick] && !dropped[tx_pick] && !tx_started[tx_pick]
                    && (slot_dir[tx_pick] ? cr_started[tx_pick] : send_ok[tx_pick])
                    && !tx_active && !tx_go && fifo_rst_n;

  // SLOT RELEASE

  logic [1:0] release_slot;

  for (genvar s = 0; s < 2; s++) begin : g_release
    assign release_slot[s] = busy[s]
                             && ((dropped[s] && (retired[s] || !lk_started[s]) && !aes_started[s])
                                 || (tx_done[s] && decided[s] && retired[s]));
  end

  // SLOT DESCRIPTOR, GATED (power table u_pkt_ctrl)

  logic [1:0] descriptor_load;
  logic [1:0] descriptor_clk;

  for (genvar s = 0; s < 2; s++) begin : g_descriptor
    assign descriptor_load[s] = rx_begin && (rx_slot == 1'(s));

    clock_gate u_gate (
      .clk     (clk),
      .en      (descriptor_load[s]),
      .test_en (test_en),
      .gclk    (descriptor_clk[s])
    );

    always_ff @(posedge descriptor_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        slot_dir[s] <= 1'b0;
        slot_leg[s] <= '0;
        slot_len[s] <= '0;
      end else begin
        slot_dir[s] <= rx_dir;
        slot_leg[s] <= rx_leg;
        slot_len[s] <= rx_len;
      end
    end
  end

  // SLOT GEOMETRY, GATED (power table u_pkt_ctrl)

  logic [6:0]  done_blocks;
  logic [10:0] done_end;
  logic [1:0]  geometry_load;
  logic [1:0]  geometry_clk;

  assign done_end = slot_dir[rx_slot] ? slot_len[rx_slot] : (slot_len[rx_slot] - TAG_BYTES);
  assign done_blocks = 7'((done_end - rx_hdr_len + 11'd15) >> 4);

  for (genvar s = 0; s < 2; s++) begin : g_geometry
    assign geometry_load[s] = rx_done && (rx_slot == 1'(s));

    clock_gate u_gate (
      .clk     (clk),
      .en      (geometry_load[s]),
      .test_en (test_en),
      .gclk    (geometry_clk[s])
    );

    always_ff @(posedge geometry_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        slot_hdr_len[s] <= '0;
        slot_blocks[s] <= '0;
      end else begin
        slot_hdr_len[s] <= rx_hdr_len;
        slot_blocks[s] <= done_blocks;
      end
    end
  end

  // SLOT REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      received <= '0;
      lk_started <= '0;
      lk_seen <= '0;
      hit <= '0;
      pending <= '0;
      res_seen <= '0;
      accepted <= '0;
      dropped <= '0;
      aes_started <= '0;
      cr_started <= '0;
      decided <= '0;
      send_ok <= '0;
      retired <= '0;
      tx_started <= '0;
      tx_done <= '0;
      older <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        verdict[s] <= '0;
      end
    end else begin
      // release
      for (int s = 0; s < 2; s++) begin
        if (release_slot[s]) begin
          busy[s] <= 1'b0;
        end
      end

      // receive
      if (rx_begin) begin
        busy[rx_slot] <= 1'b1;
        received[rx_slot] <= 1'b0;
        lk_started[rx_slot] <= 1'b0;
        lk_seen[rx_slot] <= 1'b0;
        hit[rx_slot] <= 1'b0;
        pending[rx_slot] <= 1'b0;
        res_seen[rx_slot] <= 1'b0;
        accepted[rx_slot] <= 1'b0;
        dropped[rx_slot] <= 1'b0;
        aes_started[rx_slot] <= 1'b0;
        cr_started[rx_slot] <= 1'b0;
        decided[rx_slot] <= 1'b0;
        send_ok[rx_slot] <= 1'b0;
        retired[rx_slot] <= 1'b0;
        tx_started[rx_slot] <= 1'b0;
        tx_done[rx_slot] <= 1'b0;
        verdict[rx_slot] <= 2'd0;
        older <= busy[!rx_slot] ? !rx_slot : rx_slot;
      end
      if (lk_start) begin
        lk_started[lk_slot] <= 1'b1;
      end
      if (rx_done) begin
        received[rx_slot] <= 1'b1;
      end
      if (rx_drop) begin
        dropped[rx_slot] <= 1'b1;
      end

      // lookup and resolution
      if (lk_done) begin
        lk_seen[lk_slot_out] <= 1'b1;
        hit[lk_slot_out] <= lk_hit;
        verdict[lk_slot_out] <= lk_verdict;
        pending[lk_slot_out] <= lk_pending;
      end
      if (res_valid) begin
        res_seen[res_slot] <= 1'b1;
        verdict[res_slot] <= res_verdict;
      end

      // admission
      if (admit) begin
        if (admit_drop) begin
          dropped[admit_slot] <= 1'b1;
        end else begin
          accepted[admit_slot] <= 1'b1;
        end
      end

      // keystream
      if (aes_go) begin
        aes_started[lr_slot] <= 1'b1;
      end
      if (flush_now) begin
        aes_started[flush_slot] <= 1'b0;
      end

      // crypto
      if (cr_ready) begin
        if (cr_stale) begin
          dropped[cr_pick] <= 1'b1;
        end else begin
          cr_started[cr_pick] <= 1'b1;
        end
      end
      if (cr_done) begin
        decided[cr_slot] <= 1'b1;
        aes_started[cr_slot] <= 1'b0;
        if (slot_dir[cr_slot]) begin
          send_ok[cr_slot] <= 1'b1;
        end else if (decide_pass) begin
          send_ok[cr_slot] <= 1'b1;
        end else begin
          dropped[cr_slot] <= 1'b1;
        end
      end

      // retire
      if (retire_now) begin
        retired[retire_pick] <= 1'b1;
      end

      // transmit
      if (tx_ready) begin
        tx_started[tx_pick] <= 1'b1;
      end
      if (tx_end) begin
        tx_done[tx_slot] <= 1'b1;
      end
    end
  end

  // FLUSH
  // A changed index restarts the keystream. A packet dropped with its keystream started flushes it.

  logic res_flush;
  logic admit_flush;
  logic stale_flush;

  assign res_flush = res_valid && res_changed && aes_started[res_slot];
  assign admit_flush = admit && admit_drop && aes_started[admit_slot];
  assign stale_flush = cr_ready && cr_stale && aes_started[cr_pick];
  assign flush_now = res_flush || admit_flush || stale_flush;
  assign flush_slot = res_flush ? res_slot : (admit_flush ? admit_slot : cr_pick);

  // HELD RESULT

  logic lr_release;

  assign lr_release = lr_valid && (dropped[lr_slot]
                                   || (cr_started[lr_slot] && (aes_started[lr_slot] || (slot_blocks[lr_slot] == 7'd0))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lr_valid <= 1'b0;
      lr_wait <= 1'b0;
      lr_slot <= 1'b0;
    end else begin
      if (lk_start) begin
        lr_wait <= 1'b1;
      end
      if (lk_done) begin
        lr_wait <= 1'b0;
        lr_valid <= 1'b1;
        lr_slot <= lk_slot_out;
      end else if (lr_release) begin
        lr_valid <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aes_start <= 1'b0;
      aes_flush <= 1'b0;
      aes_blocks <= '0;
      cr_go <= 1'b0;
      cr_go_slot <= 1'b0;
      tx_go <= 1'b0;
      tx_go_slot <= 1'b0;
      tag_pass <= 1'b0;
      tag_fail <= 1'b0;
      tag_slot <= 1'b0;
      retire <= 1'b0;
      retire_slot <= 1'b0;
    end else begin
      aes_start <= aes_go;
      aes_flush <= flush_now;
      if (aes_go) begin
        aes_blocks <= slot_blocks[lr_slot];
      end
      cr_go <= cr_ready && !cr_stale;
      cr_go_slot <= cr_pick;
      tx_go <= tx_ready;
      tx_go_slot <= tx_pick;
      tag_pass <= cr_done && (slot_dir[cr_slot] ? !decide_stale : decide_pass);
      tag_fail <= cr_done && (slot_dir[cr_slot] ? decide_stale : !decide_pass);
      tag_slot <= cr_slot;
      retire <= retire_now;
      retire_slot <= retire_pick;
    end
  end

  assign aes_key = lk_key_out;
  assign aes_iv = lr_iv;

  // STATISTICS EVENTS
  // A transmit cut and a receive abort can end in the same cycle, so the cut waits a cycle when they do.

  logic cut_wait;
  logic cut_event;

  assign cut_event = (tx_end && tx_cut) || cut_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_wait <= 1'b0;
      ev_protected <= 1'b0;
      ev_unprotected <= 1'b0;
      ev_drop_frame <= 1'b0;
      ev_drop_header <= 1'b0;
      ev_drop_miss <= 1'b0;
      ev_drop_replay <= 1'b0;
      ev_drop_old <= 1'b0;
      ev_drop_auth <= 1'b0;
      ev_drop_stale <= 1'b0;
      ev_drop_abort <= 1'b0;
    end else begin
      cut_wait <= cut_event && rx_ev_abort;
      ev_protected <= tx_end && !tx_cut && tx_end_dir;
      ev_unprotected <= tx_end && !tx_cut && !tx_end_dir;
      ev_drop_frame <= rx_ev_frame;
      ev_drop_header <= rx_ev_header;
      ev_drop_miss <= admit && admit_miss;
      ev_drop_replay <= admit && admit_replay;
      ev_drop_old <= admit && admit_old;
      ev_drop_auth <= cr_done && !slot_dir[cr_slot] && !decide_stale && decide_auth;
      ev_drop_stale <= (cr_ready && cr_stale) || (cr_done && !slot_dir[cr_slot] && decide_stale);
      ev_drop_abort <= rx_ev_abort || cut_event;
    end
  end

  // DRAINED

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= (busy == 2'b00) && rx_idle && !cr_active && !tx_active && (txf_wr_free == 5'd16);
    end
  end

endmodule
