// March C- memory BIST of all fourteen SRAMs and the memory BIST mode sequence.
module mbist (
  input  logic        clk,
  input  logic        rst_n,

  // MODE
  input  logic        mbist_req,        // mbist_mode, synchronized
  input  logic        pkt_drained,      // from pkt_ctrl
  output logic        rx_enable,        // to pkt_ctrl

  // STATUS AND CONTROL (ctx_loader)
  input  logic        bist_start,
  output logic        mbist_active,
  output logic        drained,          // in memory BIST mode, drained and idle
  output logic        bist_running,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [13:0] bist_fail_mask,

  // TAG CLEAR (ctx_lookup)
  output logic        tag_clear_start,
  input  logic        tag_clear_busy,

  // SRAM BIST PORTS (shared by every wrapper)
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_pattern,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [13:0] bist_mismatch
);

  typedef enum logic [3:0] {
    FUNC,
    DRAIN,
    READY,
    RAMP_ON,
    RUN,
    FLUSH,
    RAMP_OFF,
    CLEAR_START,
    CLEAR_WAIT
  } state_t;

  // Element order of March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic [2:0] timer;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;

  // MARCH DECODE
  logic element_reads;
  logic element_writes;
  logic two_ops;
  logic descending;
  logic read_value;
  logic write_value;
  logic op_read;
  logic op_write;
  logic last_address;

  assign element_reads  = (element != 3'd0);
  assign element_writes = (element != LAST_ELEMENT);
  assign two_ops        = element_reads && element_writes;
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign read_value     = (element == 3'd2) || (element == 3'd4);
  assign write_value    = (element == 3'd1) || (element == 3'd3);
  assign op_read        = element_reads && !second_op;
  assign op_write       = element_writes && (second_op || !element_reads);
  assign last_address   = descending ? (address == 9'd0) : (address == 9'd511);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= FUNC;
      timer           <= '0;
      element         <= '0;
      address         <= '0;
      second_op       <= 1'b0;
      rx_enable       <= 1'b0;
      mbist_active    <= 1'b0;
      drained         <= 1'b0;
      bist_running    <= 1'b0;
      bist_done       <= 1'b0;
      bist_fail       <= 1'b0;
      bist_fail_mask  <= '0;
      bist_en         <= 1'b0;
      bist_clear      <= 1'b0;
      tag_clear_start <= 1'b0;
    end else begin
      bist_clear      <= 1'b0;
      tag_clear_start <= 1'b0;
      if (timer != 3'd0) begin
        timer <= timer - 3'd1;
      end
      case (state)
        FUNC: begin
          rx_enable <= !mbist_req;
          if (mbist_req) begin
            state        <= DRAIN;
            mbist_active <= 1'b1;
            timer        <= 3'd7;
          end
        end

        // pkt_drained is trusted only after rx_enable has been low long enough to reach pkt_ctrl.
        DRAIN: begin
          if (!mbist_req) begin
            state <= CLEAR_START;
          end else if (timer == 3'd0 && pkt_drained) begin
            state   <= READY;
            drained <= 1'b1;
          end
        end

        READY: begin
          if (!mbist_req) begin
            state   <= CLEAR_START;
            drained <= 1'b0;
          end else if (bist_start) begin
            state        <= RAMP_ON;
            drained      <= 1'b0;
            bist_running <= 1'b1;
            bist_done    <= 1'b0;
            bist_fail    <= 1'b0;
            bist_clear   <= 1'b1;
            bist_en      <= 1'b1;
            timer        <= 3'd3;
          end
        end

        // No access on the edges before, at and after the macros see A_BIST_EN change.
        RAMP_ON: begin
          element   <= '0;
          address   <= '0;
          second_op <= 1'b0;
          if (timer == 3'd0) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element == LAST_ELEMENT) begin
              state <= FLUSH;
              timer <= 3'd6;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end
          end
        end

        // The last compare reaches the wrappers' flags three edges after its read is issued.
        FLUSH: begin
          if (timer == 3'd0) begin
            state          <= RAMP_OFF;
            bist_fail_mask <= bist_mismatch;
            bist_fail      <= |bist_mismatch;
            bist_en        <= 1'b0;
            timer          <= 3'd3;
          end
        end

        RAMP_OFF: begin
          if (timer == 3'd0) begin
            state        <= READY;
            bist_running <= 1'b0;
            bist_done    <= 1'b1;
            drained      <= 1'b1;
          end
        end

        CLEAR_START: begin
          state           <= CLEAR_WAIT;
          tag_clear_start <= 1'b1;
          timer           <= 3'd2;
        end

        // tag_clear_busy rises the cycle after tag_clear_start.
        CLEAR_WAIT: begin
          if (timer == 3'd0 && !tag_clear_busy) begin
            state        <= FUNC;
            mbist_active <= 1'b0;
          end
        end

        default: begin
          state <= FUNC;
        end
      endcase
    end
  end

  // BIST PORT REGISTERS
  // Every shared BIST net starts at a flop here because it runs to all fourteen macros.
  // The compare strobe and expected bit leave one cycle ahead of the compare, and each wrapper registers them beside its macro.
  logic run_access;
  logic read_expect;

  assign run_access = (state == RUN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_addr    <= '0;
      bist_pattern <= 1'b0;
      read_expect  <= 1'b0;
      bist_check   <= 1'b0;
      bist_expect  <= 1'b0;
    end else begin
      bist_men     <= run_access;
      bist_wen     <= run_access && op_write;
      bist_ren     <= run_access && op_read;
      bist_addr    <= address;
      bist_pattern <= write_value;
      read_expect  <= read_value;
      bist_check   <= bist_ren;
      bist_expect  <= read_expect;
    end
  end

endmodule
