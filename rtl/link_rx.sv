// Receive link input registers and write side of the receive FIFO.
module link_rx (
  input  logic        clk,
  input  logic        rst_n,

  // PADS
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_last,
  output logic        rx_ready,

  // RECEIVE FIFO
  output logic        fifo_wr_en,
  output logic [17:0] fifo_wr_data,       // {abort, last, data}
  input  logic [5:0]  fifo_wr_free,
  input  logic        fifo_peer_alive
);

  localparam logic [5:0] READY_FREE = 6'd12;   // eight words of skid and the pointer synchronization

  logic [15:0] in_data;
  logic        in_valid;
  logic        in_last;
  logic        in_abort;                   // abort marker in the cycle before
  logic        abort_held;                 // abort waiting for the next word or for rx_ready

  // INPUT REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_abort <= 1'b0;
    end else begin
      in_data <= rx_data;
      in_valid <= rx_valid;
      in_last <= rx_last;
      in_abort <= !in_valid && in_last;
    end
  end

  // FIFO WRITE
  // Every word is written because ready leaves room for the skid. Last without valid is an abort,
  // which is not flow controlled, so a marker held for several cycles gives one abort. While ready
  // is low an abort takes no entry of its own: it is held and written with the next word, so that
  // any number of aborts fit beside the skid.

  logic abort_due;

  assign abort_due = (!in_valid && in_last && !in_abort) || abort_held;
  assign fifo_wr_en = in_valid || (abort_due && rx_ready);
  assign fifo_wr_data = in_valid ? {abort_due, in_last, in_data[15:1], in_data[0] || (abort_due && in_last)}
                                 : {1'b1, 1'b1, 16'h0000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_held <= 1'b0;
    end else begin
      abort_held <= abort_due && !fifo_wr_en;
    end
  end

  // READY

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= fifo_peer_alive && (fifo_wr_free >= READY_FREE);
    end
  end

endmodule
