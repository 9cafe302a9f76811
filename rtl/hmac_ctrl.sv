// HMAC-SHA1 tag of one packet from precomputed inner and outer states.

module hmac_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         mac_start,
  input  logic [159:0] mac_inner,
  input  logic [159:0] mac_outer,
  input  logic [10:0]  mac_len,                // message bytes, ROC included
  input  logic         mac_valid,
  input  logic [31:0]  mac_data,
  input  logic [2:0]   mac_bytes,              // 1 to 4 bytes from bit 31 down
  output logic         mac_ready,
  output logic         mac_done,
  output logic [79:0]  mac_tag                 // valid from mac_done to the next mac_start
);

  typedef enum logic [2:0] {
    SOURCE_NONE,
    SOURCE_MESSAGE,
    SOURCE_DIGEST,
    SOURCE_PAD,
    SOURCE_ZERO
  } source_t;

  // REGISTERS

  source_t      source;                        // what the next word is made of
  logic         outer;                         // outer hash running
  logic [10:0]  bytes_left;
  logic [11:0]  hashed_bytes;                  // length in the padding, in bytes
  logic [31:0]  partial;                       // bytes not yet in a word, left aligned
  logic [1:0]   partial_bytes;
  logic [3:0]   word_index;                    // place in the block of the next word
  logic         extra_block;                   // padding spills into one more block
  logic         length_sent;
  logic [159:0] hold;                          // outer state, then the inner digest
  logic [31:0]  word;
  logic         word_valid;

  // HASH CORE

  logic         core_start;
  logic [159:0] core_h_in;
  logic         core_ready;
  logic         core_done;
  logic [159:0] core_h_out;
  logic         last_block_done;

  sha1_core u_sha1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .start   (core_start),
    .h_in    (core_h_in),
    .w_valid (word_valid),
    .w_data  (word),
    .w_ready (core_ready),
    .done    (core_done),
    .h_out   (core_h_out)
  );

  assign last_block_done = core_done && length_sent;
  assign core_start = mac_start || (core_done && !(length_sent && outer));

  always_comb begin
    if (mac_start) begin
      core_h_in = mac_inner;
    end else if (length_sent) begin
      core_h_in = hold;
    end else begin
      core_h_in = core_h_out;
    end
  end

  assign mac_done = last_block_done && outer;
  assign mac_tag = core_h_out[159:80];

  // BYTE PACKING

  logic        word_free;
  logic        take;
  logic [31:0] masked;
  logic [63:0] joined;
  logic [2:0]  joined_bytes;

  assign word_free = !word_valid || core_ready;
  assign mac_ready = (source == SOURCE_MESSAGE) && word_free;
  assign take = mac_valid && mac_ready;

  always_comb begin
    case (mac_bytes)
      3'd1:    masked = {mac_data[31:24], 24'h000000};
      3'd2:    masked = {mac_data[31:16], 16'h0000};
      3'd3:    masked = {mac_data[31:8], 8'h00};
      default: masked = mac_data;
    endcase
  end

  assign joined = {partial, 32'h00000000} | ({masked, 32'h00000000} >> {partial_bytes, 3'b000});
  assign joined_bytes = {1'b0, partial_bytes} + mac_bytes;

  // WORD SOURCES

  logic        load_word;
  logic [31:0] next_word;

  always_comb begin
    load_word = 1'b0;
    next_word = 32'h00000000;
    case (source)
      SOURCE_MESSAGE: begin
        load_word = take && joined_bytes[2];
        next_word = joined[63:32];
      end
      SOURCE_DIGEST: begin
        load_word = word_free;
        next_word = hold[159:128];
      end
      SOURCE_PAD: begin
        load_word = word_free;
        next_word = partial | (32'h80000000 >> {partial_bytes, 3'b000});
      end
      SOURCE_ZERO: begin
        load_word = word_free;
        if (word_index == 4'd15 && !extra_block) begin
          next_word = {17'h00000, hashed_bytes, 3'b000};
        end
      end
      default: begin
        load_word = 1'b0;
      end
    endcase
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk     (clk),
    .en      (load_word),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= next_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      if (mac_start) begin
        word_valid <= 1'b0;
      end else if (load_word) begin
        word_valid <= 1'b1;
      end else if (core_ready) begin
        word_valid <= 1'b0;
      end
    end
  end

  // OUTER STATE AND INNER DIGEST

  logic hold_load;
  logic hold_clk;

  assign hold_load = mac_start || (last_block_done && !outer) || (!last_block_done && source == SOURCE_DIGEST && load_word);

  clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (mac_start) begin
      hold <= mac_outer;
    end else if (last_block_done) begin
      hold <= core_h_out;
    end else begin
      hold <= {hold[127:0], 32'h00000000};
    end
  end

  // BYTE PACKING REGISTERS, GATED (power table u_hmac_ctrl)

  logic partial_load;
  logic partial_clk;

  assign partial_load = mac_start || (!last_block_done && (take || (source == SOURCE_PAD && load_word)));

  clock_gate u_partial_gate (
    .clk     (clk),
    .en      (partial_load),
    .test_en (test_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      partial_bytes <= '0;
    end else if (mac_start || source != SOURCE_MESSAGE) begin
      partial <= '0;
      partial_bytes <= '0;
    end else if (joined_bytes[2]) begin
      partial <= joined[31:0];
      partial_bytes <= joined_bytes[1:0];
    end else begin
      partial <= joined[63:32];
      partial_bytes <= joined_bytes[1:0];
    end
  end

  // SEQUENCE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source <= SOURCE_NONE;
      outer <= 1'b0;
      bytes_left <= '0;
      hashed_bytes <= '0;
      word_index <= '0;
      extra_block <= 1'b0;
      length_sent <= 1'b0;
    end else if (mac_start) begin
      source <= (mac_len == 11'd0) ? SOURCE_PAD : SOURCE_MESSAGE;
      outer <= 1'b0;
      bytes_left <= mac_len;
      hashed_bytes <= 12'd64 + {1'b0, mac_len};
      word_index <= '0;
      extra_block <= 1'b0;
      length_sent <= 1'b0;
    end else if (last_block_done && !outer) begin
      source <= SOURCE_DIGEST;
      outer <= 1'b1;
      hashed_bytes <= 12'd84;
      word_index <= '0;
      length_sent <= 1'b0;
    end else if (last_block_done) begin
      source <= SOURCE_NONE;
      outer <= 1'b0;
      length_sent <= 1'b0;
    end else begin
      if (load_word) begin
        word_index <= word_index + 4'd1;
      end

      case (source)
        SOURCE_MESSAGE: begin
          if (take) begin
            bytes_left <= bytes_left - {8'h00, mac_bytes};
            if (bytes_left <= {8'h00, mac_bytes}) begin
              source <= SOURCE_PAD;
            end
          end
        end
        SOURCE_DIGEST: begin
          if (load_word && word_index == 4'd4) begin
            source <= SOURCE_PAD;
          end
        end
        SOURCE_PAD: begin
          if (load_word) begin
            extra_block <= (word_index == 4'd14);
            source <= SOURCE_ZERO;
          end
        end
        SOURCE_ZERO: begin
          if (load_word && word_index == 4'd15) begin
            if (extra_block) begin
              extra_block <= 1'b0;
            end else begin
              length_sent <= 1'b1;
              source <= SOURCE_NONE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
