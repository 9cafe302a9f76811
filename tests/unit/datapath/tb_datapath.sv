// Datapath testbench: link, FIFOs, packet sequencer, header parser and buffers against a packet model.
`timescale 1ps / 1ps

module tb_datapath;
  import dp_model_pkg::*;

  localparam realtime LINK_PERIOD = 10ns;

  // DROP REASONS

  typedef enum int {
    KEEP,
    FRAME,
    HEADER,
    MISS,
    REPLAY,
    OLD,
    AUTH,
    STALE,
    ABORT
  } reason_t;

  typedef enum int {
    WELL_FORMED,
    BAD_LENGTH,
    EARLY_LAST,
    MISSING_LAST,
    ABORT_MID
  } framing_t;

  typedef struct {
    logic        valid;
    logic        last;
    logic [15:0] data;
    logic        first;                      // descriptor of a packet
  } item_t;

  typedef struct {
    int      id;
    logic    dir;
    reason_t reason;
    logic [15:0] desc;
    bytes_t  out;
  } expect_t;

  // CLOCKS AND RESETS

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;

  real  core_period;                        // ns

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      $fatal(1, "no core clock period: give +period_ns=");
    end
    if (core_period <= 0.0) begin
      $fatal(1, "core clock period of %0.3f ns refused", core_period);
    end
    forever #(core_period * 1ns / 2) core_clk = !core_clk;
  end

  always #(LINK_PERIOD / 2) rx_clk = !rx_clk;

  logic core_rst_sync_n;
  logic link_rst_sync_n;
  logic fifo_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_link_reset (
    .clk       (rx_clk),
    .rst_in_n  (core_rst_n && link_rst_n),
    .test_mode (1'b0),
    .rst_out_n (link_rst_sync_n)
  );

  reset_sync u_fifo_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n && link_rst_n),
    .test_mode (1'b0),
    .rst_out_n (fifo_rst_sync_n)
  );

  // LINK PINS

  logic [15:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_last = 1'b0;
  logic        rx_ready;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        tx_last;
  logic        tx_ready = 1'b0;
  logic        mbist_req = 1'b0;
  logic        rx_enable = 1'b1;

  // DESIGN

  logic        rxw_en;
  logic [17:0] rxw_data;
  logic [5:0]  rxw_free;
  logic        rxw_alive;
  logic        rxw_full;
  logic        rxr_en;
  logic [17:0] rxr_data;
  logic        rxr_empty;
  logic        rxr_alive;
  logic        txw_en;
  logic [16:0] txw_data;
  logic        txw_full;
  logic [4:0]  txw_free;
  logic        txw_alive;
  logic        txr_en;
  logic [16:0] txr_data;
  logic        txr_empty;
  logic        txr_alive;

  link_rx u_link_rx (
    .clk             (rx_clk),
    .rst_n           (link_rst_sync_n),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .rx_last         (rx_last),
    .rx_ready        (rx_ready),
    .fifo_wr_en      (rxw_en),
    .fifo_wr_data    (rxw_data),
    .fifo_wr_free    (rxw_free),
    .fifo_peer_alive (rxw_alive)
  );

  cdc_fifo #(.WIDTH(18), .ADDR_BITS(5)) u_rx_fifo (
    .wr_clk        (rx_clk),
    .wr_test_en    (1'b0),
    .wr_rst_n      (link_rst_sync_n),
    .wr_en         (rxw_en),
    .wr_data       (rxw_data),
    .wr_full       (rxw_full),
    .wr_free       (rxw_free),
    .wr_peer_alive (rxw_alive),
    .rd_clk        (core_clk),
    .rd_test_en    (1'b0),
    .rd_rst_n      (fifo_rst_sync_n),
    .rd_en         (rxr_en),
    .rd_data       (rxr_data),
    .rd_empty      (rxr_empty),
    .rd_peer_alive (rxr_alive)
  );

  cdc_fifo #(.WIDTH(17), .ADDR_BITS(4)) u_tx_fifo (
    .wr_clk        (core_clk),
    .wr_test_en    (1'b0),
    .wr_rst_n      (fifo_rst_sync_n),
    .wr_en         (txw_en),
    .wr_data       (txw_data),
    .wr_full       (txw_full),
    .wr_free       (txw_free),
    .wr_peer_alive (txw_alive),
    .rd_clk        (rx_clk),
    .rd_test_en    (1'b0),
    .rd_rst_n      (link_rst_sync_n),
    .rd_en         (txr_en),
    .rd_data       (txr_data),
    .rd_empty      (txr_empty),
    .rd_peer_alive (txr_alive)
  );

  link_tx u_link_tx (
    .clk             (rx_clk),
    .rst_n           (link_rst_sync_n),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .tx_last         (tx_last),
    .tx_ready        (tx_ready),
    .fifo_rd_en      (txr_en),
    .fifo_rd_data    (txr_data),
    .fifo_rd_empty   (txr_empty),
    .fifo_peer_alive (txr_alive)
  );

  logic          hp_word_valid;
  logic [15:0]   hp_word;
  logic [10:0]   hp_word_idx;
  logic          hp_dir;
  logic [3:0]    hp_leg;
  logic [10:0]   hp_len;
  logic          hp_ssrc_done;
  logic [31:0]   hp_ssrc;
  logic [15:0]   hp_seq;
  logic          hp_hdr_done;
  logic [10:0]   hp_hdr_len;
  logic          hp_hdr_bad;
  logic          lk_start;
  logic [36:0]   lk_key;
  logic [15:0]   lk_seq;
  logic          lk_slot;
  logic          lk_done;
  logic          lk_slot_out;
  logic          lk_hit;
  logic [1:0]    lk_verdict;
  logic [47:0]   lk_index;
  logic [31:0]   lk_roc;
  logic [127:0]  lk_key_out;
  logic [127:0]  lk_iv;
  logic [159:0]  lk_inner;
  logic [159:0]  lk_outer;
  logic          lk_pending;
  logic          tag_pass;
  logic          tag_fail;
  logic          tag_slot;
  logic          retire;
  logic          retire_slot;
  logic          res_valid;
  logic          res_slot;
  logic [1:0]    res_verdict;
  logic [47:0]   res_index;
  logic [127:0]  res_iv;
  logic [31:0]   res_roc;
  logic          res_changed;
  logic [1:0]    stale;
  logic          aes_start;
  logic [127:0]  aes_key;
  logic [127:0]  aes_iv;
  logic [6:0]    aes_blocks;
  logic          aes_flush;
  logic          aes_busy;
  logic          ks_valid;
  logic [31:0]   ks_word;
  logic          ks_pop;
  logic          mac_start;
  logic [159:0]  mac_inner;
  logic [159:0]  mac_outer;
  logic [10:0]   mac_len;
  logic          mac_valid;
  logic [31:0]   mac_data;
  logic [2:0]    mac_bytes;
  logic          mac_ready;
  logic          mac_done;
  logic [79:0]   mac_tag;
  logic          pb_rx_valid;
  logic          pb_rx_buf;
  logic          pb_rx_first;
  logic          pb_rx_last;
  logic [15:0]   pb_rx_word;
  logic          pb_cr_req;
  logic          pb_cr_we;
  logic          pb_cr_buf;
  logic [8:0]    pb_cr_addr;
  logic [31:0]   pb_cr_wdata;
  logic          pb_cr_gnt;
  logic          pb_cr_rvalid;
  logic [31:0]   pb_cr_rdata;
  logic          pb_tx_req;
  logic          pb_tx_buf;
  logic [8:0]    pb_tx_addr;
  logic          pb_tx_gnt;
  logic          pb_tx_rvalid;
  logic [31:0]   pb_tx_rdata;
  logic [9:0]    events;
  logic          drained;

  pkt_ctrl u_ctrl (
    .clk            (core_clk),
    .test_en        (1'b0),
    .rst_n          (core_rst_sync_n),
    .fifo_rst_n     (fifo_rst_sync_n),
    .rxf_rd_en      (rxr_en),
    .rxf_rd_data    (rxr_data),
    .rxf_rd_empty   (rxr_empty),
    .txf_wr_en      (txw_en),
    .txf_wr_data    (txw_data),
    .txf_wr_full    (txw_full),
    .txf_wr_free    (txw_free),
    .hp_word_valid  (hp_word_valid),
    .hp_word        (hp_word),
    .hp_word_idx    (hp_word_idx),
    .hp_dir         (hp_dir),
    .hp_leg         (hp_leg),
    .hp_len         (hp_len),
    .hp_ssrc_done   (hp_ssrc_done),
    .hp_ssrc        (hp_ssrc),
    .hp_seq         (hp_seq),
    .hp_hdr_done    (hp_hdr_done),
    .hp_hdr_len     (hp_hdr_len),
    .hp_hdr_bad     (hp_hdr_bad),
    .lk_start       (lk_start),
    .lk_key         (lk_key),
    .lk_seq         (lk_seq),
    .lk_slot        (lk_slot),
    .lk_done        (lk_done),
    .lk_slot_out    (lk_slot_out),
    .lk_hit         (lk_hit),
    .lk_verdict     (lk_verdict),
    .lk_roc         (lk_roc),
    .lk_key_out     (lk_key_out),
    .lk_iv          (lk_iv),
    .lk_inner       (lk_inner),
    .lk_outer       (lk_outer),
    .lk_pending     (lk_pending),
    .tag_pass       (tag_pass),
    .tag_fail       (tag_fail),
    .tag_slot       (tag_slot),
    .retire         (retire),
    .retire_slot    (retire_slot),
    .res_valid      (res_valid),
    .res_slot       (res_slot),
    .res_verdict    (res_verdict),
    .res_roc        (res_roc),
    .res_changed    (res_changed),
    .res_iv         (res_iv),
    .stale          (stale),
    .aes_start      (aes_start),
    .aes_key        (aes_key),
    .aes_iv         (aes_iv),
    .aes_blocks     (aes_blocks),
    .aes_flush      (aes_flush),
    .aes_busy       (aes_busy),
    .ks_valid       (ks_valid),
    .ks_word        (ks_word),
    .ks_pop         (ks_pop),
    .mac_start      (mac_start),
    .mac_inner      (mac_inner),
    .mac_outer      (mac_outer),
    .mac_len        (mac_len),
    .mac_valid      (mac_valid),
    .mac_data       (mac_data),
    .mac_bytes      (mac_bytes),
    .mac_ready      (mac_ready),
    .mac_done       (mac_done),
    .mac_tag        (mac_tag),
    .pb_rx_valid    (pb_rx_valid),
    .pb_rx_buf      (pb_rx_buf),
    .pb_rx_first    (pb_rx_first),
    .pb_rx_last     (pb_rx_last),
    .pb_rx_word     (pb_rx_word),
    .pb_cr_req      (pb_cr_req),
    .pb_cr_we       (pb_cr_we),
    .pb_cr_buf      (pb_cr_buf),
    .pb_cr_addr     (pb_cr_addr),
    .pb_cr_wdata    (pb_cr_wdata),
    .pb_cr_gnt      (pb_cr_gnt),
    .pb_cr_rvalid   (pb_cr_rvalid),
    .pb_cr_rdata    (pb_cr_rdata),
    .pb_tx_req      (pb_tx_req),
    .pb_tx_buf      (pb_tx_buf),
    .pb_tx_addr     (pb_tx_addr),
    .pb_tx_gnt      (pb_tx_gnt),
    .pb_tx_rvalid   (pb_tx_rvalid),
    .pb_tx_rdata    (pb_tx_rdata),
    .ev_protected   (events[0]),
    .ev_unprotected (events[1]),
    .ev_drop_frame  (events[2]),
    .ev_drop_header (events[3]),
    .ev_drop_miss   (events[4]),
    .ev_drop_replay (events[5]),
    .ev_drop_old    (events[6]),
    .ev_drop_auth   (events[7]),
    .ev_drop_stale  (events[8]),
    .ev_drop_abort  (events[9]),
    .mbist_req      (mbist_req),
    .rx_enable      (rx_enable),
    .drained        (drained)
  );

  hdr_parse u_hdr (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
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
    .hp_hdr_bad    (hp_hdr_bad)
  );

  logic        buf0_en;
  logic        buf0_we;
  logic [8:0]  buf0_addr;
  logic [31:0] buf0_wdata;
  logic [31:0] buf0_rdata;
  logic        buf1_en;
  logic        buf1_we;
  logic [8:0]  buf1_addr;
  logic [31:0] buf1_wdata;
  logic [31:0] buf1_rdata;

  pkt_buf u_buf (
    .clk        (core_clk),
    .test_en    (1'b0),
    .rst_n      (core_rst_sync_n),
    .rx_valid   (pb_rx_valid),
    .rx_buf     (pb_rx_buf),
    .rx_first   (pb_rx_first),
    .rx_last    (pb_rx_last),
    .rx_word    (pb_rx_word),
    .cr_req     (pb_cr_req),
    .cr_we      (pb_cr_we),
    .cr_buf     (pb_cr_buf),
    .cr_addr    (pb_cr_addr),
    .cr_wdata   (pb_cr_wdata),
    .cr_gnt     (pb_cr_gnt),
    .cr_rvalid  (pb_cr_rvalid),
    .cr_rdata   (pb_cr_rdata),
    .tx_req     (pb_tx_req),
    .tx_buf     (pb_tx_buf),
    .tx_addr    (pb_tx_addr),
    .tx_gnt     (pb_tx_gnt),
    .tx_rvalid  (pb_tx_rvalid),
    .tx_rdata   (pb_tx_rdata),
    .buf0_en    (buf0_en),
    .buf0_we    (buf0_we),
    .buf0_addr  (buf0_addr),
    .buf0_wdata (buf0_wdata),
    .buf0_rdata (buf0_rdata),
    .buf1_en    (buf1_en),
    .buf1_we    (buf1_we),
    .buf1_addr  (buf1_addr),
    .buf1_wdata (buf1_wdata),
    .buf1_rdata (buf1_rdata)
  );

  sram_512x32 u_pkt_buf0 (
    .clk           (core_clk),
    .test_en       (1'b0),
    .rst_n         (core_rst_sync_n),
    .en            (buf0_en),
    .we            (buf0_we),
    .addr          (buf0_addr),
    .wdata         (buf0_wdata),
    .rdata         (buf0_rdata),
    .bist_en       (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (9'd0),
    .bist_pattern  (1'b0),
    .bist_check    (1'b0),
    .bist_expect   (1'b0),
    .bist_clear    (1'b0),
    .bist_mismatch ()
  );

  sram_512x32 u_pkt_buf1 (
    .clk           (core_clk),
    .test_en       (1'b0),
    .rst_n         (core_rst_sync_n),
    .en            (buf1_en),
    .we            (buf1_we),
    .addr          (buf1_addr),
    .wdata         (buf1_wdata),
    .rdata         (buf1_rdata),
    .bist_en       (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (9'd0),
    .bist_pattern  (1'b0),
    .bist_check    (1'b0),
    .bist_expect   (1'b0),
    .bist_clear    (1'b0),
    .bist_mismatch ()
  );

  aes_standin u_aes (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .aes_start  (aes_start),
    .aes_key    (aes_key),
    .aes_iv     (aes_iv),
    .aes_blocks (aes_blocks),
    .aes_flush  (aes_flush),
    .aes_busy   (aes_busy),
    .ks_valid   (ks_valid),
    .ks_word    (ks_word),
    .ks_pop     (ks_pop)
  );

`ifdef REAL_MAC
  hmac_ctrl u_hmac (
`else
  hmac_standin u_hmac (
`endif
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .mac_start (mac_start),
    .mac_inner (mac_inner),
    .mac_outer (mac_outer),
    .mac_len   (mac_len),
    .mac_valid (mac_valid),
    .mac_data  (mac_data),
    .mac_bytes (mac_bytes),
    .mac_ready (mac_ready),
    .mac_done  (mac_done),
    .mac_tag   (mac_tag),
    .test_en   (1'b0)
  );

  lookup_standin u_lookup (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .lk_start    (lk_start),
    .lk_key      (lk_key),
    .lk_seq      (lk_seq),
    .lk_slot     (lk_slot),
    .lk_done     (lk_done),
    .lk_slot_out (lk_slot_out),
    .lk_hit      (lk_hit),
    .lk_verdict  (lk_verdict),
    .lk_index    (lk_index),
    .lk_roc      (lk_roc),
    .lk_key_out  (lk_key_out),
    .lk_iv       (lk_iv),
    .lk_inner    (lk_inner),
    .lk_outer    (lk_outer),
    .lk_pending  (lk_pending),
    .tag_pass    (tag_pass),
    .tag_fail    (tag_fail),
    .tag_slot    (tag_slot),
    .retire      (retire),
    .retire_slot (retire_slot),
    .res_valid   (res_valid),
    .res_slot    (res_slot),
    .res_verdict (res_verdict),
    .res_index   (res_index),
    .res_roc     (res_roc),
    .res_changed (res_changed),
    .res_iv      (res_iv),
    .stale       (stale)
  );

  // SCENARIO STATE

  string   test_name;
  int      seed;
  item_t   send_queue[$];
  expect_t expect_queue[$];
  int      expected_events[10];
  int      seen_events[10];
  int      received_packets;
  int      skipped_packets;
  int      packet_count;
  int      failures;
  bit      relaxed;                          // resets may drop any packet in flight
  bit      ready_random;
  bit      gaps_random;
  int      skid_words;
  longint  core_cycle;
  longint  done_cycles[$];

  // PACKET MODEL

  function automatic bytes_t keystream(input logic [31:0] ssrc, input logic [47:0] index, input int count);
    bytes_t       result;
    logic [127:0] key;
    logic [127:0] iv;
    logic [31:0]  word;
    key = key_of(ssrc);
    iv = iv_of(ssrc, index);
    for (int m = 0; m < count; m++) begin
      word = dp_model_pkg::ks_word(key, iv, m / 16, (m / 4) % 4);
      result.push_back(word[31 - 8 * (m % 4) -: 8]);
    end
    return result;
  endfunction

  function automatic bytes_t with_roc(input bytes_t message, input logic [31:0] roc);
    bytes_t result;
    result = message;
    result.push_back(roc[31:24]);
    result.push_back(roc[23:16]);
    result.push_back(roc[15:8]);
    result.push_back(roc[7:0]);
    return result;
  endfunction

  // Builds one packet, queues its link words and its expected outcome.
  task automatic add_packet(input logic dir, input logic [3:0] leg, input logic [31:0] ssrc,
                            input int cc, input int ext_words, input int payload,
                            input framing_t framing, input bit bad_version, input bit bad_tag,
                            input int bad_length);
    bytes_t      header;
    bytes_t      plain;
    bytes_t      cipher;
    bytes_t      ks;
    bytes_t      on_link;
    bytes_t      message;
    logic [15:0] seq;
    logic [31:0] roc;
    logic [47:0] index;
    logic [79:0] tag;
    int          hdr_len;
    int          length;
    int          words;
    logic [10:0] out_len;
    expect_t     outcome;
    logic [7:0]  klass;

    seq = 16'($urandom());
    klass = ssrc[31:24];
    header.push_back(8'h80 | (bad_version ? 8'h40 : 8'h00) | ((ext_words >= 0) ? 8'h10 : 8'h00) | 8'(cc));
    header.push_back(8'd96);
    header.push_back(seq[15:8]);
    header.push_back(seq[7:0]);
    for (int i = 0; i < 4; i++) begin
      header.push_back(8'($urandom()));
    end
    header.push_back(ssrc[31:24]);
    header.push_back(ssrc[23:16]);
    header.push_back(ssrc[15:8]);
    header.push_back(ssrc[7:0]);
    for (int i = 0; i < 4 * cc; i++) begin
      header.push_back(8'($urandom()));
    end
    if (ext_words >= 0) begin
      header.push_back(8'hbe);
      header.push_back(8'hde);
      header.push_back(8'(ext_words >> 8));
      header.push_back(8'(ext_words));
      for (int i = 0; i < 4 * ext_words; i++) begin
        header.push_back(8'($urandom()));
      end
    end
    hdr_len = header.size();
    for (int i = 0; i < payload; i++) begin
      plain.push_back(8'($urandom()));
    end

    roc = roc_of(ssrc);
    if ((klass == CLASS_PENDING) || (klass == CLASS_PENDING_REPLAY)) begin
      roc = roc + 32'd1;
    end
    index = {roc, seq};
    ks = keystream(ssrc, index, payload);
    foreach (plain[i]) begin
      cipher.push_back(plain[i] ^ ks[i]);
    end
    message = header;
    foreach (cipher[i]) begin
      message.push_back(cipher[i]);
    end
    tag = tag_of(inner_of(ssrc), outer_of(ssrc), with_roc(message, roc));

    on_link = header;
    if (dir) begin
      foreach (plain[i]) begin
        on_link.push_back(plain[i]);
      end
    end else begin
      foreach (cipher[i]) begin
        on_link.push_back(cipher[i]);
      end
      for (int i = 0; i < 10; i++) begin
        on_link.push_back(tag[79 - 8 * i -: 8]);
      end
      if (bad_tag) begin
        on_link[on_link.size() - 1 - ($urandom() % 10)] ^= 8'h01;
      end
    end
    length = (bad_length != 0) ? bad_length : on_link.size();
    while (on_link.size() < length + 1) begin
      on_link.push_back(8'($urandom()));
    end

    // expected outcome
    outcome.id = packet_count;
    outcome.dir = dir;
    outcome.reason = KEEP;
    if (framing != WELL_FORMED) begin
      outcome.reason = (framing == ABORT_MID) ? ABORT : FRAME;
    end else if (bad_version || (hdr_len > (dir ? length : length - 10))) begin
      outcome.reason = HEADER;
    end else if (klass == CLASS_MISS) begin
      outcome.reason = MISS;
    end else if (!dir && ((klass == CLASS_REPLAY) || (klass == CLASS_PENDING_REPLAY))) begin
      outcome.reason = REPLAY;
    end else if (!dir && (klass == CLASS_OLD)) begin
      outcome.reason = OLD;
    end else if (klass == CLASS_STALE) begin
      outcome.reason = STALE;
    end else if (bad_tag) begin
      outcome.reason = AUTH;
    end
    out_len = dir ? 11'(length + 10) : 11'(length - 10);
    outcome.desc = {dir, leg, out_len};
    if (dir) begin
      outcome.out = message;
      for (int i = 0; i < 10; i++) begin
        outcome.out.push_back(tag[79 - 8 * i -: 8]);
      end
    end else begin
      outcome.out = header;
      foreach (plain[i]) begin
        outcome.out.push_back(plain[i]);
      end
    end
    expected_events[reason_event(outcome.reason, dir)]++;
    expect_queue.push_back(outcome);
    packet_count++;

    // link words
    words = (length + 1) / 2;
    send_queue.push_back('{valid: 1'b1, last: 1'b0, data: {dir, leg, 11'(length)}, first: 1'b1});
    case (framing)
      EARLY_LAST: begin
        int cut;
        cut = 1 + ($urandom() % (words - 1));
        for (int w = 0; w < cut; w++) begin
          send_queue.push_back('{valid: 1'b1, last: (w == cut - 1), data: {on_link[2 * w], on_link[2 * w + 1]}, first: 1'b0});
        end
      end
      MISSING_LAST: begin
        int extra;
        extra = 1 + ($urandom() % 5);
        for (int w = 0; w < words + extra; w++) begin
          send_queue.push_back('{valid: 1'b1, last: (w == words + extra - 1), data: 16'($urandom()), first: 1'b0});
        end
      end
      ABORT_MID: begin
        int cut;
        cut = $urandom() % words;
        for (int w = 0; w < cut; w++) begin
          send_queue.push_back('{valid: 1'b1, last: 1'b0, data: {on_link[2 * w], on_link[2 * w + 1]}, first: 1'b0});
        end
        // the far end may hold the marker for a few cycles
        repeat (1 + $urandom() % 3) begin
          send_queue.push_back('{valid: 1'b0, last: 1'b1, data: 16'h0000, first: 1'b0});
        end
      end
      default: begin
        for (int w = 0; w < words; w++) begin
          logic [7:0] low;
          low = (2 * w + 1 < length) ? on_link[2 * w + 1] : 8'h00;
          send_queue.push_back('{valid: 1'b1, last: (w == words - 1), data: {on_link[2 * w], low}, first: 1'b0});
        end
      end
    endcase
  endtask

  function automatic int reason_event(input reason_t reason, input logic dir);
    case (reason)
      KEEP:    return dir ? 0 : 1;
      FRAME:   return 2;
      HEADER:  return 3;
      MISS:    return 4;
      REPLAY:  return 5;
      OLD:     return 6;
      AUTH:    return 7;
      STALE:   return 8;
      default: return 9;
    endcase
  endfunction

  // Random legal packet of a given direction and payload size.
  task automatic add_good(input logic dir, input logic [31:0] ssrc, input int payload);
    int cc;
    int ext;
    cc = $urandom() % 4;
    ext = (($urandom() % 3) == 0) ? int'($urandom() % 4) : -1;
    add_packet(dir, 4'($urandom()), ssrc, cc, ext, payload, WELL_FORMED, 1'b0, 1'b0, 0);
  endtask

  function automatic logic [31:0] plain_ssrc();
    logic [31:0] value;
    value = $urandom();
    value[31:24] = 8'h10 + 8'($urandom() % 64);
    return value;
  endfunction

  // LINK SENDER
  // Sends while ready is high and uses up to skid_words more words after it falls.

  int skid_used;
  bit skid_armed;                            // ready was high since the last reset

  always @(negedge rx_clk) begin
    rx_valid <= 1'b0;
    rx_last <= 1'b0;
    if (!link_rst_n || !core_rst_n) begin
      skid_used = 0;
      skid_armed = 1'b0;
    end else if (send_queue.size() != 0) begin
      bit allowed;
      if (rx_ready) begin
        skid_used = 0;
        skid_armed = 1'b1;
        allowed = 1'b1;
      end else begin
        allowed = skid_armed && (skid_used < skid_words);
      end
      if (gaps_random && (($urandom() % 4) == 0)) begin
        allowed = 1'b0;
      end
      if (allowed) begin
        item_t item;
        item = send_queue.pop_front();
        rx_valid <= item.valid;
        rx_last <= item.last;
        rx_data <= item.data;
        if (!rx_ready) begin
          skid_used++;
        end
      end
    end
  end

  // LINK RECEIVER

  bit     in_packet;
  logic [15:0] rx_desc;
  bytes_t got;
  int     words_since_fall;
  int     aborts_seen;

  always @(negedge rx_clk) begin
    if (tx_valid) begin
      if (!tx_ready) begin
        words_since_fall++;
        if (words_since_fall > 8) begin
          $error("transmit word %0d after ready fell", words_since_fall);
          failures++;
        end
      end
      if (!in_packet) begin
        rx_desc = tx_data;
        got.delete();
        in_packet = 1'b1;
        if (tx_last) begin
          $error("descriptor with last");
          failures++;
          in_packet = 1'b0;
        end
      end else begin
        got.push_back(tx_data[15:8]);
        got.push_back(tx_data[7:0]);
        if (tx_last) begin
          in_packet = 1'b0;
          check_packet(rx_desc, got);
        end
      end
    end else if (tx_last) begin
      if (in_packet) begin
        aborts_seen++;
      end
      in_packet = 1'b0;
    end
    if (tx_ready) begin
      words_since_fall = 0;
    end
    if (ready_random) begin
      if (($urandom() % 8) == 0) begin
        tx_ready <= !tx_ready;
      end
    end else begin
      tx_ready <= 1'b1;
    end
  end

  task automatic check_packet(input logic [15:0] desc, input bytes_t bytes);
    int      length;
    bit      matched;
    expect_t outcome;
    length = int'(desc[10:0]);
    if (bytes.size() == length + 1) begin
      if (bytes[length] != 8'h00) begin
        $error("pad byte not zero");
        failures++;
      end
      void'(bytes.pop_back());
    end
    matched = 1'b0;
    while (!matched && (expect_queue.size() != 0)) begin
      outcome = expect_queue.pop_front();
      if (outcome.reason != KEEP) begin
        continue;
      end
      if ((outcome.desc == desc) && (outcome.out == bytes)) begin
        matched = 1'b1;
      end else if (relaxed) begin
        skipped_packets++;
      end else begin
        $error("packet %0d differs: descriptor %h expected %h, %0d bytes expected %0d",
               outcome.id, desc, outcome.desc, bytes.size(), outcome.out.size());
        for (int i = 0; i < bytes.size() && i < outcome.out.size(); i++) begin
          if (bytes[i] != outcome.out[i]) begin
            $display("  first difference at byte %0d: %h expected %h", i, bytes[i], outcome.out[i]);
            for (int j = i; j < bytes.size() && j < i + 12; j++) begin
              $display("    byte %0d: %h expected %h", j, bytes[j], outcome.out[j]);
            end
            break;
          end
        end
        failures++;
        matched = 1'b1;
      end
    end
    if (!matched) begin
      $error("packet with descriptor %h matches no expected packet", desc);
      failures++;
    end
    received_packets++;
  endtask

  // MONITORS

  always @(posedge core_clk) begin
    core_cycle++;
    for (int e = 0; e < 10; e++) begin
      if (events[e]) begin
        seen_events[e]++;
      end
    end
    if (events[0] || events[1]) begin
      done_cycles.push_back(core_cycle);
    end
  end

  // no control output unknown once out of reset (checked in a four-state simulator)
  always @(posedge core_clk) begin
    if (core_rst_sync_n && $isunknown({rxr_en, txw_en, lk_start, aes_start, aes_flush, ks_pop, mac_start, mac_valid,
                                       tag_pass, tag_fail, retire, events, drained, buf0_en, buf1_en,
                                       pb_cr_req, pb_tx_req, hp_word_valid, pb_rx_valid})) begin
      $error("control output unknown");
      failures++;
    end
    if (core_rst_sync_n && ((txw_en && $isunknown(txw_data)) || (mac_valid && $isunknown(mac_data))
                            || (buf0_en && $isunknown(buf0_addr)) || (buf1_en && $isunknown(buf1_addr)))) begin
      $error("data unknown where it is used");
      failures++;
    end
  end

  // BUFFER WRITE DATA HOLDS
  // Write data may change only with a receive or crypto access to its buffer, and the packed receive
  // word only after a word is completed. Sampled on the falling edge, so that each edge's update is settled.
  logic [31:0] buf0_wdata_before;
  logic [31:0] buf1_wdata_before;
  logic [31:0] rx_pending_before;
  logic        tx_to_0_before;
  logic        tx_to_1_before;
  logic        rx_fill_before;

  always @(negedge core_clk) begin
    if (core_rst_sync_n && buf0_wdata !== buf0_wdata_before && (!buf0_en || tx_to_0_before)) begin
      $error("buffer 0 write data changed without a receive or crypto access");
      failures++;
    end
    if (core_rst_sync_n && buf1_wdata !== buf1_wdata_before && (!buf1_en || tx_to_1_before)) begin
      $error("buffer 1 write data changed without a receive or crypto access");
      failures++;
    end
    if (core_rst_sync_n && u_buf.rx_pending_data !== rx_pending_before && !rx_fill_before) begin
      $error("packed receive word changed without a completed word");
      failures++;
    end
    buf0_wdata_before = buf0_wdata;
    buf1_wdata_before = buf1_wdata;
    rx_pending_before = u_buf.rx_pending_data;
    tx_to_0_before = pb_tx_gnt && !pb_tx_buf;
    tx_to_1_before = pb_tx_gnt && pb_tx_buf;
    rx_fill_before = pb_rx_valid && (pb_rx_last || !(pb_rx_first || !u_buf.rx_half));
  end

  always @(posedge rx_clk) begin
    if (link_rst_sync_n && $isunknown({rx_ready, tx_valid, tx_last, rxw_en, txr_en})) begin
      $error("link output unknown");
      failures++;
    end
    if (tx_valid && $isunknown(tx_data)) begin
      $error("transmit data unknown");
      failures++;
    end
  end

  always @(posedge rx_clk) begin
    if (rxw_en && rxw_full && rxw_alive && link_rst_sync_n) begin
      $error("receive FIFO overflow: a word was lost");
      failures++;
    end
  end

  // SCENARIOS

  task automatic reset_all();
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(400ns);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
  endtask

  task automatic wait_idle(input longint limit_cycles);
    longint start;
    start = core_cycle;
    while (((send_queue.size() != 0) || !drained || in_packet || !relaxed_done())
           && (core_cycle - start < limit_cycles)) begin
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
    if (core_cycle - start >= limit_cycles) begin
      $error("timeout with %0d words unsent and %0d outcomes left", send_queue.size(), expect_queue.size());
      failures++;
    end
  endtask

  function automatic bit relaxed_done();
    foreach (expect_queue[i]) begin
      if (expect_queue[i].reason == KEEP) begin
        return relaxed;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_events();
    string names[10] = '{"protected", "unprotected", "frame", "header", "miss", "replay", "old", "auth",
                         "stale", "abort"};
    for (int e = 0; e < 10; e++) begin
      if (relaxed) begin
        $display("events %-12s %0d (expected at least some of %0d)", names[e], seen_events[e], expected_events[e]);
      end else if (seen_events[e] != expected_events[e]) begin
        $error("event %s counted %0d, expected %0d", names[e], seen_events[e], expected_events[e]);
        failures++;
      end else begin
        $display("events %-12s %0d", names[e], seen_events[e]);
      end
    end
  endtask

  task automatic run_mixed(input int count);
    for (int i = 0; i < count; i++) begin
      logic dir;
      int   payload;
      dir = $urandom();
      payload = ($urandom() % 5 == 0) ? int'($urandom() % 1900) : int'($urandom() % 200);
      add_good(dir, plain_ssrc(), payload);
    end
  endtask

  task automatic run_drops(input int count);
    for (int i = 0; i < count; i++) begin
      logic        dir;
      logic [31:0] ssrc;
      int          kind;
      int          payload;
      dir = $urandom();
      ssrc = plain_ssrc();
      payload = $urandom() % 120;
      kind = $urandom() % 16;
      case (kind)
        0: add_packet(dir, 4'd1, ssrc, 0, -1, payload, BAD_LENGTH, 1'b0, 1'b0, dir ? 11 : 21);
        1: add_packet(dir, 4'd1, ssrc, 0, -1, payload, BAD_LENGTH, 1'b0, 1'b0, dir ? 2040 : 2047);
        2: add_packet(dir, 4'd2, ssrc, 1, -1, payload, EARLY_LAST, 1'b0, 1'b0, 0);
        3: add_packet(dir, 4'd2, ssrc, 1, -1, payload, MISSING_LAST, 1'b0, 1'b0, 0);
        4: add_packet(dir, 4'd3, ssrc, 2, -1, payload, ABORT_MID, 1'b0, 1'b0, 0);
        5: add_packet(dir, 4'd3, ssrc, 0, -1, payload, WELL_FORMED, 1'b1, 1'b0, 0);
        6: add_packet(dir, 4'd4, ssrc, 15, -1, 0, WELL_FORMED, 1'b0, 1'b0, dir ? 40 : 50);
        7: add_packet(dir, 4'd4, ssrc, 0, 600, 0, WELL_FORMED, 1'b0, 1'b0, dir ? 40 : 50);
        8: add_good(dir, {CLASS_MISS, ssrc[23:0]}, payload);
        9: add_good(dir, {CLASS_REPLAY, ssrc[23:0]}, payload);
        10: add_good(dir, {CLASS_OLD, ssrc[23:0]}, payload);
        11: add_good(dir, {CLASS_STALE, ssrc[23:0]}, payload);
        12: add_packet(1'b0, 4'd5, ssrc, 1, -1, payload, WELL_FORMED, 1'b0, 1'b1, 0);
        13: add_good(dir, {(($urandom() % 2) == 0) ? CLASS_PENDING : CLASS_PENDING_SAME, ssrc[23:0]}, payload);
        14: add_good(dir, {CLASS_PENDING_REPLAY, ssrc[23:0]}, payload);
        default: add_good(dir, ssrc, payload);
      endcase
    end
  endtask

  task automatic report_throughput(input string label, input int warmup);
    longint span;
    int     count;
    count = done_cycles.size();
    if (count < warmup + 2) begin
      $error("too few packets for a throughput figure");
      failures++;
      return;
    end
    // an even number of intervals, so a mix of directions starts and ends on the same one
    if (((count - 1 - warmup) % 2) != 0) begin
      count--;
    end
    span = done_cycles[count - 1] - done_cycles[warmup];
    $display("FIGURE cycles_per_packet_%s %0d", label, span / (count - 1 - warmup));
    if (span / (count - 1 - warmup) > 1800) begin
      $error("throughput %s misses 1,800 cycles a packet", label);
      failures++;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    relaxed = 1'b0;
    ready_random = 1'b1;
    gaps_random = 1'b1;
    skid_words = 8;
    reset_all();

    case (test_name)
      "mixed": begin
        run_mixed(60);
        wait_idle(4000000);
      end
      "drops": begin
        run_drops(120);
        wait_idle(4000000);
      end
      "throughput_protect", "throughput_unprotect", "throughput_mixed", "throughput_restart",
      "throughput_same_stream": begin
        ready_random = 1'b0;
        gaps_random = 1'b0;
        for (int i = 0; i < 24; i++) begin
          logic dir;
          logic [31:0] ssrc;
          dir = (test_name == "throughput_protect") || (test_name == "throughput_restart")
                || (test_name == "throughput_same_stream") || ((test_name == "throughput_mixed") && i[0]);
          ssrc = plain_ssrc();
          if (test_name == "throughput_restart") begin
            ssrc[31:24] = CLASS_PENDING;
          end
          if (test_name == "throughput_same_stream") begin
            ssrc[31:24] = CLASS_PENDING_SAME;
          end
          add_packet(dir, 4'd0, ssrc, 0, -1, dir ? 1188 : 1188, WELL_FORMED, 1'b0, 1'b0, 0);
        end
        wait_idle(4000000);
        report_throughput(test_name.substr(11, test_name.len() - 1), 2);
      end
      "link_reset", "core_reset": begin
        relaxed = 1'b1;
        run_mixed(40);
        for (int r = 0; r < 4; r++) begin
          #((20 + $urandom() % 60) * 1us);
          if (test_name == "link_reset") begin
            link_rst_n = 1'b0;
          end else begin
            core_rst_n = 1'b0;
          end
          // the far end drops the packet it was sending and restarts at a descriptor
          while ((send_queue.size() != 0) && !send_queue[0].first) begin
            void'(send_queue.pop_front());
          end
          #(400ns);
          link_rst_n = 1'b1;
          core_rst_n = 1'b1;
        end
        wait_idle(4000000);
        if (received_packets < 10) begin
          $error("only %0d packets came through the resets", received_packets);
          failures++;
        end
        $display("resets: %0d packets received, %0d skipped, %0d aborts seen mid-packet",
                 received_packets, skipped_packets, aborts_seen);
      end
      "mbist": begin
        run_mixed(20);
        #(30us);
        mbist_req = 1'b1;
        repeat (5) @(posedge core_clk);
        while (!drained) begin
          @(posedge core_clk);
          if (rxr_en && u_ctrl.u_rx.idle) begin
            $error("packet taken while BIST is requested");
            failures++;
          end
        end
        repeat (500) @(posedge core_clk);
        if (rxr_en) begin
          $error("receive FIFO read while drained");
          failures++;
        end
        mbist_req = 1'b0;
        wait_idle(4000000);
      end
      default: begin
        $fatal(1, "unknown test %s", test_name);
      end
    endcase

    check_events();
    if (expect_queue.size() != 0 && !relaxed) begin
      foreach (expect_queue[i]) begin
        if (expect_queue[i].reason == KEEP) begin
          $error("packet %0d never came out", expect_queue[i].id);
          failures++;
        end
      end
    end
    if (failures == 0) begin
      $display("PASS %s seed %0d at %0.2f ns: %0d packets out", test_name, seed, core_period, received_packets);
    end else begin
      $display("FAIL %s seed %0d at %0.2f ns: %0d failures", test_name, seed, core_period, failures);
    end
    $finish;
  end

endmodule
