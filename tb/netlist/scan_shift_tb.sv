`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 4096;
  localparam int MARGIN = 64;
  localparam int MAX_GATES = 1024;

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
  logic        tx_ready = 1'b0;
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

  // The tester's clock on the core_clk pad
  always #5 core_clk = ~core_clk;

  // GROUP ENABLES AND SHIFT CLOCKS
  // Read inside the chip only to count each group's shift and capture edges.
  wire [3:0] group_enable = {u_chip.\u_core.scan_en_grp[3] , u_chip.\u_core.scan_en_grp[2] ,
                             u_chip.\u_core.scan_en_grp[1] , u_chip.\u_core.scan_en_grp[0] };

  // CHAIN DATA
  int  length [CHAINS];
  int  longest;
  bit  data_in [CHAINS][MAX_BITS];
  logic data_out [CHAINS][MAX_BITS];
  int  edges [4];
  int  shifts [4];
  int  captures [4];
  int  capture_edge [4];
  logic [MAX_BITS-1:0] edge_d [CHAINS];
  logic [MAX_BITS-1:0] edge_q [CHAINS];
  logic [MAX_BITS-1:0] edge_clk [CHAINS];
  logic [MAX_BITS-1:0] captured_d [CHAINS];
  logic [MAX_BITS-1:0] captured_q [CHAINS];
  logic [MAX_BITS-1:0] clk_before [CHAINS];
  logic [MAX_BITS-1:0] clk_after [CHAINS];
  int  errors = 0;
  bit  counting = 1'b0;

  // CLOCK GATES
  // The simulation script fills in each gate's group, the gate above its
  // clock pin (-1 for none) and the gate of every flop (-1 for none).
  int    gates;
  int    gate_group [MAX_GATES];
  int    gate_parent [MAX_GATES];
  string gate_name [MAX_GATES];
  int    flop_gate [CHAINS][MAX_BITS];
  logic  edge_enable [MAX_GATES];
  logic  edge_test [MAX_GATES];
  logic  captured_enable [MAX_GATES];
  logic  captured_test [MAX_GATES];

  // Test clock edge e (from 1 after test_mode rises) belongs to group (e - 1) % 4.
  int  test_edge = 0;

  task automatic clear_phase();
    for (int group = 0; group < 4; group++) begin
      edges[group] = 0;
      shifts[group] = 0;
      captures[group] = 0;
      capture_edge[group] = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int i = 0; i < MAX_BITS; i++) begin
        data_in[chain][i] = 1'($urandom);
        data_out[chain][i] = 1'bx;
      end
      captured_d[chain] = 'x;
      captured_q[chain] = 'x;
      clk_before[chain] = 'x;
      clk_after[chain] = 'x;
      rx_data[chain] = data_in[chain][0];
    end
    for (int gate = 0; gate < MAX_GATES; gate++) begin
      captured_enable[gate] = 1'bx;
      captured_test[gate] = 1'bx;
    end
  endtask

  // FLOP PINS AROUND THE CAPTURE EDGE
  // Bit p of flop_d[k] is the D pin of the flop at position p of chain k, counted
  // from the scan input, in the layout's chain order. flop_q and flop_clk
  // follow the same order. The simulation script writes scan_netlist_taps from
  // the chain check's order table.
  wire [CHAINS-1:0][MAX_BITS-1:0] flop_d;
  wire [CHAINS-1:0][MAX_BITS-1:0] flop_q;
  wire [CHAINS-1:0][MAX_BITS-1:0] flop_clk;
  wire [MAX_GATES-1:0] gate_enable;
  wire [MAX_GATES-1:0] gate_test;

  scan_netlist_taps #(.BITS(MAX_BITS), .GATES(MAX_GATES)) u_taps (
    .d(flop_d), .q(flop_q), .clk(flop_clk), .gate_enable(gate_enable), .gate_test(gate_test)
  );

  // The pins of the group whose edge comes next are read 1 ns before that
  // edge. The cell models have no delay, so reading them at the edge itself
  // would race with the flops and the clock tree.
  always @(negedge core_clk) begin
    if (test_mode) begin
      int next;
      #4;
      next = test_edge % 4;
      for (int chain = 2 * next; chain < 2 * next + 2; chain++) begin
        edge_d[chain] = flop_d[chain];
        edge_q[chain] = flop_q[chain];
        edge_clk[chain] = flop_clk[chain];
      end
      for (int gate = 0; gate < gates; gate++) begin
        if (gate_group[gate] == next) begin
          edge_enable[gate] = gate_enable[gate];
          edge_test[gate] = gate_test[gate];
        end
      end
    end
  end

  // A flop behind a clock gate that stays closed in capture sees no edge and
  // keeps its loaded bit, so the clock pins are read again 1 ns after the
  // capture edge to tell which flops were clocked.
  always @(posedge core_clk) begin
    if (test_mode && counting) begin
      int group;
      #1;
      group = (test_edge - 1) % 4;
      if (capture_edge[group] >= 0 && capture_edge[group] == edges[group] - 1) begin
        for (int chain = 2 * group; chain < 2 * group + 2; chain++) begin
          clk_after[chain] = flop_clk[chain];
        end
      end
    end
  end

  // A group's inputs change 5 ns after its edge, and its outputs are strobed
  // 5 ns before its next edge.
  always @(posedge core_clk) begin
    if (test_mode) begin
      int group;
      test_edge++;
      group = (test_edge - 1) % 4;
      if (counting) begin
        if (group_enable[group]) begin
          shifts[group] += (capture_edge[group] < 0);
        end else begin
          captures[group]++;
          if (capture_edge[group] < 0) begin
            capture_edge[group] = edges[group];
            for (int chain = 2 * group; chain < 2 * group + 2; chain++) begin
              captured_d[chain] = edge_d[chain];
              captured_q[chain] = edge_q[chain];
              clk_before[chain] = edge_clk[chain];
            end
            for (int gate = 0; gate < gates; gate++) begin
              if (gate_group[gate] == group) begin
                captured_enable[gate] = edge_enable[gate];
                captured_test[gate] = edge_test[gate];
              end
            end
          end
        end
        edges[group]++;
      end
    end
  end

  always @(negedge core_clk) begin
    if (test_mode && counting && test_edge > 0) begin
      int done;
      int next;
      done = (test_edge - 1) % 4;
      next = test_edge % 4;
      for (int chain = 2 * done; chain < 2 * done + 2; chain++) begin
        rx_data[chain] = data_in[chain][edges[done] % MAX_BITS];
      end
      for (int chain = 2 * next; chain < 2 * next + 2; chain++) begin
        data_out[chain][edges[next] % MAX_BITS] = tx_data[chain];
      end
    end
  end

  // A tester cycle starts 4 ns before the rising edge of shift_clk0, so each
  // group has one edge in it.
  task automatic wait_cycle_start();
    do begin
      @(negedge core_clk);
      #1;
    end while (test_edge % 4 != 0);
  endtask

  // Each chain must give out, before its group's edge j + length, the bit it
  // took at edge j.
  task automatic check_flush(input string phase, input int least, input int last_edge [4]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int group = chain / 2;
      automatic int bad = 0;
      automatic int checked = 0;
      for (int j = 0; j + length[chain] <= last_edge[group]; j++) begin
        checked++;
        if (data_out[chain][j + length[chain]] !== logic'(data_in[chain][j])) begin
          if (bad < 4) begin
            $display("%s: chain %0d bit %0d out %b, in %b", phase, chain, j,
                     data_out[chain][j + length[chain]], data_in[chain][j]);
          end
          bad++;
        end
      end
      if (checked < least) begin
        $display("%s: chain %0d compared only %0d bits", phase, chain, checked);
        bad++;
      end
      $display("%s: chain %0d (group %0d, %0d flops) %0d bits compared, %0d wrong", phase, chain,
               group, length[chain], checked, bad);
      errors += bad;
    end
  endtask

  initial begin
    int last_edge [4];
    int load;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (longest + 2 * MARGIN > MAX_BITS) begin
      $fatal(1, "chains longer than the bench's buffers");
    end
    if (!$value$plusargs("gates=%d", gates)) begin
      $fatal(1, "no +gates");
    end
    if (gates > MAX_GATES) begin
      $fatal(1, "%0d clock gates, more than the bench's %0d", gates, MAX_GATES);
    end

    // ENTER SHIFT
    // test_mode releases the divider between test clock edges, and scan_en
    // needs two tester cycles to reach every group.
    #7;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) wait_cycle_start();

    // FLUSH
    // Random bits through every chain, longest chain plus a margin.
    clear_phase();
    counting = 1'b1;
    repeat (longest + MARGIN) wait_cycle_start();
    counting = 1'b0;
    for (int group = 0; group < 4; group++) begin
      last_edge[group] = edges[group] - 1;
      if (captures[group] != 0) begin
        $display("flush: group %0d made %0d capture edges", group, captures[group]);
        errors++;
      end
    end
    check_flush("flush", MARGIN, last_edge);

    // LOAD, CAPTURE, UNLOAD
    // scan_en falls 15 ns after the last load cycle's shift_clk0 edge, after
    // the edges of groups 0 and 1 and before those of groups 2 and 3, and rises
    // again one cycle later. Every group must make the same number of shifts
    // and then one capture.
    clear_phase();
    load = longest + 8;
    counting = 1'b1;
    repeat (load - 1) wait_cycle_start();
    #19;
    scan_en = 1'b0;
    wait_cycle_start();
    #19;
    scan_en = 1'b1;
    do begin
      wait_cycle_start();
    end while (group_enable != 4'hF);
    for (int group = 0; group < 4; group++) begin
      last_edge[group] = capture_edge[group];
      $display("load: group %0d made %0d shifts and %0d captures", group, shifts[group], captures[group]);
      if (shifts[group] != shifts[0] || capture_edge[group] != shifts[group] || captures[group] != 1) begin
        errors++;
      end
    end
    check_flush("load", 8, last_edge);

    // Unload: the captured bits come out first, then the bits taken after the
    // capture edge follow.
    repeat (longest + MARGIN) wait_cycle_start();
    counting = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int group = chain / 2;
      automatic int bad = 0;
      automatic int checked = 0;
      for (int j = capture_edge[group] + 1; j + length[chain] < edges[group]; j++) begin
        checked++;
        if (data_out[chain][j + length[chain]] !== logic'(data_in[chain][j])) begin
          bad++;
        end
      end
      $display("unload: chain %0d %0d bits compared, %0d wrong", chain, checked, bad);
      errors += (checked < MARGIN) ? bad + 1 : bad;
    end

    // CAPTURED BITS
    // The flop at position p of a chain of n flops comes out before its
    // group's edge capture + n - p. A flop whose clock pin rose at the capture
    // edge must give the bit that was at its D pin, and a flop whose clock
    // stayed low the bit it held. A capture with the scan enable still high,
    // or no capture at all, shows here.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int group = chain / 2;
      automatic int bad = 0;
      automatic int clocked = 0;
      automatic int held = 0;
      automatic int ones = 0;
      automatic int shifted = 0;
      if (capture_edge[group] < 0 || capture_edge[group] + length[chain] >= edges[group]) begin
        $display("capture: chain %0d has no capture edge with a full unload after it", chain);
        errors++;
        continue;
      end
      for (int position = 0; position < length[chain]; position++) begin
        automatic logic clock_before = clk_before[chain][position];
        automatic logic clock_after = clk_after[chain][position];
        automatic logic expected = clock_after ? captured_d[chain][position] : captured_q[chain][position];
        automatic logic actual = data_out[chain][capture_edge[group] + length[chain] - position];
        automatic string pin = clock_after ? "D" : "Q";
        automatic logic scan_bit = (position == 0) ? logic'(data_in[chain][capture_edge[group]])
                                                   : captured_q[chain][position - 1];
        if (clock_before !== 1'b0 || (clock_after !== 1'b0 && clock_after !== 1'b1)) begin
          if (bad < 4) begin
            $display("capture: chain %0d flop %0d clock pin went from %b to %b at the capture edge",
                     chain, position, clock_before, clock_after);
          end
          bad++;
        end else if (expected !== 1'b0 && expected !== 1'b1) begin
          if (bad < 4) begin
            $display("capture: chain %0d flop %0d had %s = %b at the capture edge", chain, position,
                     pin, expected);
          end
          bad++;
        end else begin
          clocked += clock_after;
          held += !clock_after;
          ones += expected;
          if (actual !== expected) begin
            if (bad < 4) begin
              $display("capture: chain %0d flop %0d unloaded %b, its %s pin was %b at the capture edge",
                       chain, position, actual, pin, expected);
            end
            bad++;
            shifted += (actual === scan_bit);
          end
        end
      end
      $display("capture: chain %0d (group %0d) %0d bits compared (%0d clocked, %0d held), %0d ones, %0d wrong",
               chain, group, clocked + held, clocked, held, ones, bad);
      if (shifted > 0) begin
        $display("capture: chain %0d %0d of the wrong bits are the bit at the scan input, as if the scan enable were high",
                 chain, shifted);
      end
      errors += bad;
    end

    // GATED CLOCKS
    // A flop behind a clock gate must be clocked at the capture edge exactly
    // when GATE or SCE was high before that edge, at its own gate and at every
    // gate above it. A flop behind no gate must be clocked. Flops whose clock
    // pin already failed above are left out.
    begin
      automatic logic gate_open [MAX_GATES];
      automatic int gate_flops [MAX_GATES];
      automatic int gate_clocked [MAX_GATES];
      automatic int gate_wrong [MAX_GATES];
      automatic int gate_children [MAX_GATES];
      automatic int ungated = 0;
      automatic int ungated_wrong = 0;
      automatic int gated = 0;
      automatic int opened = 0;
      automatic int wrong = 0;

      for (int gate = 0; gate < gates; gate++) begin
        gate_open[gate] = captured_enable[gate] | captured_test[gate];
        gate_flops[gate] = 0;
        gate_clocked[gate] = 0;
        gate_wrong[gate] = 0;
        gate_children[gate] = 0;
      end
      for (int gate = 0; gate < gates; gate++) begin
        automatic int above = gate_parent[gate];
        if (above >= 0) begin
          gate_children[above]++;
        end
        for (int depth = 0; above >= 0 && depth < gates; depth++) begin
          gate_open[gate] &= captured_enable[above] | captured_test[above];
          above = gate_parent[above];
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int group = chain / 2;
        for (int position = 0; position < length[chain]; position++) begin
          automatic int gate = flop_gate[chain][position];
          automatic logic clock_before = clk_before[chain][position];
          automatic logic clock_after = clk_after[chain][position];
          if (clock_before !== 1'b0 || (clock_after !== 1'b0 && clock_after !== 1'b1)) begin
            continue;
          end
          if (gate < 0) begin
            ungated++;
            if (clock_after !== 1'b1) begin
              if (ungated_wrong < 4) begin
                $display("gates: chain %0d flop %0d is behind no clock gate and was not clocked", chain,
                         position);
              end
              ungated_wrong++;
            end
          end else if (gate >= gates || gate_group[gate] != group) begin
            $display("gates: chain %0d flop %0d is listed behind gate %0d, not a gate of group %0d", chain,
                     position, gate, group);
            wrong++;
          end else begin
            gate_flops[gate]++;
            gate_clocked[gate] += clock_after;
            gate_wrong[gate] += (clock_after !== gate_open[gate]);
          end
        end
      end

      for (int gate = 0; gate < gates; gate++) begin
        gated += gate_flops[gate];
        opened += (gate_open[gate] === 1'b1);
        $display("gate %0d %s (group %0d) GATE %b SCE %b, %s: %0d flops, %0d clocked, %0d wrong", gate,
                 gate_name[gate], gate_group[gate], captured_enable[gate], captured_test[gate],
                 (gate_open[gate] === 1'b1) ? "open" : (gate_open[gate] === 1'b0) ? "closed" : "unknown",
                 gate_flops[gate], gate_clocked[gate], gate_wrong[gate]);
        if (gate_open[gate] !== 1'b0 && gate_open[gate] !== 1'b1) begin
          $display("gates: gate %0d had an unknown enable before the capture edge of group %0d", gate,
                   gate_group[gate]);
          wrong++;
        end else if (gate_wrong[gate] > 0) begin
          $display("gates: gate %0d %s, %0d of its %0d flops clocked at the capture edge", gate,
                   gate_open[gate] ? "open" : "closed", gate_clocked[gate], gate_flops[gate]);
          wrong += gate_wrong[gate];
        end
        if (gate_flops[gate] == 0 && gate_children[gate] == 0) begin
          $display("gates: gate %0d has no flop on any chain behind it", gate);
          wrong++;
        end
      end
      $display("gates: %0d clock gates (%0d open in capture), %0d flops behind them, %0d flops behind none, %0d wrong",
               gates, opened, gated, ungated, wrong + ungated_wrong);
      errors += wrong + ungated_wrong;
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
