    // MEMORY FAULTS FOUND BY BIST
    // The SRAM models of tb/models carry one fault at a time. Each March C- pass must flag exactly the
    // memory that holds the fault, in STATUS bit 4 and bits 29:16, and a pass without a fault must be
    // clean.
    localparam int MEMORIES = 14;
    localparam int SEL_PKT_BUF0 = 12;
    localparam int SEL_PKT_BUF1 = 13;

    task bist_pass(input bit [13:0] want_mask);
      bit [63:0] value;
      reg_write(REG_BIST_START, 64'h1);
      poll_status(64'hC, 64'h8, 400000.0, value);
      $display("BENCH memory BIST with %s: fail %b, failing memories %b", sram_fault_pkg::describe(), value[4],
               value[29:16]);
      if (value[3] !== 1'b1)
        return;
      if (value[29:16] != want_mask || value[4] != (want_mask != 0))
        fail($sformatf("BIST with %s: STATUS %h, expected fail %b and failing memories %b", sram_fault_pkg::describe(),
                       value, want_mask != 0, want_mask));
    endtask

    task test_memory_faults();
      bit [63:0] value;
      if (sram_fault_pkg::models != MEMORIES) begin
        fail($sformatf("%0d of the %0d SRAMs run on the fault models of tb/models", sram_fault_pkg::models, MEMORIES));
        return;
      end

      drive_controls(3'b111, 1, $realtime + 60.0);
      poll_status(64'h3, 64'h3, 400000.0, value);

      sram_fault_pkg::clear();
      bist_pass(14'h0);

      sram_fault_pkg::stuck_at("u_ctx_seq1", 37, 5, 1'b1);
      bist_pass(14'(1 << SEL_SEQ1));
      sram_fault_pkg::coupling("u_ctx_key0", 300, 17, 12, 40, 1'b1);
      bist_pass(14'(1 << SEL_KEY0));
      sram_fault_pkg::stuck_at("u_pkt_buf1", 400, 2, 1'b0);
      bist_pass(14'(1 << SEL_PKT_BUF1));
      sram_fault_pkg::address("u_pkt_buf0", 129, 130);
      bist_pass(14'(1 << SEL_PKT_BUF0));

      // the flags of the last fault are gone on the next pass
      sram_fault_pkg::clear();
      bist_pass(14'h0);

      // leave the mode, and read the final pattern where the faults were
      drive_controls(3'b111, 0, $realtime + 60.0);
      poll_status(64'h21, 64'h0, 400000.0, value);
      for (int row = 0; row < 512; row++) begin
        for (int sel = 0; sel < SEL_TAG; sel++) begin
          shadow[sel][row] = BIST_FINAL_PATTERN;
          known[sel][row] = 1;
        end
      end
      mem_read_check(SEL_SEQ1, 37);
      mem_read_check(SEL_KEY0, 12);
      mem_read_check(SEL_KEY0, 300);
    endtask

