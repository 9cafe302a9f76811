// Chip bench that moves one reset synchronizer a cycle against the others of its pin.
module reset_skew_tb;

  import srtp_model_pkg::*;
  import srtp_bench_pkg::*;

  tevel_pins pins ();

  // CHIP PINS
  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        link_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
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
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic        mbist_mode = 1'b0;
  tevel_bench  bench;
  realtime     core_period;
  int unsigned seed = 1;

  tevel_chip u_chip (
    .rx_clk(rx_clk), .rx_data(rx_data), .rx_valid(rx_valid), .rx_last(rx_last), .rx_ready(rx_ready),
    .tx_clk(tx_clk), .tx_data(tx_data), .tx_valid(tx_valid), .tx_last(tx_last), .tx_ready(tx_ready),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .link_rst_n(link_rst_n), .ring_rst_n(ring_rst_n),
    .ring_clk(ring_clk), .ring_in(ring_in), .ring_out(ring_out), .test_mode(test_mode), .scan_en(scan_en),
    .mbist_mode(mbist_mode)
  );

  // POWER-UP
  // test_mode falls before the first clock edge so that the test-clock registers take their
  // asynchronous clear, which two-state simulation otherwise never applies. The reset pins fall after it.
  initial begin
    #(0.1);
    test_mode = 1'b0;
    #(0.1);
    {core_rst_n, link_rst_n, ring_rst_n} = 3'b000;
    wait (bench != null);
    bench.reset_pins_low_at = $realtime;
  end

  // CLOCKS
  // Odd start offsets keep the edges of the three clocks apart.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      $fatal(1, "no core clock period: give +period_ns=");
    if (core_period <= 0.0)
      $fatal(1, "core clock period of %0.3f ns refused", core_period);
    #(0.37);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(1.13);
    forever begin
      rx_clk = 1'b1;
      #(5.0);
      rx_clk = 1'b0;
      #(5.0);
    end
  end

  initial begin
    #(2.9);
    forever begin
      ring_clk = 1'b1;
      #(20.0);
      ring_clk = 1'b0;
      #(20.0);
    end
  end

  always @(core_clk)
    pins.core_clk = core_clk;

  always @(rx_clk)
    pins.rx_clk = rx_clk;

  always @(ring_clk)
    pins.ring_clk = ring_clk;

  // BENCH TO PINS
  always @(negedge rx_clk) begin
    if (bench != null)
      bench.link_step();
    #(1.0);
    if (bench != null) begin
      rx_data = bench.rx_data;
      rx_valid = bench.rx_valid;
      rx_last = bench.rx_last;
      tx_ready = bench.tx_ready;
    end
  end

  always @(negedge ring_clk) begin
    if (bench != null)
      bench.ring_step();
    #(1.0);
    if (bench != null)
      ring_in = bench.ring_in;
  end

  initial begin
    forever begin
      #(20.0);
      if (bench != null && bench.control_valid) begin
        if (bench.control_time > $realtime)
          #(bench.control_time - $realtime);
        {core_rst_n, link_rst_n, ring_rst_n} = bench.control_resets_n;
        mbist_mode = bench.control_mbist;
        bench.control_valid = 0;
      end
    end
  end

  // PINS TO BENCH
  always @(rx_ready)
    if (bench != null)
      bench.rx_ready = rx_ready;

  always @(tx_valid or tx_last or tx_data)
    if (bench != null) begin
      bench.tx_valid = tx_valid;
      bench.tx_last = tx_last;
      bench.tx_data = tx_data;
    end

  always @(ring_out)
    if (bench != null)
      bench.ring_out = ring_out;

  // SYNCHRONIZERS
  // Index 0 to 2 run on the core clock, 3 on rx_clk, 4 and 5 on ring_clk. SERVES gives, for each pin
  // (core_rst_n, link_rst_n, ring_rst_n), the synchronizers that it reaches.
  localparam int        SYNCS = 6;
  localparam bit [5:0]  SERVES [3] = '{6'b101111, 6'b001010, 6'b110100};
  localparam string     PIN_NAMES [3] = '{"core_rst_n", "link_rst_n", "ring_rst_n"};
  localparam string     SYNC_NAMES [SYNCS] = '{"u_core_reset", "u_fifo_core_reset", "u_handshake_core_reset",
                                               "u_link_reset", "u_ring_reset", "u_handshake_ring_reset"};

  function automatic logic sync_out(int index);
    case (index)
      0:       return u_chip.u_core.u_core_reset.rst_out_n;
      1:       return u_chip.u_core.u_fifo_core_reset.rst_out_n;
      2:       return u_chip.u_core.u_handshake_core_reset.rst_out_n;
      3:       return u_chip.u_core.u_link_reset.rst_out_n;
      4:       return u_chip.u_core.u_ring_reset.rst_out_n;
      default: return u_chip.u_core.u_handshake_ring_reset.rst_out_n;
    endcase
  endfunction

  function automatic realtime sync_period(int index);
    if (index < 3)
      return core_period;
    return (index == 3) ? 10.0 : 40.0;
  endfunction

  task automatic wait_sync_edge(int index);
    case (index)
      0:       @(posedge u_chip.u_core.u_core_reset.clk);
      1:       @(posedge u_chip.u_core.u_fifo_core_reset.clk);
      2:       @(posedge u_chip.u_core.u_handshake_core_reset.clk);
      3:       @(posedge u_chip.u_core.u_link_reset.clk);
      4:       @(posedge u_chip.u_core.u_ring_reset.clk);
      default: @(posedge u_chip.u_core.u_handshake_ring_reset.clk);
    endcase
  endtask

  // The first stage is forced for a moment just after a clock edge, and keeps that value until the next
  // edge. That moves one synchronizer's view of the pin by exactly one of its cycles, and leaves the pin,
  // the AND gates in front and the other synchronizers alone. The whole register is forced, with its
  // other stages as they are, because a bit of a variable cannot be forced on its own.
  logic [2:0] stage_value;

  task automatic set_first_stage(int index, logic value);
    case (index)
      0: begin
        stage_value = {u_chip.u_core.u_core_reset.stage[2:1], value};
        force u_chip.u_core.u_core_reset.stage = stage_value;
      end
      1: begin
        stage_value = {u_chip.u_core.u_fifo_core_reset.stage[2:1], value};
        force u_chip.u_core.u_fifo_core_reset.stage = stage_value;
      end
      2: begin
        stage_value = {u_chip.u_core.u_handshake_core_reset.stage[2:1], value};
        force u_chip.u_core.u_handshake_core_reset.stage = stage_value;
      end
      3: begin
        stage_value = {u_chip.u_core.u_link_reset.stage[2:1], value};
        force u_chip.u_core.u_link_reset.stage = stage_value;
      end
      4: begin
        stage_value = {u_chip.u_core.u_ring_reset.stage[2:1], value};
        force u_chip.u_core.u_ring_reset.stage = stage_value;
      end
      default: begin
        stage_value = {u_chip.u_core.u_handshake_ring_reset.stage[2:1], value};
        force u_chip.u_core.u_handshake_ring_reset.stage = stage_value;
      end
    endcase
    #(0.05);
    case (index)
      0:       release u_chip.u_core.u_core_reset.stage;
      1:       release u_chip.u_core.u_fifo_core_reset.stage;
      2:       release u_chip.u_core.u_handshake_core_reset.stage;
      3:       release u_chip.u_core.u_link_reset.stage;
      4:       release u_chip.u_core.u_ring_reset.stage;
      default: release u_chip.u_core.u_handshake_ring_reset.stage;
    endcase
  endtask

  // PORT GUARDS
  // From the time at which the specification has a reset reach its port (40 ns after the pin for the
  // links, 160 ns for the ring), a port whose logic, or the logic on either side of its crossing, is
  // still in reset must take and give nothing.
  logic    link_logic_ready;
  realtime link_guard_from = 1.0e12;
  realtime ring_guard_from = 1.0e12;
  bit      guards_on = 0;
  int      guard_misses = 0;

  assign link_logic_ready = u_chip.u_core.link_rst_sync_n && u_chip.u_core.fifo_core_rst_n
                            && u_chip.u_core.core_rst_sync_n;

  always @(negedge core_rst_n or negedge link_rst_n)
    link_guard_from = $realtime + 40.0;

  always @(negedge ring_rst_n)
    ring_guard_from = $realtime + 160.0;

  always @(posedge rx_clk) begin
    if (guards_on) begin
      if ($isunknown({rx_ready, tx_valid, tx_last, tx_clk}))
        bench.fail($sformatf("unknown link control: rx_ready %b tx_valid %b tx_last %b tx_clk %b",
                             rx_ready, tx_valid, tx_last, tx_clk));
      if ($realtime >= link_guard_from && !link_logic_ready && (rx_ready !== 1'b0 || tx_valid !== 1'b0)) begin
        bench.fail($sformatf("link port open while its logic is in reset: rx_ready %b tx_valid %b, resets link %b fifo %b core %b",
                             rx_ready, tx_valid, u_chip.u_core.link_rst_sync_n, u_chip.u_core.fifo_core_rst_n,
                             u_chip.u_core.core_rst_sync_n));
        guard_misses++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (guards_on) begin
      if ($isunknown(ring_out))
        bench.fail($sformatf("unknown ring_out %b", ring_out));
      if ($realtime >= ring_guard_from && !u_chip.u_core.ring_rst_sync_n && ring_out !== 2'b00) begin
        bench.fail($sformatf("ring_out %b while the ring is in reset", ring_out));
        guard_misses++;
      end
    end
  end

  // FIRST RECEIVE ACCESS
  // After a release that reached the receive link, the far end has a packet waiting, so the first rising
  // edge of rx_clk at which rx_ready is high must carry its descriptor.
  bit      first_word_due = 0;
  realtime first_word_time = -1.0;

  always @(posedge rx_clk) begin
    if (first_word_due && rx_ready === 1'b1) begin
      first_word_due = 0;
      first_word_time = $realtime;
      if (rx_valid !== 1'b1)
        bench.fail("rx: no word in the first cycle with rx_ready high after the reset");
    end
  end

  // TRAFFIC
  int active[$];
  bit stop_traffic = 0;
  bit ring_wanted = 0;               // ring traffic steps aside for a single access

  task automatic link_traffic();
    while (!stop_traffic) begin
      void'(bench.send_next(bench.pick(active), rand_range(12, 160)));
      bench.wait_queue_below(2);
    end
  endtask

  // Ring writes to row 300, each read back. A write that a reset takes away may have landed or not.
  task automatic ring_traffic();
    while (!stop_traffic) begin
      int        sel;
      bit [63:0] previous;
      bit [63:0] value = rand64();
      bit [63:0] readback;
      bit        answered;
      bit [1:0]  status;
      int        epoch;
      wait (!ring_wanted);
      if (stop_traffic)
        break;
      sel = rand_range(0, 8);
      epoch = bench.ring_reset_epoch + bench.core_reset_epoch;
      if (sel == SEL_SALT1)
        sel = SEL_KEY0;
      previous = bench.shadow[sel][300];
      bench.ring_transfer(2'b11, bench.mem_address(sel, 300), value, answered, status, readback);
      if (answered && status == 2'b00) begin
        bench.shadow[sel][300] = value;
      end else if (epoch != bench.ring_reset_epoch + bench.core_reset_epoch
                   || $realtime - bench.ring_release_time < 2000.0 || $realtime - bench.core_release_time < 2000.0) begin
        bench.ring_access(2'b10, bench.mem_address(sel, 300), 64'h0, 2'b00, readback);
        if (readback != previous && readback != value)
          bench.fail($sformatf("ring: reset in a write left memory %0d row 300 at %h (old %h, new %h)",
                               sel, readback, previous, value));
        bench.shadow[sel][300] = readback;
      end else begin
        bench.fail($sformatf("ring: write to memory %0d row 300 answered %0d with status %0d", sel, answered, status));
      end
      bench.mem_read_check(sel, 300);
    end
  endtask

  // SKEWED EDGES
  // shift -1 moves the chosen synchronizer one of its cycles ahead of the others of its pin, at the
  // assertion and at the release, +1 one cycle behind them, 0 leaves every synchronizer on the pin's time.
  // The assertion's effects have settled long before the release, so one case covers both edges.
  int edges_seen [2][SYNCS];       // assertion, release
  int edges_pending = 0;

  task automatic shift_edge(int index, int shift, logic level, realtime pin_time, realtime last_edge);
    if (shift < 0) begin
      bench.wait_until(last_edge - 0.5 * sync_period(index));
      wait_sync_edge(index);
      #(0.05);
      set_first_stage(index, level);
    end else if (shift > 0) begin
      bench.wait_until(pin_time);
      wait_sync_edge(index);
      #(0.05);
      set_first_stage(index, !level);
    end
  endtask

  // Clock edges from the pin's change until the synchronizer's output follows it: 3 on time.
  task automatic count_edges(int index, logic level, realtime pin_time);
    int edges = 0;
    bench.wait_until(pin_time);
    do begin
      wait_sync_edge(index);
      #(0.1);
      edges++;
    end while (sync_out(index) != level && edges < 8);
    edges_seen[level][index] = edges;
    edges_pending--;
  endtask

  // The release falls at a set phase of the chosen synchronizer's clock. On the ring clock it comes just
  // after an edge, where the host's 4 idle cycles leave the least room.
  task automatic skewed_reset(input int pin, input int index, input int shift, output realtime release_time);
    int      clock_of = index;
    realtime period;
    realtime phase;
    realtime first_edge;
    realtime last_edge;
    realtime assert_time;
    realtime assert_edge;
    if (clock_of < 0)
      for (int j = SYNCS - 1; j >= 0; j--)
        if (SERVES[pin][j])
          clock_of = j;
    period = sync_period(clock_of);
    phase = (clock_of >= 4) ? 0.1 : 0.3 + 0.4 * rand_range(0, 1);
    wait_sync_edge(clock_of);
    first_edge = $realtime;
    last_edge = first_edge + $ceil((tevel_bench::RESET_LENGTH + 100.0) / period) * period;
    release_time = last_edge + phase * period;
    assert_time = release_time - tevel_bench::RESET_LENGTH;
    assert_edge = first_edge + $floor((assert_time - first_edge) / period) * period;
    for (int j = 0; j < SYNCS; j++) begin
      edges_seen[0][j] = -1;
      edges_seen[1][j] = -1;
      if (SERVES[pin][j]) begin
        edges_pending += 2;
        fork
          automatic int k = j;
          count_edges(k, 1'b0, assert_time);
          count_edges(k, 1'b1, release_time);
        join_none
      end
    end
    if (index >= 0)
      fork
        shift_edge(index, shift, 1'b0, assert_time, assert_edge);
        shift_edge(index, shift, 1'b1, release_time, last_edge);
      join_none
    bench.apply_resets(pin == 0, pin == 1, pin == 2, assert_time);
  endtask

  // ONE CASE
  int cases = 0;
  int misses = 0;
  int only_case = -1;               // +case=N runs case N alone

  task automatic run_case(int pin, int index, int shift, bit traffic);
    string   sync_name = (index < 0) ? "all" : SYNC_NAMES[index];
    string   shift_name = (shift < 0) ? "early" : (shift > 0) ? "late" : "on time";
    string   start_name = traffic ? "mid-traffic" : "idle";
    string   name = {PIN_NAMES[pin], " ", sync_name, " ", shift_name, ", ", start_name};
    int      errors_before = bench.errors;
    bit      link_side = pin != 2;
    realtime release_time;
    expectation first;
    realtime start = $realtime;
    stop_traffic = 0;
    cases++;
    if (only_case >= 0 && cases - 1 != only_case)
      return;
    fork
      if (traffic)
        link_traffic();
      if (traffic)
        ring_traffic();
      begin
        if (traffic)
          #(rand_range(2000, 6000) + rand_range(0, 99) / 10.0);
        skewed_reset(pin, index, shift, release_time);

        // first accesses after the release
        if (link_side) begin
          bench.rx_gap_percent = 0;
          first_word_due = 1;
          first_word_time = -1.0;
          if (!traffic)
            first = bench.send_next(bench.pick(active), rand_range(12, 60));
        end
        if (pin == 2) begin
          ring_probe(release_time);
        end else if (pin == 0) begin
          bit [63:0] value;
          ring_wanted = 1;
          bench.reg_read(REG_ID, value);
          ring_wanted = 0;
          if (value != CHIP_ID)
            bench.fail($sformatf("ID reads %h after the core reset", value));
        end
        wait (edges_pending == 0);
        if (link_side) begin
          bench.wait_until(release_time + 400.0);
          if (first_word_due || first_word_time < 0.0)
            bench.fail("rx: rx_ready did not rise within 400 ns of the release");
          first_word_due = 0;
          bench.rx_gap_percent = 10;
        end
        if (traffic)
          #(rand_range(2000, 4000));
        stop_traffic = 1;
      end
    join
    bench.settle(5000.0);
    if (first != null)
      if (!first.delivered)
        bench.fail($sformatf("packet %0d, the first after the release, was not sent", first.id));

    // stimulus as planned
    for (int j = 0; j < SYNCS; j++)
      for (int level = 0; level < 2; level++)
        if (SERVES[pin][j]) begin
          int    expected = 3 + ((j == index) ? shift : 0);
          string change = level ? "left" : "entered";
          if (edges_seen[level][j] != expected)
            bench.fail($sformatf("stimulus: %s %s reset after %0d edges of its clock, planned %0d", SYNC_NAMES[j],
                                 change, edges_seen[level][j], expected));
        end
    bench.check_statistics(name);
    bench.clear_statistics();
    if (bench.errors == errors_before) begin
      $display("CASE PASS %s (%0.1f to %0.1f us)", name, start / 1000.0, $realtime / 1000.0);
    end else begin
      $display("CASE FAIL %s (%0.1f to %0.1f us, %0d errors)", name, start / 1000.0, $realtime / 1000.0,
               bench.errors - errors_before);
      misses++;
    end
  endtask

  // The host's first request after a ring reset goes at the first falling edge that its 4 idle cycles
  // allow. Other requests are held back until it is answered.
  task automatic ring_probe(realtime release_time);
    bit        answered;
    bit [83:0] response;
    bench.ring_quiet_until = 1.0e12;
    bench.wait_until(release_time + 4 * 40.0 - 0.01);
    bench.ring_exchange({2'b11, 2'b00, 16'h0000, 64'h0}, answered, response);
    bench.ring_probe_pending = 0;
    bench.ring_quiet_until = $realtime;
    if (!answered)
      bench.fail("ring: no answer to the first request after the reset");
    else if (response != {2'b11, 2'b00, 16'h0000, CHIP_ID})
      bench.fail($sformatf("ring: first request after the reset answered %h", response));
  endtask

  // SEQUENCE
  initial begin
    int spare;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%d", only_case));
    bench = new(pins, "reset_skew", seed, core_period);
    bench.rx_ready = rx_ready;
    bench.tx_valid = tx_valid;
    bench.tx_last = tx_last;
    bench.tx_data = tx_data;
    bench.ring_out = ring_out;
    bench.quiet_resets = 1;

    // the link is judged once the power-up reset has reached it
    fork
      begin
        #(100.0);
        bench.running = 1;
      end
    join_none
    bench.power_up();
    sram_fault_pkg::check_switch = 1;
    guards_on = 1;

    for (int i = 0; i < 4; i++) begin
      active.push_back(bench.add_loaded_stream(i % 2, 4'(rand_range(0, 15)), i));
      bench.load_stream(active[i]);
    end
    spare = bench.add_loaded_stream(0, 4'd15, 300);
    bench.load_stream(spare);
    if (bench.errors > 0)
      $display("SETUP FAIL (%0d errors before the first case)", bench.errors);

    // every pin, on time and with each of its synchronizers early and late, from idle and in mid-traffic
    for (int pin = 0; pin < 3; pin++)
      for (int traffic = 0; traffic < 2; traffic++) begin
        run_case(pin, -1, 0, traffic);
        for (int index = 0; index < SYNCS; index++)
          if (SERVES[pin][index]) begin
            run_case(pin, index, -1, traffic);
            run_case(pin, index, 1, traffic);
          end
      end

    if (guard_misses > 0)
      $display("BENCH %0d port guard misses", guard_misses);
    $display("BENCH %0d cases, %0d missed", cases, misses);
    bench.finish_run();
  end

  // WATCHDOG
  initial begin
    #(20.0e6);
    bench.fail("watchdog");
    bench.report_state();
    bench.finish_run();
  end

endmodule
