// Transmit stage of the packet sequencer: descriptor, buffer bytes and appended tag.
module pkt_tx (
  input  logic         clk,
  input  logic         test_en,
  input  logic         rst_n,
  input  logic         fifo_rst_n,          // core side of the link FIFOs

  // CONTROL
  input  logic         start,
  input  logic         start_slot,
  input  logic         start_dir,           // 1 protect
  input  logic [3:0]   start_leg,
  input  logic [10:0]  start_len,           // received byte count
  input  logic [9:0]   read_limit,          // words of the slot final in the buffer
  input  logic         tag_load,            // computed tag of a slot
  input  logic         tag_load_slot,
  input  logic [79:0]  tag_value,
  input  logic         tag_ready,           // tag of the active slot loaded
  output logic         active,
  output logic         slot,
  output logic         done,
  output logic         done_cut,            // cut by a link reset, nothing more sent
  output logic         done_dir,

  // PACKET BUFFER
  output logic         tx_req,
  output logic         tx_buf,
  output logic [8:0]   tx_addr,
  input  logic         tx_gnt,
  input  logic         tx_rvalid,
  input  logic [31:0]  tx_rdata,

  // TRANSMIT FIFO
  output logic         txf_wr_en,
  output logic [16:0]  txf_wr_data,         // {last, data}
  input  logic         txf_wr_full
);

  localparam logic [10:0] TAG_BYTES = 11'd10;

  typedef enum logic [1:0] {
    IDLE,
    DESC,
    DATA,
    FLUSH
  } state_t;

  state_t      state;
  logic        dir;
  logic [3:0]  leg;
  logic [10:0] buf_bytes;                   // bytes from the buffer
  logic [10:0] out_bytes;                   // bytes sent after the descriptor
  logic [9:0]  buf_words;
  logic [10:0] byte_pos;                    // first byte of the next link word
  logic [9:0]  read_addr;
  logic [2:0]  reads_held;
  logic [79:0] tag_shift;
  logic        tag_loaded;
  logic [79:0] slot_tag [2];

  // SLOT TAGS, GATED (power table u_pkt_ctrl)
  // Each slot keeps its tag, because a transmit held back by the link can fall a packet behind the crypto pass.

  for (genvar s = 0; s < 2; s++) begin : g_slot_tag
    logic        tag_clk;
    logic [79:0] tag_entry;

    clock_gate u_gate (
      .clk     (clk),
      .en      (tag_load && (tag_load_slot == 1'(s))),
      .test_en (test_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_entry <= '0;
      end else begin
        tag_entry <= tag_value;
      end
    end

    assign slot_tag[s] = tag_entry;
  end

  // READ QUEUE, GATED (power table u_pkt_ctrl)

  logic [31:0] queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [31:0] head_word;

  for (genvar e = 0; e < 4; e++) begin : g_queue
    logic        entry_clk;
    logic [31:0] entry;

    clock_gate u_gate (
      .clk     (clk),
      .en      (tx_rvalid && (queue_tail == 2'(e))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= tx_rdata;
      end
    end

    assign queue[e] = entry;
  end

  assign head_word = queue[queue_head];

  // BYTE SOURCES

  logic        high_from_buf;
  logic        low_from_buf;
  logic        high_from_tag;
  logic        low_from_tag;
  logic        final_word;
  logic        need_buf;
  logic        need_tag;
  logic        release_word;
  logic [15:0] buf_half;
  logic [7:0]  high_byte;
  logic [7:0]  low_byte;
  logic        emit;

  assign high_from_buf = (byte_pos < buf_bytes);
  assign low_from_buf = (byte_pos + 11'd1 < buf_bytes);
  assign high_from_tag = !high_from_buf && (byte_pos < out_bytes);
  assign low_from_tag = !low_from_buf && (byte_pos + 11'd1 < out_bytes);
  assign final_word = (byte_pos + 11'd2 >= out_bytes);
  assign need_buf = high_from_buf;
  assign need_tag = high_from_tag || low_from_tag;
  assign buf_half = byte_pos[1] ? head_word[15:0] : head_word[31:16];

  // The buffer word is released after its second half, or after its first when no more buffer bytes follow.
  assign release_word = need_buf && (byte_pos[1] || (byte_pos + 11'd2 >= buf_bytes));

  always_comb begin
    high_byte = 8'h00;
    low_byte = 8'h00;
    if (high_from_buf) begin
      high_byte = buf_half[15:8];
    end else if (high_from_tag) begin
      high_byte = tag_shift[79:72];
    end
    if (low_from_buf) begin
      low_byte = buf_half[7:0];
    end else if (low_from_tag) begin
      low_byte = high_from_tag ? tag_shift[71:64] : tag_shift[79:72];
    end
  end

  assign emit = (state == DATA) && !txf_wr_full
                && (!need_buf || (queue_count != 3'd0))
                && (!need_tag || tag_loaded);

  // FIFO WRITE

  always_comb begin
    txf_wr_en = 1'b0;
    txf_wr_data = '0;
    if (fifo_rst_n && (state == DESC) && !txf_wr_full) begin
      txf_wr_en = 1'b1;
      txf_wr_data = {1'b0, dir, leg, out_bytes};
    end else if (fifo_rst_n && emit) begin
      txf_wr_en = 1'b1;
      txf_wr_data = {final_word, high_byte, low_byte};
    end
  end

  // BUFFER READS

  assign tx_req = ((state == DESC) || (state == DATA)) && fifo_rst_n
                  && (read_addr != buf_words) && (read_addr < read_limit) && (reads_held != 3'd4);
  assign tx_buf = slot;
  assign tx_addr = read_addr[8:0];

  // DESCRIPTOR, GATED (power table u_pkt_ctrl)

  logic        start_taken;
  logic [10:0] start_out;
  logic        descriptor_clk;

  assign start_taken = (state == IDLE) && start;
  assign start_out = start_dir ? (start_len + TAG_BYTES) : (start_len - TAG_BYTES);

  clock_gate u_descriptor_gate (
    .clk     (clk),
    .en      (start_taken),
    .test_en (test_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
      dir <= 1'b0;
      leg <= '0;
      buf_bytes <= '0;
      out_bytes <= '0;
      buf_words <= '0;
    end else begin
      slot <= start_slot;
      dir <= start_dir;
      leg <= start_leg;
      buf_bytes <= start_dir ? start_len : start_out;
      out_bytes <= start_out;
      buf_words <= 10'(((start_dir ? start_len : start_out) + 11'd3) >> 2);
    end
  end

  // TAG SHIFT, GATED (power table u_pkt_ctrl)

  logic tag_take;                           // slot tag into the shift register
  logic tag_step;
  logic shift_clk;

  assign tag_take = !tag_loaded && tag_ready && (state != IDLE);
  assign tag_step = fifo_rst_n && emit && need_tag;

  clock_gate u_shift_gate (
    .clk     (clk),
    .en      (tag_take || tag_step),
    .test_en (test_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_shift <= '0;
    end else if (tag_take) begin
      tag_shift <= slot_tag[slot];
    end else if (high_from_tag && low_from_tag) begin
      tag_shift <= {tag_shift[63:0], 16'h0000};
    end else begin
      tag_shift <= {tag_shift[71:0], 8'h00};
    end
  end

  // REGISTERS

  logic pop;

  assign pop = fifo_rst_n && emit && release_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      byte_pos <= '0;
      read_addr <= '0;
      reads_held <= '0;
      tag_loaded <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      // queue
      if (tx_gnt) begin
        read_addr <= read_addr + 10'd1;
      end
      reads_held <= reads_held + 3'(tx_gnt ? 1 : 0) - 3'(pop ? 1 : 0);
      if (tx_rvalid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(tx_rvalid ? 1 : 0) - 3'(pop ? 1 : 0);

      // tag
      if (tag_take) begin
        tag_loaded <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= DESC;
            byte_pos <= '0;
            read_addr <= '0;
            reads_held <= '0;
            tag_loaded <= 1'b0;
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
          end
        end
        DESC: begin
          if (!fifo_rst_n) begin
            state <= FLUSH;
          end else if (!txf_wr_full) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (!fifo_rst_n) begin
            state <= FLUSH;
          end else if (emit) begin
            byte_pos <= byte_pos + 11'd2;
            if (final_word) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          // reads already granted come back before the slot is given up
          if ((reads_held == queue_count) && !tx_rvalid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign active = (state != IDLE);
  assign done = ((state == DATA) && fifo_rst_n && emit && final_word)
                || ((state == FLUSH) && (reads_held == queue_count) && !tx_rvalid);
  assign done_cut = (state == FLUSH);
  assign done_dir = dir;

endmodule
