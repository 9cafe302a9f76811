// Receive stage of the packet sequencer: framing checks, header feed and lookup start.
module pkt_rx (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst_n,
  input  logic        fifo_rst_n,           // core side of the link FIFOs

  // RECEIVE FIFO
  output logic        rxf_rd_en,
  input  logic [17:0] rxf_rd_data,          // {abort, last, data}
  input  logic        rxf_rd_empty,

  // SLOT CONTROL
  input  logic        start_ok,             // a slot is free and receive is enabled
  input  logic        start_slot,
  input  logic        lookup_ok,            // the lookup result register is free
  output logic        pkt_begin,            // legal descriptor, slot taken
  output logic        pkt_slot,
  output logic        pkt_dir,
  output logic [3:0]  pkt_leg,
  output logic [10:0] pkt_len,
  output logic        pkt_done,             // received complete and legal
  output logic [10:0] pkt_hdr_len,
  output logic        pkt_drop,             // slot packet dropped during receive
  output logic        idle,

  // HEADER PARSER
  output logic        hp_word_valid,
  output logic [15:0] hp_word,
  output logic [10:0] hp_word_idx,
  output logic        hp_dir,
  output logic [3:0]  hp_leg,
  output logic [10:0] hp_len,
  input  logic        hp_ssrc_done,
  input  logic [31:0] hp_ssrc,
  input  logic [15:0] hp_seq,
  input  logic        hp_hdr_done,
  input  logic [10:0] hp_hdr_len,
  input  logic        hp_hdr_bad,

  // LOOKUP
  output logic        lk_start,
  output logic [36:0] lk_key,               // {leg, dir, ssrc}
  output logic [15:0] lk_seq,
  output logic        lk_slot,

  // PACKET BUFFER
  output logic        pb_rx_valid,
  output logic        pb_rx_buf,
  output logic        pb_rx_first,
  output logic        pb_rx_last,
  output logic [15:0] pb_rx_word,

  // EVENTS
  output logic        ev_frame,
  output logic        ev_header,
  output logic        ev_abort
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    DISCARD,
    FINISH
  } state_t;

  state_t      state;
  logic        word_valid;                  // word stage
  logic        word_abort;
  logic        word_last;
  logic [15:0] word_data;
  logic [10:0] word_idx;
  logic        word_final;                  // index is the final data word
  logic [10:0] next_idx;
  logic [10:0] last_idx;
  logic        slot;
  logic        dir;
  logic [3:0]  leg;
  logic [10:0] len;

  // DESCRIPTOR DECODE

  logic        desc_dir;
  logic [10:0] desc_len;
  logic        desc_legal;

  assign desc_dir = word_data[15];
  assign desc_len = word_data[10:0];
  assign desc_legal = desc_dir ? ((desc_len >= 11'd12) && (desc_len <= 11'd2036))
                               : ((desc_len >= 11'd22) && (desc_len <= 11'd2046));

  // WORD CLASSES

  logic in_idle_desc;
  logic in_data;
  logic data_abort;
  logic data_early;
  logic data_missing;
  logic data_end;

  assign in_idle_desc = word_valid && (state == IDLE) && !word_abort;
  assign in_data = word_valid && (state == DATA);
  assign data_abort = in_data && word_abort;
  assign data_early = in_data && !word_abort && word_last && !word_final;
  assign data_missing = in_data && !word_abort && !word_last && word_final;
  assign data_end = in_data && !word_abort && word_last && word_final;

  // FIFO POP
  // The word after a descriptor or a packet end waits a cycle, so its class is known from the state.
  // The word that completes the SSRC waits for the lookup result register.

  logic word_may_end;
  logic pop;

  assign word_may_end = word_valid && (word_abort || word_last || ((state == DATA) && word_final));

  always_comb begin
    pop = 1'b0;
    if (fifo_rst_n && !rxf_rd_empty) begin
      case (state)
        IDLE:    pop = !word_valid && start_ok;
        DATA:    pop = !word_may_end && ((next_idx != 11'd6) || lookup_ok);
        DISCARD: pop = !word_may_end;
        default: pop = 1'b0;
      endcase
    end
  end

  // An entry that holds an abort and the word after it is read twice while a packet is in progress:
  // first as the abort, which leaves it in the FIFO, then in IDLE as the word.

  logic head_merged;

  assign head_merged = rxf_rd_data[17] && (!rxf_rd_data[16] || rxf_rd_data[0]);
  assign rxf_rd_en = pop && !(head_merged && (state != IDLE));

  // WORD STAGE, GATED (power table u_pkt_ctrl)

  logic word_clk;

  clock_gate u_word_gate (
    .clk     (clk),
    .en      (pop),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_abort <= 1'b0;
      word_last <= 1'b0;
      word_data <= '0;
      word_idx <= '0;
      word_final <= 1'b0;
    end else begin
      word_abort <= rxf_rd_data[17] && !(head_merged && (state == IDLE));
      word_last <= rxf_rd_data[16];
      word_data <= rxf_rd_data[15:0];
      if (state == IDLE) begin
        word_idx <= '0;
        word_final <= 1'b0;
      end else begin
        word_idx <= next_idx;
        word_final <= (state == DATA) && (next_idx == last_idx);
      end
    end
  end

  // WORD VALID AND INDEX

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      next_idx <= '0;
    end else if (!fifo_rst_n) begin
      word_valid <= 1'b0;
      next_idx <= '0;
    end else begin
      word_valid <= pop;
      if (pop) begin
        if (state == IDLE) begin
          next_idx <= 11'd1;
        end else begin
          next_idx <= next_idx + 11'd1;
        end
      end
    end
  end

  // DESCRIPTOR, GATED (power table u_pkt_ctrl)

  logic descriptor_take;
  logic descriptor_clk;

  assign descriptor_take = fifo_rst_n && in_idle_desc && !word_last;

  clock_gate u_descriptor_gate (
    .clk     (clk),
    .en      (descriptor_take),
    .test_en (test_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
      dir <= 1'b0;
      leg <= '0;
      len <= '0;
      last_idx <= '0;
    end else begin
      slot <= start_slot;
      dir <= desc_dir;
      leg <= word_data[14:11];
      len <= desc_len;
      last_idx <= (desc_len + 11'd1) >> 1;
    end
  end

  // SEQUENCE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (!fifo_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (in_idle_desc && !word_last) begin
            state <= desc_legal ? DATA : DISCARD;
          end
        end
        DATA: begin
          if (data_abort || data_early) begin
            state <= IDLE;
          end else if (data_missing) begin
            state <= DISCARD;
          end else if (data_end) begin
            state <= FINISH;
          end
        end
        DISCARD: begin
          if (word_valid && (word_abort || word_last)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SLOT EVENTS
  // The slot and descriptor fields come from the word in the descriptor cycle and from registers afterwards.

  logic finish_bad;
  logic cur_slot;

  assign cur_slot = (state == IDLE) ? start_slot : slot;

  assign finish_bad = (state == FINISH) && (hp_hdr_bad || !hp_hdr_done);
  assign pkt_begin = fifo_rst_n && in_idle_desc && !word_last && desc_legal;
  assign pkt_slot = cur_slot;
  assign pkt_dir = hp_dir;
  assign pkt_leg = hp_leg;
  assign pkt_len = hp_len;
  assign pkt_done = fifo_rst_n && (state == FINISH) && !finish_bad;
  assign pkt_hdr_len = hp_hdr_len;
  assign pkt_drop = ((state == DATA) || (state == FINISH))
                    && (!fifo_rst_n || data_abort || data_early || data_missing || finish_bad);
  assign idle = (state == IDLE) && !word_valid;

  // HEADER PARSER FEED

  assign hp_word_valid = fifo_rst_n && ((in_idle_desc && !word_last && desc_legal) || (in_data && !word_abort));
  assign hp_word = word_data;
  assign hp_word_idx = word_idx;
  assign hp_dir = (state == IDLE) ? desc_dir : dir;
  assign hp_leg = (state == IDLE) ? word_data[14:11] : leg;
  assign hp_len = (state == IDLE) ? desc_len : len;

  // LOOKUP START
  // Only a packet that is still legal starts a lookup: no header fault yet and no early last.

  assign lk_start = fifo_rst_n && in_data && hp_ssrc_done && !hp_hdr_bad && !data_early && !data_missing;
  assign lk_key = {leg, dir, hp_ssrc};
  assign lk_seq = hp_seq;
  assign lk_slot = slot;

  // BUFFER WRITE

  assign pb_rx_valid = fifo_rst_n && in_data && !word_abort;
  assign pb_rx_buf = cur_slot;
  assign pb_rx_first = (word_idx == 11'd1);
  assign pb_rx_last = word_last || word_final;
  assign pb_rx_word = word_data;

  // EVENTS

  assign ev_frame = fifo_rst_n && ((in_idle_desc && (word_last || !desc_legal)) || data_early || data_missing);
  assign ev_header = fifo_rst_n && finish_bad;
  assign ev_abort = ((state == DATA) || (state == FINISH)) && (!fifo_rst_n || data_abort);

endmodule
