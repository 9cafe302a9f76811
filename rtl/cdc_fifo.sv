// Asynchronous FIFO with Gray-coded pointers and a reset handshake between its two clocks.
module cdc_fifo #(
  parameter int WIDTH     = 18,
  parameter int ADDR_BITS = 5
) (
  // WRITE SIDE
  input  logic                 wr_clk,
  input  logic                 wr_test_en,
  input  logic                 wr_rst_n,
  input  logic                 wr_en,
  input  logic [WIDTH-1:0]     wr_data,
  output logic                 wr_full,
  output logic [ADDR_BITS:0]   wr_free,
  output logic                 wr_peer_alive,

  // READ SIDE
  input  logic                 rd_clk,
  input  logic                 rd_test_en,
  input  logic                 rd_rst_n,
  input  logic                 rd_en,
  output logic [WIDTH-1:0]     rd_data,
  output logic                 rd_empty,
  output logic                 rd_peer_alive
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    from_gray = result;
  endfunction

  logic [WIDTH-1:0]   memory [DEPTH];
  logic               wr_alive;
  logic               rd_alive;
  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_synced;           // read pointer in the write clock
  logic [ADDR_BITS:0] wr_gray_synced;           // write pointer in the read clock
  logic [ADDR_BITS:0] rd_gray_seen;             // one stage behind the synchronizer
  logic [ADDR_BITS:0] wr_gray_seen;

  // SYNCHRONIZERS

  sync_cell #(.STAGES(2)) u_rd_alive_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_alive),
    .q     (wr_peer_alive)
  );

  sync_cell #(.STAGES(2)) u_wr_alive_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_alive),
    .q     (rd_peer_alive)
  );

  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_pointer_sync
    sync_cell #(.STAGES(2)) u_rd_pointer_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_synced[i])
    );

    sync_cell #(.STAGES(2)) u_wr_pointer_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_synced[i])
    );
  end

  // POINTER QUALIFICATION
  // A pointer is used one cycle after its synchronizer, so a reset of the far side is always seen
  // through the alive flag no later than the jump of its pointer to zero.

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_seen <= '0;
    end else begin
      rd_gray_seen <= rd_gray_synced;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_seen <= '0;
    end else begin
      wr_gray_seen <= wr_gray_synced;
    end
  end

  // WRITE SIDE

  logic               wr_linked;
  logic [ADDR_BITS:0] wr_used;
  logic               wr_push;
  logic [ADDR_BITS:0] wr_binary_next;

  assign wr_linked = wr_alive && wr_peer_alive;
  assign wr_used = wr_binary - from_gray(rd_gray_seen);
  assign wr_full = !wr_linked || (wr_gray == {~rd_gray_seen[ADDR_BITS:ADDR_BITS-1], rd_gray_seen[ADDR_BITS-2:0]});
  assign wr_free = wr_linked ? ((ADDR_BITS+1)'(DEPTH) - wr_used) : '0;
  assign wr_push = wr_en && !wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_alive <= 1'b0;
    end else begin
      wr_alive <= 1'b1;
    end
  end

  // The pointer returns to zero while the read side is away, so both sides restart together.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (!wr_linked) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= to_gray(wr_binary_next);
    end
  end

  // STORAGE, GATED (power table u_rx_fifo, u_tx_fifo)
  // The entries have no reset. A reset of the write side must not change an entry that the read
  // side may still take before it sees the reset, and no output takes an entry before it is written.
  // Each entry's gate opens only for a push to that entry, so the entry is written at the same edge
  // as the pointer step that later lets the read side take it.
  // Each entry is a register of its own generate block, so that the entries, each on its own
  // gated clock, are registers and not one memory with a write port for every clock.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    assign entry_load = wr_push && (wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(i));

    clock_gate u_entry_gate (
      .clk     (wr_clk),
      .en      (entry_load),
      .test_en (wr_test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= wr_data;
    end

    assign memory[i] = entry;
  end

  // READ SIDE

  logic               rd_linked;
  logic [ADDR_BITS:0] rd_binary_next;

  assign rd_linked = rd_alive && rd_peer_alive;
  assign rd_empty = !rd_linked || (rd_gray == wr_gray_seen);
  assign rd_data = memory[rd_binary[ADDR_BITS-1:0]];
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_alive <= 1'b0;
    end else begin
      rd_alive <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (!rd_linked) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_binary <= rd_binary_next;
      rd_gray <= to_gray(rd_binary_next);
    end
  end

endmodule
