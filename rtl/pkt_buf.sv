// Access control of the two packet buffers: receive packing and per-buffer arbitration.
module pkt_buf (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst_n,

  // RECEIVE WORDS (16-bit, packed here)
  input  logic        rx_valid,
  input  logic        rx_buf,
  input  logic        rx_first,             // first data word of a packet
  input  logic        rx_last,              // final data word of a packet
  input  logic [15:0] rx_word,

  // CRYPTO PASS (read and write back)
  input  logic        cr_req,
  input  logic        cr_we,
  input  logic        cr_buf,
  input  logic [8:0]  cr_addr,
  input  logic [31:0] cr_wdata,
  output logic        cr_gnt,
  output logic        cr_rvalid,
  output logic [31:0] cr_rdata,

  // TRANSMIT (read)
  input  logic        tx_req,
  input  logic        tx_buf,
  input  logic [8:0]  tx_addr,
  output logic        tx_gnt,
  output logic        tx_rvalid,
  output logic [31:0] tx_rdata,

  // BUFFER 0
  output logic        buf0_en,
  output logic        buf0_we,
  output logic [8:0]  buf0_addr,
  output logic [31:0] buf0_wdata,
  input  logic [31:0] buf0_rdata,

  // BUFFER 1
  output logic        buf1_en,
  output logic        buf1_we,
  output logic [8:0]  buf1_addr,
  output logic [31:0] buf1_wdata,
  input  logic [31:0] buf1_rdata
);

  // RECEIVE PACKING

  logic [15:0] rx_high;
  logic        rx_half;                    // high half held
  logic [8:0]  rx_addr;
  logic        rx_pending;
  logic        rx_pending_buf;
  logic [8:0]  rx_pending_addr;
  logic [31:0] rx_pending_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_high <= '0;
      rx_half <= 1'b0;
      rx_addr <= '0;
      rx_pending <= 1'b0;
      rx_pending_buf <= 1'b0;
      rx_pending_addr <= '0;
      rx_pending_data <= '0;
    end else begin
      rx_pending <= 1'b0;
      if (rx_valid) begin
        if (rx_first || !rx_half) begin
          rx_high <= rx_word;
          rx_half <= !rx_last;
          if (rx_last) begin
            rx_pending <= 1'b1;
            rx_pending_data <= {rx_word, 16'h0000};
          end
        end else begin
          rx_half <= 1'b0;
          rx_pending <= 1'b1;
          rx_pending_data <= {rx_high, rx_word};
        end
        if (rx_first) begin
          rx_pending_addr <= '0;
          rx_addr <= 9'd1;
        end else if (!rx_half) begin
          rx_pending_addr <= rx_addr;
          rx_addr <= rx_addr + 9'd1;
        end
        rx_pending_buf <= rx_buf;
      end
    end
  end

  // ARBITRATION
  // Receive writes come at most every other cycle and always win, so they need no handshake.
  // The crypto pass wins over transmit, which takes the cycles left.

  logic rx_to_0;
  logic rx_to_1;
  logic cr_to_0;
  logic cr_to_1;
  logic tx_to_0;
  logic tx_to_1;
  logic cr_gnt_0;
  logic cr_gnt_1;
  logic tx_gnt_0;
  logic tx_gnt_1;

  assign rx_to_0 = rx_pending && !rx_pending_buf;
  assign rx_to_1 = rx_pending && rx_pending_buf;
  assign cr_to_0 = cr_req && !cr_buf;
  assign cr_to_1 = cr_req && cr_buf;
  assign tx_to_0 = tx_req && !tx_buf;
  assign tx_to_1 = tx_req && tx_buf;
  assign cr_gnt_0 = cr_to_0 && !rx_to_0;
  assign cr_gnt_1 = cr_to_1 && !rx_to_1;
  assign tx_gnt_0 = tx_to_0 && !rx_to_0 && !cr_to_0;
  assign tx_gnt_1 = tx_to_1 && !rx_to_1 && !cr_to_1;
  assign cr_gnt = cr_gnt_0 || cr_gnt_1;
  assign tx_gnt = tx_gnt_0 || tx_gnt_1;

  // MACRO INPUT REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf0_en <= 1'b0;
      buf0_we <= 1'b0;
      buf0_addr <= '0;
      buf0_wdata <= '0;
    end else begin
      buf0_en <= rx_to_0 || cr_gnt_0 || tx_gnt_0;
      if (rx_to_0) begin
        buf0_we <= 1'b1;
        buf0_addr <= rx_pending_addr;
        buf0_wdata <= rx_pending_data;
      end else if (cr_gnt_0) begin
        buf0_we <= cr_we;
        buf0_addr <= cr_addr;
        buf0_wdata <= cr_wdata;
      end else if (tx_gnt_0) begin
        buf0_we <= 1'b0;
        buf0_addr <= tx_addr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf1_en <= 1'b0;
      buf1_we <= 1'b0;
      buf1_addr <= '0;
      buf1_wdata <= '0;
    end else begin
      buf1_en <= rx_to_1 || cr_gnt_1 || tx_gnt_1;
      if (rx_to_1) begin
        buf1_we <= 1'b1;
        buf1_addr <= rx_pending_addr;
        buf1_wdata <= rx_pending_data;
      end else if (cr_gnt_1) begin
        buf1_we <= cr_we;
        buf1_addr <= cr_addr;
        buf1_wdata <= cr_wdata;
      end else if (tx_gnt_1) begin
        buf1_we <= 1'b0;
        buf1_addr <= tx_addr;
      end
    end
  end

  // READ RETURN
  // Read data is in the wrapper's register three cycles after the grant.

  logic [2:0] cr_read;
  logic [2:0] cr_read_buf;
  logic [2:0] tx_read;
  logic [2:0] tx_read_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_read <= '0;
      cr_read_buf <= '0;
      tx_read <= '0;
      tx_read_buf <= '0;
    end else begin
      cr_read <= {cr_read[1:0], cr_gnt && !cr_we};
      cr_read_buf <= {cr_read_buf[1:0], cr_buf};
      tx_read <= {tx_read[1:0], tx_gnt};
      tx_read_buf <= {tx_read_buf[1:0], tx_buf};
    end
  end

  assign cr_rvalid = cr_read[2];
  assign cr_rdata = cr_read_buf[2] ? buf1_rdata : buf0_rdata;
  assign tx_rvalid = tx_read[2];
  assign tx_rdata = tx_read_buf[2] ? buf1_rdata : buf0_rdata;

endmodule
