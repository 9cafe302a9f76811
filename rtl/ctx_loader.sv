// Core side of the register ring: registers, statistics and memory access.
module ctx_loader (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst_n,            // handshake reset, ring and core
  input  logic        counter_rst_n,    // core reset, statistics and request fields

  // RING REQUEST (from ring_if, fields stable while rq_req is high)
  input  logic        rq_req,
  input  logic [1:0]  rq_op,            // 00 reg read, 01 reg write, 10 mem read, 11 mem write
  input  logic [15:0] rq_addr,
  input  logic [63:0] rq_wdata,
  output logic        rq_ack,
  output logic [1:0]  rq_status,        // 00 ok, 01 error; stable with rq_data while rq_ack is high
  output logic [63:0] rq_rdata,         // read data, or the write data for writes

  // MEMORY ACCESS (to ctx_lookup)
  output logic        mem_req,
  output logic        mem_we,
  output logic [3:0]  mem_sel,
  output logic [8:0]  mem_row,
  output logic [63:0] mem_wdata,
  input  logic        mem_ack,
  input  logic [63:0] mem_rdata,
  output logic        ring_ctx_write,   // pulse the cycle after a ring write to a context SRAM row
  output logic        ring_seq_write,   // with ring_ctx_write, for select 9 or 10
  output logic [8:0]  ring_ctx_row,

  // STATISTICS EVENTS
  input  logic        ev_protected,
  input  logic        ev_unprotected,
  input  logic        ev_drop_frame,
  input  logic        ev_drop_header,
  input  logic        ev_drop_miss,
  input  logic        ev_drop_replay,
  input  logic        ev_drop_old,
  input  logic        ev_drop_auth,
  input  logic        ev_drop_stale,
  input  logic        ev_drop_abort,
  input  logic [3:0]  lk_max_cycles,

  // MEMORY BIST
  output logic        bist_start,
  input  logic        mbist_active,
  input  logic        drained,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [13:0] bist_fail_mask,
  input  logic        tag_clear_busy
);

  localparam logic [1:0]  OP_REG_READ   = 2'b00;
  localparam logic [1:0]  OP_REG_WRITE  = 2'b01;
  localparam logic [1:0]  STATUS_OK     = 2'b00;
  localparam logic [1:0]  STATUS_ERROR  = 2'b01;
  localparam logic [63:0] ID_VALUE      = 64'h5445_5645_4C53_0001;
  localparam int          COUNTERS      = 10;

  // REQUEST SYNCHRONIZER
  logic request_seen;

  sync_cell #(.STAGES(2)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rq_req),
    .q     (request_seen)
  );

  // REQUEST CAPTURE, GATED (power table u_ctx_loader)
  // The ring fields are taken once, when the synchronized request is first seen. Only the core reset
  // clears them: a ring reset can come after ctx_lookup has issued the access, which then still lands
  // and must be reported as a ring write with its own select and row.
  typedef enum logic [1:0] {IDLE, DECODE, MEMORY, RESPOND} state_t;
  state_t      state;
  logic [1:0]  op;
  logic [15:0] address;
  logic [63:0] write_data;
  logic        capture_clk;

  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (state == IDLE && request_seen),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge counter_rst_n) begin
    if (!counter_rst_n) begin
      op         <= '0;
      address    <= '0;
      write_data <= '0;
    end else begin
      op         <= rq_op;
      address    <= rq_addr;
      write_data <= rq_wdata;
    end
  end

  // STATISTICS COUNTERS, GATED (power table u_ctx_loader)
  // One gate per counter, open for a clear or a count below saturation.
  logic [COUNTERS-1:0] events;
  logic [31:0]         counter [COUNTERS];
  logic                counter_clear;
  logic [COUNTERS-1:0] counter_load;
  logic [COUNTERS-1:0] counter_clk;

  assign events = {ev_drop_abort, ev_drop_stale, ev_drop_auth, ev_drop_old, ev_drop_replay,
                   ev_drop_miss, ev_drop_header, ev_drop_frame, ev_unprotected, ev_protected};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_load[i] = counter_clear || (events[i] && !(&counter[i]));

    clock_gate u_counter_gate (
      .clk     (clk),
      .en      (counter_load[i]),
      .test_en (test_en),
      .gclk    (counter_clk[i])
    );

    always_ff @(posedge counter_clk[i] or negedge counter_rst_n) begin
      if (!counter_rst_n)
        counter[i] <= '0;
      else if (counter_clear)
        counter[i] <= '0;
      else
        counter[i] <= counter[i] + 32'd1;
    end
  end

  // REGISTER DECODE
  logic        register_space;
  logic [7:0]  register;
  logic        read_known;
  logic [63:0] read_value;
  logic        bist_allowed;

  assign register_space = (address[15:8] == 8'd0);
  assign register       = address[7:0];
  assign bist_allowed   = mbist_active && drained && !bist_running && !tag_clear_busy;

  always_comb begin
    read_known = register_space;
    read_value = '0;
    case (register)
      8'h00:
        read_value = ID_VALUE;
      8'h01:
        read_value = {34'd0, bist_fail_mask, 10'd0, tag_clear_busy, bist_fail, bist_done,
                      bist_running, drained, mbist_active};
      8'h12:
        read_value = {60'd0, lk_max_cycles};
      default: begin
        read_known = 1'b0;
        for (int i = 0; i < COUNTERS; i++) begin
          if (register == 8'h08 + 8'(i)) begin
            read_known = register_space;
            read_value = {32'd0, counter[i]};
          end
        end
      end
    endcase
  end

  // MEMORY DECODE
  // Only select 0..11 exist, and row bits 11:9 must be zero.
  logic memory_known;
  logic memory_blocked;

  assign memory_known   = (address[15:12] <= 4'd11) && (address[11:9] == 3'd0);
  assign memory_blocked = mbist_active || bist_running || tag_clear_busy;

  assign mem_we    = op[0];
  assign mem_sel   = address[15:12];
  assign mem_row   = address[8:0];
  assign mem_wdata = write_data;

  assign ring_ctx_write = mem_ack && mem_we && (mem_sel <= 4'd10);
  assign ring_seq_write = ring_ctx_write && (mem_sel >= 4'd9);
  assign ring_ctx_row   = mem_row;

  // REQUEST DECODE
  logic bist_accepted;
  logic control_accepted;
  logic memory_accepted;

  assign bist_accepted    = (op == OP_REG_WRITE) && register_space && (register == 8'h02) && bist_allowed;
  assign control_accepted = (op == OP_REG_WRITE) && register_space && (register == 8'h03);
  assign memory_accepted  = op[1] && memory_known && !memory_blocked;

  // REQUEST SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      rq_ack        <= 1'b0;
      mem_req       <= 1'b0;
      bist_start    <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      bist_start    <= 1'b0;
      counter_clear <= 1'b0;
      case (state)
        IDLE:
          if (request_seen)
            state <= DECODE;

        DECODE: begin
          state  <= RESPOND;
          rq_ack <= 1'b1;
          if (bist_accepted)
            bist_start <= 1'b1;
          if (control_accepted)
            counter_clear <= write_data[0];
          if (memory_accepted) begin
            mem_req <= 1'b1;
            state   <= MEMORY;
            rq_ack  <= 1'b0;
          end
        end

        MEMORY:
          if (mem_ack) begin
            mem_req <= 1'b0;
            rq_ack  <= 1'b1;
            state   <= RESPOND;
          end

        RESPOND:
          if (!request_seen) begin
            rq_ack <= 1'b0;
            state  <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

  // RESPONSE WORD, GATED (power table u_ctx_loader)
  // rq_status and rq_rdata cross to the ring clock, qualified by rq_ack. They load only in DECODE
  // and at mem_ack, before rq_ack rises, so they stay stable while the ring side samples them.
  logic response_clk;

  clock_gate u_response_gate (
    .clk     (clk),
    .en      (state == DECODE || (state == MEMORY && mem_ack)),
    .test_en (test_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_status <= STATUS_OK;
      rq_rdata  <= '0;
    end else if (state == DECODE) begin
      rq_status <= STATUS_ERROR;
      rq_rdata  <= write_data;
      if (op == OP_REG_READ) begin
        rq_rdata <= read_known ? read_value : 64'd0;
        if (read_known)
          rq_status <= STATUS_OK;
      end
      if (bist_accepted || control_accepted)
        rq_status <= STATUS_OK;
    end else begin
      rq_status <= STATUS_OK;
      rq_rdata  <= mem_we ? write_data : mem_rdata;
    end
  end

endmodule
