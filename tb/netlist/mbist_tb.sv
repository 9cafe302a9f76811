`timescale 1ns/1ps

module mbist_tb;

  localparam logic [1:0] REG_READ = 2'b00;
  localparam logic [1:0] REG_WRITE = 2'b01;
  localparam logic [15:0] ID = 16'h00;
  localparam logic [15:0] STATUS = 16'h01;
  localparam logic [15:0] BIST_START = 16'h02;

  // CHIP PINS
  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] rx_data = 16'h0;
  logic        rx_valid = 1'b0;
  logic        rx_last = 1'b0;
  wire         rx_ready;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_last;
  logic        tx_ready = 1'b1;
  logic [1:0]  ring_in = 2'b00;
  wire  [1:0]  ring_out;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        mbist_mode = 1'b0;

  tevel_chip u_chip (
    .rx_clk(rx_clk), .rx_data(rx_data), .rx_valid(rx_valid), .rx_last(rx_last), .rx_ready(rx_ready),
    .tx_clk(tx_clk), .tx_data(tx_data), .tx_valid(tx_valid), .tx_last(tx_last), .tx_ready(tx_ready),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .link_rst_n(link_rst_n), .ring_rst_n(ring_rst_n),
    .ring_clk(ring_clk), .ring_in(ring_in), .ring_out(ring_out), .test_mode(test_mode),
    .scan_en(scan_en), .mbist_mode(mbist_mode)
  );

  // CLOCKS
  real core_period;                         // ns

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) $fatal(1, "no core clock period: give +period_ns=");
    if (core_period <= 0.0) $fatal(1, "core clock period of %0.3f ns refused", core_period);
    $display("core clock period %0.3f ns", core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #5 rx_clk = ~rx_clk;
  always #20 ring_clk = ~ring_clk;

  // RING HOST
  // Symbols go out at the falling edge, half a cycle before the chip samples
  // them, and the response is read at the falling edge too.
  task automatic ring_request(input logic [1:0] op, input logic [15:0] address, input logic [63:0] data,
                              output logic [1:0] status, output logic [63:0] read_data);
    logic [83:0] frame;
    logic [83:0] response;
    int          wait_cycles;

    frame = {2'b11, op, address, data};
    for (int symbol = 41; symbol >= 0; symbol--) begin
      @(negedge ring_clk);
      ring_in = frame[2 * symbol +: 2];
    end
    @(negedge ring_clk);
    ring_in = 2'b00;

    wait_cycles = 0;
    do begin
      @(negedge ring_clk);
      wait_cycles++;
    end while (ring_out !== 2'b11 && wait_cycles < 1000);
    if (ring_out !== 2'b11) begin
      $fatal(1, "no response to a request for register %0h", address);
    end
    response[83:82] = ring_out;
    for (int symbol = 40; symbol >= 0; symbol--) begin
      @(negedge ring_clk);
      response[2 * symbol +: 2] = ring_out;
    end
    if (response[79:64] !== address) begin
      $error("response address %0h for request %0h", response[79:64], address);
    end
    status = response[81:80];
    read_data = response[63:0];
  endtask

  // FAULT CASES
  // One March C- pass each, in this order, with the memories each must flag.
  localparam int CASES = 6;
  localparam int MEMORIES = 14;

  string       case_name [CASES] = '{"no fault", "seq1 stuck-at-1", "key0 coupling", "buf1 stuck-at-0",
                                     "buf0 address", "no fault"};
  logic [13:0] case_mask [CASES] = '{14'h0000, 14'h0400, 14'h0001, 14'h2000, 14'h1000, 14'h0000};
  string       memory_name [MEMORIES] = '{"u_ctx_key0", "u_ctx_key1", "u_ctx_salt0", "u_ctx_salt1", "u_ctx_hash0",
                                          "u_ctx_hash1", "u_ctx_hash2", "u_ctx_hash3", "u_ctx_hash4", "u_ctx_seq0",
                                          "u_ctx_seq1", "u_ctx_tag", "u_pkt_buf0", "u_pkt_buf1"};
  logic [13:0] case_result [CASES];
  logic        case_done [CASES];

  function automatic string column(string text, int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic void set_fault(int index);
    case (index)
      1: sram_fault_pkg::stuck_at("u_ctx_seq1", 37, 5, 1'b1);
      2: sram_fault_pkg::coupling("u_ctx_key0", 300, 17, 12, 40, 1'b1);
      3: sram_fault_pkg::stuck_at("u_pkt_buf1", 400, 2, 1'b0);
      4: sram_fault_pkg::address("u_pkt_buf0", 129, 130);
      default: sram_fault_pkg::clear();
    endcase
  endfunction

  initial begin
    logic [1:0]  status;
    logic [63:0] value;
    int          polls;
    int          errors;
    realtime     bist_start_time;
    string       line;

    errors = 0;

    // RESET
    #500;
    if (sram_fault_pkg::models != MEMORIES) begin
      $error("%0d of the %0d SRAMs run on the fault models", sram_fault_pkg::models, MEMORIES);
      errors++;
    end
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    sram_fault_pkg::check_switch = 1'b1;

    ring_request(REG_READ, ID, 64'h0, status, value);
    $display("ID %h, status %b", value, status);
    if (status !== 2'b00 || value !== 64'h5445_5645_4C53_0001) begin
      $error("wrong ID read");
      errors++;
    end

    // ENTER MEMORY TEST
    mbist_mode = 1'b1;
    polls = 0;
    do begin
      ring_request(REG_READ, STATUS, 64'h0, status, value);
      polls++;
    end while (value[1] !== 1'b1 && polls < 50);
    $display("STATUS %h after %0d polls in memory test mode", value, polls);
    if (value[1:0] !== 2'b11) begin
      $error("the core did not drain");
      errors++;
    end

    // MARCH TEST, ONE FAULT A PASS
    for (int index = 0; index < CASES; index++) begin
      case_done[index] = 1'b0;
      case_result[index] = 'x;
      set_fault(index);
      ring_request(REG_WRITE, BIST_START, 64'h1, status, value);
      bist_start_time = $realtime;
      if (status !== 2'b00) begin
        $error("BIST_START answered with status %b", status);
        errors++;
      end
      polls = 0;
      do begin
        ring_request(REG_READ, STATUS, 64'h0, status, value);
        polls++;
      end while (value[3] !== 1'b1 && polls < 200);
      $display("%s: STATUS %h, BIST done after %0.1f us", sram_fault_pkg::describe(), value,
               ($realtime - bist_start_time) / 1000.0);
      if (value[3] !== 1'b1) begin
        $error("%s: BIST did not finish", case_name[index]);
        errors++;
        continue;
      end
      case_done[index] = 1'b1;
      case_result[index] = value[29:16];
      if (value[29:16] !== case_mask[index] || value[4] !== (case_mask[index] != 0)) begin
        $error("%s: fail %b and failing memories %b, expected %b", case_name[index], value[4], value[29:16],
               case_mask[index]);
        errors++;
      end
    end
    sram_fault_pkg::clear();
    if (sram_fault_pkg::switch_errors != 0) errors++;

    // RESULT TABLE
    // A memory reads fail where BIST flagged it; the last row says whether every flag was the expected one.
    line = {column("SRAM", 13), column("select", 8)};
    for (int index = 0; index < CASES; index++) line = {line, column(case_name[index], 17)};
    $display("%s", line);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      line = {column(memory_name[memory], 13), column($sformatf("%0d", memory), 8)};
      for (int index = 0; index < CASES; index++) begin
        string result;
        if (!case_done[index]) result = "no result";
        else if (case_result[index][memory]) result = "fail";
        else result = "pass";
        line = {line, column(result, 17)};
      end
      $display("%s", line);
    end
    line = column("as expected", 21);
    for (int index = 0; index < CASES; index++)
      line = {line, column((case_done[index] && case_result[index] === case_mask[index]) ? "yes" : "NO", 17)};
    $display("%s", line);

    if (errors == 0) begin
      $display("MBIST PASS: March C- passed on all 14 good memories and flagged each of the four faults in its own memory");
    end else begin
      $error("MBIST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
