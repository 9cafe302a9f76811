// Single-port SRAM with a BIST port and the faults of sram_fault_pkg, for both macro sizes.
module sram_macro_model #(
  parameter int WIDTH = 64
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [8:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic [WIDTH-1:0] A_BM,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [8:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] memory [0:511];
  logic [WIDTH-1:0] read_data;

  // PORT SELECT
  // A_BIST_EN picks every pin of the BIST port, its clock included.
  logic             clock;
  logic             enable;
  logic             write;
  logic             read;
  logic [8:0]       address;
  logic [WIDTH-1:0] data;
  logic [WIDTH-1:0] mask;

  assign clock   = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
  assign enable  = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
  assign write   = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
  assign read    = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
  assign address = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  assign data    = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
  assign mask    = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;

  assign A_DOUT = read_data;

  // FAULT OF THIS INSTANCE
  int unsigned      seen_generation = 0;
  bit               faulty = 1'b0;

  initial sram_fault_pkg::models++;

  function automatic logic [8:0] decoded(logic [8:0] row);
    if (faulty && sram_fault_pkg::kind == sram_fault_pkg::ADDRESS && row == 9'(sram_fault_pkg::row))
      return 9'(sram_fault_pkg::other_row);
    return row;
  endfunction

  function automatic logic [WIDTH-1:0] stuck(logic [8:0] row, logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] result = word;
    if (faulty && sram_fault_pkg::kind == sram_fault_pkg::STUCK_AT && row == 9'(sram_fault_pkg::row))
      result[sram_fault_pkg::column] = sram_fault_pkg::value;
    return result;
  endfunction

  // ACCESS
  // A write with read enabled also returns the written word.
  always @(posedge clock) begin
    logic [8:0]       row;
    logic [WIDTH-1:0] word;
    logic             aggressor_before;

    if (sram_fault_pkg::generation != seen_generation) begin
      seen_generation = sram_fault_pkg::generation;
      faulty = sram_fault_pkg::kind != sram_fault_pkg::NO_FAULT && sram_fault_pkg::names($sformatf("%m"), sram_fault_pkg::memory);
    end

    row = decoded(address);
    if (enable == 1'b1 && write == 1'b1) begin
      aggressor_before = memory[row][sram_fault_pkg::column];
      word = stuck(row, (memory[row] & ~mask) | (data & mask));
      memory[row] = word;
      if (faulty && sram_fault_pkg::kind == sram_fault_pkg::COUPLING && row == 9'(sram_fault_pkg::row)
          && aggressor_before == 1'b0 && word[sram_fault_pkg::column] == 1'b1)
        memory[sram_fault_pkg::other_row][sram_fault_pkg::other_column] = sram_fault_pkg::value;
      if (read == 1'b1)
        read_data <= word;
    end else if (enable == 1'b1 && read == 1'b1) begin
      read_data <= stuck(row, memory[row]);
    end
  end

  // ENABLE SWITCH RULE
  // No access is allowed on the clock edges before, at and after the edge that first sees a
  // new A_BIST_EN. The kit's model does not check this.
  logic bist_en_before = 1'bx;
  logic access_before = 1'b0;
  logic switch_before = 1'b0;

  always @(posedge A_CLK) begin
    logic access_now;
    logic switch_now;
    access_now = (A_MEN === 1'b1) || (A_BIST_MEN === 1'b1);
    switch_now = (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1) && (bist_en_before === 1'b0 || bist_en_before === 1'b1)
                 && A_BIST_EN !== bist_en_before;
    if (sram_fault_pkg::check_switch && ((switch_now && (access_now || access_before)) || (switch_before && access_now))) begin
      sram_fault_pkg::switch_errors++;
      $error("%m: access within one edge of A_BIST_EN changing to %b (A_MEN %b, A_BIST_MEN %b)", A_BIST_EN, A_MEN,
             A_BIST_MEN);
    end
    bist_en_before = A_BIST_EN;
    access_before = access_now;
    switch_before = switch_now;
  end

endmodule
