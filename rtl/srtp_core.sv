// SRTP core: clocks, resets, link, packet path, contexts, ring and memory BIST.
module srtp_core (
  input  logic        rx_clk,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_last,
  output logic        rx_ready,
  output logic        tx_clk,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  output logic        tx_last,
  input  logic        tx_ready,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic        ring_rst_n,
  input  logic        ring_clk,
  input  logic [1:0]  ring_in,
  output logic [1:0]  ring_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_mode
);

  // SRAM select numbers, also the bit order of the BIST fail mask
  localparam int KEY0     = 0;
  localparam int KEY1     = 1;
  localparam int SALT0    = 2;
  localparam int SALT1    = 3;
  localparam int HASH0    = 4;
  localparam int HASH1    = 5;
  localparam int HASH2    = 6;
  localparam int HASH3    = 7;
  localparam int HASH4    = 8;
  localparam int SEQ0     = 9;
  localparam int SEQ1     = 10;
  localparam int TAG      = 11;
  localparam int PKT_BUF0 = 12;
  localparam int PKT_BUF1 = 13;

  // CLOCKS
  // The four core clock groups hold about the same number of flops, so the scan chains balance. Group 0
  // clocks AES, the FIFOs' core sides and the packet buffers, group 1 the MAC, seq_unit and four of its
  // SRAMs, group 2 the lookup, the loader and the other context SRAMs, group 3 the rest.
  logic [3:0] core_clk_grp;
  logic [3:0] scan_en_grp;
  logic       rx_clk_mux;
  logic       ring_clk_mux;

  test_clocks u_test_clocks (
    .core_clk     (core_clk),
    .rx_clk       (rx_clk),
    .ring_clk     (ring_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .core_clk_grp (core_clk_grp),
    .rx_clk_mux   (rx_clk_mux),
    .ring_clk_mux (ring_clk_mux),
    .scan_en_grp  (scan_en_grp)
  );

  assign tx_clk = rx_clk_mux;

  // RESETS
  logic link_core_rst_in_n;
  logic ring_core_rst_in_n;
  logic core_rst_sync_n;
  logic fifo_core_rst_n;
  logic handshake_core_rst_n;
  logic link_rst_sync_n;
  logic ring_rst_sync_n;
  logic handshake_ring_rst_n;

  assign link_core_rst_in_n = link_rst_n & core_rst_n;
  assign ring_core_rst_in_n = ring_rst_n & core_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk_grp[3]),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_fifo_core_reset (
    .clk       (core_clk_grp[0]),
    .rst_in_n  (link_core_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_core_rst_n)
  );

  reset_sync u_handshake_core_reset (
    .clk       (core_clk_grp[2]),
    .rst_in_n  (ring_core_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (handshake_core_rst_n)
  );

  reset_sync u_link_reset (
    .clk       (rx_clk_mux),
    .rst_in_n  (link_core_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk_mux),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  reset_sync u_handshake_ring_reset (
    .clk       (ring_clk_mux),
    .rst_in_n  (ring_core_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (handshake_ring_rst_n)
  );

  // RECEIVE LINK
  logic        rxf_wr_en;
  logic [17:0] rxf_wr_data;
  logic [5:0]  rxf_wr_free;
  logic        rxf_wr_peer_alive;
  logic        rxf_rd_en;
  logic [17:0] rxf_rd_data;
  logic        rxf_rd_empty;

  link_rx u_link_rx (
    .clk             (rx_clk_mux),
    .rst_n           (link_rst_sync_n),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .rx_last         (rx_last),
    .rx_ready        (rx_ready),
    .fifo_wr_en      (rxf_wr_en),
    .fifo_wr_data    (rxf_wr_data),
    .fifo_wr_free    (rxf_wr_free),
    .fifo_peer_alive (rxf_wr_peer_alive)
  );

  cdc_fifo #(
    .WIDTH     (18),
    .ADDR_BITS (5)
  ) u_rx_fifo (
    .wr_clk        (rx_clk_mux),
    .wr_test_en    (scan_en_grp[3]),
    .wr_rst_n      (link_rst_sync_n),
    .wr_en         (rxf_wr_en),
    .wr_data       (rxf_wr_data),
    .wr_full       (),
    .wr_free       (rxf_wr_free),
    .wr_peer_alive (rxf_wr_peer_alive),
    .rd_clk        (core_clk_grp[0]),
    .rd_test_en    (scan_en_grp[0]),
    .rd_rst_n      (fifo_core_rst_n),
    .rd_en         (rxf_rd_en),
    .rd_data       (rxf_rd_data),
    .rd_empty      (rxf_rd_empty),
    .rd_peer_alive ()
  );

  // TRANSMIT LINK
  logic        txf_wr_en;
  logic [16:0] txf_wr_data;
  logic        txf_wr_full;
  logic [4:0]  txf_wr_free;
  logic        txf_rd_en;
  logic [16:0] txf_rd_data;
  logic        txf_rd_empty;
  logic        txf_rd_peer_alive;
  logic [15:0] link_tx_data;

  cdc_fifo #(
    .WIDTH     (17),
    .ADDR_BITS (4)
  ) u_tx_fifo (
    .wr_clk        (core_clk_grp[0]),
    .wr_test_en    (scan_en_grp[0]),
    .wr_rst_n      (fifo_core_rst_n),
    .wr_en         (txf_wr_en),
    .wr_data       (txf_wr_data),
    .wr_full       (txf_wr_full),
    .wr_free       (txf_wr_free),
    .wr_peer_alive (),
    .rd_clk        (rx_clk_mux),
    .rd_test_en    (scan_en_grp[3]),
    .rd_rst_n      (link_rst_sync_n),
    .rd_en         (txf_rd_en),
    .rd_data       (txf_rd_data),
    .rd_empty      (txf_rd_empty),
    .rd_peer_alive (txf_rd_peer_alive)
  );

  link_tx u_link_tx (
    .clk             (rx_clk_mux),
    .rst_n           (link_rst_sync_n),
    .tx_data         (link_tx_data),
    .tx_valid        (tx_valid),
    .tx_last         (tx_last),
    .tx_ready        (tx_ready),
    .fifo_rd_en      (txf_rd_en),
    .fifo_rd_data    (txf_rd_data),
    .fifo_rd_empty   (txf_rd_empty),
    .fifo_peer_alive (txf_rd_peer_alive)
  );

  // SCAN OUTPUTS
  // Chain ends share tx_data[7:0] in test mode. scan_out is a stand-in that the chain stitching
  // reconnects to the last flop of each chain; until then each chain input passes straight through.
  logic [7:0] scan_out;

  assign scan_out = rx_data[7:0];
  assign tx_data  = test_mode ? {link_tx_data[15:8], scan_out} : link_tx_data;

  // HEADER PARSER
  logic        hp_word_valid;
  logic [15:0] hp_word;
  logic [10:0] hp_word_idx;
  logic        hp_dir;
  logic [3:0]  hp_leg;
  logic [10:0] hp_len;
  logic        hp_ssrc_done;
  logic [31:0] hp_ssrc;
  logic [15:0] hp_seq;
  logic        hp_hdr_done;
  logic [10:0] hp_hdr_len;
  logic        hp_hdr_bad;

  hdr_parse u_hdr_parse (
    .clk           (core_clk_grp[3]),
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

  // CONTEXT LOOKUP
  logic               lk_start;
  logic [36:0]        lk_key;
  logic [15:0]        lk_seq;
  logic               lk_slot;
  logic               lk_done;
  logic               lk_slot_out;
  logic               lk_hit;
  logic [127:0]       lk_key_out;
  logic [159:0]       lk_inner;
  logic [159:0]       lk_outer;
  logic [3:0]         lk_max_cycles;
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
  logic               mem_req;
  logic               mem_we;
  logic [3:0]         mem_sel;
  logic [8:0]         mem_row;
  logic [63:0]        mem_wdata;
  logic               mem_ack;
  logic [63:0]        mem_rdata;
  logic               tag_clear_start;
  logic               tag_clear_busy;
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

  ctx_lookup u_ctx_lookup (
    .clk             (core_clk_grp[2]),
    .test_en         (scan_en_grp[2]),
    .rst_n           (core_rst_sync_n),
    .lk_start        (lk_start),
    .lk_key          (lk_key),
    .lk_seq          (lk_seq),
    .lk_slot         (lk_slot),
    .lk_done         (lk_done),
    .lk_slot_out     (lk_slot_out),
    .lk_hit          (lk_hit),
    .lk_ctx          (),
    .lk_key_out      (lk_key_out),
    .lk_salt         (),
    .lk_inner        (lk_inner),
    .lk_outer        (lk_outer),
    .lk_max_cycles   (lk_max_cycles),
    .base_load       (base_load),
    .base_ctx        (base_ctx),
    .base_seq0       (base_seq0),
    .base_seq1       (base_seq1),
    .est_valid       (est_valid),
    .est_slot        (est_slot),
    .est_hit         (est_hit),
    .est_ctx         (est_ctx),
    .est_dir         (est_dir),
    .est_seq         (est_seq),
    .est_ssrc        (est_ssrc),
    .est_salt        (est_salt),
    .est_stale       (est_stale),
    .commit_req      (commit_req),
    .commit_sel      (commit_sel),
    .commit_row      (commit_row),
    .commit_wdata    (commit_wdata),
    .commit_grant    (commit_grant),
    .mem_req         (mem_req),
    .mem_we          (mem_we),
    .mem_sel         (mem_sel),
    .mem_row         (mem_row),
    .mem_wdata       (mem_wdata),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata),
    .tag_clear_start (tag_clear_start),
    .tag_clear_busy  (tag_clear_busy),
    .ctx_addr        (ctx_addr),
    .ctx_en          (ctx_en),
    .ctx_we          (ctx_we),
    .ctx_wdata       (ctx_wdata),
    .ctx_rdata       (ctx_rdata),
    .tag_en          (tag_en),
    .tag_we          (tag_we),
    .tag_addr        (tag_addr),
    .tag_wdata       (tag_wdata),
    .tag_rdata       (tag_rdata)
  );

  // SEQUENCE STATE
  logic [47:0]  lk_index;
  logic [31:0]  lk_roc;
  logic [1:0]   lk_verdict;
  logic         lk_pending;
  logic [127:0] lk_iv;
  logic         tag_pass;
  logic         tag_fail;
  logic         tag_slot;
  logic         retire;
  logic         retire_slot;
  logic         res_valid;
  logic         res_slot;
  logic [1:0]   res_verdict;
  logic [31:0]  res_roc;
  logic         res_changed;
  logic [127:0] res_iv;
  logic [1:0]   stale;
  logic         ring_ctx_write;
  logic         ring_seq_write;
  logic [8:0]   ring_ctx_row;

  seq_unit u_seq_unit (
    .clk            (core_clk_grp[1]),
    .test_en        (scan_en_grp[1]),
    .rst_n          (core_rst_sync_n),
    .base_load      (base_load),
    .base_ctx       (base_ctx),
    .base_seq0      (base_seq0),
    .base_seq1      (base_seq1),
    .est_valid      (est_valid),
    .est_slot       (est_slot),
    .est_hit        (est_hit),
    .est_ctx        (est_ctx),
    .est_dir        (est_dir),
    .est_seq        (est_seq),
    .est_ssrc       (est_ssrc),
    .est_salt       (est_salt),
    .est_stale      (est_stale),
    .lk_index       (lk_index),
    .lk_roc         (lk_roc),
    .lk_verdict     (lk_verdict),
    .lk_pending     (lk_pending),
    .lk_iv          (lk_iv),
    .tag_pass       (tag_pass),
    .tag_fail       (tag_fail),
    .tag_slot       (tag_slot),
    .retire         (retire),
    .retire_slot    (retire_slot),
    .res_valid      (res_valid),
    .res_slot       (res_slot),
    .res_verdict    (res_verdict),
    .res_index      (),
    .res_roc        (res_roc),
    .res_changed    (res_changed),
    .res_iv         (res_iv),
    .stale          (stale),
    .commit_req     (commit_req),
    .commit_sel     (commit_sel),
    .commit_row     (commit_row),
    .commit_wdata   (commit_wdata),
    .commit_grant   (commit_grant),
    .ring_ctx_write (ring_ctx_write),
    .ring_seq_write (ring_seq_write),
    .ring_ctx_row   (ring_ctx_row)
  );

  // KEYSTREAM
  logic         aes_start;
  logic [127:0] aes_key;
  logic [127:0] aes_iv;
  logic [6:0]   aes_blocks;
  logic         aes_flush;
  logic         aes_busy;
  logic         ks_valid;
  logic [31:0]  ks_word;
  logic         ks_pop;

  // Eight S-box columns bring the design nearest its planned size. AES then takes 20 cycles a block,
  // about 1,500 a 1,200-byte packet, still inside the MAC's 1,700.
  aes_ctr #(
    .AES_SBOX_COLUMNS (8)
  ) u_aes_ctr (
    .clk        (core_clk_grp[0]),
    .rst_n      (core_rst_sync_n),
    .test_en    (scan_en_grp[0]),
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

  // MAC
  logic         mac_start;
  logic [159:0] mac_inner;
  logic [159:0] mac_outer;
  logic [10:0]  mac_len;
  logic         mac_valid;
  logic [31:0]  mac_data;
  logic [2:0]   mac_bytes;
  logic         mac_ready;
  logic         mac_done;
  logic [79:0]  mac_tag;

  hmac_ctrl u_hmac_ctrl (
    .clk       (core_clk_grp[1]),
    .rst_n     (core_rst_sync_n),
    .test_en   (scan_en_grp[1]),
    .mac_start (mac_start),
    .mac_inner (mac_inner),
    .mac_outer (mac_outer),
    .mac_len   (mac_len),
    .mac_valid (mac_valid),
    .mac_data  (mac_data),
    .mac_bytes (mac_bytes),
    .mac_ready (mac_ready),
    .mac_done  (mac_done),
    .mac_tag   (mac_tag)
  );

  // PACKET BUFFERS
  logic        pb_rx_valid;
  logic        pb_rx_buf;
  logic        pb_rx_first;
  logic        pb_rx_last;
  logic [15:0] pb_rx_word;
  logic        pb_cr_req;
  logic        pb_cr_we;
  logic        pb_cr_buf;
  logic [8:0]  pb_cr_addr;
  logic [31:0] pb_cr_wdata;
  logic        pb_cr_gnt;
  logic        pb_cr_rvalid;
  logic [31:0] pb_cr_rdata;
  logic        pb_tx_req;
  logic        pb_tx_buf;
  logic [8:0]  pb_tx_addr;
  logic        pb_tx_gnt;
  logic        pb_tx_rvalid;
  logic [31:0] pb_tx_rdata;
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

  pkt_buf u_pkt_buf (
    .clk        (core_clk_grp[0]),
    .test_en    (scan_en_grp[0]),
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

  // PACKET CONTROL
  logic ev_protected;
  logic ev_unprotected;
  logic ev_drop_frame;
  logic ev_drop_header;
  logic ev_drop_miss;
  logic ev_drop_replay;
  logic ev_drop_old;
  logic ev_drop_auth;
  logic ev_drop_stale;
  logic ev_drop_abort;
  logic mbist_req;
  logic rx_enable;
  logic pkt_drained;

  pkt_ctrl u_pkt_ctrl (
    .clk            (core_clk_grp[3]),
    .test_en        (scan_en_grp[3]),
    .rst_n          (core_rst_sync_n),
    .fifo_rst_n     (fifo_core_rst_n),
    .rxf_rd_en      (rxf_rd_en),
    .rxf_rd_data    (rxf_rd_data),
    .rxf_rd_empty   (rxf_rd_empty),
    .txf_wr_en      (txf_wr_en),
    .txf_wr_data    (txf_wr_data),
    .txf_wr_full    (txf_wr_full),
    .txf_wr_free    (txf_wr_free),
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
    .ev_protected   (ev_protected),
    .ev_unprotected (ev_unprotected),
    .ev_drop_frame  (ev_drop_frame),
    .ev_drop_header (ev_drop_header),
    .ev_drop_miss   (ev_drop_miss),
    .ev_drop_replay (ev_drop_replay),
    .ev_drop_old    (ev_drop_old),
    .ev_drop_auth   (ev_drop_auth),
    .ev_drop_stale  (ev_drop_stale),
    .ev_drop_abort  (ev_drop_abort),
    .mbist_req      (mbist_req),
    .rx_enable      (rx_enable),
    .drained        (pkt_drained)
  );

  // REGISTER RING
  logic        rq_req;
  logic [1:0]  rq_op;
  logic [15:0] rq_addr;
  logic [63:0] rq_wdata;
  logic        rq_ack;
  logic [1:0]  rq_status;
  logic [63:0] rq_rdata;

  ring_if u_ring_if (
    .clk       (ring_clk_mux),
    .rst_n     (ring_rst_sync_n),
    .hs_rst_n  (handshake_ring_rst_n),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .rq_req    (rq_req),
    .rq_op     (rq_op),
    .rq_addr   (rq_addr),
    .rq_wdata  (rq_wdata),
    .rq_ack    (rq_ack),
    .rq_status (rq_status),
    .rq_rdata  (rq_rdata)
  );

  // RING REGISTERS AND CONTEXT LOADER
  logic        bist_start;
  logic        mbist_active;
  logic        bist_ready;
  logic        bist_running;
  logic        bist_done;
  logic        bist_fail;
  logic [13:0] bist_fail_mask;

  ctx_loader u_ctx_loader (
    .clk            (core_clk_grp[2]),
    .test_en        (scan_en_grp[2]),
    .rst_n          (handshake_core_rst_n),
    .counter_rst_n  (core_rst_sync_n),
    .rq_req         (rq_req),
    .rq_op          (rq_op),
    .rq_addr        (rq_addr),
    .rq_wdata       (rq_wdata),
    .rq_ack         (rq_ack),
    .rq_status      (rq_status),
    .rq_rdata       (rq_rdata),
    .mem_req        (mem_req),
    .mem_we         (mem_we),
    .mem_sel        (mem_sel),
    .mem_row        (mem_row),
    .mem_wdata      (mem_wdata),
    .mem_ack        (mem_ack),
    .mem_rdata      (mem_rdata),
    .ring_ctx_write (ring_ctx_write),
    .ring_seq_write (ring_seq_write),
    .ring_ctx_row   (ring_ctx_row),
    .ev_protected   (ev_protected),
    .ev_unprotected (ev_unprotected),
    .ev_drop_frame  (ev_drop_frame),
    .ev_drop_header (ev_drop_header),
    .ev_drop_miss   (ev_drop_miss),
    .ev_drop_replay (ev_drop_replay),
    .ev_drop_old    (ev_drop_old),
    .ev_drop_auth   (ev_drop_auth),
    .ev_drop_stale  (ev_drop_stale),
    .ev_drop_abort  (ev_drop_abort),
    .lk_max_cycles  (lk_max_cycles),
    .bist_start     (bist_start),
    .mbist_active   (mbist_active),
    .drained        (bist_ready),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_mask (bist_fail_mask),
    .tag_clear_busy (tag_clear_busy)
  );

  // MEMORY BIST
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

  sync_cell #(.STAGES(2)) u_mbist_mode_sync (
    .clk   (core_clk_grp[3]),
    .rst_n (core_rst_sync_n),
    .d     (mbist_mode),
    .q     (mbist_req)
  );

  mbist u_mbist (
    .clk             (core_clk_grp[3]),
    .rst_n           (core_rst_sync_n),
    .mbist_req       (mbist_req),
    .pkt_drained     (pkt_drained),
    .rx_enable       (rx_enable),
    .bist_start      (bist_start),
    .mbist_active    (mbist_active),
    .drained         (bist_ready),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_mask  (bist_fail_mask),
    .tag_clear_start (tag_clear_start),
    .tag_clear_busy  (tag_clear_busy),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_mismatch   (bist_mismatch)
  );

  // CONTEXT SRAMS
  sram_512x64 u_ctx_key0 (
    .clk           (core_clk_grp[2]),
    .test_en       (scan_en_grp[2]),
    .rst_n         (core_rst_sync_n),
    .en            (ctx_en[KEY0]),
    .we            (ctx_we[KEY0]),
    .addr          (ctx_addr),
    .wdata         (ctx_wdata),
    .rdata         (ctx_rdata[KEY0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_mismatch (bist_mismatch[KEY0])
  );

  sram_512x64 u_ctx_key1 (
    .clk           (core_clk_grp[2]),
    .test_en       (scan_en_grp[2]),
    .rst_n         (core_rst_sync_n),
    .en            (ctx_en[KEY1]),
    .we            (ctx_we[KEY1]),
    .addr          (ctx_addr),
    .wdata         (ctx_wdata),
    .rdata         (ctx_rdata[KEY1]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_mismatch (bist_mismatch[KEY1])
  );

  sram_512x64 u_ctx_salt0 (
    .clk           (core_clk_grp[2]),
    .test_en       (scan_en_grp[2]),
    .rst_n         (core_rst_sync_n),
    .en            (ctx_en[SALT0]),
    .we            (ctx_we[SALT0]),
    .addr          (ctx_addr),
    .wdata         (ctx_wdata),
    .rdata         (ctx_rdata[SALT0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_mismatch (bist_mismatch[SALT0])
  );

  sram_512x64 u_ctx_salt1 (
    .clk           (core_clk_grp[2]),
    .test_en       (scan_en_grp[2]),
    .rst_n         (core_rst_sync_n),
    .en            (ctx_en[SALT1]),
    .we            (ctx_we[SALT1]),
    .addr          (ctx_addr),
    .wdata         (ctx_wdata),
    .rdata         (ctx_rdata[SALT1]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_mismatch (bist_mismatch[SALT1])
  );

  sram_512x64 u_ctx_hash0 (
    .clk           (core_clk_grp[2]),
    .test_en       (scan_en_grp[2]),
    .rst_n         (core_rst_sync_n),
    .en            (ctx_en[HASH0]),
    .we            (ctx_we[HASH0]),
    .addr          (ctx_addr),
    .wdata         (ctx_wdata),
    .rdata         (ctx_rdata[HASH0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_mismatch (bist_mismatch[HASH0])
  );

  sram_512x64 u_ctx_hash1 (
    .clk           (core_clk_grp[2]),
    .test_en       (scan_en_grp[2]),
    .rst_n         (core_rst_sync_n),
    .en            (ctx_en[HASH1]),
    .we            (ctx_we[HASH1]),
    .addr          (ctx_addr),
    .wdata         (ctx_wdata),
    .rdata         (ctx_rdata[HASH1]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_mismatch (bist_mismatch[HASH1])
  );

  sram_512x64 u_ctx_hash2 (
    .clk           (core_clk_grp[2]),
    .test_en       (scan_en_grp[2]),
    .rst_n         (core_rst_sync_n),
    .en            (ctx_en[HASH2]),
    .we            (ctx_we[HASH2]),
    .addr          (ctx_addr),
    .wdata         (ctx_wdata),
    .rdata         (ctx_rdata[HASH2]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_mismatch (bist_mismatch[HASH2])
  );

  sram_512x64 u_ctx_hash3 (
    .clk           (core_clk_grp[1]),
    .test_en       (scan_en_grp[1]),
    .rst_n         (core_rst_sync_n),
    .en            (ctx_en[HASH3]),
    .we            (ctx_we[HASH3]),
    .addr          (ctx_addr),
    .wdata         (ctx_wdata),
    .rdata         (ctx_rdata[HASH3]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_mismatch (bist_mismatch[HASH3])
  );

  sram_512x64 u_ctx_hash4 (
    .clk           (core_clk_grp[1]),
    .test_en       (scan_en_grp[1]),
    .rst_n         (core_rst_sync_n),
    .en            (ctx_en[HASH4]),
    .we            (ctx_we[HASH4]),
    .addr          (ctx_addr),
    .wdata         (ctx_wdata),
    .rdata         (ctx_rdata[HASH4]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_mismatch (bist_mismatch[HASH4])
  );

  sram_512x64 u_ctx_seq0 (
    .clk           (core_clk_grp[1]),
    .test_en       (scan_en_grp[1]),
    .rst_n         (core_rst_sync_n),
    .en            (ctx_en[SEQ0]),
    .we            (ctx_we[SEQ0]),
    .addr          (ctx_addr),
    .wdata         (ctx_wdata),
    .rdata         (ctx_rdata[SEQ0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_mismatch (bist_mismatch[SEQ0])
  );

  sram_512x64 u_ctx_seq1 (
    .clk           (core_clk_grp[1]),
    .test_en       (scan_en_grp[1]),
    .rst_n         (core_rst_sync_n),
    .en            (ctx_en[SEQ1]),
    .we            (ctx_we[SEQ1]),
    .addr          (ctx_addr),
    .wdata         (ctx_wdata),
    .rdata         (ctx_rdata[SEQ1]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_mismatch (bist_mismatch[SEQ1])
  );

  sram_512x64 u_ctx_tag (
    .clk           (core_clk_grp[2]),
    .test_en       (scan_en_grp[2]),
    .rst_n         (core_rst_sync_n),
    .en            (tag_en),
    .we            (tag_we),
    .addr          (tag_addr),
    .wdata         (tag_wdata),
    .rdata         (tag_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_mismatch (bist_mismatch[TAG])
  );

  // PACKET BUFFER SRAMS

  sram_512x32 u_pkt_buf0 (
    .clk           (core_clk_grp[0]),
    .test_en       (scan_en_grp[0]),
    .rst_n         (core_rst_sync_n),
    .en            (buf0_en),
    .we            (buf0_we),
    .addr          (buf0_addr),
    .wdata         (buf0_wdata),
    .rdata         (buf0_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_mismatch (bist_mismatch[PKT_BUF0])
  );

  sram_512x32 u_pkt_buf1 (
    .clk           (core_clk_grp[0]),
    .test_en       (scan_en_grp[0]),
    .rst_n         (core_rst_sync_n),
    .en            (buf1_en),
    .we            (buf1_we),
    .addr          (buf1_addr),
    .wdata         (buf1_wdata),
    .rdata         (buf1_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_mismatch (bist_mismatch[PKT_BUF1])
  );

endmodule
