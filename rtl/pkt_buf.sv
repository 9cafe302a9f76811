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
  logic        rx_start;                   // word opens a new buffer word
  logic        rx_fill;                    // buffer word complete

  assign rx_start = rx_first || !rx_half;
  assign rx_fill = rx_valid && (rx_last || !rx_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_half <= 1'b0;
      rx_pending <= 1'b0;
      rx_pending_buf <= 1'b0;
    end else begin
      rx_pending <= rx_fill;
      if (rx_valid) begin
        rx_half <= rx_start && !rx_last;
        rx_pending_buf <= rx_buf;
      end
    end
  end

  // RECEIVE HIGH HALF AND ADDRESS, GATED (power table u_pkt_buf)
  logic rx_start_load;
  logic rx_start_clk;

  assign rx_start_load = rx_valid && rx_start;

  clock_gate u_rx_start_gate (
    .clk     (clk),
    .en      (rx_start_load),
    .test_en (test_en),
    .gclk    (rx_start_clk)
  );

  always_ff @(posedge rx_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_high <= '0;
      rx_addr <= '0;
      rx_pending_addr <= '0;
    end else begin
      rx_high <= rx_word;
      rx_addr <= rx_first ? 9'd1 : rx_addr + 9'd1;
      rx_pending_addr <= rx_first ? 9'd0 : rx_addr;
    end
  end

  // RECEIVE DATA, GATED (power table u_pkt_buf)
  logic rx_fill_clk;

  clock_gate u_rx_fill_gate (
    .clk     (clk),
    .en      (rx_fill),
    .test_en (test_en),
    .gclk    (rx_fill_clk)
  );

  always_ff @(posedge rx_fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_pending_data <= '0;
    end else begin
      rx_pending_data <= rx_start ? {rx_word, 16'h0000} : {rx_high, rx_word};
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
    end else begin
      buf0_en <= rx_to_0 || cr_gnt_0 || tx_gnt_0;
      if (rx_to_0) begin
        buf0_we <= 1'b1;
        buf0_addr <= rx_pending_addr;
      end else if (cr_gnt_0) begin
        buf0_we <= cr_we;
        buf0_addr <= cr_addr;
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
    end else begin
      buf1_en <= rx_to_1 || cr_gnt_1 || tx_gnt_1;
      if (rx_to_1) begin
        buf1_we <= 1'b1;
        buf1_addr <= rx_pending_addr;
      end else if (cr_gnt_1) begin
        buf1_we <= cr_we;
        buf1_addr <= cr_addr;
      end else if (tx_gnt_1) begin
        buf1_we <= 1'b0;
        buf1_addr <= tx_addr;
      end
    end
  end

  // WRITE DATA, GATED (power table u_pkt_buf)
  // A transmit read leaves the write data as it was, so only receive and crypto grants open these gates.
  logic buf0_data_load;
  logic buf1_data_load;
  logic buf0_data_clk;
  logic buf1_data_clk;

  assign buf0_data_load = rx_to_0 || cr_to_0;
  assign buf1_data_load = rx_to_1 || cr_to_1;

  clock_gate u_buf0_data_gate (
    .clk     (clk),
    .en      (buf0_data_load),
    .test_en (test_en),
    .gclk    (buf0_data_clk)
  );

  clock_gate u_buf1_data_gate (
    .clk     (clk),
    .en      (buf1_data_load),
    .test_en (test_en),
    .gclk    (buf1_data_clk)
  );

  always_ff @(posedge buf0_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      buf0_wdata <= '0;
    end else begin
      buf0_wdata <= rx_to_0 ? rx_pending_data : cr_wdata;
    end
  end

  always_ff @(posedge buf1_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      buf1_wdata <= '0;
    end else begin
      buf1_wdata <= rx_to_1 ? rx_pending_data : cr_wdata;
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
