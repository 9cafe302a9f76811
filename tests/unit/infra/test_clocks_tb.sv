// Unit bench for the shift clock divider, clock muxes and staggered scan enables.
module test_clocks_tb;

  logic       core_clk = 1'b0;
  logic       rx_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] core_clk_grp;
  logic       rx_clk_mux;
  logic       ring_clk_mux;
  logic [3:0] scan_en_grp;
  realtime    half_period;
  realtime    rise_time [4][$];
  realtime    fall_time [4][$];
  int         shift_edges [4];
  int         errors = 0;

  test_clocks u_dut (
    .core_clk(core_clk), .rx_clk(rx_clk), .ring_clk(ring_clk), .test_mode(test_mode), .scan_en(scan_en),
    .core_clk_grp(core_clk_grp), .rx_clk_mux(rx_clk_mux), .ring_clk_mux(ring_clk_mux), .scan_en_grp(scan_en_grp)
  );

  initial begin
    real core_period;

    if (!$value$plusargs("period_ns=%f", core_period)) $fatal(1, "no core clock period: give +period_ns=");
    if (core_period <= 0.0) $fatal(1, "core clock period of %0.3f ns refused", core_period);
    half_period = core_period / 2.0;
    forever #(half_period) core_clk = ~core_clk;
  end

  always #5 rx_clk = ~rx_clk;
  always #20 ring_clk = ~ring_clk;

  task automatic fail(input string what);
    $error("%s", what);
    errors++;
  endtask

  // MONITORS
  for (genvar group = 0; group < 4; group++) begin : gen_monitor
    always @(posedge core_clk_grp[group]) begin
      rise_time[group].push_back($realtime);
      if (scan_en_grp[group]) shift_edges[group]++;
    end
    always @(negedge core_clk_grp[group]) fall_time[group].push_back($realtime);
    always @(scan_en_grp[group]) begin
      if (test_mode && core_clk_grp[group] !== 1'b0) fail($sformatf("group %0d scan enable changed while its clock was high", group));
    end
  end

  function automatic bit near(input realtime value, input realtime target);
    return value > target - 0.001 && value < target + 0.001;
  endfunction

  task automatic clear_edges();
    for (int group = 0; group < 4; group++) begin
      rise_time[group].delete();
      fall_time[group].delete();
      shift_edges[group] = 0;
    end
  endtask

  initial begin
    // FUNCTIONAL MODE
    // Checked 1 ps after every clock edge. Edges of two clocks either coincide or lie at least 5 ps apart.
    for (int step = 0; step < 200; step++) begin
      @(core_clk or rx_clk or ring_clk);
      #0.001;
      scan_en = step[3];
      if (core_clk_grp !== {4{core_clk}}) fail($sformatf("core clock groups %b do not follow core_clk %b", core_clk_grp, core_clk));
      if (rx_clk_mux !== rx_clk) fail("rx clock mux does not follow rx_clk");
      if (ring_clk_mux !== ring_clk) fail("ring clock mux does not follow ring_clk");
      if (scan_en_grp !== 4'b0000) fail("scan enable reached a group outside test mode");
    end
    scan_en = 1'b0;

    // SHIFT CLOCK PHASES
    @(negedge core_clk);
    half_period = 5.0;
    @(negedge core_clk);
    #1;
    clear_edges();
    test_mode = 1'b1;
    repeat (80) @(posedge core_clk);
    #1;
    for (int group = 0; group < 4; group++) begin
      if (rise_time[group].size() != 20) fail($sformatf("group %0d: %0d rising edges in 80 test clocks", group, rise_time[group].size()));
      for (int edge_index = 0; edge_index < rise_time[group].size(); edge_index++) begin
        realtime expected;
        expected = rise_time[0][0] + 10.0 * group + 40.0 * edge_index;
        if (!near(rise_time[group][edge_index], expected)) fail($sformatf("group %0d rise %0d at %0t, expected %0t", group, edge_index, rise_time[group][edge_index], expected));
        if (edge_index < fall_time[group].size() && !near(fall_time[group][edge_index] - rise_time[group][edge_index], 20.0)) fail($sformatf("group %0d: high for %0t", group, fall_time[group][edge_index] - rise_time[group][edge_index]));
      end
    end
    if (!near(rise_time[3][0] - rise_time[0][0], 30.0)) fail("groups do not start in order");
    for (int step = 0; step < 100; step++) begin
      @(core_clk);
      #0.001;
      if (rx_clk_mux !== core_clk_grp[3] || ring_clk_mux !== core_clk_grp[3]) fail("link and ring clocks do not follow shift_clk3");
    end

    // STAGGERED SCAN ENABLE
    // scan_en falls at every offset within the shift cycle; every group must count the same shift edges.
    for (int offset = 0; offset < 40; offset++) begin
      clear_edges();
      @(posedge core_clk_grp[0]);
      #0.5;
      scan_en = 1'b1;
      repeat (5 + offset % 3) @(posedge core_clk_grp[0]);
      #(offset + 0.5);
      scan_en = 1'b0;
      repeat (4) @(posedge core_clk_grp[0]);
      #1;
      for (int group = 1; group < 4; group++) begin
        if (shift_edges[group] != shift_edges[0]) fail($sformatf("offset %0d: group %0d saw %0d shift edges, group 0 saw %0d", offset, group, shift_edges[group], shift_edges[0]));
      end
      if (shift_edges[0] < 4) fail($sformatf("offset %0d: only %0d shift edges", offset, shift_edges[0]));
    end

    // LEAVING TEST MODE IN SHIFT
    scan_en = 1'b1;
    repeat (3) @(posedge core_clk_grp[0]);
    @(negedge core_clk);
    if (scan_en_grp !== 4'b1111) fail("scan enables not set in shift");
    test_mode = 1'b0;
    #1;
    if (scan_en_grp !== 4'b0000) fail("scan enables not cleared by test_mode");
    if (u_dut.shift_clk !== 4'b0000) fail("divider not held in reset");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog");
    $finish;
  end

endmodule
