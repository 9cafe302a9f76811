// Wrapper of the 512x32 single-port SRAM with read register and BIST compare.
module sram_512x32 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst_n,

  // FUNCTIONAL PORT
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_pattern,     // write data bit, expanded below
  input  logic        bist_check,       // compare rdata in the next cycle
  input  logic        bist_expect,      // expected bit for that compare
  input  logic        bist_clear,
  output logic        bist_mismatch
);

  // PATTERN EXPANSION
  logic [31:0] bist_wdata;
  logic [31:0] bist_expected;
  logic        check_local;
  logic        expect_local;
  logic [31:0] macro_dout;

  assign bist_wdata = {16{bist_pattern, ~bist_pattern}};
  assign bist_expected = {16{expect_local, ~expect_local}};

  // MACRO
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

  // READ REQUEST
  // The macro output changes only at a read edge, functional or BIST (a functional write leaves it,
  // because A_REN is ~we), so the read register need only load in the cycle after one.
  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (en && !we) || (bist_men && bist_ren);
    end
  end

  // READ REGISTER, GATED (power table u_ctx_key0..u_pkt_buf1)
  // The gate opens from a flop because it samples its enable ahead of the flops' clock. No enable
  // sits in the data path either, because the macro leaves little of the cycle after its clock-to-output.
  logic read_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_pending),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // BIST COMPARE
  // The strobe and expected bit are registered here because they come from one controller across the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_local  <= 1'b0;
      expect_local <= 1'b0;
    end else begin
      check_local  <= bist_check;
      expect_local <= bist_expect;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mismatch <= 1'b0;
    end else if (bist_clear) begin
      bist_mismatch <= 1'b0;
    end else if (check_local && (rdata != bist_expected)) begin
      bist_mismatch <= 1'b1;
    end
  end

endmodule
