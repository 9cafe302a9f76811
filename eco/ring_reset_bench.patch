diff --git a/tb/srtp_bench_pkg.sv b/tb/srtp_bench_pkg.sv
index 042805b..7afaa3d 100644
--- a/tb/srtp_bench_pkg.sv
+++ b/tb/srtp_bench_pkg.sv
@@ -2112,6 +2112,131 @@ package srtp_bench_pkg;
       end
     endtask
 
+    // A ring request of each kind cut by a ring reset: a counter read, a CONTROL write that clears the
+    // statistics, and a read and a write of row 300, which no stream uses. The pin is swept from before
+    // the frame's last symbol into the response, and the next request comes in the first cycle after the
+    // 4 idle cycles. A request is done whole or not at all, and a ring reset clears no counter, context
+    // or LOOKUP_MAX.
+    localparam int      REQUEST_STEPS = 64;
+    localparam realtime REQUEST_STEP_NS = 43.0;
+
+    task crossing_ring_requests(int sp, int su, int steps, realtime step_ns, ref int cleared, ref int landed);
+      int row = 300;
+      bit [63:0] lookup_max;
+      bit [63:0] value;
+
+      for (int sel = 0; sel < 3; sel++)
+        mem_write(sel, row, rand64());
+      void'(send_next(sp, 40));
+      settle(500.0);
+      reg_read(REG_LOOKUP_MAX, lookup_max);
+
+      for (int step = 0; step < steps; step++) begin
+        int request = step % 4;
+        int sel = (step / 4) % 3;
+        bit [1:0]  op;
+        bit [15:0] address;
+        bit [63:0] data = 64'h0;
+        bit [63:0] old_row = shadow[sel][row];
+        bit [63:0] unused;
+        bit [63:0] first;
+        bit        answered;
+        bit [1:0]  status;
+        bit        zeroed;
+
+        // counters to clear
+        if (request == 1) begin
+          void'(send_next(sp, 40));
+          void'(send_next(su, 40));
+          settle(500.0);
+        end
+        wait_link_quiet();
+
+        case (request)
+          0: begin
+            op = 2'b00;
+            address = 16'(REG_PROTECTED);
+          end
+          1: begin
+            op = 2'b01;
+            address = 16'(REG_CONTROL);
+            data = 64'h1;
+          end
+          2: begin
+            op = 2'b10;
+            address = mem_address(sel, row);
+          end
+          default: begin
+            op = 2'b11;
+            address = mem_address(sel, row);
+            data = rand64();
+          end
+        endcase
+
+        @(negedge vif.ring_clk);
+        ring_frame_start = -1.0;
+        fork
+          ring_transfer(op, address, data, answered, status, unused);
+          begin
+            while (ring_frame_start < 0)
+              @(negedge vif.ring_clk);
+            reset_of_kind(1, ring_frame_start + 41 * 40.0 - 120.0 + (step / 4) * step_ns);
+          end
+        join
+
+        // first request after the release
+        ring_probe_pending = 0;
+        if (request < 2)
+          ring_transfer(2'b00, 16'(REG_PROTECTED), 64'h0, answered, status, first);
+        else
+          ring_transfer(2'b10, mem_address(sel, row), 64'h0, answered, status, first);
+        if (!answered || status != 2'b00) begin
+          fail($sformatf("crossings: first request after a ring reset in request %0d answered %0d with status %0d",
+                         op, answered, status));
+          continue;
+        end
+
+        case (request)
+          0: begin
+            if (first < tally_low[0] || first > tally_high[0])
+              fail($sformatf("crossings: PROTECTED reads %0d after a ring reset, expected %0d..%0d", first, tally_low[0],
+                             tally_high[0]));
+          end
+          1: begin
+            // both counters cleared or both kept
+            zeroed = (first == 0);
+            reg_read(REG_UNPROTECTED, value);
+            if (zeroed != (value == 0) || (!zeroed && (first < tally_low[0] || first > tally_high[0]
+                                                       || value < tally_low[1] || value > tally_high[1])))
+              fail($sformatf("crossings: CONTROL across a ring reset left PROTECTED %0d and UNPROTECTED %0d (%0d and %0d before)",
+                             first, value, tally_low[0], tally_low[1]));
+            if (zeroed) begin
+              clear_tallies();
+              cleared++;
+            end
+          end
+          2: begin
+            if (first != old_row)
+              fail($sformatf("crossings: memory %0d row %0d reads %h after a ring reset in a read, expected %h",
+                             sel, row, first, old_row));
+          end
+          default: begin
+            if (first != old_row && first != data)
+              fail($sformatf("crossings: memory %0d row %0d reads %h after a ring reset in a write (old %h, new %h)",
+                             sel, row, first, old_row, data));
+            if (first == data)
+              landed++;
+            shadow[sel][row] = first;
+          end
+        endcase
+      end
+
+      // LOOKUP_MAX clears only on a core reset
+      reg_read(REG_LOOKUP_MAX, value);
+      if (value < lookup_max)
+        fail($sformatf("crossings: LOOKUP_MAX fell from %0d to %0d across ring resets", lookup_max, value));
+    endtask
+
     task test_crossings();
       int sp = add_loaded_stream(1, 4'd3, 50);
       int su = add_loaded_stream(0, 4'd6, 51);
@@ -2141,6 +2266,15 @@ package srtp_bench_pkg;
         crossing_ring(kind, sr, ring_steps, ring_step_ns, landed, aborted);
         $display("BENCH crossings at %0.1f us: %s reset, receive %0d steps (%0d cut), transmit %0d steps (%0d cut), ring %0d steps (%0d landed, %0d aborted)",
                  $realtime / 1000.0, reset_name(kind), link_steps, rx_cut, link_steps, tx_cut, ring_steps, landed, aborted);
+        if (kind == 1) begin
+          int cleared = 0;
+          int request_landed = 0;
+          crossing_ring_requests(sp, su, REQUEST_STEPS, REQUEST_STEP_NS, cleared, request_landed);
+          $display("BENCH crossings at %0.1f us: ring reset in %0d requests (%0d statistics clears taken, %0d writes landed)",
+                   $realtime / 1000.0, REQUEST_STEPS, cleared, request_landed);
+          if (cleared == 0 || cleared == REQUEST_STEPS / 4 || request_landed == 0 || request_landed == REQUEST_STEPS / 4)
+            fail("crossings: the ring reset sweep did not cross the register and memory requests");
+        end
         if (kind != 1 && (rx_cut != link_steps || tx_cut == 0))
           fail($sformatf("crossings: the %s reset sweep did not cut the link packets", reset_name(kind)));
         if (kind != 0 && (landed == 0 || landed == ring_steps))
diff --git a/tb/tevel_tb.sv b/tb/tevel_tb.sv
index 563b507..2089106 100644
--- a/tb/tevel_tb.sv
+++ b/tb/tevel_tb.sv
@@ -10,9 +10,9 @@ module tevel_tb;
   logic        core_clk = 1'b0;
   logic        rx_clk = 1'b0;
   logic        ring_clk = 1'b0;
-  logic        core_rst_n = 1'b0;
-  logic        link_rst_n = 1'b0;
-  logic        ring_rst_n = 1'b0;
+  logic        core_rst_n = 1'b1;
+  logic        link_rst_n = 1'b1;
+  logic        ring_rst_n = 1'b1;
   logic [15:0] rx_data = 16'h0;
   logic        rx_valid = 1'b0;
   logic        rx_last = 1'b0;
@@ -34,9 +34,14 @@ module tevel_tb;
   // unknown to low at power-up, which Verilator's two states cannot show. Without a falling edge the
   // RTL never applies the asynchronous clear of the test-clock registers, which get no clock in
   // functional mode, so they would keep their start values (a scan enable high at every clock gate).
+  // The reset pins are held high until then and fall 0.1 ns later. While test_mode is high every reset
+  // synchronizer is bypassed, and a low pin would clear each domain at once. On the chip test_mode is
+  // low from power-up, so each domain leaves its start state only through its own synchronizer.
   initial begin
     #(0.1);
     test_mode = 1'b0;
+    #(0.1);
+    {core_rst_n, link_rst_n, ring_rst_n} = 3'b000;
   end
 
   // BENCH TO PINS
