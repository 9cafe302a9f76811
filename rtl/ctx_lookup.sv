// Context lookup pipeline and arbiter for the tag and context SRAMs.
module ctx_lookup (
  input  logic              clk,
  input  logic              test_en,
  input  logic              rst_n,

  // LOOKUP REQUEST (cycle 0, from pkt_ctrl; at most one start in 6 cycles)
  input  logic              lk_start,
  input  logic [36:0]       lk_key,           // {leg[3:0], dir, ssrc[31:0]}
  input  logic [15:0]       lk_seq,
  input  logic              lk_slot,

  // LOOKUP RESULT (registered at e8, held until the next lk_done)
  output logic              lk_done,          // pulse, 9 cycles after lk_start
  output logic              lk_slot_out,
  output logic              lk_hit,
  output logic [8:0]        lk_ctx,
  output logic [127:0]      lk_key_out,
  output logic [111:0]      lk_salt,
  output logic [159:0]      lk_inner,
  output logic [159:0]      lk_outer,
  output logic [3:0]        lk_max_cycles,    // worst start-to-done distance since reset

  // COMMITTED STATE SOURCE (cycle 7, to seq_unit, combinational)
  output logic              base_load,
  output logic [8:0]        base_ctx,
  output logic [63:0]       base_seq0,
  output logic [63:0]       base_seq1,

  // ESTIMATE INPUTS (cycle 8, to seq_unit, registered at e7)
  output logic              est_valid,
  output logic              est_slot,
  output logic              est_hit,
  output logic [8:0]        est_ctx,
  output logic              est_dir,
  output logic [15:0]       est_seq,
  output logic [31:0]       est_ssrc,
  output logic [111:0]      est_salt,
  output logic              est_stale,        // ring write to the context after its read, up to cycle 7

  // COMMIT WRITES (from seq_unit)
  input  logic              commit_req,
  input  logic              commit_sel,       // 0 seq0, 1 seq1
  input  logic [8:0]        commit_row,
  input  logic [63:0]       commit_wdata,
  output logic              commit_grant,     // write taken this cycle, SRAM latches it at the next edge

  // RING ACCESS (from ctx_loader)
  input  logic              mem_req,          // level, held with the fields below until mem_ack
  input  logic              mem_we,
  input  logic [3:0]        mem_sel,
  input  logic [8:0]        mem_row,
  input  logic [63:0]       mem_wdata,
  output logic              mem_ack,          // pulse; a write is in the SRAM at the edge before it
  output logic [63:0]       mem_rdata,        // valid with mem_ack of a read

  // TAG CLEAR AFTER MEMORY BIST
  input  logic              tag_clear_start,
  output logic              tag_clear_busy,

  // CONTEXT SRAMS (index = SRAM select 0..10)
  output logic [8:0]        ctx_addr,
  output logic [10:0]       ctx_en,
  output logic [10:0]       ctx_we,
  output logic [63:0]       ctx_wdata,
  input  logic [10:0][63:0] ctx_rdata,

  // TAG SRAM
  output logic              tag_en,
  output logic              tag_we,
  output logic [8:0]        tag_addr,
  output logic [63:0]       tag_wdata,
  input  logic [63:0]       tag_rdata
);

  localparam int KEY0  = 0;
  localparam int KEY1  = 1;
  localparam int SALT0 = 2;
  localparam int SALT1 = 3;
  localparam int HASH0 = 4;
  localparam int SEQ0  = 9;
  localparam int SEQ1  = 10;
  localparam logic [3:0] TAG_SELECT = 4'd11;

  // PIPELINE STAGE FLAGS
  logic [8:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[7:1], lk_start};
  end

  // CYCLE 0: ROW A HASH
  logic [31:0] start_ssrc;
  logic        start_dir;
  logic [3:0]  start_leg;
  logic [8:0]  row_a;

  assign start_ssrc = lk_key[31:0];
  assign start_dir  = lk_key[32];
  assign start_leg  = lk_key[36:33];
  assign row_a      = start_ssrc[8:0] ^ start_ssrc[17:9] ^ {start_dir, start_leg, 4'b0000};

  // FRONT REGISTERS (cycles 1 to 3), GATED (power table u_ctx_lookup)
  logic [36:0] front_key;
  logic [15:0] front_seq;
  logic        front_slot;
  logic        front_clk;

  clock_gate u_front_gate (
    .clk     (clk),
    .en      (lk_start),
    .test_en (test_en),
    .gclk    (front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_key  <= '0;
      front_seq  <= '0;
      front_slot <= 1'b0;
    end else begin
      front_key  <= lk_key;
      front_seq  <= lk_seq;
      front_slot <= lk_slot;
    end
  end

  // CYCLE 1: ROW B HASH
  logic [31:0] front_ssrc;
  logic        front_dir;
  logic [3:0]  front_leg;
  logic [8:0]  front_row_a;
  logic [8:0]  row_b_raw;
  logic [8:0]  row_b;

  assign front_ssrc  = front_key[31:0];
  assign front_dir   = front_key[32];
  assign front_leg   = front_key[36:33];
  assign front_row_a = front_ssrc[8:0] ^ front_ssrc[17:9] ^ {front_dir, front_leg, 4'b0000};
  assign row_b_raw   = front_ssrc[26:18] ^ {front_ssrc[31:27], 4'b0000} ^ {4'b0000, front_leg, front_dir};
  assign row_b       = (row_b_raw == front_row_a) ? ~row_b_raw : row_b_raw;

  // SLOT COMPARE
  // Slot layout {valid, dir, leg[3:0], ctx[8:0], check[16:0]}, check = ssrc[31:15].
  logic [1:0] slot_match;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_match[i] = tag_rdata[32*i+31]
                    & (tag_rdata[32*i+30] == front_dir)
                    & (tag_rdata[32*i+29 -: 4] == front_leg)
                    & (tag_rdata[32*i+16 -: 17] == front_ssrc[31:15]);
    end
  end

  // CYCLE 2: ROW A RESULT, GATED (power table u_ctx_lookup)
  logic [1:0] row_a_match;
  logic [8:0] row_a_ctx0;
  logic [8:0] row_a_ctx1;
  logic       row_a_clk;

  clock_gate u_row_a_gate (
    .clk     (clk),
    .en      (stage[2]),
    .test_en (test_en),
    .gclk    (row_a_clk)
  );

  always_ff @(posedge row_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_a_match <= '0;
      row_a_ctx0  <= '0;
      row_a_ctx1  <= '0;
    end else begin
      row_a_match <= slot_match;
      row_a_ctx0  <= tag_rdata[25:17];
      row_a_ctx1  <= tag_rdata[57:49];
    end
  end

  // CYCLE 3: FIRST AND SECOND MATCH
  // Candidates in order: row A slot 0, row A slot 1, row B slot 0, row B slot 1.
  logic [3:0] candidate_match;
  logic [8:0] candidate_ctx [4];
  logic       first_found;
  logic       second_found;
  logic [8:0] first_ctx;
  logic [8:0] second_ctx;

  assign candidate_match  = {slot_match, row_a_match};
  assign candidate_ctx[0] = row_a_ctx0;
  assign candidate_ctx[1] = row_a_ctx1;
  assign candidate_ctx[2] = tag_rdata[25:17];
  assign candidate_ctx[3] = tag_rdata[57:49];

  always_comb begin
    first_found  = 1'b0;
    second_found = 1'b0;
    first_ctx    = '0;
    second_ctx   = '0;
    for (int i = 0; i < 4; i++) begin
      if (candidate_match[i] && first_found && !second_found) begin
        second_found = 1'b1;
        second_ctx   = candidate_ctx[i];
      end
      if (candidate_match[i] && !first_found) begin
        first_found = 1'b1;
        first_ctx   = candidate_ctx[i];
      end
    end
  end

  // BACK REGISTERS (cycles 4 to 8), GATED (power table u_ctx_lookup)
  logic        back_dir;
  logic [31:0] back_ssrc;
  logic [15:0] back_seq;
  logic        back_slot;
  logic        back_first_found;
  logic        back_second_found;
  logic [8:0]  back_first_ctx;
  logic [8:0]  back_second_ctx;
  logic        back_clk;

  clock_gate u_back_gate (
    .clk     (clk),
    .en      (stage[3]),
    .test_en (test_en),
    .gclk    (back_clk)
  );

  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_dir          <= 1'b0;
      back_ssrc         <= '0;
      back_seq          <= '0;
      back_slot         <= 1'b0;
      back_first_found  <= 1'b0;
      back_second_found <= 1'b0;
      back_first_ctx    <= '0;
      back_second_ctx   <= '0;
    end else begin
      back_dir          <= front_dir;
      back_ssrc         <= front_ssrc;
      back_seq          <= front_seq;
      back_slot         <= front_slot;
      back_first_found  <= first_found;
      back_second_found <= second_found;
      back_first_ctx    <= first_ctx;
      back_second_ctx   <= second_ctx;
    end
  end

  // RING WRITE NOTICE
  // mem_ack of a context write comes in the cycle after the write edge.
  logic ring_notice;

  assign ring_notice = mem_ack & mem_we & (mem_sel <= 4'd10);

  // STALE TRACKING DURING THE LOOKUP
  // A ring write after edge e5 lands after both context reads; its notice comes a cycle later.
  logic first_stale;
  logic second_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stale  <= 1'b0;
      second_stale <= 1'b0;
    end else if (stage[3]) begin
      first_stale  <= 1'b0;
      second_stale <= 1'b0;
    end else if (|stage[7:5]) begin
      first_stale  <= first_stale | (ring_notice & (mem_row == back_first_ctx));
      second_stale <= second_stale | (ring_notice & (mem_row == back_second_ctx));
    end
  end

  // BUS REGISTER, GATED (power table u_ctx_lookup)
  // Loaded with the first context at e6, then with the second at e7 when the first fails
  // its full SSRC check. The sequence words are not reloaded, seq_unit keeps its own copy.
  logic [10:0][63:0] bus;
  logic              first_check;
  logic              second_check;
  logic              bus_load;
  logic              bus_clk;
  logic              bus_sequence_clk;

  assign first_check  = back_first_found
                      & (bus[SALT1][15:0] == back_ssrc[31:16])
                      & (bus[SEQ0][15:0] == back_ssrc[15:0]);
  assign second_check = back_second_found
                      & (ctx_rdata[SALT1][15:0] == back_ssrc[31:16])
                      & (ctx_rdata[SEQ0][15:0] == back_ssrc[15:0]);

  // The reload enable takes first_check from the bus and back registers, never from SRAM data.
  assign bus_load = stage[6] | (stage[7] & !first_check);

  clock_gate u_bus_gate (
    .clk     (clk),
    .en      (bus_load),
    .test_en (test_en),
    .gclk    (bus_clk)
  );

  clock_gate u_bus_sequence_gate (
    .clk     (clk),
    .en      (stage[6]),
    .test_en (test_en),
    .gclk    (bus_sequence_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n)
      bus[HASH0+4:KEY0] <= '0;
    else
      bus[HASH0+4:KEY0] <= ctx_rdata[HASH0+4:KEY0];
  end

  always_ff @(posedge bus_sequence_clk or negedge rst_n) begin
    if (!rst_n)
      bus[SEQ1:SEQ0] <= '0;
    else
      bus[SEQ1:SEQ0] <= ctx_rdata[SEQ1:SEQ0];
  end

  // CYCLE 7: SEQUENCE WORDS TO SEQ_UNIT
  assign base_load = stage[7];
  assign base_ctx  = first_check ? back_first_ctx : back_second_ctx;
  assign base_seq0 = first_check ? bus[SEQ0] : ctx_rdata[SEQ0];
  assign base_seq1 = first_check ? bus[SEQ1] : ctx_rdata[SEQ1];

  // CYCLE 7: SELECTION, GATED (power table u_ctx_lookup)
  logic estimate_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      est_valid <= 1'b0;
    else
      est_valid <= stage[7];
  end

  clock_gate u_estimate_gate (
    .clk     (clk),
    .en      (stage[7]),
    .test_en (test_en),
    .gclk    (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_slot  <= 1'b0;
      est_hit   <= 1'b0;
      est_ctx   <= '0;
      est_dir   <= 1'b0;
      est_seq   <= '0;
      est_ssrc  <= '0;
      est_stale <= 1'b0;
    end else begin
      est_slot  <= back_slot;
      est_hit   <= first_check | second_check;
      est_ctx   <= base_ctx;
      est_dir   <= back_dir;
      est_seq   <= back_seq;
      est_ssrc  <= back_ssrc;
      est_stale <= first_check
                 ? first_stale | (ring_notice & (mem_row == back_first_ctx))
                 : second_stale | (ring_notice & (mem_row == back_second_ctx));
    end
  end

  assign est_salt = {bus[SALT0], bus[SALT1][63:16]};

  // CYCLE 8: RESULT REGISTERS, GATED (power table u_ctx_lookup)
  // lk_max_cycles is read by the register ring through ctx_loader and still changes only here.
  logic result_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lk_done <= 1'b0;
    else
      lk_done <= stage[8];
  end

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (stage[8]),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_slot_out   <= 1'b0;
      lk_hit        <= 1'b0;
      lk_ctx        <= '0;
      lk_key_out    <= '0;
      lk_salt       <= '0;
      lk_inner      <= '0;
      lk_outer      <= '0;
      lk_max_cycles <= '0;
    end else begin
      lk_slot_out   <= est_slot;
      lk_hit        <= est_hit;
      lk_ctx        <= est_ctx;
      lk_key_out    <= {bus[KEY0], bus[KEY1]};
      lk_salt       <= est_salt;
      lk_inner      <= {bus[HASH0], bus[HASH0+1], bus[HASH0+2][63:32]};
      lk_outer      <= {bus[HASH0+2][31:0], bus[HASH0+3], bus[HASH0+4]};
      // The pipeline never stalls, so every lookup takes exactly 9 cycles.
      lk_max_cycles <= 4'd9;
    end
  end

  // RING REQUEST STATE
  typedef enum logic [1:0] {RING_IDLE, RING_WAIT, RING_BUSY, RING_DONE} ring_state_t;
  ring_state_t ring_state;
  logic        ring_to_tag;
  logic        ring_tag_go;
  logic        ring_ctx_go;
  logic        ring_cancel;
  logic        ring_ctx_issued;      // ring access registered for the context SRAMs this cycle
  logic [1:0]  ring_ctx_read_pipe;
  logic [1:0]  ring_tag_read_pipe;

  assign ring_to_tag = (mem_sel == TAG_SELECT);

  // TAG CLEAR
  logic [8:0] clear_row;
  logic       clear_go;

  // TAG SRAM PORT
  // The lookup owns cycles 0 and 1, decided in the cycle itself because lk_start is combinational.
  logic tag_free;

  assign tag_free    = !lk_start && !stage[1];
  assign clear_go    = tag_free && tag_clear_busy;
  assign ring_tag_go = tag_free && !tag_clear_busy && (ring_state == RING_WAIT) && mem_req && ring_to_tag;

  always_comb begin
    tag_en    = lk_start | stage[1] | clear_go | ring_tag_go;
    tag_we    = clear_go | (ring_tag_go & mem_we);
    tag_wdata = clear_go ? 64'd0 : mem_wdata;
    if (lk_start)
      tag_addr = row_a;
    else if (stage[1])
      tag_addr = row_b;
    else if (tag_clear_busy)
      tag_addr = clear_row;
    else
      tag_addr = mem_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_clear_busy <= 1'b0;
      clear_row      <= '0;
    end else if (tag_clear_start) begin
      tag_clear_busy <= 1'b1;
      clear_row      <= '0;
    end else if (clear_go) begin
      clear_row <= clear_row + 9'd1;
      if (clear_row == 9'd511)
        tag_clear_busy <= 1'b0;
    end
  end

  // CONTEXT SRAM PORT
  // Decided one cycle ahead and registered, so the long buses to both die edges start at flops.
  // The lookup owns cycles 4 and 5, commits come next, ring accesses last.
  logic              lookup_next;
  logic [8:0]        ctx_addr_d;
  logic [10:0]       ctx_en_d;
  logic [10:0]       ctx_we_d;
  logic [63:0]       ctx_wdata_d;
  logic [10:0]       ctx_en_q;
  logic [10:0]       ctx_we_q;
  logic [10:0]       commit_onehot;
  logic [10:0]       ring_onehot;

  assign lookup_next   = stage[3] | stage[4];
  assign commit_grant  = !lookup_next && commit_req;
  assign ring_ctx_go   = !lookup_next && !commit_req && !ring_ctx_issued
                       && (ring_state == RING_WAIT) && mem_req && !ring_to_tag;
  assign commit_onehot = commit_sel ? 11'b100_0000_0000 : 11'b010_0000_0000;
  assign ring_onehot   = 11'd1 << mem_sel;

  always_comb begin
    ctx_addr_d  = mem_row;
    ctx_en_d    = '0;
    ctx_we_d    = '0;
    ctx_wdata_d = mem_wdata;
    if (stage[3]) begin
      ctx_addr_d = first_ctx;
      ctx_en_d   = {11{first_found}};
    end else if (stage[4]) begin
      ctx_addr_d = back_second_ctx;
      ctx_en_d   = {11{back_second_found}};
    end else if (commit_req) begin
      ctx_addr_d  = commit_row;
      ctx_en_d    = commit_onehot;
      ctx_we_d    = commit_onehot;
      ctx_wdata_d = commit_wdata;
    end else if (ring_ctx_go) begin
      ctx_en_d = ring_onehot;
      ctx_we_d = mem_we ? ring_onehot : 11'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_addr        <= '0;
      ctx_en_q        <= '0;
      ctx_we_q        <= '0;
      ctx_wdata       <= '0;
      ring_ctx_issued <= 1'b0;
    end else begin
      ctx_addr        <= ctx_addr_d;
      ctx_en_q        <= ctx_en_d;
      ctx_we_q        <= ctx_we_d;
      ctx_wdata       <= ctx_wdata_d;
      ring_ctx_issued <= ring_ctx_go;
    end
  end

  // A commit that was queued at the edge that registered a ring access still goes first:
  // the ring access is dropped here and tried again, so a packet that passed before the
  // ring write can never overwrite the reloaded context afterwards.
  assign ring_cancel = ring_ctx_issued & commit_req;
  assign ctx_en      = ctx_en_q & ~{11{ring_cancel}};
  assign ctx_we      = ctx_we_q & ~{11{ring_cancel}};

  // RING ACCESS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_state         <= RING_IDLE;
      ring_ctx_read_pipe <= '0;
      ring_tag_read_pipe <= '0;
      mem_ack            <= 1'b0;
    end else begin
      ring_ctx_read_pipe <= {ring_ctx_read_pipe[0], ring_ctx_issued & !ring_cancel & !mem_we};
      ring_tag_read_pipe <= {ring_tag_read_pipe[0], ring_tag_go & !mem_we};
      mem_ack            <= 1'b0;

      case (ring_state)
        RING_IDLE:
          if (mem_req)
            ring_state <= RING_WAIT;
        RING_WAIT:
          if (ring_tag_go) begin
            ring_state <= mem_we ? RING_DONE : RING_BUSY;
            mem_ack    <= mem_we;
          end else if (ring_ctx_issued && !ring_cancel) begin
            ring_state <= mem_we ? RING_DONE : RING_BUSY;
            mem_ack    <= mem_we;
          end else if (!mem_req && !ring_ctx_issued) begin
            ring_state <= RING_IDLE;
          end
        RING_BUSY:
          if (ring_ctx_read_pipe[1] || ring_tag_read_pipe[1]) begin
            ring_state <= RING_DONE;
            mem_ack    <= 1'b1;
          end
        RING_DONE:
          if (!mem_req)
            ring_state <= RING_IDLE;
        default:
          ring_state <= RING_IDLE;
      endcase
    end
  end

  // RING READ DATA, GATED (power table u_ctx_lookup)
  logic ring_data_load;
  logic ring_data_clk;

  assign ring_data_load = (ring_state == RING_BUSY) && (ring_ctx_read_pipe[1] || ring_tag_read_pipe[1]);

  clock_gate u_ring_data_gate (
    .clk     (clk),
    .en      (ring_data_load),
    .test_en (test_en),
    .gclk    (ring_data_clk)
  );

  always_ff @(posedge ring_data_clk or negedge rst_n) begin
    if (!rst_n)
      mem_rdata <= '0;
    else
      mem_rdata <= ring_tag_read_pipe[1] ? tag_rdata : ctx_rdata[mem_sel];
  end

endmodule
