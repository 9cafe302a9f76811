// Crypto pass of the packet sequencer: keystream XOR, write back, MAC feed and tag check.
module pkt_crypt (
  input  logic         clk,
  input  logic         test_en,
  input  logic         rst_n,

  // CONTROL
  input  logic         start,
  input  logic         start_slot,
  input  logic         start_dir,           // 1 protect
  input  logic [10:0]  start_len,
  input  logic [10:0]  start_hdr_len,
  input  logic [31:0]  start_roc,
  output logic         active,
  output logic         slot,
  output logic [9:0]   progress,            // words final in the buffer
  output logic         done,                // pass complete and tag checked
  output logic         tag_match,
  output logic [79:0]  tag,                 // computed tag, valid with done

  // PACKET BUFFER
  output logic         cr_req,
  output logic         cr_we,
  output logic         cr_buf,
  output logic [8:0]   cr_addr,
  output logic [31:0]  cr_wdata,
  input  logic         cr_gnt,
  input  logic         cr_rvalid,
  input  logic [31:0]  cr_rdata,

  // KEYSTREAM
  input  logic         ks_valid,
  input  logic [31:0]  ks_word,
  output logic         ks_pop,

  // MAC
  output logic         mac_start,
  output logic [10:0]  mac_len,
  output logic         mac_valid,
  output logic [31:0]  mac_data,
  output logic [2:0]   mac_bytes,
  input  logic         mac_ready,
  input  logic         mac_done,
  input  logic [79:0]  mac_tag              // held from mac_done to the next mac_start
);

  localparam logic [10:0] TAG_BYTES = 11'd10;

  // PACKET GEOMETRY, GATED (power table u_pkt_ctrl)

  logic        dir;
  logic [9:0]  read_words;                  // words read, tag words included
  logic [9:0]  mac_words;                   // words holding MAC bytes
  logic [9:0]  payload_first;               // first payload word
  logic [1:0]  tail_bytes;                  // MAC bytes in the last MAC word, 0 for four
  logic [1:0]  tag_offset;                  // position of the last tag byte in the last word
  logic [9:0]  ks_words;                    // keystream words of whole blocks
  logic [31:0] roc;

  logic [10:0] start_end;
  logic [9:0]  start_mac_words;
  logic [9:0]  start_payload_first;
  logic [9:0]  start_payload_words;

  assign start_end = start_dir ? start_len : (start_len - TAG_BYTES);
  assign start_mac_words = 10'((start_end + 11'd3) >> 2);
  assign start_payload_first = 10'(start_hdr_len >> 2);
  assign start_payload_words = start_mac_words - start_payload_first;

  logic geometry_clk;

  clock_gate u_geometry_gate (
    .clk     (clk),
    .en      (start),
    .test_en (test_en),
    .gclk    (geometry_clk)
  );

  always_ff @(posedge geometry_clk or negedge rst_n) begin
    if (!rst_n) begin
      dir <= 1'b0;
      slot <= 1'b0;
      read_words <= '0;
      mac_words <= '0;
      payload_first <= '0;
      tail_bytes <= '0;
      tag_offset <= '0;
      ks_words <= '0;
      roc <= '0;
    end else begin
      dir <= start_dir;
      slot <= start_slot;
      read_words <= 10'((12'(start_len) + 12'd3) >> 2);
      mac_words <= start_mac_words;
      payload_first <= start_payload_first;
      tail_bytes <= start_end[1:0];
      tag_offset <= start_len[1:0] - 2'd1;
      ks_words <= (start_payload_words + 10'd3) & 10'h3fc;
      roc <= start_roc;
    end
  end

  assign mac_start = start;
  assign mac_len = start_end + 11'd4;

  // PASS STATE

  typedef enum logic [1:0] {
    IDLE,
    PASS,
    CHECK,
    REPORT
  } state_t;

  state_t       state;
  logic [9:0]   read_addr;                  // next word to read
  logic [9:0]   filled;                     // words arrived in the queue
  logic [9:0]   word_idx;                   // next word of the process step
  logic [9:0]   ks_count;
  logic         roc_wait;                   // ROC tail not yet taken by the MAC
  logic         mac_seen;
  logic         write_valid;
  logic [8:0]   write_addr;
  logic [31:0]  write_data;
  logic [103:0] window;                     // last words read, enough for the tag

  // READ QUEUE, GATED (power table u_pkt_ctrl)
  // SHA-1 takes a block's sixteen words in sixteen cycles, while a payload word costs a read and
  // a write of the single-port buffer. The queue holds a whole block read ahead during the other
  // 64 rounds, so the step can run at one word a cycle with a write back behind it.

  logic [31:0] queue [16];
  logic [31:0] step_word;

  for (genvar e = 0; e < 16; e++) begin : g_queue
    logic        entry_clk;
    logic [31:0] entry;

    clock_gate u_gate (
      .clk     (clk),
      .en      (cr_rvalid && (filled[3:0] == 4'(e))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= cr_rdata;
      end
    end

    assign queue[e] = entry;
  end

  assign step_word = queue[word_idx[3:0]];

  // PROCESS STEP

  logic        loaded;
  logic        is_mac;
  logic        is_payload;
  logic        is_last_mac;
  logic [31:0] byte_mask;
  logic [31:0] xored;
  logic [31:0] mac_word;
  logic        step_ready;
  logic        step;

  logic        write_now;

  assign loaded = (state == PASS) && (filled != word_idx);
  assign write_now = cr_gnt && cr_we;
  assign is_mac = (word_idx < mac_words);
  assign is_payload = is_mac && (word_idx >= payload_first);
  assign is_last_mac = (word_idx == mac_words - 10'd1);

  always_comb begin
    byte_mask = is_payload ? 32'hffffffff : 32'h00000000;
    if (is_payload && is_last_mac) begin
      case (tail_bytes)
        2'd1:    byte_mask = 32'hff000000;
        2'd2:    byte_mask = 32'hffff0000;
        2'd3:    byte_mask = 32'hffffff00;
        default: byte_mask = 32'hffffffff;
      endcase
    end
  end

  assign xored = step_word ^ (ks_word & byte_mask);
  assign mac_word = dir ? xored : step_word;

  // A payload word needs its keystream word and the write register, a MAC word needs the MAC.
  assign step_ready = loaded && (!is_payload || (ks_valid && (!write_valid || write_now)));
  assign step = step_ready && (!is_mac || mac_ready);

  // MAC FEED
  // The ROC follows the packet bytes directly, so the packet's partial last word is filled
  // with the first ROC bytes and only the final word of the message is partial.

  logic [31:0] merged_word;
  logic [31:0] roc_word;

  always_comb begin
    case (tail_bytes)
      2'd1:    merged_word = {mac_word[31:24], roc[31:8]};
      2'd2:    merged_word = {mac_word[31:16], roc[31:16]};
      2'd3:    merged_word = {mac_word[31:8], roc[31:24]};
      default: merged_word = mac_word;
    endcase
    case (tail_bytes)
      2'd1:    roc_word = {roc[7:0], 24'h000000};
      2'd2:    roc_word = {roc[15:0], 16'h0000};
      2'd3:    roc_word = {roc[23:0], 8'h00};
      default: roc_word = roc;
    endcase
  end

  always_comb begin
    if (roc_wait) begin
      mac_valid = 1'b1;
      mac_data = roc_word;
      mac_bytes = (tail_bytes == 2'd0) ? 3'd4 : {1'b0, tail_bytes};
    end else begin
      mac_valid = step_ready && is_mac;
      mac_data = is_last_mac ? merged_word : mac_word;
      mac_bytes = 3'd4;
    end
  end

  // KEYSTREAM
  // Whole blocks are taken, so words of the last block past the payload are popped and dropped.

  logic drain;

  assign drain = (state == PASS) && (word_idx >= mac_words) && (ks_count != ks_words) && ks_valid;
  assign ks_pop = (step && is_payload) || drain;

  // BUFFER REQUESTS
  // The write back goes first, so a block's words are written during its message rounds and the
  // next block is read during the rest.

  logic       read_ok;
  logic [9:0] queue_used;

  assign queue_used = read_addr - word_idx;
  assign read_ok = (state == PASS) && (read_addr != read_words) && (queue_used != 10'd16);
  assign cr_req = write_valid || read_ok;
  assign cr_we = write_valid;
  assign cr_buf = slot;
  assign cr_addr = write_valid ? write_addr : read_addr[8:0];
  assign cr_wdata = write_data;

  // TAG WINDOW, GATED (power table u_pkt_ctrl)

  logic window_clk;

  clock_gate u_window_gate (
    .clk     (clk),
    .en      (step),
    .test_en (test_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= {window[71:0], step_word};
    end
  end

  // WRITE BACK WORD, GATED (power table u_pkt_ctrl)

  logic write_load;
  logic write_clk;

  assign write_load = step && is_payload;

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_load),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_addr <= word_idx[8:0];
      write_data <= xored;
    end
  end

  // REGISTERS

  logic pass_complete;

  assign pass_complete = (word_idx == read_words) && !write_valid && !roc_wait && (ks_count == ks_words);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_addr <= '0;
      filled <= '0;
      word_idx <= '0;
      ks_count <= '0;
      roc_wait <= 1'b0;
      mac_seen <= 1'b0;
      write_valid <= 1'b0;
      tag_match <= 1'b0;
    end else begin
      // reads and write backs
      if (cr_gnt && !cr_we) begin
        read_addr <= read_addr + 10'd1;
      end
      if (cr_rvalid) begin
        filled <= filled + 10'd1;
      end
      if (write_now) begin
        write_valid <= 1'b0;
      end
      if (write_load) begin
        write_valid <= 1'b1;
      end

      // process step
      if (step) begin
        word_idx <= word_idx + 10'd1;
        if (is_last_mac) begin
          roc_wait <= 1'b1;
        end
      end
      if (roc_wait && mac_ready) begin
        roc_wait <= 1'b0;
      end
      if (ks_pop) begin
        ks_count <= ks_count + 10'd1;
      end

      // MAC result
      if (mac_done && (state != IDLE)) begin
        mac_seen <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= PASS;
            read_addr <= '0;
            filled <= '0;
            word_idx <= '0;
            ks_count <= '0;
            mac_seen <= 1'b0;
          end
        end
        PASS: begin
          if (pass_complete && mac_seen) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          case (tag_offset)
            2'd0:    tag_match <= (tag == window[103:24]);
            2'd1:    tag_match <= (tag == window[95:16]);
            2'd2:    tag_match <= (tag == window[87:8]);
            default: tag_match <= (tag == window[79:0]);
          endcase
          state <= REPORT;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign active = (state != IDLE);
  assign done = (state == REPORT);
  assign tag = mac_tag;
  assign progress = write_valid ? {1'b0, write_addr} : word_idx;

endmodule
