// Unit bench for both SRAM wrappers on the kit's behavioral macro model.
module sram_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata_wide;
  logic [31:0] rdata_narrow;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic        bist_pattern = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_clear = 1'b0;
  logic        mismatch_wide;
  logic        mismatch_narrow;
  logic [63:0] shadow [0:511];
  int          errors = 0;

  sram_512x64 u_wide (
    .clk(clk), .test_en(1'b0), .rst_n(rst_n), .en(en), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata_wide),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern), .bist_check(bist_check), .bist_expect(bist_expect), .bist_clear(bist_clear),
    .bist_mismatch(mismatch_wide)
  );

  sram_512x32 u_narrow (
    .clk(clk), .test_en(1'b0), .rst_n(rst_n), .en(en), .we(we), .addr(addr), .wdata(wdata[31:0]), .rdata(rdata_narrow),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern), .bist_check(bist_check), .bist_expect(bist_expect), .bist_clear(bist_clear),
    .bist_mismatch(mismatch_narrow)
  );

  always #5 clk = ~clk;

  task automatic fail(input string what);
    $error("%s", what);
    errors++;
  endtask

  // FUNCTIONAL ACCESSES
  task automatic write_word(input logic [8:0] row, input logic [63:0] value);
    @(negedge clk);
    en = 1'b1;
    we = 1'b1;
    addr = row;
    wdata = value;
    shadow[row] = value;
    @(negedge clk);
    en = 1'b0;
    we = 1'b0;
    wdata = $urandom();
  endtask

  // The word read at edge k must appear after edge k+1, not before.
  task automatic read_word(input logic [8:0] row);
    logic [63:0] previous;
    @(negedge clk);
    en = 1'b1;
    we = 1'b0;
    addr = row;
    previous = {rdata_narrow, rdata_wide[31:0]};
    @(negedge clk);
    en = 1'b0;
    addr = $urandom();
    if ({rdata_narrow, rdata_wide[31:0]} !== previous) fail($sformatf("row %0d: read register changed one edge early", row));
    @(negedge clk);
    if (rdata_wide !== shadow[row]) fail($sformatf("row %0d: wide read %h, expected %h", row, rdata_wide, shadow[row]));
    if (rdata_narrow !== shadow[row][31:0]) fail($sformatf("row %0d: narrow read %h, expected %h", row, rdata_narrow, shadow[row][31:0]));
  endtask

  // BIST ACCESSES
  task automatic bist_write(input logic [8:0] row, input logic value);
    @(negedge clk);
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_addr = row;
    bist_pattern = value;
    @(negedge clk);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_pattern = ~value;
  endtask

  // Read at edge k, register at k+1, compare at k+2 with the strobe taken in at k+1.
  task automatic bist_read(input logic [8:0] row, input logic value);
    @(negedge clk);
    bist_men = 1'b1;
    bist_ren = 1'b1;
    bist_addr = row;
    @(negedge clk);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    bist_check = 1'b1;
    bist_expect = value;
    @(negedge clk);
    bist_check = 1'b0;
    bist_expect = ~value;
  endtask

  task automatic switch_bist(input logic value);
    repeat (2) @(negedge clk);
    bist_en = value;
    repeat (2) @(negedge clk);
  endtask

  task automatic expect_mismatch(input logic value, input string what);
    @(negedge clk);
    if (mismatch_wide !== value) fail($sformatf("%s: wide mismatch %b", what, mismatch_wide));
    if (mismatch_narrow !== value) fail($sformatf("%s: narrow mismatch %b", what, mismatch_narrow));
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // write and read back
    for (int row = 0; row < 512; row += 37) write_word(row[8:0], {$urandom(), $urandom()});
    write_word(9'd511, 64'hFFFF_0000_A5A5_5A5A);
    for (int row = 0; row < 512; row += 37) read_word(row[8:0]);
    read_word(9'd511);

    // back-to-back reads
    @(negedge clk);
    en = 1'b1;
    addr = 9'd0;
    @(negedge clk);
    addr = 9'd37;
    @(negedge clk);
    en = 1'b0;
    if (rdata_wide !== shadow[0]) fail("back-to-back: first word");
    @(negedge clk);
    if (rdata_wide !== shadow[37]) fail("back-to-back: second word");

    // BIST port writes expanded patterns and compares them
    switch_bist(1'b1);
    bist_write(9'd74, 1'b0);
    bist_write(9'd111, 1'b1);
    bist_read(9'd74, 1'b0);
    bist_read(9'd111, 1'b1);
    expect_mismatch(1'b0, "matching reads");

    // functional port is ignored while the BIST port is selected
    write_word(9'd74, 64'h0123_4567_89AB_CDEF);
    bist_read(9'd74, 1'b0);
    expect_mismatch(1'b0, "functional write during BIST");

    // a wrong expectation sets the sticky flag until cleared
    bist_read(9'd111, 1'b0);
    expect_mismatch(1'b1, "wrong expectation");
    bist_read(9'd111, 1'b1);
    expect_mismatch(1'b1, "sticky after a good read");
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    expect_mismatch(1'b0, "after clear");

    // a read without the check strobe is not compared
    bist_write(9'd200, 1'b1);
    @(negedge clk);
    bist_men = 1'b1;
    bist_ren = 1'b1;
    bist_addr = 9'd200;
    bist_expect = 1'b0;
    @(negedge clk);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    repeat (3) @(negedge clk);
    expect_mismatch(1'b0, "no strobe");

    // one flipped cell is found
    u_wide.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[111][41] = 1'b0;
    u_narrow.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[111][6] = 1'b1;
    bist_read(9'd111, 1'b1);
    expect_mismatch(1'b1, "flipped cell");

    // BIST data seen through the functional port
    switch_bist(1'b0);
    shadow[74] = {32{2'b01}};
    shadow[200] = {32{2'b10}};
    read_word(9'd74);
    read_word(9'd200);

    // reset clears the read register and the flag, not the contents
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (rdata_wide !== '0 || mismatch_wide !== 1'b0) fail("reset");
    rst_n = 1'b1;

    // the read register loads only after a read, so it keeps its reset value through a write
    repeat (3) @(negedge clk);
    write_word(9'd300, {$urandom(), $urandom()});
    repeat (2) @(negedge clk);
    if (rdata_wide !== '0 || rdata_narrow !== '0) fail("read register changed after reset without a read");
    read_word(9'd511);
    read_word(9'd300);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200us;
    $error("watchdog");
    $finish;
  end

endmodule
