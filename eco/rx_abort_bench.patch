diff --git a/model/srtp_model.py b/model/srtp_model.py
index a3eabb2..b556cc9 100644
--- a/model/srtp_model.py
+++ b/model/srtp_model.py
@@ -510,11 +510,11 @@ class Device:
     def receive_link(self, items):
         """Takes the receive link's transfers in order: (data, last) for a word
         and ABORT for last high with valid low. Returns one result for each
-        packet that the link words start, as receive gives it, or "ABORT"."""
+        packet that the link words start, as receive gives it, "ABORT" or "FRAME"."""
         results = []
         for kind, words, last_index in split_link(items):
-            if kind == "ABORT":
-                results.append(self._count("ABORT"))
+            if kind in ("ABORT", "FRAME"):
+                results.append(self._count(kind))
             else:
                 results.append(self.receive(words, last_index))
         return results
@@ -523,7 +523,9 @@ class Device:
 # RECEIVE LINK FRAMING
 # The FPGA may send an abort in any cycle, also while rx_ready is low. It ends
 # the packet in progress, and an abort with no packet in progress is ignored,
-# so a repeated marker changes nothing.
+# so a repeated marker changes nothing. After a descriptor of illegal length
+# the words up to the next last or abort are discarded, and the packet counts
+# as FRAME whichever ends it.
 
 ABORT = "abort"
 
@@ -531,15 +533,16 @@ ABORT = "abort"
 def split_link(items):
     """Cuts the receive link's transfers into packets. A packet ends at the word
     its length gives or at an earlier last; with last missing, the words up to
-    the next last are discarded with it. Returns ("PACKET", words, last_index)
-    or ("ABORT", words, None) for each packet started."""
+    the next last are discarded with it. Returns ("PACKET", words, last_index),
+    ("ABORT", words, None) or ("FRAME", words, None) for each packet started."""
     packets = []
     words = []
     discarding = False
     for item in items:
         if item == ABORT:
             if words:
-                packets.append(("ABORT", words, None))
+                direction, _, length = split_descriptor(words[0])
+                packets.append(("ABORT" if legal_length(direction, length) else "FRAME", words, None))
             words = []
             discarding = False
             continue
diff --git a/tb/srtp_bench_pkg.sv b/tb/srtp_bench_pkg.sv
index 042805b..3be39c3 100644
--- a/tb/srtp_bench_pkg.sv
+++ b/tb/srtp_bench_pkg.sv
@@ -35,7 +35,7 @@ package srtp_bench_pkg;
     endfunction
   endclass
 
-  // Words for the receive link: {abort, last, data}
+  // Transfers on the receive link: {abort, last, data}, where abort with last low is an idle cycle
   class link_packet;
     expectation expected;
     bit [17:0]  words[$];
@@ -248,6 +248,10 @@ package srtp_bench_pkg;
     endfunction
 
     // EXPECTATIONS AND LINK WORDS
+    function bit legal_length(bit protect, int length);
+      return protect ? (length >= 12 && length <= 2036) : (length >= 22 && length <= 2046);
+    endfunction
+
     function expectation expect_drop(bit protect, outcome_t outcome);
       expectation e = new(next_id, protect);
       next_id++;
@@ -263,7 +267,7 @@ package srtp_bench_pkg;
       bytes_t result;
       bit [47:0] index;
       next_id++;
-      if (protect ? (length < 12 || length > 2036) : (length < 22 || length > 2046)) begin
+      if (!legal_length(protect, length)) begin
         e.outcome = DROP_FRAME;
         return e;
       end
@@ -442,6 +446,7 @@ package srtp_bench_pkg;
     function void drive_receive_link();
       bit ready;
       bit may_send;
+      bit send = 0;
       bit [17:0] word;
       ready = rx_ready === 1'b1;
 
@@ -471,7 +476,16 @@ package srtp_bench_pkg;
         rx_word_index = 0;
         rx_current_cut = 0;
       end
-      if (rx_have_current && may_send && rand_range(0, 99) >= rx_gap_percent) begin
+
+      // A marker or an idle cycle carries no word, so it goes out in any cycle, also while rx_ready is
+      // low, and never waits for a gap. A held marker therefore stays one abort.
+      if (rx_have_current) begin
+        if (rx_current.words[rx_word_index][17])
+          send = !rx_blocked;
+        else
+          send = may_send && rand_range(0, 99) >= rx_gap_percent;
+      end
+      if (send) begin
         word = rx_current.words[rx_word_index];
         if (rx_word_index == 0)
           rx_current.expected.first_word_time = $realtime;
@@ -485,7 +499,7 @@ package srtp_bench_pkg;
         end
         if (word[17]) begin
           rx_valid = 1'b0;
-          rx_last = 1'b1;
+          rx_last = word[16];
           rx_data = 16'h0;
         end else begin
           rx_valid = 1'b1;
@@ -1129,14 +1143,99 @@ package srtp_bench_pkg;
 
     // Link words cut short by an abort after a number of data words
     function void send_aborted(int s, int rtp_length, int words_before_abort);
+      bit [17:0] transfers[$];
+      push_packet(transfers, s, rtp_length, words_before_abort + 1);
+      push_markers(transfers, 1);
+      enqueue_transfers(transfers);
+    endfunction
+
+    // RECEIVE FRAMING
+    // Link transfers are cut into packets as the chip must cut them: a packet ends at a last word or at an
+    // abort, a marker held for several cycles is one abort, and an abort with no packet in progress changes
+    // nothing. Every packet is enqueued with the outcome that this gives, and the markers and idle cycles
+    // after it go out with it.
+    function void enqueue_transfers(bit [17:0] transfers[$]);
+      link_packet packet = new;
+      expectation ended = null;
+      bit [15:0] words[$];
+      bit marker_before = 0;
+      foreach (transfers[i]) begin
+        bit [17:0] transfer = transfers[i];
+        bit marker = transfer[17] && transfer[16];
+        if (!transfer[17] && words.size() == 0 && ended != null) begin
+          enqueue(ended, packet);
+          packet = new;
+          ended = null;
+        end
+        packet.words.push_back(transfer);
+        if (marker && !marker_before && words.size() > 0) begin
+          ended = expect_cut(words);
+          words = {};
+        end else if (!transfer[17]) begin
+          words.push_back(transfer[15:0]);
+          if (transfer[16]) begin
+            ended = expect_words(words);
+            words = {};
+          end
+        end
+        marker_before = marker;
+      end
+      if (ended == null || words.size() > 0)
+        fail("bench: receive transfers end inside a packet");
+      else
+        enqueue(ended, packet);
+    endfunction
+
+    // Outcome of a packet that ends with last high on its final word. A one-word packet is a frame drop
+    // whatever its descriptor.
+    function expectation expect_words(bit [15:0] words[$]);
+      int length = int'(words[0][10:0]);
+      bytes_t packet_bytes;
+      if (words.size() == 1 || words.size() != 1 + (length + 1) / 2)
+        return expect_drop(words[0][15], DROP_FRAME);
+      for (int i = 0; i < length; i++)
+        packet_bytes.push_back(i[0] ? words[1 + i / 2][7:0] : words[1 + i / 2][15:8]);
+      return expect_packet(words[0][15], words[0][14:11], packet_bytes);
+    endfunction
+
+    // Outcome of a packet that an abort ends. A packet that is already a frame drop, by an illegal length
+    // or by all the words of its length without a last, is being discarded, and the abort counts nothing.
+    function expectation expect_cut(bit [15:0] words[$]);
+      bit protect = words[0][15];
+      int length = int'(words[0][10:0]);
+      if (!legal_length(protect, length) || words.size() > (length + 1) / 2)
+        return expect_drop(protect, DROP_FRAME);
+      return expect_drop(protect, DROP_ABORT);
+    endfunction
+
+    // The first transfers of the next packet of stream s, or all of them for a negative count
+    function void push_packet(ref bit [17:0] transfers[$], input int s, input int rtp_length, input int count);
       bit [47:0] index = next_index(s);
-      bytes_t packet_bytes = wire_form(s, make_rtp(s, rtp_length, index[15:0]), index);
-      link_packet packet = frame_words(streams[s].protect, streams[s].leg, packet_bytes);
-      link_packet cut = new;
-      for (int i = 0; i <= words_before_abort; i++)
-        cut.words.push_back(packet.words[i]);
-      cut.words.push_back(18'h30000);
-      enqueue(expect_drop(streams[s].protect, DROP_ABORT), cut);
+      link_packet packet = frame_words(streams[s].protect, streams[s].leg, wire_at(s, index, rtp_length));
+      foreach (packet.words[i])
+        if (count < 0 || i < count)
+          transfers.push_back(packet.words[i]);
+    endfunction
+
+    function void push_markers(ref bit [17:0] transfers[$], input int cycles);
+      repeat (cycles)
+        transfers.push_back(18'h30000);
+    endfunction
+
+    function void push_idle(ref bit [17:0] transfers[$]);
+      transfers.push_back(18'h20000);
+    endfunction
+
+    function void push_word(ref bit [17:0] transfers[$], input bit [15:0] data, input bit last);
+      transfers.push_back({1'b0, last, data});
+    endfunction
+
+    // A descriptor of any length and the first data words after it, with random data
+    function void push_frame(ref bit [17:0] transfers[$], input bit protect, input bit [3:0] leg, input int length,
+                             input int count);
+      push_word(transfers, descriptor(protect, leg, length), 0);
+      repeat (count)
+        push_word(transfers, 16'(rand32()), 0);
     endfunction
 
     function void send_bad_frame(bit protect, bit [3:0] leg, int length, int last_word, int extra_words);
@@ -2609,8 +2708,8 @@ package srtp_bench_pkg;
 
     // BACKPRESSURE: RECEIVE FIFO FILLED BEHIND A HELD TRANSMIT LINK, THEN ABORTS WITH rx_ready LOW
     // The far end stops in a long packet after its 8 words of skid, one or two entries short of a full
-    // FIFO. It aborts that packet and repeats the abort, so the later markers meet a full FIFO and must
-    // find no packet to drop.
+    // FIFO. It aborts that packet and repeats the abort, and the repeats must find no packet to drop.
+    // Three more periods of rx_ready low follow, each with several aborts.
     task test_backpressure();
       int p = add_loaded_stream(1, 4'd2, 0);
       int u = add_loaded_stream(0, 4'd7, 1);
@@ -2619,6 +2718,7 @@ package srtp_bench_pkg;
       int stop_word;
       bit [47:0] index;
       expectation cut;
+      bit [17:0] transfers[$];
       load_stream(p);
       load_stream(u);
       void'(send_next(p, 60));
@@ -2670,6 +2770,171 @@ package srtp_bench_pkg;
       check_statistics("backpressure");
       check_sequence_rows(p);
       check_sequence_rows(u);
+
+      // aborts with rx_ready high while words are discarded: after two descriptors of illegal length, the
+      // first with two words, and after a packet whose last is missing
+      transfers = {};
+      push_frame(transfers, 1, streams[p].leg, 11, 2);
+      push_markers(transfers, 1);
+      push_frame(transfers, 0, streams[u].leg, 2047, 0);
+      push_markers(transfers, 1);
+      push_packet(transfers, p, 12, -1);
+      transfers[transfers.size() - 1][16] = 1'b0;
+      push_markers(transfers, 2);
+      push_packet(transfers, u, 40, -1);
+      aborts_with_ready_high("aborts while discarding", transfers);
+
+      // two aborts, the second held, after a repeated abort
+      hold_both_slots(p, u);
+      transfers = {};
+      push_markers(transfers, 1);
+      push_idle(transfers);
+      push_packet(transfers, p, 40, 4);
+      push_markers(transfers, 1);
+      push_packet(transfers, u, 40, 4);
+      push_markers(transfers, 3);
+      push_packet(transfers, p, 40, -1);
+      aborts_in_one_period("two aborts", transfers);
+
+      // three aborts, the first held, and a repeated abort after the last
+      hold_both_slots(p, u);
+      transfers = {};
+      push_packet(transfers, p, 40, 2);
+      push_markers(transfers, 2);
+      push_packet(transfers, u, 40, 3);
+      push_markers(transfers, 1);
+      push_packet(transfers, p, 40, 3);
+      push_markers(transfers, 1);
+      push_idle(transfers);
+      push_markers(transfers, 1);
+      push_packet(transfers, u, 40, -1);
+      aborts_in_one_period("three aborts", transfers);
+
+      // three aborts, one after the descriptor alone, and the good packet begun inside the skid
+      hold_both_slots(p, u);
+      transfers = {};
+      push_markers(transfers, 1);
+      push_idle(transfers);
+      push_packet(transfers, u, 40, 2);
+      push_markers(transfers, 1);
+      push_packet(transfers, p, 40, 1);
+      push_markers(transfers, 1);
+      push_packet(transfers, u, 40, 2);
+      push_markers(transfers, 3);
+      push_packet(transfers, p, 40, -1);
+      aborts_in_one_period("three aborts, then a packet in the skid", transfers);
+
+      // one-word packets at once after held aborts, with descriptor 0, which the merged entry must keep
+      // apart from a lone abort, and with an odd descriptor
+      hold_both_slots(p, u);
+      transfers = {};
+      push_packet(transfers, p, 40, 3);
+      push_markers(transfers, 1);
+      push_word(transfers, 16'h0000, 1);
+      push_packet(transfers, u, 40, 2);
+      push_markers(transfers, 2);
+      push_word(transfers, descriptor(1, streams[p].leg, 41), 1);
+      push_packet(transfers, p, 40, -1);
+      aborts_in_one_period("one-word packets after held aborts", transfers);
+
+      // held aborts while words are discarded after descriptors of illegal length
+      hold_both_slots(p, u);
+      transfers = {};
+      push_frame(transfers, 1, streams[p].leg, 11, 2);
+      push_markers(transfers, 1);
+      push_frame(transfers, 0, streams[u].leg, 2047, 0);
+      push_markers(transfers, 2);
+      push_packet(transfers, u, 40, -1);
+      aborts_in_one_period("held aborts while discarding", transfers);
+      check_sequence_rows(p);
+      check_sequence_rows(u);
+    endtask
+
+    // Transfers sent with rx_ready high throughout, so every abort takes a FIFO entry of its own
+    task aborts_with_ready_high(string name, bit [17:0] transfers[$]);
+      int first = next_id;
+      expectation made[$];
+      bit ready_fell = 0;
+      enqueue_transfers(transfers);
+      foreach (expect_q[i])
+        if (expect_q[i].id >= first)
+          made.push_back(expect_q[i]);
+      while (rx_queue.size() > 0 || rx_have_current) begin
+        @(negedge vif.rx_clk);
+        if (rx_ready !== 1'b1)
+          ready_fell = 1;
+      end
+      if (ready_fell)
+        fail($sformatf("backpressure %s: rx_ready fell during the transfers", name));
+      wait_idle();
+      foreach (made[i])
+        if (made[i].delivered != (made[i].outcome == SENT))
+          fail($sformatf("backpressure %s: packet %0d %s, expected %s", name, made[i].id,
+                         made[i].delivered ? "came out" : "was dropped", made[i].outcome.name()));
+      $display("BENCH backpressure %s: %0d transfers with rx_ready high, %0d packets", name, transfers.size(),
+               made.size());
+      check_statistics($sformatf("backpressure %s", name));
+    endtask
+
+    // Two packets wait in the slots behind the held transmit link, so the core reads no more words.
+    task hold_both_slots(int p, int u);
+      tx_ready_mode = 3;
+      void'(send_next(p, 40));
+      void'(send_next(u, 40));
+      while (rx_queue.size() > 0 || rx_have_current)
+        @(negedge vif.rx_clk);
+      #(3000.0);
+    endtask
+
+    // Several aborts in one period of rx_ready low. With the core stalled, aborts with no packet in
+    // progress fill the receive FIFO until rx_ready falls. The transfers then go out in that period, and
+    // their words use up the skid. An abort that took a FIFO entry of its own there would find the FIFO
+    // full.
+    task aborts_in_one_period(string name, bit [17:0] transfers[$]);
+      int first = next_id;
+      int fill = 0;
+      int aborted = 0;
+      expectation made[$];
+
+      // fill the FIFO
+      while (rx_ready !== 1'b0) begin
+        if (fill == 40) begin
+          fail($sformatf("backpressure %s: rx_ready still high after %0d aborts with the core stalled", name, fill));
+          return;
+        end
+        if (abort_markers == 0) begin
+          abort_markers = 1;
+          fill++;
+        end
+        @(negedge vif.rx_clk);
+      end
+      while (abort_markers > 0)
+        @(negedge vif.rx_clk);
+
+      // the period's transfers, then release the transmit link
+      enqueue_transfers(transfers);
+      foreach (expect_q[i])
+        if (expect_q[i].id >= first) begin
+          made.push_back(expect_q[i]);
+          if (expect_q[i].outcome == DROP_ABORT)
+            aborted++;
+        end
+      repeat (transfers.size() + 20)
+        @(negedge vif.rx_clk);
+      if (rx_ready !== 1'b0 || rx_after_fall != 8)
+        fail($sformatf("backpressure %s: %0d words after rx_ready fell and rx_ready %b, expected 8 and low",
+                       name, rx_after_fall, rx_ready));
+      $display("BENCH backpressure %s: rx_ready fell after %0d aborts with no packet, then %0d transfers, %0d words of skid, %0d packets aborted",
+               name, fill, transfers.size(), rx_after_fall, aborted);
+      tx_ready_mode = 0;
+      wait_idle(10000.0);
+
+      // every packet's outcome
+      foreach (made[i])
+        if (made[i].delivered != (made[i].outcome == SENT))
+          fail($sformatf("backpressure %s: packet %0d %s, expected %s", name, made[i].id,
+                         made[i].delivered ? "came out" : "was dropped", made[i].outcome.name()));
+      check_statistics($sformatf("backpressure %s", name));
     endtask
 
     // Where the traffic stands, for a run that hangs
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 3bc59f8..66a8a26 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -420,6 +420,56 @@ def test_receive_link_aborts():
            "missing last discards up to the next last")
 
 
+def test_receive_link_abort_run():
+    device = m.Device()
+    sender, _ = _pair(ssrc=0x0BADCAFE)
+    device.load(0, sender)
+    plain = m.rtp_packet(78, sender.ssrc, _payload(78, 60))
+    words = m.frame(m.PROTECT, 1, plain)
+    items = [(word, index == len(words) - 1) for index, word in enumerate(words)]
+    protected = m.frame(m.PROTECT, 1, m.protect(sender, plain).output)
+
+    # three packets begun and aborted in a row, among repeated aborts, then a whole one at once
+    got = device.receive_link([m.ABORT] + items[:2] + [m.ABORT, m.ABORT] + items[:3] + [m.ABORT]
+                              + items[:1] + [m.ABORT, m.ABORT] + items)
+    expect(got, ["ABORT", "ABORT", "ABORT", protected], "three cut packets, then the next one whole")
+    expect(device.counters.get("ABORT"), 3, "three aborts counted")
+
+
+def test_receive_link_abort_while_discarding():
+    device = m.Device()
+    sender, _ = _pair(ssrc=0x0BADCAFE)
+    device.load(0, sender)
+    plain = m.rtp_packet(79, sender.ssrc, _payload(79, 60))
+    words = m.frame(m.PROTECT, 1, plain)
+    items = [(word, index == len(words) - 1) for index, word in enumerate(words)]
+    protected = m.frame(m.PROTECT, 1, m.protect(sender, plain).output)
+
+    # the packet is a frame drop at its descriptor, so the abort only ends the discard
+    illegal = [(m.descriptor(m.PROTECT, 1, 11), False), (0x1234, False), (0x5678, False)]
+    got = device.receive_link(illegal + [m.ABORT] + [(m.descriptor(m.UNPROTECT, 1, 2047), False), m.ABORT]
+                              + items)
+    expect(got, ["FRAME", "FRAME", protected], "aborts after illegal lengths")
+    expect(device.counters.get("FRAME"), 2, "two frame drops")
+    expect(device.counters.get("ABORT", 0), 0, "no abort counted")
+
+
+def test_receive_link_one_word_after_abort():
+    device = m.Device()
+    sender, _ = _pair(ssrc=0x0BADCAFE)
+    device.load(0, sender)
+    plain = m.rtp_packet(80, sender.ssrc, _payload(80, 60))
+    words = m.frame(m.PROTECT, 1, plain)
+    items = [(word, index == len(words) - 1) for index, word in enumerate(words)]
+    protected = m.frame(m.PROTECT, 1, m.protect(sender, plain).output)
+
+    got = device.receive_link(items[:4] + [m.ABORT, (0x0000, True)] + items[:3] + [m.ABORT, m.ABORT]
+                              + [(m.descriptor(m.PROTECT, 1, 41), True)] + items)
+    expect(got, ["ABORT", "FRAME", "ABORT", "FRAME", protected], "one-word packets after aborts")
+    expect(device.counters.get("ABORT"), 2, "two aborts counted")
+    expect(device.counters.get("FRAME"), 2, "two frame drops")
+
+
 def test_same_ssrc_on_three_legs():
     device = m.Device()
     _, inbound = _pair(ssrc=0x77)
