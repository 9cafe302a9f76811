    // MEMORY FAULTS FOUND BY BIST
    // The SRAM models of tb/models carry one fault at a time. Each March C- pass must flag exactly the
    // memory that holds the fault, in STATUS bit 4 and bits 29:16, and a pass without a fault must be
    // clean.
    localparam int MEMORIES = 14;
    localparam int SEL_PKT_BUF0 = 12;
    localparam int SEL_PKT_BUF1 = 13;

    // MEMORY TEST TIMING
    // Every count of the specification's memory test timing, taken exactly: without delays each crossing
    // is taken at the first edge of the receiving clock after the sending edge.
    localparam int      BIST_START_CYCLES = 4;
    localparam int      BIST_TEST_CYCLES = 5135;
    localparam int      STATUS_READ_CYCLES = 2;
    localparam int      TAG_CLEAR_CYCLES = 518;
    localparam int      READY_RX_EDGES = 4;
    localparam realtime RING_REQUEST_DELAY = 60.0;  // from ring_sent_time to the request's ring_clk edge

    realtime core_edges[$];
    realtime rx_edges[$];
    bit      edge_logging = 0;

    // Index of the first logged edge after time at
    function int crossing_edge(ref realtime edges[$], input realtime at);
      foreach (edges[i])
        if (edges[i] > at)
          return i;
      return edges.size();
    endfunction

    task begin_edge_log();
      core_edges.delete();
      rx_edges.delete();
      edge_logging = 1;
      fork
        while (edge_logging) begin
          @(posedge vif.core_clk);
          core_edges.push_back($realtime);
        end
        while (edge_logging) begin
          @(posedge vif.rx_clk);
          rx_edges.push_back($realtime);
        end
      join_none
    endtask

    // STATUS AT THE END OF A TEST
    // Request frames all have one length, so a STATUS read whose frame starts whole ring_clk cycles after
    // BIST_START's reaches the core a number of core cycles later that the logged edges give. The read is
    // aimed at the last cycles before the end, where only bit 2 may be set, or at the first ones after.
    task aimed_status_read(input bit after_end);
      int        done_edge = BIST_START_CYCLES + BIST_TEST_CYCLES;
      realtime   write_frame = ring_frame_start;
      realtime   write_request = ring_sent_time + RING_REQUEST_DELAY;
      realtime   first_edge;
      realtime   read_frame;
      bit [63:0] value;
      int        cycles = 0;
      int        write_index;
      int        read_index;
      int        count;
      bit        done;

      while (core_edges.size() == 0 || core_edges[core_edges.size() - 1] <= write_request)
        @(posedge vif.core_clk);
      write_index = crossing_edge(core_edges, write_request);
      first_edge = core_edges[write_index];

      // read frame: the latest before the end, or the earliest after it
      for (int frames = 1; frames < 4000; frames++) begin
        int reach = int'($floor((write_request + 40.0 * frames - first_edge) / core_period)) + 1;
        if (reach + STATUS_READ_CYCLES >= done_edge) begin
          cycles = after_end ? frames : frames - 1;
          break;
        end
      end
      read_frame = write_frame + 40.0 * cycles;
      if (cycles == 0 || read_frame - 30.0 < $realtime) begin
        fail($sformatf("BIST timing: no STATUS read can be aimed (%0d ring cycles)", cycles));
        return;
      end
      #(read_frame - 20.0 - $realtime);
      reg_read(REG_STATUS, value);
      if (ring_frame_start < read_frame - 1.0 || ring_frame_start > read_frame + 1.0) begin
        fail($sformatf("BIST timing: the STATUS read started at %0.1f ns, aimed at %0.1f ns", ring_frame_start, read_frame));
        return;
      end

      read_index = crossing_edge(core_edges, ring_sent_time + RING_REQUEST_DELAY);
      count = read_index - write_index;
      done = count + STATUS_READ_CYCLES >= done_edge;
      $display("BENCH memory BIST timing: STATUS %h read %0d core cycles after BIST_START", value, count);
      if (value[3:2] != (done ? 2'b10 : 2'b01))
        fail($sformatf("BIST timing: STATUS %h read %0d core cycles after BIST_START, expected bit 3 %b and bit 2 %b",
                       value, count, done, !done));
    endtask

    int bist_passes = 0;

    task bist_pass(input bit [13:0] want_mask);
      bit [63:0] value;
      begin_edge_log();
      reg_write(REG_BIST_START, 64'h1);
      aimed_status_read(bist_passes % 2 == 1);
      edge_logging = 0;
      bist_passes++;
      poll_status(64'hC, 64'h8, 400000.0, value);
      $display("BENCH memory BIST with %s: fail %b, failing memories %b", sram_fault_pkg::describe(), value[4],
               value[29:16]);
      if (value[3] !== 1'b1)
        return;
      if (value[29:16] != want_mask || value[4] != (want_mask != 0))
        fail($sformatf("BIST with %s: STATUS %h, expected fail %b and failing memories %b", sram_fault_pkg::describe(),
                       value, want_mask != 0, want_mask));
    endtask

    // LEAVING THE MODE DURING A TEST
    // The test runs to its end and the tag clear follows, so the first packet is taken a fixed number of
    // core cycles after BIST_START reaches the core. A packet of 21 words waits in the receive FIFO, and
    // taking its descriptor leaves the 12 free entries that raise rx_ready.
    task bist_exit_pass();
      bytes_t    packet_bytes;
      bit [63:0] value;
      realtime   request_edge;
      realtime   rise = -1.0;
      realtime   expected = -1.0;
      realtime   limit;
      int        first_read;
      int        ready_edge;

      begin_edge_log();
      reg_write(REG_BIST_START, 64'h1);
      request_edge = ring_sent_time + RING_REQUEST_DELAY;

      // one packet of 21 words waits in the receive FIFO
      packet_bytes = random_bytes(40);
      packet_bytes[0] = 8'h80;
      void'(send_wire(1, 4'd0, packet_bytes));
      while (rx_queue.size() > 0 || rx_have_current)
        @(negedge vif.rx_clk);
      repeat (8)
        @(negedge vif.rx_clk);
      reg_read(REG_STATUS, value);
      if (rx_ready !== 1'b0 || value[2] !== 1'b1)
        fail($sformatf("BIST exit: rx_ready %b and STATUS %h before mbist_mode falls, expected low and running",
                       rx_ready, value));
      drive_controls(3'b111, 0, $realtime + 60.0);

      // rx_ready is judged 6 ns after each rx_clk edge, where the link's output delay has passed
      limit = $realtime + 100000.0;
      while (rise < 0.0 && $realtime < limit) begin
        realtime edge_time;
        @(posedge vif.rx_clk);
        edge_time = $realtime;
        #(6.0);
        if (rx_ready === 1'b1)
          rise = edge_time;
      end
      repeat (8)
        @(posedge vif.rx_clk);
      edge_logging = 0;

      first_read = crossing_edge(core_edges, request_edge) + BIST_START_CYCLES + BIST_TEST_CYCLES + TAG_CLEAR_CYCLES;
      if (first_read < core_edges.size()) begin
        ready_edge = crossing_edge(rx_edges, core_edges[first_read]) + READY_RX_EDGES - 1;
        if (ready_edge < rx_edges.size())
          expected = rx_edges[ready_edge];
      end
      if (rise < 0.0)
        fail($sformatf("BIST exit: rx_ready still low at %0.1f ns, expected to rise at %0.1f ns", $realtime, expected));
      else if (rise != expected)
        fail($sformatf("BIST exit: rx_ready rose at %0.1f ns, expected at %0.1f ns (BIST_START went to the core at %0.1f ns)",
                       rise, expected, request_edge));
      wait_idle(5000.0);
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

      // leave the mode during a last pass, and read the final pattern where the faults were
      bist_exit_pass();
      poll_status(64'h21, 64'h0, 400000.0, value);
      if (value[4:3] != 2'b01 || value[29:16] != 0)
        fail($sformatf("BIST with mbist_mode low during the test: STATUS %h, expected done and no fail", value));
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

