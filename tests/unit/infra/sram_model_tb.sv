// Unit bench that runs one random access sequence on the kit's SRAM models and on tb/models, cycle by cycle.
module sram_model_tb;

  logic        clk = 1'b0;
  logic        bist_en = 1'b0;
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] din = '0;
  logic [63:0] bm = '1;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '1;
  logic [63:0] kit_wide;
  logic [63:0] own_wide;
  logic [31:0] kit_narrow;
  logic [31:0] own_narrow;
  int          errors = 0;
  int          compares = 0;
  int          reads = 0;
  bit          comparing = 1'b0;

  // The kit's models under the names given to them by the build script
  kit_RM_IHPSG13_1P_512x64_c2_bm_bist u_kit_wide (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(kit_wide),
    .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men), .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), .A_BIST_BM(bist_bm)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_own_wide (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(own_wide),
    .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men), .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), .A_BIST_BM(bist_bm)
  );

  kit_RM_IHPSG13_1P_512x32_c2_bm_bist u_kit_narrow (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din[31:0]), .A_DLY(1'b1),
    .A_DOUT(kit_narrow), .A_BM(bm[31:0]), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din[31:0]),
    .A_BIST_BM(bist_bm[31:0])
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_own_narrow (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din[31:0]), .A_DLY(1'b1),
    .A_DOUT(own_narrow), .A_BM(bm[31:0]), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din[31:0]),
    .A_BIST_BM(bist_bm[31:0])
  );

  always #5 clk = ~clk;

  // COMPARE
  // Both read registers are compared just before every rising edge.
  always @(negedge clk) begin
    #4;
    if (comparing) begin
      compares++;
      if (own_wide !== kit_wide) begin
        errors++;
        if (errors <= 10) $error("cycle %0d: 512x64 reads %h, the kit's model %h", compares, own_wide, kit_wide);
      end
      if (own_narrow !== kit_narrow) begin
        errors++;
        if (errors <= 10) $error("cycle %0d: 512x32 reads %h, the kit's model %h", compares, own_narrow, kit_narrow);
      end
    end
  end

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Mostly whole words, as the wrappers write them, and sometimes a random mask.
  function automatic logic [63:0] random_mask();
    return ($urandom_range(3) == 0) ? random_word() : '1;
  endfunction

  // RANDOM ACCESS
  // Every combination of enable, write and read occurs, write-through included, on either port and
  // with the idle port's pins moving too.
  task automatic random_cycle(input int bist_share);
    @(negedge clk);
    if ($urandom_range(99) < 2) bist_en = ($urandom_range(99) < bist_share);
    {men, wen, ren} = 3'($urandom_range(7));
    addr = 9'($urandom_range(511));
    din = random_word();
    bm = random_mask();
    {bist_men, bist_wen, bist_ren} = 3'($urandom_range(7));
    bist_addr = 9'($urandom_range(511));
    bist_din = random_word();
    bist_bm = random_mask();
    if (bist_en ? bist_men && bist_ren : men && ren) reads++;
  endtask

  initial begin
    static int unsigned seed = 1;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Fill every row on both ports, so no read returns the start state, which differs between
    // simulators.
    for (int row = 0; row < 512; row++) begin
      @(negedge clk);
      bist_en = row[0];
      {men, wen, ren} = 3'b110;
      {bist_men, bist_wen, bist_ren} = 3'b110;
      addr = row[8:0];
      bist_addr = row[8:0];
      din = random_word();
      bist_din = random_word();
      bm = '1;
      bist_bm = '1;
    end

    // One read of each row, so the read registers leave their start state too.
    for (int row = 0; row < 512; row++) begin
      @(negedge clk);
      {men, wen, ren} = 3'b101;
      {bist_men, bist_wen, bist_ren} = 3'b101;
      addr = row[8:0];
      bist_addr = row[8:0];
    end
    @(negedge clk);
    comparing = 1'b1;

    for (int i = 0; i < 20000; i++) random_cycle(50);
    for (int i = 0; i < 5000; i++) random_cycle(0);
    for (int i = 0; i < 5000; i++) random_cycle(100);
    @(negedge clk);
    {men, bist_men} = 2'b00;
    repeat (2) @(negedge clk);

    $display("%0d cycles compared, %0d reads, %0d differences", compares, reads, errors);
    if (reads < 5000) begin
      $error("only %0d reads", reads);
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
