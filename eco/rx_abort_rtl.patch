--- a/rtl/link_rx.sv
+++ b/rtl/link_rx.sv
@@ -22,6 +22,7 @@
   logic        in_valid;
   logic        in_last;
   logic        in_abort;                   // abort marker in the cycle before
+  logic        abort_held;                 // abort waiting for the next word or for rx_ready
 
   // INPUT REGISTERS
 
@@ -41,10 +42,24 @@
 
   // FIFO WRITE
   // Every word is written because ready leaves room for the skid. Last without valid is an abort,
-  // which is not flow controlled, so a marker held for several cycles gives one abort entry.
+  // which is not flow controlled, so a marker held for several cycles gives one abort. While ready
+  // is low an abort takes no entry of its own: it is held and written with the next word, so that
+  // any number of aborts fit beside the skid.
+
+  logic abort_due;
+
+  assign abort_due = (!in_valid && in_last && !in_abort) || abort_held;
+  assign fifo_wr_en = in_valid || (abort_due && rx_ready);
+  assign fifo_wr_data = in_valid ? {abort_due, in_last, in_data[15:1], in_data[0] || (abort_due && in_last)}
+                                 : {1'b1, 1'b1, 16'h0000};
 
-  assign fifo_wr_en = in_valid || (in_last && !in_abort);
-  assign fifo_wr_data = in_valid ? {1'b0, in_last, in_data} : {1'b1, 1'b1, 16'h0000};
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      abort_held <= 1'b0;
+    end else begin
+      abort_held <= abort_due && !fifo_wr_en;
+    end
+  end
 
   // READY
 
--- a/rtl/pkt_rx.sv
+++ b/rtl/pkt_rx.sv
@@ -125,7 +125,13 @@
     end
   end
 
-  assign rxf_rd_en = pop;
+  // An entry that holds an abort and the word after it is read twice while a packet is in progress:
+  // first as the abort, which leaves it in the FIFO, then in IDLE as the word.
+
+  logic head_merged;
+
+  assign head_merged = rxf_rd_data[17] && (!rxf_rd_data[16] || rxf_rd_data[0]);
+  assign rxf_rd_en = pop && !(head_merged && (state != IDLE));
 
   // WORD STAGE
 
@@ -144,7 +150,7 @@
     end else begin
       word_valid <= pop;
       if (pop) begin
-        word_abort <= rxf_rd_data[17];
+        word_abort <= rxf_rd_data[17] && !(head_merged && (state == IDLE));
         word_last <= rxf_rd_data[16];
         word_data <= rxf_rd_data[15:0];
         if (state == IDLE) begin
