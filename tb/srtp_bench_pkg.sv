package srtp_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import srtp_model_pkg::*;

  // Statistics counters, indexed by register address minus 8
  localparam int COUNTERS = 10;

  function automatic int counter_index(outcome_t outcome, bit protect);
    if (outcome == SENT)
      return protect ? 0 : 1;
    return int'(outcome) + 1;
  endfunction

  // One packet expected on the transmit link, or its expected drop
  class expectation;
    int        id;
    outcome_t  outcome;
    bit        protect;
    bit [15:0] words[$];
    bit        started;         // first word sent on the receive link
    bit        may_lose;        // a reset or memory BIST may remove it
    bit        cut;             // words went into a reset, so it is never delivered
    bit        uncounted;       // a core reset cleared its statistics
    bit        loss_counted;    // a loss is counted in exactly the counter of loss_mask
    int        loss_mask;       // counters that may count a loss
    bit        delivered;
    realtime   first_word_time = -1.0;
    realtime   last_word_time = -1.0;
    function new(int id, bit protect);
      this.id = id;
      this.protect = protect;
      this.outcome = SENT;
    endfunction
  endclass

  // Transfers on the receive link: {abort, last, data}, where abort with last low is an idle cycle
  class link_packet;
    expectation expected;
    bit [17:0]  words[$];
  endclass

  // An unprotect packet kept for its replay
  class sent_packet;
    int         stream;
    bit [47:0]  index;
    bytes_t     rtp;
    bytes_t     packet_bytes;
    expectation expected;
  endclass

  // THE BENCH
  class tevel_bench;

    virtual tevel_pins vif;

    // The pins as the bench sees and drives them; the bench top copies them to and from the chip.
    logic        rx_ready;
    logic        tx_valid;
    logic        tx_last;
    logic [15:0] tx_data;
    logic [1:0]  ring_out;
    bit   [15:0] rx_data = 16'h0;
    bit          rx_valid = 0;
    bit          rx_last = 0;
    bit          tx_ready = 1;
    bit   [1:0]  ring_in = 2'b00;
    bit          running = 0;

    // SETTINGS
    localparam realtime RESET_LENGTH = 400.0;
    localparam int      RING_TIMEOUT = 200;

    string       test_name;
    int unsigned seed;
    realtime     core_period;
    realtime     watchdog_ns = 3.0e6;

    function new(virtual tevel_pins vif, string test_name, int unsigned seed, realtime core_period);
      this.vif = vif;
      this.test_name = test_name;
      this.seed = seed;
      this.core_period = core_period;
      rng_seed(seed);
      if (test_name == "capacity")
        watchdog_ns = 12.0e6;
      if (test_name == "crossings")
        watchdog_ns = 6.0e6;
      if (test_name == "ordering")
        watchdog_ns = 8.0e6;
    endfunction

    // BENCH STATE
    int errors = 0;
    int host_rule_waived = 0;     // counted up and down, as the simulator drops a plain reset here
    int lookup_max_seen = 0;
    int next_id = 0;
    int delivered_total = 0;
    int dropped_total = 0;

    typedef struct {
      bit         protect;
      bit [3:0]   leg;
      bit [31:0]  ssrc;
      int         pointer;
      context_t   keys;
      bit [47:0]  sender_index;   // index of the last packet made for it
      bit         fresh;          // next packet uses sender_index itself
      bit [31:0]  timestamp;
    } stream_t;

    stream_t streams[$];

    // what the chip's memories hold, as the host and the model see it
    bit [63:0] shadow [12][512];
    bit        known [12][512];
    int        tag_owner [512][2];

    expectation expect_q[$];
    link_packet rx_queue[$];
    int         tally_low [COUNTERS];
    int         tally_high [COUNTERS];
    int         packets_since_clear = 0;

    function void fail(string message);
      errors++;
      $display("BENCH error at %0.1f ns: %s", $realtime, message);
    endfunction

    task finish_run();
      $display("BENCH %s seed %0d: %0d packets out, %0d dropped, %0.1f us", test_name, seed,
               delivered_total, dropped_total, $realtime / 1000.0);
      $display("BENCH skid: %0d words sent after rx_ready fell (at most %0d in a row), %0d received after tx_ready fell (at most %0d)",
               rx_skid_words, rx_skid_most, tx_skid_words, tx_skid_most);
      if (lookup_max_seen > 0)
        $display("FIGURE lookup_cycles %0d", lookup_max_seen);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH errors: %0d", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask


    // PACKET HELPERS
    function bit [15:0] descriptor(bit protect, bit [3:0] leg, int length);
      return {protect, leg, 11'(length)};
    endfunction

    function void pack_words(bytes_t data, ref bit [15:0] words[$]);
      for (int i = 0; i < data.size(); i += 2)
        words.push_back({data[i], (i + 1 < data.size()) ? data[i + 1] : 8'h00});
    endfunction

    function bytes_t random_bytes(int count);
      bytes_t result;
      for (int i = 0; i < count; i++)
        result.push_back(8'(rand32()));
      return result;
    endfunction

    // RTP packet of a stream with a chosen header shape (cc < 0 or extension_words < -1 draw one)
    function bytes_t make_rtp(int s, int length, bit [15:0] seq, int cc = -1, int extension_words = -2);
      bytes_t packet;
      int room;
      if (cc < 0) begin
        room = (length - 12) / 4;
        cc = (rand_range(0, 9) < 7 || room == 0) ? 0 : rand_range(1, (room < 4) ? room : 4);
      end
      if (extension_words < -1) begin
        room = (length - 12 - 4 * cc - 4) / 4;
        extension_words = (room >= 0 && rand_range(0, 4) == 0) ? rand_range(0, (room < 3) ? room : 3) : -1;
      end
      streams[s].timestamp += 160;
      packet.push_back({2'b10, 1'b0, extension_words >= 0, 4'(cc)});
      packet.push_back({1'(rand32()), 7'd96});
      packet.push_back(seq[15:8]);
      packet.push_back(seq[7:0]);
      for (int i = 3; i >= 0; i--)
        packet.push_back(streams[s].timestamp[8 * i +: 8]);
      for (int i = 3; i >= 0; i--)
        packet.push_back(streams[s].ssrc[8 * i +: 8]);
      for (int i = 0; i < 4 * cc; i++)
        packet.push_back(8'(rand32()));
      if (extension_words >= 0) begin
        packet.push_back(8'hBE);
        packet.push_back(8'hDE);
        packet.push_back(8'(extension_words >> 8));
        packet.push_back(8'(extension_words));
        for (int i = 0; i < 4 * extension_words; i++)
          packet.push_back(8'(rand32()));
      end
      while (packet.size() < length)
        packet.push_back(8'(rand32()));
      return packet;
    endfunction

    // MODEL VIEW OF THE CONTEXT MEMORIES
    function context_t chip_context(int p);
      context_t c;
      bit [319:0] hash = {shadow[4][p], shadow[5][p], shadow[6][p], shadow[7][p], shadow[8][p]};
      c.key = {shadow[SEL_KEY0][p], shadow[SEL_KEY1][p]};
      c.salt = {shadow[SEL_SALT0][p], shadow[SEL_SALT1][p][63:16]};
      c.ssrc = {shadow[SEL_SALT1][p][15:0], shadow[SEL_SEQ0][p][15:0]};
      c.inner = hash[319:160];
      c.outer = hash[159:0];
      c.roc = shadow[SEL_SEQ0][p][63:32];
      c.highest_seq = shadow[SEL_SEQ0][p][31:16];
      c.window = shadow[SEL_SEQ1][p];
      return c;
    endfunction

    function bit [63:0] context_row(context_t c, int sel);
      bit [319:0] hash = {c.inner, c.outer};
      case (sel)
        SEL_KEY0:  return c.key[127:64];
        SEL_KEY1:  return c.key[63:0];
        SEL_SALT0: return c.salt[111:48];
        SEL_SALT1: return {c.salt[47:0], c.ssrc[31:16]};
        SEL_SEQ0:  return {c.roc, c.highest_seq, c.ssrc[15:0]};
        SEL_SEQ1:  return c.window;
        default:   return hash[319 - 64 * (sel - SEL_HASH0) -: 64];
      endcase
    endfunction

    function bit context_known(int p);
      for (int sel = 0; sel < 11; sel++)
        if (!known[sel][p])
          return 0;
      return 1;
    endfunction

    // Lookup as the chip does it: partial matches in row a then row b, then the full SSRC check.
    function int model_lookup(bit protect, bit [3:0] leg, bit [31:0] ssrc);
      bit [8:0] rows[2];
      int candidates[$];
      rows[0] = tag_row_a(ssrc, protect, leg);
      rows[1] = tag_row_b(ssrc, protect, leg);
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < 2; k++) begin
          bit [31:0] slot = shadow[SEL_TAG][rows[r]][32 * k +: 32];
          if (!known[SEL_TAG][rows[r]])
            fail($sformatf("model: lookup reads tag row %0d, which the host never wrote", rows[r]));
          else if (slot_partial_match(slot, protect, leg, ssrc))
            candidates.push_back(int'(slot[25:17]));
        end
      if (candidates.size() > 2 && host_rule_waived == 0)
        fail($sformatf("bench: host rule broken, %0d partial matches for SSRC %h", candidates.size(), ssrc));
      for (int i = 0; i < candidates.size() && i < 2; i++) begin
        if (!context_known(candidates[i]))
          fail($sformatf("model: lookup reads context %0d, which the host never wrote", candidates[i]));
        else if (chip_context(candidates[i]).ssrc == ssrc)
          return candidates[i];
      end
      return -1;
    endfunction

    // EXPECTATIONS AND LINK WORDS
    function bit legal_length(bit protect, int length);
      return protect ? (length >= 12 && length <= 2036) : (length >= 22 && length <= 2046);
    endfunction

    function expectation expect_drop(bit protect, outcome_t outcome);
      expectation e = new(next_id, protect);
      next_id++;
      e.outcome = outcome;
      return e;
    endfunction

    function expectation expect_packet(bit protect, bit [3:0] leg, bytes_t packet_bytes);
      expectation e = new(next_id, protect);
      int length = packet_bytes.size();
      int pointer;
      context_t c;
      bytes_t result;
      bit [47:0] index;
      next_id++;
      if (!legal_length(protect, length)) begin
        e.outcome = DROP_FRAME;
        return e;
      end
      if (rtp_header_length(packet_bytes, protect ? length : length - 10) < 0) begin
        e.outcome = DROP_HEADER;
        return e;
      end
      pointer = model_lookup(protect, leg, rtp_ssrc(packet_bytes));
      if (pointer < 0) begin
        e.outcome = DROP_MISS;
        return e;
      end
      c = chip_context(pointer);
      e.outcome = srtp_transform(c, protect, packet_bytes, result, index);
      if (e.outcome == SENT) begin
        shadow[SEL_SEQ0][pointer] = context_row(c, SEL_SEQ0);
        shadow[SEL_SEQ1][pointer] = context_row(c, SEL_SEQ1);
        e.words.push_back(descriptor(protect, leg, result.size()));
        pack_words(result, e.words);
      end
      return e;
    endfunction

    function link_packet frame_words(bit protect, bit [3:0] leg, bytes_t packet_bytes);
      link_packet packet = new;
      bit [15:0] data[$];
      pack_words(packet_bytes, data);
      packet.words.push_back({2'b00, descriptor(protect, leg, packet_bytes.size())});
      foreach (data[i])
        packet.words.push_back({1'b0, i == data.size() - 1, data[i]});
      return packet;
    endfunction

    function void enqueue(expectation e, link_packet packet);
      packet.expected = e;
      expect_q.push_back(e);
      rx_queue.push_back(packet);
    endfunction

    function expectation send_wire(bit protect, bit [3:0] leg, bytes_t packet_bytes);
      expectation e = expect_packet(protect, leg, packet_bytes);
      enqueue(e, frame_words(protect, leg, packet_bytes));
      return e;
    endfunction

    // Wire form of an RTP packet of stream s at a given true index
    function bytes_t wire_form(int s, bytes_t rtp, bit [47:0] index);
      if (streams[s].protect)
        return rtp;
      return far_end_protect(streams[s].keys, rtp, index);
    endfunction

    function bit [47:0] next_index(int s, int step = 1);
      if (streams[s].fresh)
        streams[s].fresh = 0;
      else
        streams[s].sender_index = streams[s].sender_index + 48'(step);
      return streams[s].sender_index;
    endfunction

    // Next packet of a stream; rtp_length is the RTP packet, so an unprotect packet_bytes is 10 bytes longer
    function expectation send_next(int s, int rtp_length, int step = 1);
      bit [47:0] index = next_index(s, step);
      bytes_t rtp = make_rtp(s, rtp_length, index[15:0]);
      return send_wire(streams[s].protect, streams[s].leg, wire_form(s, rtp, index));
    endfunction

    // STATISTICS TALLIES
    function void clear_tallies();
      for (int i = 0; i < COUNTERS; i++) begin
        tally_low[i] = 0;
        tally_high[i] = 0;
      end
      packets_since_clear = 0;
    endfunction

    function void resolve(expectation e, bit delivered);
      int natural = counter_index(e.outcome, e.protect);
      e.delivered = delivered;
      if (delivered)
        delivered_total++;
      else
        dropped_total++;
      if (e.uncounted)
        return;
      packets_since_clear++;
      if (delivered || (!e.may_lose && !e.cut)) begin
        tally_low[natural]++;
        tally_high[natural]++;
        return;
      end
      for (int i = 0; i < COUNTERS; i++)
        if (e.loss_mask[i]) begin
          tally_high[i]++;
          if (e.loss_counted)
            tally_low[i]++;
        end
    endfunction

    // SCOREBOARD
    realtime last_tx_activity = 0;
    realtime tx_start_times[$];

    function bit same_words(bit [15:0] a[$], bit [15:0] b[$]);
      if (a.size() != b.size())
        return 0;
      foreach (a[i])
        if (a[i] != b[i])
          return 0;
      return 1;
    endfunction

    function void report_mismatch(expectation e, bit [15:0] words[$]);
      int first = -1;
      for (int i = 0; i < words.size() && i < e.words.size(); i++)
        if (words[i] != e.words[i]) begin
          first = i;
          break;
        end
      fail($sformatf("tx: packet %0d differs: %0d words (expected %0d), first difference at word %0d: %h, expected %h",
                     e.id, words.size(), e.words.size(), first,
                     (first >= 0) ? words[first] : 16'h0, (first >= 0) ? e.words[first] : 16'h0));
    endfunction

    function void score_packet(bit [15:0] words[$]);
      while (expect_q.size() > 0) begin
        expectation e = expect_q[0];
        bit deliverable = e.outcome == SENT && !e.cut;
        if (deliverable && same_words(words, e.words)) begin
          void'(expect_q.pop_front());
          resolve(e, 1);
          return;
        end
        // a drop that carries the words it must not send
        if (e.outcome != SENT && e.words.size() > 0 && same_words(words, e.words)) begin
          void'(expect_q.pop_front());
          fail($sformatf("tx: packet %0d came out, expected %s", e.id, e.outcome.name()));
          e.outcome = SENT;
          resolve(e, 1);
          return;
        end
        if (!deliverable || e.may_lose) begin
          void'(expect_q.pop_front());
          resolve(e, 0);
          continue;
        end
        for (int ahead = 1; ahead < expect_q.size() && ahead < 16; ahead++)
          if (expect_q[ahead].outcome == SENT && !expect_q[ahead].cut && same_words(words, expect_q[ahead].words)) begin
            for (int i = 0; i < ahead; i++) begin
              expectation skipped = expect_q.pop_front();
              if (skipped.outcome == SENT && !skipped.cut && !skipped.may_lose)
                fail($sformatf("tx: packet %0d never came out, the next one did", skipped.id));
              resolve(skipped, 0);
            end
            resolve(expect_q.pop_front(), 1);
            return;
          end
        void'(expect_q.pop_front());
        report_mismatch(e, words);
        return;
      end
      fail($sformatf("tx: packet out with descriptor %h and %0d words, none expected", words[0], words.size()));
    endfunction

    // RECEIVE LINK (far end sending to the chip)
    int         rx_skid_mode = 1;      // 0 stops at once, 1 random skid up to 8, 2 always 8 words
    int         rx_gap_percent = 10;
    int         rx_after_fall = 0;
    int         rx_skid_limit = 0;
    bit         rx_blocked = 1;
    bit         rx_reset_window = 0;
    bit         rx_have_current = 0;
    link_packet rx_current;
    int         rx_word_index = 0;
    bit         rx_current_cut = 0;
    int         rx_skid_words = 0;
    int         rx_skid_most = 0;
    int         tx_skid_words = 0;
    int         tx_skid_most = 0;
    bit         core_hold = 0;
    int         abort_markers = 0;     // markers still to send, each followed by an idle cycle
    bit         abort_gap = 0;

    function void drive_receive_link();
      bit ready;
      bit may_send;
      bit send = 0;
      bit [17:0] word;
      ready = rx_ready === 1'b1;

      // An abort carries no word, so the far end may send it while rx_ready is low.
      if (abort_markers > 0) begin
        rx_valid = 1'b0;
        rx_last = !abort_gap;
        rx_data = 16'h0;
        if (abort_gap)
          abort_markers--;
        abort_gap = !abort_gap;
        return;
      end
      if (ready === 1'b1) begin
        rx_after_fall = 0;
        rx_blocked = 0;
        case (rx_skid_mode)
          0: rx_skid_limit = 0;
          1: rx_skid_limit = rand_range(0, 8);
          default: rx_skid_limit = 8;
        endcase
      end
      may_send = !rx_blocked && (ready === 1'b1 || rx_after_fall < rx_skid_limit);
      if (!rx_have_current && rx_queue.size() > 0) begin
        rx_current = rx_queue.pop_front();
        rx_have_current = 1;
        rx_word_index = 0;
        rx_current_cut = 0;
      end

      // A marker or an idle cycle carries no word, so it goes out in any cycle, also while rx_ready is
      // low, and never waits for a gap. A held marker therefore stays one abort.
      if (rx_have_current) begin
        if (rx_current.words[rx_word_index][17])
          send = !rx_blocked;
        else
          send = may_send && rand_range(0, 99) >= rx_gap_percent;
      end
      if (send) begin
        word = rx_current.words[rx_word_index];
        if (rx_word_index == 0)
          rx_current.expected.first_word_time = $realtime;
        rx_word_index++;
        rx_current.expected.started = 1;
        if (rx_reset_window) begin
          rx_current_cut = 1;
          rx_current.expected.loss_mask |= (1 << 2) | (1 << 9);
          if (core_hold)
            rx_current.expected.uncounted = 1;
        end
        if (word[17]) begin
          rx_valid = 1'b0;
          rx_last = word[16];
          rx_data = 16'h0;
        end else begin
          rx_valid = 1'b1;
          rx_last = word[16];
          rx_data = word[15:0];
          if (ready !== 1'b1) begin
            rx_after_fall++;
            rx_skid_words++;
            if (rx_after_fall > rx_skid_most)
              rx_skid_most = rx_after_fall;
          end
        end
        if (rx_word_index == rx_current.words.size()) begin
          rx_current.expected.last_word_time = $realtime;
          rx_have_current = 0;
          if (rx_current_cut)
            rx_current.expected.cut = 1;
        end
      end else begin
        rx_valid = 1'b0;
        rx_last = 1'b0;
        rx_data = 16'h0;
      end
    endfunction

    // TRANSMIT LINK (far end receiving from the chip)
    int        tx_ready_mode = 1;      // 0 always ready, 1 random drops, 2 long stalls, 3 held low
    int        tx_after_fall = 0;
    bit        tx_abort_allowed = 1;
    bit        tx_abort_seen = 0;
    bit        link_reset_active = 1;
    realtime   reset_pins_low_at = -1.0;  // set by the bench top at power-up
    bit [15:0] tx_words[$];
    int        tx_expected_words = 0;
    int        tx_stall = 0;

    function void watch_transmit_link();
      bit next_ready;

      // The power-up reset reaches the transmit port 40 ns after the pins fall, and until then its
      // outputs hold their start state, which can look like a descriptor with last set.
      if (reset_pins_low_at < 0.0 || $realtime < reset_pins_low_at + LINK_SETTLE) begin
      end else if (tx_valid === 1'b1) begin
        last_tx_activity = $realtime;
        if ($isunknown({tx_data, tx_last}))
          fail($sformatf("tx: unknown data %h or last %b with tx_valid", tx_data, tx_last));
        if (tx_ready === 1'b0) begin
          tx_after_fall++;
          tx_skid_words++;
          if (tx_after_fall > tx_skid_most)
            tx_skid_most = tx_after_fall;
          if (tx_after_fall == 9)
            fail("tx: more than 8 words sent after tx_ready fell");
        end
        if (tx_words.size() == 0) begin
          if (!link_reset_active)
            tx_abort_allowed = 0;
          tx_start_times.push_back($realtime);
          tx_expected_words = 1 + (int'(tx_data[10:0]) + 1) / 2;
          tx_words.push_back(tx_data);
          if (tx_last === 1'b1) begin
            fail($sformatf("tx: last set on descriptor %h", tx_data));
            tx_words = {};
          end
        end else begin
          tx_words.push_back(tx_data);
          if ((tx_last === 1'b1) != (tx_words.size() == tx_expected_words)) begin
            fail($sformatf("tx: last %b on word %0d of a packet of %0d words (descriptor %h)",
                           tx_last, tx_words.size(), tx_expected_words, tx_words[0]));
            tx_words = {};
          end else if (tx_last === 1'b1) begin
            score_packet(tx_words);
            tx_words = {};
          end
        end
      end else if (tx_last === 1'b1) begin
        tx_abort_seen = 1;
        if (!tx_abort_allowed)
          fail($sformatf("tx: abort with no reset before it (%0d words of the packet sent)", tx_words.size()));
        tx_words = {};
      end else if (tx_valid !== 1'b0 && !link_reset_active) begin
        fail("tx: tx_valid unknown");
      end

      // ready for the next cycle
      case (tx_ready_mode)
        0: next_ready = 1'b1;
        1: next_ready = (tx_ready === 1'b1) ? (rand_range(0, 99) >= 3) : (rand_range(0, 99) >= 30);
        3: next_ready = 1'b0;
        default: begin
          if (tx_stall > 0)
            tx_stall--;
          else if (rand_range(0, 999) < 4)
            tx_stall = rand_range(20, 300);
          next_ready = tx_stall == 0;
        end
      endcase
      if (next_ready)
        tx_after_fall = 0;
      tx_ready = next_ready;
    endfunction

    // RING HOST
    int      ring_reset_epoch = 0;
    int      core_reset_epoch = 0;
    realtime ring_release_time = -1.0e9;
    realtime core_release_time = -1.0e9;
    bit      ring_waiting = 0;
    bit      ring_lock = 0;
    bit      ring_reset_active = 1;
    bit      ring_idle_check = 0;
    int      ring_late_answers = 0;
    bit      ring_probe_pending = 0;
    realtime ring_quiet_until = 0;   // the host keeps ring_in idle for 4 cycles after a ring reset
    realtime ring_frame_start = -1.0;
    realtime ring_sent_time = 0;
    realtime ring_answer_time = 0;

    function void watch_ring();
      if (ring_idle_check && ring_out !== 2'b00)
        fail($sformatf("ring: ring_out %b while the ring is in reset", ring_out));
      else if (!ring_waiting && !ring_reset_active && ring_out !== 2'b00)
        fail($sformatf("ring: ring_out %b with no request outstanding", ring_out));
    endfunction

    task ring_transfer(input bit [1:0] op, input bit [15:0] address, input bit [63:0] data,
                                 output bit answered, output bit [1:0] status, output bit [63:0] read_data);
      bit [83:0] frame = {2'b11, op, address, data};
      bit [83:0] response;
      answered = 0;
      status = 2'b00;
      read_data = 64'h0;
      while (ring_lock)
        @(negedge vif.ring_clk);
      ring_lock = 1;

      // the host holds its request through a reset and sends it in the first cycle it may
      while (ring_reset_active || core_hold || $realtime < ring_quiet_until)
        @(negedge vif.ring_clk);
      if (ring_probe_pending) begin
        int epoch = ring_reset_epoch + core_reset_epoch;
        ring_probe_pending = 0;
        ring_exchange({2'b11, 2'b00, 16'h0000, 64'h0}, answered, response);
        if (answered && response != {2'b11, 2'b00, 16'h0000, CHIP_ID})
          fail($sformatf("ring: first request after the reset answered %h", response));
        if (!answered && epoch == ring_reset_epoch + core_reset_epoch)
          fail("ring: no answer to the first request after the reset");
        while (ring_reset_active || core_hold || $realtime < ring_quiet_until)
          @(negedge vif.ring_clk);
      end
      ring_exchange(frame, answered, response);
      if (answered) begin
        status = response[81:80];
        read_data = response[63:0];
        if (response[79:64] != address)
          fail($sformatf("ring: response echoes address %h for a request to %h", response[79:64], address));
        if (status == 2'b00 && op[0] && response[63:0] != data)
          fail($sformatf("ring: write to %h echoes %h, written %h", address, response[63:0], data));
      end
      ring_lock = 0;
    endtask

    task ring_exchange(input bit [83:0] frame, output bit answered, output bit [83:0] response);
      int epoch = ring_reset_epoch;
      answered = 0;
      response = 84'h0;
      for (int i = 0; i < 42 && epoch == ring_reset_epoch; i++) begin
        @(negedge vif.ring_clk);
        if (i == 0)
          ring_frame_start = $realtime;
        ring_in = frame[83 - 2 * i -: 2];
      end
      @(negedge vif.ring_clk);
      ring_in = 2'b00;
      ring_sent_time = $realtime;
      ring_waiting = 1;
      for (int cycle = 0; cycle < RING_TIMEOUT && epoch == ring_reset_epoch; cycle++) begin
        if (ring_out === 2'b11) begin
          answered = 1;
          ring_answer_time = $realtime;
          break;
        end
        @(negedge vif.ring_clk);
      end
      if (answered) begin
        response[83:82] = 2'b11;
        for (int i = 1; i < 42; i++) begin
          @(negedge vif.ring_clk);
          response[83 - 2 * i -: 2] = ring_out;
        end
        @(negedge vif.ring_clk);
        if (epoch != ring_reset_epoch)
          answered = 0;
      end
      ring_waiting = 0;
    endtask

    // One access, repeated where a reset took away its answer
    task ring_access(input bit [1:0] op, input bit [15:0] address, input bit [63:0] data,
                               input bit [1:0] want_status, output bit [63:0] read_data);
      for (int attempt = 0; attempt < 20; attempt++) begin
        int ring_epoch = ring_reset_epoch;
        int core_epoch = core_reset_epoch;
        realtime start = $realtime;
        bit answered;
        bit [1:0] status;
        bit ring_disturbed;
        bit core_disturbed;
        ring_transfer(op, address, data, answered, status, read_data);
        ring_disturbed = ring_epoch != ring_reset_epoch || start - ring_release_time < 2000.0 || ring_reset_active;
        core_disturbed = core_epoch != core_reset_epoch || start - core_release_time < 2000.0;
        if (answered && status == want_status)
          return;
        if (answered && status == 2'b10 && core_disturbed)
          continue;
        if (!answered && ring_disturbed) begin
          ring_late_answers++;
          continue;
        end
        if (!answered)
          fail($sformatf("ring: no response to op %0d at address %h", op, address));
        else
          fail($sformatf("ring: status %0d to op %0d at address %h, expected %0d", status, op, address, want_status));
        return;
      end
      fail($sformatf("ring: op %0d at address %h kept failing across resets", op, address));
    endtask

    task reg_read(input int address, output bit [63:0] value);
      ring_access(2'b00, 16'(address), 64'h0, 2'b00, value);
    endtask

    task reg_write(input int address, input bit [63:0] value, input bit [1:0] want_status = 2'b00);
      bit [63:0] unused;
      ring_access(2'b01, 16'(address), value, want_status, unused);
    endtask

    function bit [15:0] mem_address(int sel, int row);
      return {4'(sel), 3'b000, 9'(row)};
    endfunction

    task mem_write(input int sel, input int row, input bit [63:0] value);
      bit [63:0] unused;
      ring_access(2'b11, mem_address(sel, row), value, 2'b00, unused);
      shadow[sel][row] = value;
      known[sel][row] = 1;
    endtask

    task mem_read_check(input int sel, input int row);
      bit [63:0] value;
      ring_access(2'b10, mem_address(sel, row), 64'h0, 2'b00, value);
      if (!known[sel][row])
        fail($sformatf("bench: reads memory %0d row %0d, which it never wrote", sel, row));
      else if (value != shadow[sel][row])
        fail($sformatf("ring: memory %0d row %0d reads %h, expected %h", sel, row, value, shadow[sel][row]));
    endtask

    task poll_status(input bit [63:0] mask, input bit [63:0] want, input realtime limit, output bit [63:0] value);
      realtime start = $realtime;
      reg_read(REG_STATUS, value);
      while ((value & mask) != want) begin
        if ($realtime - start > limit) begin
          fail($sformatf("STATUS is %h, waited for %h under mask %h", value, want, mask));
          return;
        end
        reg_read(REG_STATUS, value);
      end
    endtask

    // STATISTICS THROUGH THE RING
    task read_lookup_max();
      bit [63:0] value;
      reg_read(REG_LOOKUP_MAX, value);
      if (value > 9)
        fail($sformatf("LOOKUP_MAX is %0d, over 9", value));
      if (int'(value) > lookup_max_seen)
        lookup_max_seen = int'(value);
    endtask

    task check_statistics(string where);
      string names[COUNTERS] = '{"PROTECTED", "UNPROTECTED", "DROP_FRAME", "DROP_HEADER", "DROP_MISS",
                                 "DROP_REPLAY", "DROP_OLD", "DROP_AUTH", "DROP_STALE", "DROP_ABORT"};
      bit [63:0] value;
      for (int i = 0; i < COUNTERS; i++) begin
        reg_read(REG_PROTECTED + i, value);
        if (value < tally_low[i] || value > tally_high[i])
          fail($sformatf("%s: %s reads %0d, expected %0d..%0d", where, names[i], value, tally_low[i], tally_high[i]));
      end
      read_lookup_max();
    endtask

    task clear_statistics();
      reg_write(REG_CONTROL, 64'h1);
      clear_tallies();
    endtask

    // Wait for the links to go quiet, then settle what never came out.
    task wait_idle(realtime quiet = 40000.0);
      while (rx_queue.size() > 0 || rx_have_current)
        @(negedge vif.rx_clk);
      last_tx_activity = $realtime;
      while ($realtime - last_tx_activity < quiet)
        #(500.0);
      while (expect_q.size() > 0) begin
        expectation e = expect_q.pop_front();
        if (e.outcome == SENT && !e.cut && !e.may_lose)
          fail($sformatf("tx: packet %0d never came out", e.id));
        resolve(e, 0);
      end
    endtask

    task wait_queue_below(int count);
      while (rx_queue.size() >= count)
        @(negedge vif.rx_clk);
    endtask

    // HOST DRIVER: CONTEXTS AND TAG PLACEMENT
    function int new_stream(bit protect, bit [3:0] leg, bit [31:0] ssrc, int pointer);
      stream_t st;
      bytes_t auth_key = random_bytes(20);
      st.protect = protect;
      st.leg = leg;
      st.ssrc = ssrc;
      st.pointer = pointer;
      st.keys.key = {rand64(), rand64()};
      st.keys.salt = 112'({rand64(), rand64()});
      hmac_states(auth_key, st.keys.inner, st.keys.outer);
      st.keys.ssrc = ssrc;
      st.keys.roc = 32'(rand_range(0, 4000));
      st.keys.highest_seq = 16'(rand32());
      st.keys.window = 64'h0;
      st.sender_index = {st.keys.roc, 16'(rand32())};
      st.fresh = 1;
      st.timestamp = rand32();
      streams.push_back(st);
      return streams.size() - 1;
    endfunction

    // A fresh SSRC whose (dir, leg, check) no other stream shares, so the host rule always holds
    function bit [31:0] unique_ssrc(bit protect, bit [3:0] leg);
      forever begin
        bit [31:0] ssrc = rand32();
        bit clash = 0;
        foreach (streams[i])
          if (streams[i].protect == protect && streams[i].leg == leg && streams[i].ssrc[31:15] == ssrc[31:15])
            clash = 1;
        if (!clash)
          return ssrc;
      end
    endfunction

    function bit [8:0] other_row(int s, bit [8:0] row);
      bit [8:0] row_a = tag_row_a(streams[s].ssrc, streams[s].protect, streams[s].leg);
      return (row == row_a) ? tag_row_b(streams[s].ssrc, streams[s].protect, streams[s].leg) : row_a;
    endfunction

    task write_tag_row(input int row);
      mem_write(SEL_TAG, row, shadow[SEL_TAG][row]);
    endtask

    task set_slot(input int row, input int k, input int s);
      if (s < 0)
        shadow[SEL_TAG][row][32 * k +: 32] = 32'h0;
      else
        shadow[SEL_TAG][row][32 * k +: 32] = tag_slot(streams[s].protect, streams[s].leg, 9'(streams[s].pointer), streams[s].ssrc);
      tag_owner[row][k] = s;
    endtask

    // Place a stream's tag entry, moving others along a shortest chain; destinations are written first,
    // so every key stays findable while traffic runs.
    task place_tag(input int s);
      int parent[$];
      int node[$];
      int visited[int];
      int found = -1;
      bit [8:0] rows[2];
      rows[0] = tag_row_a(streams[s].ssrc, streams[s].protect, streams[s].leg);
      rows[1] = tag_row_b(streams[s].ssrc, streams[s].protect, streams[s].leg);
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < 2; k++) begin
          node.push_back(2 * rows[r] + k);
          parent.push_back(-1);
          visited[2 * rows[r] + k] = 1;
        end
      for (int head = 0; head < node.size() && head < 4000 && found < 0; head++) begin
        int row = node[head] / 2;
        int k = node[head] % 2;
        int owner = tag_owner[row][k];
        bit [8:0] next;
        if (owner < 0) begin
          found = head;
          break;
        end
        next = other_row(owner, 9'(row));
        for (int j = 0; j < 2; j++)
          if (!visited.exists(2 * next + j)) begin
            visited[2 * next + j] = 1;
            node.push_back(2 * next + j);
            parent.push_back(head);
          end
      end
      if (found < 0) begin
        fail($sformatf("host: no place for stream %0d (SSRC %h) in the tag table", s, streams[s].ssrc));
        return;
      end
      while (parent[found] >= 0) begin
        int from = parent[found];
        int mover = tag_owner[node[from] / 2][node[from] % 2];
        set_slot(node[found] / 2, node[found] % 2, mover);
        write_tag_row(node[found] / 2);
        found = from;
      end
      set_slot(node[found] / 2, node[found] % 2, s);
      write_tag_row(node[found] / 2);
    endtask

    // Move an entry to a free slot of its other row while lookups run
    task move_tag(input int s);
      for (int row = 0; row < 512; row++)
        for (int k = 0; k < 2; k++)
          if (tag_owner[row][k] == s) begin
            bit [8:0] target = other_row(s, 9'(row));
            for (int j = 0; j < 2; j++)
              if (tag_owner[target][j] < 0) begin
                set_slot(target, j, s);
                write_tag_row(target);
                set_slot(row, k, -1);
                write_tag_row(row);
                return;
              end
            return;
          end
    endtask

    task write_context(input int s, input bit sequence_first);
      int order[11];
      for (int i = 0; i < 11; i++)
        order[i] = sequence_first ? (i + 9) % 11 : i;
      foreach (order[i])
        mem_write(order[i], streams[s].pointer, context_row(streams[s].keys, order[i]));
    endtask

    task load_stream(input int s);
      write_context(s, 0);
      place_tag(s);
    endtask

    function int add_loaded_stream(bit protect, bit [3:0] leg, int pointer);
      return new_stream(protect, leg, unique_ssrc(protect, leg), pointer);
    endfunction

    task check_sequence_rows_at(input int pointer);
      mem_read_check(SEL_SEQ0, pointer);
      mem_read_check(SEL_SEQ1, pointer);
    endtask

    task check_sequence_rows(input int s);
      check_sequence_rows_at(streams[s].pointer);
    endtask

    // RESETS
    bit link_idle_check = 0;
    bit quiet_resets = 0;

    function void watch_link_reset();
      if (link_idle_check) begin
        if (rx_ready !== 1'b0)
          fail($sformatf("rx: rx_ready %b during reset", rx_ready));
        if (tx_valid !== 1'b0 || tx_last !== 1'b1)
          fail($sformatf("tx: tx_valid %b tx_last %b during reset, expected the abort", tx_valid, tx_last));
      end
    endfunction

    // Resets and mbist_mode change at planned times, which the bench top applies to the pins.
    bit [2:0] control_resets_n = 3'b000;
    bit       control_mbist = 0;
    realtime  control_time = 0;
    bit       control_valid = 0;
    bit       mbist_level = 0;

    function void post_controls(bit [2:0] resets_n, bit mbist, realtime at);
      control_resets_n = resets_n;
      control_mbist = mbist;
      control_time = at;
      control_valid = 1;
    endfunction

    task wait_controls();
      if (control_time > $realtime)
        #(control_time - $realtime);
      while (control_valid)
        #(0.001);
      mbist_level = control_mbist;
    endtask

    task drive_controls(input bit [2:0] resets_n, input bit mbist, input realtime at);
      post_controls(resets_n, mbist, at);
      wait_controls();
    endtask

    task power_up();
      bit [63:0] value;
      drive_controls(3'b000, 0, $realtime + 60.0);
      for (int row = 0; row < 512; row++) begin
        tag_owner[row][0] = -1;
        tag_owner[row][1] = -1;
        for (int sel = 0; sel < 12; sel++)
          known[sel][row] = 0;
      end
      clear_tallies();
      drive_controls(3'b100, 0, $realtime + RESET_LENGTH + rand_range(0, 40));
      drive_controls(3'b110, 0, $realtime + 60.0 + rand_range(0, 30));
      link_reset_active = 0;
      if (reset_pins_low_at < 0.0)
        fail("power-up: the bench top gave no time for the reset pins");
      drive_controls(3'b111, 0, $realtime + 60.0 + rand_range(0, 30));
      ring_reset_active = 0;
      ring_release_time = $realtime;
      core_release_time = $realtime;

      // identity and an unknown register
      reg_read(REG_ID, value);
      if (value != CHIP_ID)
        fail($sformatf("ID reads %h", value));
      ring_access(2'b00, 16'h0077, 64'h0, 2'b01, value);

      // the tag memory is cleared by leaving memory BIST mode
      drive_controls(3'b111, 1, $realtime + 60.0);
      poll_status(64'h3, 64'h3, 200000.0, value);
      drive_controls(3'b111, 0, $realtime + 60.0);
      poll_status(64'h21, 64'h0, 200000.0, value);
      for (int row = 0; row < 512; row++) begin
        shadow[SEL_TAG][row] = 64'h0;
        known[SEL_TAG][row] = 1;
      end
    endtask

    // Mark the packets that a reset can remove
    function void mark_for_reset(bit core);
      foreach (expect_q[i]) begin
        expectation e = expect_q[i];
        if (e.started) begin
          e.may_lose = 1;
          e.loss_mask |= (1 << counter_index(e.outcome, e.protect)) | (1 << 2) | (1 << 9);
          if (core)
            e.uncounted = 1;
        end
      end
    endfunction

    // The checks start once the synchronizers have passed the assertion (3 link or ring cycles and the
    // output register) and end 2 cycles after the release, before the domain can leave reset.
    localparam realtime LINK_SETTLE = 40.0;
    localparam realtime RING_SETTLE = 160.0;

    task apply_resets(input bit core, input bit link, input bit ring, input realtime at = -1.0);
      bit link_side = core || link;
      realtime start = (at < 0) ? $realtime + 60.0 : at;
      post_controls({!core, !link, !ring}, mbist_level, start);
      wait_controls();
      if (link_side) begin
        link_reset_active = 1;
        tx_abort_allowed = 1;
        tx_abort_seen = 0;
        rx_reset_window = 1;
        mark_for_reset(core);
        if (rx_have_current && rx_word_index > 0) begin
          rx_current_cut = 1;
          rx_current.expected.loss_mask |= (1 << 2) | (1 << 9);
        end
      end
      if (core) begin
        core_reset_epoch++;
        core_hold = 1;
        clear_tallies();
      end
      if (ring) begin
        ring_reset_epoch++;
        ring_reset_active = 1;
      end
      if (!quiet_resets)
        $display("BENCH reset at %0.1f ns: core %0d link %0d ring %0d", $realtime, core, link, ring);
      fork
        begin
          wait_until(start + LINK_SETTLE);
          link_idle_check = link_side;
          wait_until(start + RESET_LENGTH + 20.0);
          link_idle_check = 0;
        end
        begin
          wait_until(start + RING_SETTLE);
          ring_idle_check = ring;
          wait_until(start + RESET_LENGTH + 80.0);
          ring_idle_check = 0;
        end
        begin
          #(20.0);
          post_controls(3'b111, mbist_level, start + RESET_LENGTH);
          wait_controls();
        end
      join_any
      if (link_side && !tx_abort_seen)
        fail("tx: no abort seen during the reset");
      if (link_side) begin
        rx_reset_window = 0;
        rx_blocked = 1;
        if (rx_have_current && rx_current_cut) begin
          rx_current.expected.cut = 1;
          rx_have_current = 0;
        end
        link_reset_active = 0;
      end
      if (ring) begin
        ring_probe_pending = 1;
        ring_reset_active = 0;
        ring_release_time = $realtime;
        ring_quiet_until = $realtime + 4 * 40.0;
      end
      if (core) begin
        core_hold = 0;
        core_release_time = $realtime;
      end
    endtask

    // TESTS
    // TEST HELPERS
    function void set_sequence_state(int s, bit [31:0] roc, bit [15:0] highest_seq, bit [63:0] window);
      streams[s].keys.roc = roc;
      streams[s].keys.highest_seq = highest_seq;
      streams[s].keys.window = window;
      streams[s].sender_index = {roc, highest_seq};
      streams[s].fresh = window == 0;
    endfunction

    // Wire packet of stream s at an explicit true index, leaving the stream's own count alone
    function bytes_t wire_at(int s, bit [47:0] index, int rtp_length, int cc = -1, int extension_words = -2);
      return wire_form(s, make_rtp(s, rtp_length, index[15:0], cc, extension_words), index);
    endfunction

    function expectation send_at(int s, bit [47:0] index, int rtp_length);
      return send_wire(streams[s].protect, streams[s].leg, wire_at(s, index, rtp_length));
    endfunction

    function expectation send_corrupt(int s, bit [47:0] index, int rtp_length, int byte_offset);
      bytes_t packet_bytes = wire_at(s, index, rtp_length);
      packet_bytes[byte_offset] ^= 8'h10;
      return send_wire(streams[s].protect, streams[s].leg, packet_bytes);
    endfunction

    // Link words cut short by an abort after a number of data words
    function void send_aborted(int s, int rtp_length, int words_before_abort);
      bit [17:0] transfers[$];
      push_packet(transfers, s, rtp_length, words_before_abort + 1);
      push_markers(transfers, 1);
      enqueue_transfers(transfers);
    endfunction

    // RECEIVE FRAMING
    // Link transfers are cut into packets as the chip must cut them: a packet ends at a last word or at an
    // abort, a marker held for several cycles is one abort, and an abort with no packet in progress changes
    // nothing. Every packet is enqueued with the outcome that this gives, and the markers and idle cycles
    // after it go out with it.
    function void enqueue_transfers(bit [17:0] transfers[$]);
      link_packet packet = new;
      expectation ended = null;
      bit [15:0] words[$];
      bit marker_before = 0;
      foreach (transfers[i]) begin
        bit [17:0] transfer = transfers[i];
        bit marker = transfer[17] && transfer[16];
        if (!transfer[17] && words.size() == 0 && ended != null) begin
          enqueue(ended, packet);
          packet = new;
          ended = null;
        end
        packet.words.push_back(transfer);
        if (marker && !marker_before && words.size() > 0) begin
          ended = expect_cut(words);
          words = {};
        end else if (!transfer[17]) begin
          words.push_back(transfer[15:0]);
          if (transfer[16]) begin
            ended = expect_words(words);
            words = {};
          end
        end
        marker_before = marker;
      end
      if (ended == null || words.size() > 0)
        fail("bench: receive transfers end inside a packet");
      else
        enqueue(ended, packet);
    endfunction

    // Outcome of a packet that ends with last high on its final word. A one-word packet is a frame drop
    // whatever its descriptor.
    function expectation expect_words(bit [15:0] words[$]);
      int length = int'(words[0][10:0]);
      bytes_t packet_bytes;
      if (words.size() == 1 || words.size() != 1 + (length + 1) / 2)
        return expect_drop(words[0][15], DROP_FRAME);
      for (int i = 0; i < length; i++)
        packet_bytes.push_back(i[0] ? words[1 + i / 2][7:0] : words[1 + i / 2][15:8]);
      return expect_packet(words[0][15], words[0][14:11], packet_bytes);
    endfunction

    // Outcome of a packet that an abort ends. A packet that is already a frame drop, by an illegal length
    // or by all the words of its length without a last, is being discarded, and the abort counts nothing.
    function expectation expect_cut(bit [15:0] words[$]);
      bit protect = words[0][15];
      int length = int'(words[0][10:0]);
      if (!legal_length(protect, length) || words.size() > (length + 1) / 2)
        return expect_drop(protect, DROP_FRAME);
      return expect_drop(protect, DROP_ABORT);
    endfunction

    // The first transfers of the next packet of stream s, or all of them for a negative count
    function void push_packet(ref bit [17:0] transfers[$], input int s, input int rtp_length, input int count);
      bit [47:0] index = next_index(s);
      link_packet packet = frame_words(streams[s].protect, streams[s].leg, wire_at(s, index, rtp_length));
      foreach (packet.words[i])
        if (count < 0 || i < count)
          transfers.push_back(packet.words[i]);
    endfunction

    function void push_markers(ref bit [17:0] transfers[$], input int cycles);
      repeat (cycles)
        transfers.push_back(18'h30000);
    endfunction

    function void push_idle(ref bit [17:0] transfers[$]);
      transfers.push_back(18'h20000);
    endfunction

    function void push_word(ref bit [17:0] transfers[$], input bit [15:0] data, input bit last);
      transfers.push_back({1'b0, last, data});
    endfunction

    // A descriptor of any length and the first data words after it, with random data
    function void push_frame(ref bit [17:0] transfers[$], input bit protect, input bit [3:0] leg, input int length,
                             input int count);
      push_word(transfers, descriptor(protect, leg, length), 0);
      repeat (count)
        push_word(transfers, 16'(rand32()), 0);
    endfunction

    function void send_bad_frame(bit protect, bit [3:0] leg, int length, int last_word, int extra_words);
      bytes_t packet_bytes = random_bytes(length);
      link_packet packet = new;
      bit [15:0] data[$];
      pack_words(packet_bytes, data);
      packet.words.push_back({2'b00, descriptor(protect, leg, length)});
      foreach (data[i])
        if (i < last_word || last_word < 0)
          packet.words.push_back({1'b0, i == last_word || (last_word < 0 && extra_words == 0 && i == data.size() - 1), data[i]});
        else if (i == last_word)
          packet.words.push_back({2'b01, data[i]});
      for (int i = 0; i < extra_words; i++)
        packet.words.push_back({1'b0, i == extra_words - 1, 16'(rand32())});
      enqueue(expect_drop(protect, DROP_FRAME), packet);
    endfunction

    task wait_words_sent(expectation e, int count);
      while (!(e.started && (!rx_have_current || rx_current.expected != e || rx_word_index >= count)))
        @(negedge vif.rx_clk);
    endtask

    task wait_delivered(int remaining);
      while (expect_q.size() > remaining)
        @(negedge vif.rx_clk);
    endtask

    function int tag_place(int s);
      for (int row = 0; row < 512; row++)
        for (int k = 0; k < 2; k++)
          if (tag_owner[row][k] == s)
            return 2 * row + k;
      return -1;
    endfunction

    // New session on a loaded context in the host's three steps: clear the tag slot, write the rows with
    // the sequence rows first, set the slot again. The window is written twice, so the row writes are even
    // in number.
    realtime reload_marks[4];   // clear sent and answered, set sent and answered

    task reload_stream(input int s);
      bytes_t auth_key = random_bytes(20);
      int place = tag_place(s);
      streams[s].keys.key = {rand64(), rand64()};
      streams[s].keys.salt = 112'({rand64(), rand64()});
      hmac_states(auth_key, streams[s].keys.inner, streams[s].keys.outer);
      set_sequence_state(s, streams[s].keys.roc + 32'(rand_range(5, 500)), 16'(rand32()), 64'h0);
      streams[s].sender_index = {streams[s].keys.roc, 16'(rand32())};
      if (place < 0)
        fail($sformatf("bench: stream %0d has no tag slot to reload", s));

      // clear
      reload_marks[0] = $realtime;
      set_slot(place / 2, place % 2, -1);
      write_tag_row(place / 2);
      reload_marks[1] = $realtime;

      // rows
      write_context(s, 1);
      mem_write(SEL_SEQ1, streams[s].pointer, streams[s].keys.window);

      // set
      reload_marks[2] = $realtime;
      set_slot(place / 2, place % 2, s);
      write_tag_row(place / 2);
      reload_marks[3] = $realtime;
    endtask

    function int pick(int list[$]);
      return list[rand_range(0, list.size() - 1)];
    endfunction

    // REFERENCE MODEL VECTORS
    localparam string VECTOR_FILE = "tests/cases/srtp_vectors.hex";

    function void split_words(string line, ref string words[$]);
      string word = "";
      words = {};
      for (int i = 0; i <= line.len(); i++) begin
        byte c = (i < line.len()) ? line[i] : 8'h20;
        if (c == 8'h20 || c == 8'h09 || c == 8'h0A || c == 8'h0D) begin
          if (word.len() > 0)
            words.push_back(word);
          word = "";
        end else begin
          word = {word, line.substr(i, i)};
        end
      end
    endfunction

    function bit [63:0] hex_value(string word);
      bit [63:0] value = 0;
      if ($sscanf(word, "%h", value) != 1)
        fail($sformatf("vectors: %s is not a hex number", word));
      return value;
    endfunction

    // Contexts and packets from the reference model, checked word for word, then its counters and rows.
    task run_vectors();
      int file;
      string line;
      string words[$];
      bit [63:0] counts[int];
      bit [63:0] rows[int][2];
      int tag_rows[$];
      int cases = 0;
      link_packet packet;
      expectation e;
      file = $fopen(VECTOR_FILE, "r");
      if (file == 0) begin
        fail($sformatf("vectors: cannot open %s", VECTOR_FILE));
        return;
      end
      while ($fgets(line, file) > 0) begin
        split_words(line, words);
        if (words.size() == 0 || words[0].substr(0, 1) == "//")
          continue;
        case (words[0])
          "mem": begin
            int sel = int'(hex_value(words[1]));
            int row = int'(hex_value(words[2]));
            mem_write(sel, row, hex_value(words[3]));
            if (sel == SEL_TAG)
              tag_rows.push_back(row);
          end
          "rx": begin
            bit [15:0] first = 16'(hex_value(words[3]));
            int count = int'(hex_value(words[2]));
            if (words.size() != count + 3)
              fail($sformatf("vectors: case %s has %0d words, %0d stated", words[1], words.size() - 3, count));
            packet = new;
            for (int i = 3; i < words.size(); i++)
              packet.words.push_back({1'b0, i == words.size() - 1, 16'(hex_value(words[i]))});
            e = new(next_id, first[15]);
            next_id++;
            cases++;
          end
          "tx": begin
            int count = int'(hex_value(words[2]));
            for (int i = 3; i < words.size(); i++)
              e.words.push_back(16'(hex_value(words[i])));
            if (e.words.size() != count)
              fail($sformatf("vectors: case %s expects %0d words, %0d stated", words[1], e.words.size(), count));
            enqueue(e, packet);
            wait_queue_below(3);
          end
          "drop": begin
            e.outcome = outcome_t'(int'(hex_value(words[2])) - REG_PROTECTED - 1);
            enqueue(e, packet);
            wait_queue_below(3);
          end
          "seq": begin
            rows[int'(hex_value(words[1]))][0] = hex_value(words[2]);
            rows[int'(hex_value(words[1]))][1] = hex_value(words[3]);
          end
          "count":
            counts[int'(hex_value(words[1]))] = hex_value(words[2]);
          default:
            fail($sformatf("vectors: unknown line %s", line));
        endcase
      end
      $fclose(file);
      if (cases == 0 || counts.size() != COUNTERS || rows.size() == 0)
        fail($sformatf("vectors: %0d cases, %0d counters and %0d sequence rows read", cases, counts.size(), rows.size()));
      wait_idle(20000.0);

      // the model's counters, then the tallies of the same packets
      foreach (counts[address]) begin
        bit [63:0] value;
        reg_read(address, value);
        if (value != counts[address])
          fail($sformatf("vectors: register %h reads %0d, the model gives %0d", address, value, counts[address]));
      end
      check_statistics("vectors");

      // committed rows, then the tag rows are cleared for the next streams
      foreach (rows[pointer]) begin
        shadow[SEL_SEQ0][pointer] = rows[pointer][0];
        shadow[SEL_SEQ1][pointer] = rows[pointer][1];
        check_sequence_rows_at(pointer);
      end
      foreach (tag_rows[i])
        mem_write(SEL_TAG, tag_rows[i], 64'h0);
      $display("BENCH vectors: %0d cases from %s", cases, VECTOR_FILE);
    endtask

    // BASIC: VECTORS, SHARED SSRC ON THREE LEGS, TWO KEYS IN ONE ROW
    task test_basic();
      int active[$];
      int twin;
      int ghost;
      int delta = rand_range(1, 63);
      bit [31:0] shared;
      bit [8:0] row;
      run_vectors();
      for (int i = 0; i < 4; i++)
        active.push_back(add_loaded_stream(i % 2, 4'(rand_range(3, 15)), i));
      shared = unique_ssrc(0, 0);
      active.push_back(new_stream(0, 4'd0, shared, 10));
      active.push_back(new_stream(1, 4'd1, shared, 11));
      active.push_back(new_stream(1, 4'd2, shared, 12));
      foreach (active[i])
        load_stream(active[i]);

      // two keys with the same row and check, in that row's two slots
      active.push_back(add_loaded_stream(1, 4'd5, 20));
      twin = new_stream(1, 4'd5, streams[active[7]].ssrc ^ (32'(delta) << 9) ^ 32'(delta), 21);
      active.push_back(twin);
      load_stream(active[7]);
      load_stream(twin);
      row = tag_row_a(streams[twin].ssrc, 1, 4'd5);
      if (row != tag_row_a(streams[active[7]].ssrc, 1, 4'd5) || tag_owner[row][0] < 0 || tag_owner[row][1] < 0)
        fail("bench: the two keys of one row did not land in one row");
      ghost = new_stream(1, 4'd5, streams[twin].ssrc ^ (32'(delta ^ 1) << 9) ^ 32'(delta ^ 1), 22);

      // read back through the ring
      mem_read_check(SEL_KEY0, 0);
      mem_read_check(SEL_HASH0 + 2, 11);
      mem_read_check(SEL_SALT1, 21);
      mem_read_check(SEL_TAG, row);

      // first packets at random sequence numbers, then the length limits
      foreach (active[i])
        void'(send_next(active[i], 12));
      void'(send_next(active[0], 2036));
      void'(send_next(active[1], 2036));
      void'(send_next(active[2], rand_range(13, 40) | 1));
      void'(send_wire(1, 4'd5, make_rtp(ghost, 40, 16'(rand32()))));

      // header shapes, odd lengths, empty payloads
      for (int i = 0; i < 36; i++) begin
        int s = pick(active);
        if (i % 9 == 4) begin
          int cc = rand_range(0, 4);
          bit [47:0] index = next_index(s);
          void'(send_wire(streams[s].protect, streams[s].leg, wire_form(s, make_rtp(s, 12 + 4 * cc, index[15:0], cc, -1), index)));
        end else
          void'(send_next(s, rand_range(12, 300)));
        wait_queue_below(4);
      end
      void'(send_next(active[4], 1200));
      void'(send_next(active[5], 1200));
      void'(send_next(active[6], 1200));
      wait_idle();
      crowded_rows();
      check_statistics("basic");
      foreach (active[i])
        check_sequence_rows(active[i]);
    endtask

    // Three keys that share dir, leg, check and both tag rows, in three placements. The host rule of at
    // most two partial matches is broken on purpose, to check the stated read order: the chip reads only
    // the contexts of the first two matches, which is why the rule exists.
    task crowded_rows();
      int keys[3];
      int placements[3][3];
      int delta[3];
      bit [31:0] base;
      bit [31:0] ssrc;
      bit [8:0] rows[2];
      bit [3:0] leg;
      bit protect;
      bit free;
      placements[0] = '{0, 1, 2};
      placements[0][2] += rand_range(0, 1);
      placements[1] = '{0, 2, 3};
      placements[1][0] = rand_range(0, 1);
      placements[2] = '{1, 3, -1};
      delta[0] = 0;
      delta[1] = rand_range(1, 31);
      delta[2] = rand_range(32, 63);
      leg = 4'(rand_range(0, 15));
      protect = 1'(rand_range(0, 1));

      // a base SSRC whose two rows are empty
      do begin
        base = unique_ssrc(protect, leg);
        rows[0] = tag_row_a(base, protect, leg);
        rows[1] = tag_row_b(base, protect, leg);
        free = 1;
        for (int r = 0; r < 2; r++)
          for (int k = 0; k < 2; k++)
            if (tag_owner[rows[r]][k] >= 0 || shadow[SEL_TAG][rows[r]][32 * k +: 32] != 32'h0)
              free = 0;
      end while (!free);

      // the others differ in SSRC[14:9] and SSRC[5:0] alike, which keeps row a, row b and check
      for (int i = 0; i < 3; i++) begin
        ssrc = base ^ (32'(delta[i]) << 9) ^ 32'(delta[i]);
        if (tag_row_a(ssrc, protect, leg) != rows[0] || tag_row_b(ssrc, protect, leg) != rows[1]
            || ssrc[31:15] != base[31:15])
          fail($sformatf("bench: SSRC %h leaves the rows of %h", ssrc, base));
        keys[i] = new_stream(protect, leg, ssrc, 30 + i);
        write_context(keys[i], 0);
      end

      // slots 0 to 3 are row a slot 0, row a slot 1, row b slot 0, row b slot 1
      host_rule_waived++;
      for (int p = 0; p < 3; p++) begin
        for (int slot = 0; slot < 4; slot++)
          set_slot(rows[slot / 2], slot % 2, -1);
        for (int i = 0; i < 3; i++)
          if (placements[p][i] >= 0)
            set_slot(rows[placements[p][i] / 2], placements[p][i] % 2, keys[i]);
        write_tag_row(rows[0]);
        write_tag_row(rows[1]);

        // the third key misses, the second hits
        void'(send_next(keys[2], rand_range(12, 100)));
        void'(send_next(keys[0], rand_range(12, 100)));
        void'(send_next(keys[1], rand_range(12, 100)));
        void'(send_next(keys[1], rand_range(12, 100)));
        settle(3000.0);
      end
      host_rule_waived--;
      for (int slot = 0; slot < 4; slot++)
        set_slot(rows[slot / 2], slot % 2, -1);
      write_tag_row(rows[0]);
      write_tag_row(rows[1]);
      for (int i = 0; i < 3; i++)
        check_sequence_rows(keys[i]);
    endtask

    // DROPS: EVERY REASON BUT STALE
    task test_drops();
      int p = add_loaded_stream(1, 4'd1, 0);
      int u = add_loaded_stream(0, 4'd2, 1);
      int stranger = new_stream(0, 4'd2, unique_ssrc(0, 4'd2), 7);
      int delta = rand_range(1, 63);
      bit [47:0] index;
      bytes_t packet_bytes;
      load_stream(p);
      load_stream(u);
      void'(send_next(p, 100));
      void'(send_next(u, 100));

      // frame: illegal lengths, last early, last missing
      send_bad_frame(1, 4'd1, 11, -1, 0);
      void'(send_next(p, 60));
      send_bad_frame(1, 4'd1, 2037, -1, 0);
      void'(send_next(u, 60));
      send_bad_frame(0, 4'd2, 21, -1, 0);
      void'(send_next(u, 61));
      send_bad_frame(0, 4'd2, 2047, -1, 0);
      void'(send_next(p, 61));
      send_bad_frame(0, 4'd2, 100, 20, 0);
      void'(send_next(u, 40));
      send_bad_frame(1, 4'd1, 60, 60, 5);
      void'(send_next(p, 40));

      // header: version, CSRC count and extension past the payload end
      for (int version = 0; version < 4; version += (version == 1) ? 2 : 1) begin
        index = next_index(p);
        packet_bytes = wire_at(p, index, 80);
        packet_bytes[0][7:6] = 2'(version);
        void'(send_wire(1, 4'd1, packet_bytes));
        index = next_index(u);
        packet_bytes = wire_at(u, index, 80);
        packet_bytes[0][7:6] = 2'(version);
        void'(send_wire(0, 4'd2, packet_bytes));
      end
      index = next_index(p);
      packet_bytes = make_rtp(p, 72, index[15:0], 15, -1);
      packet_bytes = packet_bytes[0:59];
      void'(send_wire(1, 4'd1, packet_bytes));
      index = next_index(p);
      packet_bytes = make_rtp(p, 416, index[15:0], 0, 100);
      packet_bytes = packet_bytes[0:39];
      void'(send_wire(1, 4'd1, packet_bytes));
      index = next_index(u);
      packet_bytes = wire_form(u, make_rtp(u, 24, index[15:0], 3, -1), index);
      packet_bytes[0][3:0] = 4'd4;
      void'(send_wire(0, 4'd2, packet_bytes));
      index = next_index(u);
      void'(send_wire(0, 4'd2, wire_form(u, make_rtp(u, 24, index[15:0], 3, -1), index)));
      index = next_index(p);
      void'(send_wire(1, 4'd1, make_rtp(p, 20, index[15:0], 2, -1)));

      // miss: unknown SSRC, wrong leg, wrong direction, partial match only
      void'(send_next(stranger, 50));
      index = next_index(p);
      void'(send_wire(1, 4'd0, wire_at(p, index, 50)));
      void'(send_wire(0, 4'd1, far_end_protect(streams[p].keys, make_rtp(p, 50, index[15:0]), index)));
      streams[stranger].ssrc = streams[p].ssrc ^ (32'(delta) << 9) ^ 32'(delta);
      void'(send_wire(1, 4'd1, make_rtp(stranger, 50, 16'(rand32()))));
      void'(send_next(p, 30));

      // replay and old
      index = next_index(u);
      packet_bytes = wire_at(u, index, 90);
      void'(send_wire(0, 4'd2, packet_bytes));
      void'(send_wire(0, 4'd2, packet_bytes));
      void'(send_at(u, index - 48'd100, 50));
      void'(send_at(u, index - 48'd64, 50));
      void'(send_at(u, index - 48'd63, 50));

      // authentication: payload, tag, header and rollover counter
      void'(send_corrupt(u, next_index(u), 200, 150));
      void'(send_corrupt(u, next_index(u), 200, 205));
      void'(send_corrupt(u, next_index(u), 200, 5));
      index = next_index(u);
      void'(send_at(u, index + 48'h10000, 70));
      void'(send_next(u, 70));

      // aborts before the SSRC, after the descriptor, and mid-payload
      send_aborted(u, 100, 3);
      void'(send_next(u, 30));
      send_aborted(p, 100, 0);
      void'(send_next(p, 30));
      send_aborted(p, 300, 40);
      void'(send_next(p, 30));
      void'(send_next(u, 30));
      wait_idle();
      check_statistics("drops");
      check_sequence_rows(p);
      check_sequence_rows(u);
    endtask

    // ROLLOVER AND REPLAY WINDOW
    task test_rollover();
      int a = add_loaded_stream(1, 4'd3, 0);
      int b = add_loaded_stream(0, 4'd0, 1);
      int c = add_loaded_stream(0, 4'd6, 2);
      int c2 = add_loaded_stream(1, 4'd7, 3);
      int d = add_loaded_stream(0, 4'd9, 4);
      int e = add_loaded_stream(0, 4'd4, 5);
      int f = add_loaded_stream(1, 4'd8, 6);
      int g = add_loaded_stream(1, 4'd10, 7);
      bit [31:0] roc;
      bit [47:0] index;
      bytes_t packet_bytes;
      set_sequence_state(a, 32'd7, 16'd65000, 64'h1);
      set_sequence_state(b, 32'h1234, 16'd65530, 64'h1);
      set_sequence_state(c, rand32(), 16'd50000, 64'h0);
      streams[c].sender_index = {streams[c].keys.roc, 16'd100};
      set_sequence_state(c2, rand32(), 16'd60000, 64'h0);
      streams[c2].sender_index = {streams[c2].keys.roc, 16'd10};
      set_sequence_state(d, 32'(rand_range(1, 1000)), 16'd40000, 64'h5);
      set_sequence_state(e, 32'(rand_range(1, 1000)), 16'd30000, 64'h1);
      set_sequence_state(f, 32'hFFFF_FFFF, 16'd65533, 64'h3);
      set_sequence_state(g, 32'(rand_range(1, 1000)), 16'd30000, 64'h1);
      for (int s = a; s <= g; s++)
        load_stream(s);

      // protect stream wraps forward, then a late packet from before the wrap
      void'(send_next(a, 60, 530));
      for (int i = 0; i < 9; i++)
        void'(send_next(a, rand_range(12, 80)));
      void'(send_at(a, {32'd7, 16'd65534}, 50));
      void'(send_next(a, 50));

      // unprotect stream wraps with a hole, the late packet fills it, then replays and the window edge
      for (int i = 0; i < 9; i++) begin
        index = next_index(b);
        if (index[15:0] != 16'd65533)
          void'(send_at(b, index, rand_range(12, 80)));
      end
      packet_bytes = wire_at(b, {32'h1234, 16'd65533}, 40);
      void'(send_wire(0, 4'd0, packet_bytes));
      void'(send_wire(0, 4'd0, packet_bytes));
      void'(send_at(b, streams[b].sender_index, 30));
      void'(send_at(b, streams[b].sender_index - 48'd63, 30));
      void'(send_at(b, streams[b].sender_index - 48'd64, 30));
      void'(send_next(b, 30, 1000));
      void'(send_at(b, streams[b].sender_index - 48'd10, 30));
      void'(send_next(b, 30));

      // first packet after loading: the loaded ROC counts, not the estimate
      for (int i = 0; i < 3; i++) begin
        void'(send_next(c, 40));
        void'(send_next(c2, 40));
      end

      // estimate one ahead after a jump, and the 32-bit ROC wrap
      void'(send_at(d, {streams[d].keys.roc + 32'd1, 16'd1000}, 40));
      streams[d].sender_index = {streams[d].keys.roc + 32'd1, 16'd1000};
      void'(send_next(d, 40));
      for (int i = 0; i < 4; i++)
        void'(send_next(f, 30));

      // two packets of one stream in flight: the later one depends on the earlier one's verdict
      roc = streams[e].keys.roc;
      wait_queue_below(1);
      void'(send_at(e, {roc, 16'd40000}, 1200));
      void'(send_at(e, {roc + 32'd1, 16'd5000}, 40));
      void'(send_corrupt(e, {roc + 32'd1, 16'd5100}, 1200, 600));
      void'(send_at(e, {roc + 32'd1, 16'd4990}, 40));
      packet_bytes = wire_at(e, {roc + 32'd1, 16'd5002}, 1200);
      void'(send_wire(0, 4'd4, packet_bytes));
      void'(send_wire(0, 4'd4, packet_bytes));
      void'(send_corrupt(e, {roc + 32'd1, 16'd5003}, 1200, 700));
      void'(send_at(e, {roc + 32'd1, 16'd5003}, 40));
      void'(send_at(e, {roc + 32'd1, 16'd5200}, 1200));
      void'(send_at(e, {roc + 32'd1, 16'd5010}, 40));
      roc = streams[g].keys.roc;
      void'(send_at(g, {roc, 16'd40000}, 1200));
      void'(send_at(g, {roc + 32'd1, 16'd5000}, 40));
      wait_idle();
      check_statistics("rollover");
      for (int s = a; s <= g; s++)
        check_sequence_rows(s);
      buffer_shift_replays();
    endtask

    // BUFFER ORDER SHIFTED BY A PACKET WITHOUT COMMIT
    // Short packets back to back take the two packet buffers in turn. A packet that makes no commit, by a
    // tag failure or a replay, shifts which of the earlier commits each buffer saw last. Every lookup must
    // still see the newest committed state of its context, so the rows follow the model and every
    // unprotect packet that was sent is dropped when it comes again.
    sent_packet kept_packets[$];

    function int short_length();
      return rand_range(12, 40);
    endfunction

    function sent_packet send_kept(int s, bit [47:0] index, bit corrupt = 0);
      sent_packet kept = new;
      kept.stream = s;
      kept.index = index;
      kept.rtp = make_rtp(s, short_length(), index[15:0], 0, -1);
      kept.packet_bytes = wire_form(s, kept.rtp, index);
      if (corrupt) begin
        int tag_end = kept.packet_bytes.size() - 1;
        kept.packet_bytes[tag_end] ^= 8'h01;
      end
      kept.expected = send_wire(streams[s].protect, streams[s].leg, kept.packet_bytes);
      kept_packets.push_back(kept);
      return kept;
    endfunction

    // The same wire bytes again. A drop carries the words that it must not send.
    function expectation resend(sent_packet kept);
      int s = kept.stream;
      expectation e = expect_packet(streams[s].protect, streams[s].leg, kept.packet_bytes);
      if (e.outcome != SENT) begin
        e.words.push_back(descriptor(0, streams[s].leg, kept.rtp.size()));
        pack_words(kept.rtp, e.words);
      end
      enqueue(e, frame_words(streams[s].protect, streams[s].leg, kept.packet_bytes));
      return e;
    endfunction

    task replay_kept(string where);
      expectation replays[$];
      outcome_t   wanted[$];
      sent_packet sources[$];
      foreach (kept_packets[i]) begin
        sent_packet kept = kept_packets[i];
        expectation e;
        if (streams[kept.stream].protect || !kept.expected.delivered)
          continue;
        e = resend(kept);
        if (e.outcome != DROP_REPLAY && e.outcome != DROP_OLD)
          fail($sformatf("bench: the model accepts packet %0d of stream %0d again (index %h)", kept.expected.id,
                         kept.stream, kept.index));
        replays.push_back(e);
        wanted.push_back(e.outcome);
        sources.push_back(kept);
        wait_queue_below(3);
      end
      settle(5000.0);
      foreach (replays[i])
        if (replays[i].delivered)
          fail($sformatf("%s: replay of packet %0d (stream %0d, index %h) was sent, expected %s", where,
                         sources[i].expected.id, sources[i].stream, sources[i].index, wanted[i].name()));
      $display("BENCH %s: %0d accepted unprotect packets replayed", where, replays.size());
      kept_packets = {};
    endtask

    task buffer_shift_replays();
      int xp = add_loaded_stream(1, 4'd11, 8);
      int yu = add_loaded_stream(0, 4'd12, 9);
      int xu = add_loaded_stream(0, 4'd13, 10);
      int zp = add_loaded_stream(1, 4'd14, 11);
      int wu = add_loaded_stream(0, 4'd15, 12);
      int saved_gap = rx_gap_percent;
      int saved_ready = tx_ready_mode;
      int mix[$];
      int late_stream[$];
      bit [47:0] late_index[$];
      bit [47:0] index;
      set_sequence_state(xp, 32'h0, 16'h3098, 64'hFFFF);
      set_sequence_state(yu, 32'(rand_range(0, 4000)), 16'(rand32()), 64'h1);
      set_sequence_state(xu, 32'hFFFF_FFFF, 16'h0440, 64'h1);
      set_sequence_state(wu, 32'(rand_range(0, 4000)), 16'(rand32()), 64'h1);
      for (int s = xp; s <= wu; s++)
        load_stream(s);
      rx_gap_percent = 0;
      tx_ready_mode = 0;

      // protect X at ROC 0 twice, Y fails its tag and then passes, X again once Y has committed
      void'(send_kept(xp, next_index(xp)));
      void'(send_kept(xp, next_index(xp)));
      void'(send_kept(yu, next_index(yu), 1));
      void'(send_kept(yu, next_index(yu)));
      settle(2000.0);
      repeat (9)
        void'(send_kept(xp, next_index(xp)));
      settle(3000.0);
      check_sequence_rows(xp);

      // the same with unprotect X, back to back and with a pause before X comes again
      for (int pause = 0; pause < 2; pause++) begin
        void'(send_kept(xu, next_index(xu)));
        void'(send_kept(xu, next_index(xu)));
        void'(send_kept(yu, next_index(yu), 1));
        void'(send_kept(yu, next_index(yu)));
        if (pause)
          settle(2000.0);
        repeat (4)
          void'(send_kept(xu, next_index(xu)));
        settle(3000.0);
        check_sequence_rows(xu);
        replay_kept("buffer shift");
      end

      // X at ROC FFFF_FFFF jumps ahead, Y fails its tag and another context commits, and then a late
      // packet of X between its two must not take s_l back
      for (int pause = 0; pause < 2; pause++) begin
        void'(send_kept(xu, next_index(xu)));
        index = next_index(xu, 25);
        void'(send_kept(xu, index));
        void'(send_kept(yu, next_index(yu), 1));
        void'(send_kept(zp, next_index(zp)));
        if (pause)
          settle(2000.0);
        void'(send_kept(xu, index - 48'd9));
        settle(3000.0);
        check_sequence_rows(xu);
        void'(send_kept(xu, next_index(xu)));
        settle(3000.0);
        check_sequence_rows(xu);
        replay_kept("buffer shift");
      end

      // a random mix of tag failures, replays and late packets over three unprotect streams and a
      // protect one
      mix = '{yu, xu, zp, wu};
      for (int i = 0; i < 48; i++) begin
        int s = pick(mix);
        int choice = rand_range(0, 99);
        int late = -1;
        foreach (late_stream[k])
          if (late_stream[k] == s)
            late = k;
        if (streams[s].protect) begin
          void'(send_kept(s, next_index(s)));
        end else if (choice < 10) begin
          void'(send_kept(s, next_index(s), 1));
        end else if (choice < 20 && kept_packets.size() > 0) begin
          sent_packet earlier = kept_packets[rand_range(0, kept_packets.size() - 1)];
          if (earlier.stream == s)
            void'(resend(earlier));
          else
            void'(send_kept(s, next_index(s)));
        end else if (choice < 35 && late >= 0) begin
          void'(send_kept(s, late_index[late]));
          late_stream.delete(late);
          late_index.delete(late);
        end else begin
          int step = rand_range(1, 3);
          index = next_index(s, step);
          for (int k = 1; k < step; k++) begin
            late_stream.push_back(s);
            late_index.push_back(index - 48'(k));
          end
          void'(send_kept(s, index));
        end
        wait_queue_below(3);
      end
      settle(3000.0);
      for (int s = xp; s <= wu; s++)
        check_sequence_rows(s);
      replay_kept("buffer shift");
      for (int s = xp; s <= wu; s++)
        check_sequence_rows(s);
      check_statistics("buffer shift");
      rx_gap_percent = saved_gap;
      tx_ready_mode = saved_ready;
    endtask

    // RELOAD WITH A PACKET IN FLIGHT
    task test_reload();
      int c = add_loaded_stream(0, 4'd2, 0);
      int o = add_loaded_stream(0, 4'd5, 1);
      int q = add_loaded_stream(1, 4'd1, 2);
      expectation e;
      set_sequence_state(c, rand32(), 16'(rand32()), 64'h1);
      load_stream(c);
      load_stream(o);
      load_stream(q);
      for (int i = 0; i < 3; i++) begin
        void'(send_next(c, 80));
        void'(send_next(o, 80));
        void'(send_next(q, 80));
      end
      wait_idle(20000.0);

      // an unprotect packet in its crypto pass goes stale
      e = send_next(c, 1200);
      wait_words_sent(e, 100);
      e.outcome = DROP_STALE;
      e.words = {};
      reload_stream(c);
      for (int i = 0; i < 3; i++)
        void'(send_next(c, rand_range(20, 200)));
      wait_idle(20000.0);

      // a protect packet waiting behind a long packet goes stale
      void'(send_next(o, 1200));
      e = send_next(q, 40);
      wait_words_sent(e, 100);
      e.outcome = DROP_STALE;
      e.words = {};
      reload_stream(q);
      for (int i = 0; i < 3; i++)
        void'(send_next(q, rand_range(20, 200)));
      wait_idle(20000.0);

      // reload at a random time in a packet's life: sent whole, or dropped and never committed
      for (int round = 0; round < 3; round++) begin
        int s = (round == 1) ? q : c;
        e = send_next(s, rand_range(100, 1200));
        wait_words_sent(e, 1);
        #(rand_range(0, 25000));
        e.may_lose = 1;
        e.loss_mask = (1 << 8) | (1 << 7);
        reload_stream(s);
        for (int i = 0; i < 2; i++)
          void'(send_next(s, rand_range(20, 200)));
        wait_idle(20000.0);
      end

      // reload with nothing in flight
      reload_stream(o);
      for (int i = 0; i < 3; i++)
        void'(send_next(o, rand_range(20, 200)));
      wait_idle();
      check_statistics("reload");
      check_sequence_rows(c);
      check_sequence_rows(o);
      check_sequence_rows(q);
    endtask

    // SUSTAINED WORKLOAD
    task test_workload();
      int active[$];
      int count = 24;
      int warm = 4;
      realtime span;
      int cycles;
      for (int i = 0; i < 8; i++) begin
        active.push_back(add_loaded_stream(i % 2, 4'(rand_range(0, 15)), 64 * i + rand_range(0, 63)));
        load_stream(active[i]);
      end
      rx_gap_percent = 0;
      rx_skid_mode = 2;
      tx_ready_mode = 0;
      tx_start_times = {};
      for (int i = 0; i < count; i++)
        void'(send_next(pick(active), 1200));
      wait_idle(30000.0);
      if (tx_start_times.size() != count) begin
        fail($sformatf("workload: %0d packets out of %0d", tx_start_times.size(), count));
      end else begin
        span = tx_start_times[count - 1] - tx_start_times[warm];
        cycles = int'(span / core_period / (count - 1 - warm));
        $display("FIGURE cycles_per_packet %0d", cycles);
        $display("FIGURE traffic_from_ns %0d", int'(tx_start_times[warm]));
        $display("FIGURE traffic_to_ns %0d", int'(tx_start_times[count - 1]));
        if (cycles > 1800)
          fail($sformatf("workload: %0d core cycles a packet, over 1800", cycles));
      end
      check_statistics("workload");
    endtask

    // MEMORY BIST IN MID-TRAFFIC, THEN 512 STREAMS
    task test_capacity();
      int active[$];
      int fresh[$];
      bit [63:0] value;
      reg_write(REG_BIST_START, 64'h1, 2'b01);
      for (int i = 0; i < 4; i++) begin
        active.push_back(add_loaded_stream(i % 2, 4'(i), i));
        load_stream(active[i]);
      end
      for (int i = 0; i < 20; i++)
        void'(send_next(pick(active), rand_range(100, 600)));
      wait_delivered(14);

      // enter memory BIST: whatever the chip has not taken misses after the tag clear
      drive_controls(3'b111, 1, $realtime + 60.0);
      foreach (expect_q[i]) begin
        expectation e = expect_q[i];
        e.may_lose = 1;
        if (e.outcome == SENT) begin
          e.loss_mask = 1 << 4;
          e.loss_counted = 1;
        end else begin
          e.loss_mask = (1 << counter_index(e.outcome, e.protect)) | (1 << 4);
        end
      end
      poll_status(64'h3, 64'h3, 400000.0, value);
      reg_write(REG_BIST_START, 64'h1);
      ring_access(2'b10, mem_address(SEL_KEY0, 0), 64'h0, 2'b01, value);
      poll_status(64'hC, 64'h8, 400000.0, value);
      if (value[4] || value[29:16] != 0)
        fail($sformatf("BIST reports a failure, STATUS %h", value));
      drive_controls(3'b111, 0, $realtime + 60.0);
      for (int row = 0; row < 512; row++) begin
        for (int sel = 0; sel < 11; sel++) begin
          shadow[sel][row] = BIST_FINAL_PATTERN;
          known[sel][row] = 1;
        end
        shadow[SEL_TAG][row] = 64'h0;
        tag_owner[row][0] = -1;
        tag_owner[row][1] = -1;
      end
      poll_status(64'h21, 64'h0, 400000.0, value);
      mem_read_check(SEL_KEY0, 3);
      mem_read_check(SEL_HASH0 + 4, 200);
      mem_read_check(SEL_TAG, tag_row_a(streams[active[0]].ssrc, 1'b0, 4'd0));

      // lookups miss until the host reloads
      for (int i = 0; i < 4; i++)
        void'(send_next(active[i], 40));
      wait_idle(30000.0);
      check_statistics("memory BIST");
      clear_statistics();

      // 512 streams with random SSRCs; key material stays as BIST left it
      for (int pointer = 0; pointer < 512; pointer++) begin
        int s = add_loaded_stream(rand_range(0, 1), 4'(rand_range(0, 15)), pointer);
        context_t c = chip_context(pointer);
        c.ssrc = streams[s].ssrc;
        c.salt[47:0] = 48'({rand32(), rand32()});
        c.roc = 32'(rand_range(0, 100000));
        c.highest_seq = 16'(rand32());
        streams[s].keys = c;
        streams[s].sender_index = {c.roc, c.highest_seq};
        streams[s].fresh = 0;
        mem_write(SEL_SALT1, pointer, context_row(c, SEL_SALT1));
        mem_write(SEL_SEQ0, pointer, context_row(c, SEL_SEQ0));
        place_tag(s);
        fresh.push_back(s);
      end
      fresh.shuffle();
      foreach (fresh[i]) begin
        void'(send_next(fresh[i], rand_range(12, 40)));
        wait_queue_below(6);
      end
      wait_idle(30000.0);
      check_statistics("512 streams");
    endtask

    // RING TRAFFIC DURING LOOKUPS, SKID ON BOTH LINKS
    task test_contention();
      int active[$];
      int idle[$];
      bit done = 0;
      for (int i = 0; i < 6; i++) begin
        active.push_back(add_loaded_stream(i % 2, 4'(rand_range(0, 15)), i));
        load_stream(active[i]);
      end
      for (int i = 0; i < 6; i++) begin
        idle.push_back(add_loaded_stream(i % 2, 4'(rand_range(0, 15)), 100 + i));
        load_stream(idle[i]);
      end
      rx_skid_mode = 2;
      rx_gap_percent = 0;
      fork
        begin
          for (int i = 0; i < 160; i++) begin
            tx_ready_mode = (i < 80) ? 1 : 2;
            void'(send_next(pick(active), rand_range(12, 120)));
            wait_queue_below(3);
          end
          done = 1;
        end
        begin
          while (!done) begin
            int choice = rand_range(0, 3);
            if (choice < 2) begin
              int sel = rand_range(0, 8);
              int row = streams[pick(idle)].pointer;
              if (sel == SEL_SALT1)
                sel = SEL_SEQ1;
              mem_write(sel, row, rand64());
              mem_read_check(sel, row);
            end else if (choice == 2) begin
              move_tag(pick(active));
            end else begin
              bit [63:0] value;
              reg_read(REG_ID, value);
              if (value != CHIP_ID)
                fail($sformatf("ID reads %h", value));
            end
          end
        end
      join
      tx_ready_mode = 1;
      wait_idle();
      check_statistics("contention");
      foreach (active[i])
        check_sequence_rows(active[i]);
    endtask

    // RESETS ALONE AND TOGETHER IN MID-TRAFFIC
    task test_resets();
      int active[$];
      int spare;
      int kinds[$] = '{0, 1, 2, 3};
      if (seed % 2 == 0)
        kinds = '{2, 0, 3, 1, 0, 2};
      else
        kinds.shuffle();
      for (int i = 0; i < 6; i++) begin
        active.push_back(add_loaded_stream(i % 2, 4'(rand_range(0, 15)), i));
        load_stream(active[i]);
      end
      spare = add_loaded_stream(0, 4'd15, 300);
      load_stream(spare);
      foreach (kinds[k]) begin
        bit stop = 0;
        fork
          begin
            while (!stop) begin
              void'(send_next(pick(active), rand_range(12, 300)));
              wait_queue_below(2);
            end
          end
          begin
            while (!stop) begin
              int sel = rand_range(0, 8);
              bit [63:0] previous;
              bit [63:0] value = rand64();
              bit [63:0] readback;
              bit answered;
              bit [1:0] status;
              int epoch = ring_reset_epoch + core_reset_epoch;
              if (sel == SEL_SALT1)
                sel = SEL_KEY0;
              previous = shadow[sel][300];
              ring_transfer(2'b11, mem_address(sel, 300), value, answered, status, readback);
              if (answered && status == 2'b00) begin
                shadow[sel][300] = value;
              end else if (epoch != ring_reset_epoch + core_reset_epoch || $realtime - ring_release_time < 2000.0
                           || $realtime - core_release_time < 2000.0) begin
                ring_access(2'b10, mem_address(sel, 300), 64'h0, 2'b00, readback);
                if (readback != previous && readback != value)
                  fail($sformatf("ring: reset in a write left memory %0d row 300 at %h (old %h, new %h)",
                                 sel, readback, previous, value));
                shadow[sel][300] = readback;
              end else begin
                fail($sformatf("ring: write to memory %0d row 300 answered %0d with status %0d", sel, answered, status));
              end
              mem_read_check(sel, 300);
            end
          end
          begin
            #(rand_range(5000, 25000) + rand_range(0, 999) / 100.0);
            case (kinds[k])
              0: apply_resets(0, 1, 0);
              1: apply_resets(0, 0, 1);
              2: apply_resets(1, 0, 0);
              default: apply_resets(1, 1, 1);
            endcase
            #(rand_range(5000, 15000));
            stop = 1;
          end
        join
        wait_idle();
        check_statistics($sformatf("after reset %0d (kind %0d)", k, kinds[k]));
        clear_statistics();
      end
      if (ring_late_answers > 0)
        $display("BENCH note: %0d ring requests right after a reset had no answer and were repeated", ring_late_answers);
    endtask


    // RESETS ACROSS THE CROSSINGS
    // Each reset kind is swept in small steps across a transfer between clocks: a word entering the
    // receive FIFO, a word leaving the transmit FIFO, and a ring request with its acknowledge. The pin is
    // held for the minimum length, and the next access comes in the first cycle that the interface allows.
    function string reset_name(int kind);
      case (kind)
        0: return "link";
        1: return "ring";
        2: return "core";
        default: return "all";
      endcase
    endfunction

    task reset_of_kind(input int kind, input realtime at);
      case (kind)
        0: apply_resets(0, 1, 0, at);
        1: apply_resets(0, 0, 1, at);
        2: apply_resets(1, 0, 0, at);
        default: apply_resets(1, 1, 1, at);
      endcase
    endtask

    // Sequence rows of a packet that the model committed but the chip dropped
    function void undo_commit(expectation e, int s, bit [63:0] seq0, bit [63:0] seq1);
      if (!e.delivered) begin
        shadow[SEL_SEQ0][streams[s].pointer] = seq0;
        shadow[SEL_SEQ1][streams[s].pointer] = seq1;
      end
    endfunction

    // A word of the receive FIFO: packet a runs back to back and the pin falls between its words 4 and 8,
    // so the synchronized reset lands 3 cycles later. Packet b starts in the first cycle in which rx_ready
    // is high again. Only a ring reset alone is followed by its own first ring access here; the ring
    // sweep covers it for all three together.
    task crossing_receive(int kind, int s, int other, int steps, realtime step_ns, ref int cut);
      for (int step = 0; step < steps; step++) begin
        bit [63:0] seq0 = shadow[SEL_SEQ0][streams[s].pointer];
        bit [63:0] seq1 = shadow[SEL_SEQ1][streams[s].pointer];
        expectation a = send_next(s, 80);
        expectation b;
        wait_started(a);
        reset_of_kind(kind, a.first_word_time + 40.0 + step * step_ns);
        b = send_next(other, rand_range(12, 40));
        if (kind == 1)
          ring_first_access();
        ring_probe_pending = 0;
        settle(500.0);
        if (!b.delivered)
          fail($sformatf("crossings: packet %0d after a %s reset was not sent", b.id, reset_name(kind)));
        if (kind == 1 && !a.delivered)
          fail($sformatf("crossings: packet %0d was lost in a ring reset", a.id));
        if (!a.delivered)
          cut++;
        undo_commit(a, s, seq0, seq1);
      end
    endtask

    // A word of the transmit FIFO: packet t streams out with tx_ready high, packet w waits in the core
    // behind it, and the pin falls between t's words 5 and 9. A link reset alone must leave w to be sent
    // after the release, and a core reset drops it. Every packet takes one MAC block, which keeps a
    // step short.
    task crossing_transmit(int kind, int s, int other, int steps, realtime step_ns, ref int cut);
      for (int step = 0; step < steps; step++) begin
        int starts = tx_start_times.size();
        expectation t = send_next(s, 40);
        expectation w = send_next(other, rand_range(12, 40));
        expectation b;
        while (tx_start_times.size() == starts)
          @(negedge vif.rx_clk);
        reset_of_kind(kind, tx_start_times[starts] + 50.0 + step * step_ns);
        if (kind == 0) begin
          w.may_lose = 0;
        end else if (kind != 1) begin
          w.outcome = DROP_ABORT;
          w.words = {};
        end
        b = send_next(other, rand_range(12, 40));
        if (kind == 1)
          ring_first_access();
        ring_probe_pending = 0;
        settle(500.0);
        if (!b.delivered)
          fail($sformatf("crossings: packet %0d after a %s reset was not sent", b.id, reset_name(kind)));
        if (kind == 1 && !t.delivered)
          fail($sformatf("crossings: packet %0d was lost in a ring reset", t.id));
        if (!t.delivered)
          cut++;
      end
    endtask

    // After a ring reset the host waits its 4 idle cycles and then reads ID, which must be answered.
    task ring_first_access();
      bit [63:0] value;
      reg_read(REG_ID, value);
      if (value != CHIP_ID)
        fail($sformatf("ID reads %h after a ring reset", value));
    endtask

    // A ring request and its acknowledge: a write to the key row of stream s, with the pin swept from
    // 160 ns before the frame's last symbol, so that the ring side's synchronizer lets the last symbols
    // in. For a ring reset alone a packet of s is in flight past its lookup, so a write that lands must
    // make it stale.
    task crossing_ring(int kind, int s, int steps, realtime step_ns, ref int landed, ref int aborted);
      int pointer = streams[s].pointer;
      for (int step = 0; step < steps; step++) begin
        bit [63:0] old_row = shadow[SEL_KEY0][pointer];
        bit [63:0] new_row = rand64();
        bit [63:0] seq0 = shadow[SEL_SEQ0][pointer];
        bit [63:0] seq1 = shadow[SEL_SEQ1][pointer];
        bit [63:0] echo;
        bit [63:0] readback;
        bit        answered;
        bit [1:0]  status;
        bit        done;
        expectation p = null;
        wait_link_quiet();
        @(negedge vif.ring_clk);
        if (kind == 1) begin
          p = send_next(s, 150);
          p.may_lose = 1;
          p.loss_mask = 1 << counter_index(DROP_STALE, 0);
          p.loss_counted = 1;
        end
        ring_frame_start = -1.0;
        fork
          ring_transfer(2'b11, mem_address(SEL_KEY0, pointer), new_row, answered, status, echo);
          begin
            while (ring_frame_start < 0)
              @(negedge vif.ring_clk);
            reset_of_kind(kind, ring_frame_start + 41 * 40.0 - 160.0 + step * step_ns);
          end
        join

        // the response the reset leaves: none where the ring is reset, aborted or done for a core reset
        if (kind == 0 && !(answered && status == 2'b00))
          fail($sformatf("crossings: ring write across a link reset answered %0d with status %0d", answered, status));
        if (kind == 2 && !answered)
          fail("crossings: ring write across a core reset had no answer");
        if (kind == 2 && answered && status == 2'b10 && echo != new_row)
          fail($sformatf("crossings: aborted write answered data %h, written %h", echo, new_row));
        if (kind == 2 && answered && status != 2'b00 && status != 2'b10)
          fail($sformatf("crossings: ring write across a core reset answered status %0d", status));
        if (answered && status == 2'b10)
          aborted++;
        done = answered && status == 2'b00;

        // the row is old or new, whole; the read is the first access after the reset and must be answered
        ring_probe_pending = 0;
        ring_transfer(2'b10, mem_address(SEL_KEY0, pointer), 64'h0, answered, status, readback);
        if (!answered || status != 2'b00)
          fail($sformatf("crossings: first read after a %s reset answered %0d with status %0d", reset_name(kind), answered, status));
        if (readback != old_row && readback != new_row)
          fail($sformatf("crossings: key row %0d reads %h after a %s reset in a write (old %h, new %h)",
                         pointer, readback, reset_name(kind), old_row, new_row));
        if (done && readback != new_row)
          fail($sformatf("crossings: write answered done across a %s reset, but the row kept %h", reset_name(kind), readback));
        if (readback == new_row)
          landed++;

        // a write that landed makes the packet in flight stale
        if (p != null) begin
          wait_until(p.first_word_time + 6000.0);
          settle(600.0);
          if (readback == new_row && p.delivered)
            fail($sformatf("crossings: ring write landed across a ring reset at step %0d, but packet %0d on its context was sent",
                           step, p.id));
          if (readback == old_row && !p.delivered)
            fail($sformatf("crossings: packet %0d dropped, though the ring write did not land (step %0d)", p.id, step));
          undo_commit(p, s, seq0, seq1);
        end
        shadow[SEL_KEY0][pointer] = readback;
        streams[s].keys.key[127:64] = readback;
      end
    endtask

    // A ring request of each kind cut by a ring reset: a counter read, a CONTROL write that clears the
    // statistics, and a read and a write of row 300, which no stream uses. The pin is swept from before
    // the frame's last symbol into the response, and the next request comes in the first cycle after the
    // 4 idle cycles. A request is done whole or not at all, and a ring reset clears no counter, context
    // or LOOKUP_MAX.
    localparam int      REQUEST_STEPS = 64;
    localparam realtime REQUEST_STEP_NS = 43.0;

    task crossing_ring_requests(int sp, int su, int steps, realtime step_ns, ref int cleared, ref int landed);
      int row = 300;
      bit [63:0] lookup_max;
      bit [63:0] value;

      for (int sel = 0; sel < 3; sel++)
        mem_write(sel, row, rand64());
      void'(send_next(sp, 40));
      settle(500.0);
      reg_read(REG_LOOKUP_MAX, lookup_max);

      for (int step = 0; step < steps; step++) begin
        int request = step % 4;
        int sel = (step / 4) % 3;
        bit [1:0]  op;
        bit [15:0] address;
        bit [63:0] data = 64'h0;
        bit [63:0] old_row = shadow[sel][row];
        bit [63:0] unused;
        bit [63:0] first;
        bit        answered;
        bit [1:0]  status;
        bit        zeroed;

        // counters to clear
        if (request == 1) begin
          void'(send_next(sp, 40));
          void'(send_next(su, 40));
          settle(500.0);
        end
        wait_link_quiet();

        case (request)
          0: begin
            op = 2'b00;
            address = 16'(REG_PROTECTED);
          end
          1: begin
            op = 2'b01;
            address = 16'(REG_CONTROL);
            data = 64'h1;
          end
          2: begin
            op = 2'b10;
            address = mem_address(sel, row);
          end
          default: begin
            op = 2'b11;
            address = mem_address(sel, row);
            data = rand64();
          end
        endcase

        @(negedge vif.ring_clk);
        ring_frame_start = -1.0;
        fork
          ring_transfer(op, address, data, answered, status, unused);
          begin
            while (ring_frame_start < 0)
              @(negedge vif.ring_clk);
            reset_of_kind(1, ring_frame_start + 41 * 40.0 - 120.0 + (step / 4) * step_ns);
          end
        join

        // first request after the release
        ring_probe_pending = 0;
        if (request < 2)
          ring_transfer(2'b00, 16'(REG_PROTECTED), 64'h0, answered, status, first);
        else
          ring_transfer(2'b10, mem_address(sel, row), 64'h0, answered, status, first);
        if (!answered || status != 2'b00) begin
          fail($sformatf("crossings: first request after a ring reset in request %0d answered %0d with status %0d",
                         op, answered, status));
          continue;
        end

        case (request)
          0: begin
            if (first < tally_low[0] || first > tally_high[0])
              fail($sformatf("crossings: PROTECTED reads %0d after a ring reset, expected %0d..%0d", first, tally_low[0],
                             tally_high[0]));
          end
          1: begin
            // both counters cleared or both kept
            zeroed = (first == 0);
            reg_read(REG_UNPROTECTED, value);
            if (zeroed != (value == 0) || (!zeroed && (first < tally_low[0] || first > tally_high[0]
                                                       || value < tally_low[1] || value > tally_high[1])))
              fail($sformatf("crossings: CONTROL across a ring reset left PROTECTED %0d and UNPROTECTED %0d (%0d and %0d before)",
                             first, value, tally_low[0], tally_low[1]));
            if (zeroed) begin
              clear_tallies();
              cleared++;
            end
          end
          2: begin
            if (first != old_row)
              fail($sformatf("crossings: memory %0d row %0d reads %h after a ring reset in a read, expected %h",
                             sel, row, first, old_row));
          end
          default: begin
            if (first != old_row && first != data)
              fail($sformatf("crossings: memory %0d row %0d reads %h after a ring reset in a write (old %h, new %h)",
                             sel, row, first, old_row, data));
            if (first == data)
              landed++;
            shadow[sel][row] = first;
          end
        endcase
      end

      // LOOKUP_MAX clears only on a core reset
      reg_read(REG_LOOKUP_MAX, value);
      if (value < lookup_max)
        fail($sformatf("crossings: LOOKUP_MAX fell from %0d to %0d across ring resets", lookup_max, value));
    endtask

    task test_crossings();
      int sp = add_loaded_stream(1, 4'd3, 50);
      int su = add_loaded_stream(0, 4'd6, 51);
      int sr = add_loaded_stream(0, 4'd9, 52);
      load_stream(sp);
      load_stream(su);
      load_stream(sr);
      rx_gap_percent = 0;
      tx_ready_mode = 0;
      quiet_resets = 1;
      void'(send_next(sp, 40));
      void'(send_next(su, 40));
      void'(send_next(sr, 40));
      settle(3000.0);
      clear_statistics();
      for (int kind = 0; kind < 4; kind++) begin
        int rx_cut = 0;
        int tx_cut = 0;
        int landed = 0;
        int aborted = 0;
        int link_steps = (kind == 1) ? 4 : 24;
        realtime link_step_ns = (kind == 1) ? 10.0 : 10.0 / 6.0;
        int ring_steps = (kind == 0) ? 14 : 66;
        realtime ring_step_ns = (kind == 0) ? 38.0 : 8.0;
        crossing_receive(kind, sp, su, link_steps, link_step_ns, rx_cut);
        crossing_transmit(kind, su, sp, link_steps, link_step_ns, tx_cut);
        crossing_ring(kind, sr, ring_steps, ring_step_ns, landed, aborted);
        $display("BENCH crossings at %0.1f us: %s reset, receive %0d steps (%0d cut), transmit %0d steps (%0d cut), ring %0d steps (%0d landed, %0d aborted)",
                 $realtime / 1000.0, reset_name(kind), link_steps, rx_cut, link_steps, tx_cut, ring_steps, landed, aborted);
        if (kind == 1) begin
          int cleared = 0;
          int request_landed = 0;
          crossing_ring_requests(sp, su, REQUEST_STEPS, REQUEST_STEP_NS, cleared, request_landed);
          $display("BENCH crossings at %0.1f us: ring reset in %0d requests (%0d statistics clears taken, %0d writes landed)",
                   $realtime / 1000.0, REQUEST_STEPS, cleared, request_landed);
          if (cleared == 0 || cleared == REQUEST_STEPS / 4 || request_landed == 0 || request_landed == REQUEST_STEPS / 4)
            fail("crossings: the ring reset sweep did not cross the register and memory requests");
        end
        if (kind != 1 && (rx_cut != link_steps || tx_cut == 0))
          fail($sformatf("crossings: the %s reset sweep did not cut the link packets", reset_name(kind)));
        if (kind != 0 && (landed == 0 || landed == ring_steps))
          fail($sformatf("crossings: the %s reset sweep did not cross the ring write", reset_name(kind)));
        if (kind == 2 && (aborted == 0 || aborted == ring_steps))
          fail("crossings: the core reset sweep did not cross the ring response");
        check_statistics($sformatf("crossings, %s reset", reset_name(kind)));
        clear_statistics();
      end
      check_sequence_rows(sr);
    endtask


    // ORDERING: TWO WRITES, RELOAD UNDER TRAFFIC, COMMIT AROUND A LOOKUP, RING WRITE AROUND A LOOKUP
    task wait_until(realtime moment);
      if (moment > $realtime)
        #(moment - $realtime);
    endtask

    task wait_link_quiet();
      while (rx_queue.size() > 0 || rx_have_current)
        @(negedge vif.rx_clk);
    endtask

    task wait_started(expectation e);
      while (e.first_word_time < 0)
        @(negedge vif.rx_clk);
    endtask

    // Wait for every packet that must come out, then for a quiet link that covers a late decision
    task settle(realtime quiet);
      bit waiting = 1;
      realtime limit;
      wait_link_quiet();
      limit = $realtime + 100000.0;
      while (waiting && $realtime < limit) begin
        waiting = 0;
        foreach (expect_q[i])
          if (expect_q[i].outcome == SENT && !expect_q[i].may_lose && !expect_q[i].cut)
            waiting = 1;
        if (waiting)
          @(negedge vif.rx_clk);
      end
      wait_idle(quiet);
    endtask

    // Put a packet on the receive link so that its descriptor goes out at the first rx_clk fall after a time
    task launch_at(realtime moment, expectation e, link_packet packet);
      wait_until(moment - 2.0);
      enqueue(e, packet);
    endtask

    task read_sequence_rows(input int pointer, output bit [63:0] seq0, output bit [63:0] seq1);
      ring_access(2'b10, mem_address(SEL_SEQ0, pointer), 64'h0, 2'b00, seq0);
      ring_access(2'b10, mem_address(SEL_SEQ1, pointer), 64'h0, 2'b00, seq1);
    endtask

    function void adopt_sequence_rows(int s, bit [63:0] seq0, bit [63:0] seq1);
      int pointer = streams[s].pointer;
      shadow[SEL_SEQ0][pointer] = seq0;
      shadow[SEL_SEQ1][pointer] = seq1;
      streams[s].keys.roc = seq0[63:32];
      streams[s].keys.highest_seq = seq0[31:16];
      streams[s].keys.window = seq1;
    endfunction

    // Only the two sequence rows are written while a long packet of the stream is in its crypto pass.
    task ordering_two_writes(int s, bit zero_window);
      int pointer = streams[s].pointer;
      expectation e;
      bit [31:0] roc = streams[s].keys.roc + 32'(rand_range(1, 100));
      e = send_next(s, 1200);
      wait_words_sent(e, 606);
      e.outcome = DROP_STALE;
      e.words = {};
      set_sequence_state(s, roc, 16'(rand32()), zero_window ? 64'h0 : 64'h8000_0000_0000_0001);
      if (zero_window)
        streams[s].sender_index = {roc, 16'(rand32())};
      else
        streams[s].sender_index = {roc, streams[s].keys.highest_seq};
      mem_write(SEL_SEQ0, pointer, context_row(streams[s].keys, SEL_SEQ0));
      mem_write(SEL_SEQ1, pointer, context_row(streams[s].keys, SEL_SEQ1));
      settle(3000.0);
      check_sequence_rows(s);

      // the next packets see the written rows
      if (!zero_window)
        void'(send_at(s, streams[s].sender_index - 48'd63, 60));
      void'(send_next(s, 100));
      void'(send_next(s, 60, 3));
      settle(3000.0);
      check_sequence_rows(s);
    endtask

    // Old-session packets keep coming while the host reloads in three steps. Each is judged by when its
    // lookup ran against the times at which the host sent the clear and the set and had their answers.
    task ordering_reload_traffic(int s);
      context_t old_keys = streams[s].keys;
      bit [3:0] leg = streams[s].leg;
      bit [47:0] index = streams[s].sender_index;
      expectation olds[$];
      bit stop = 0;
      int low[COUNTERS];
      int high[COUNTERS];
      int classes[5];
      int delivered = 0;
      int dropped = 0;
      bit [63:0] value;
      realtime frame = 42 * 40.0;
      settle(3000.0);
      clear_statistics();
      fork
        begin
          while (!stop) begin
            bytes_t rtp;
            expectation e;
            index++;
            rtp = make_rtp(s, 40, index[15:0]);
            e = new(next_id, 0);
            next_id++;
            e.words.push_back(descriptor(0, leg, rtp.size()));
            pack_words(rtp, e.words);
            e.may_lose = 1;
            enqueue(e, frame_words(0, leg, far_end_protect(old_keys, rtp, index)));
            olds.push_back(e);
            wait_link_quiet();
            #(1500.0 + rand_range(0, 500));
          end
        end
        begin
          #(6000.0);
          reload_stream(s);
          #(8000.0);
          stop = 1;
        end
      join
      settle(3000.0);

      // classes: 0 before the clear, 1 at the clear, 2 between, 3 at the set, 4 after the set
      for (int i = 0; i < COUNTERS; i++) begin
        low[i] = 0;
        high[i] = 0;
      end
      foreach (olds[i]) begin
        realtime start = olds[i].first_word_time;
        realtime done = start + 400.0;
        int kind;
        int allowed;
        if (done < reload_marks[0] + frame)
          kind = 0;
        else if (start <= reload_marks[1])
          kind = 1;
        else if (done < reload_marks[2] + frame)
          kind = 2;
        else if (start <= reload_marks[3])
          kind = 3;
        else
          kind = 4;
        classes[kind]++;
        case (kind)
          0: allowed = (1 << 1) | (1 << 8);
          1: allowed = (1 << 1) | (1 << 8) | (1 << 4);
          2: allowed = 1 << 4;
          3: allowed = (1 << 4) | (1 << 7);
          default: allowed = 1 << 7;
        endcase
        if (olds[i].delivered) begin
          delivered++;
          if (!allowed[1])
            fail($sformatf("reload: old-session packet %0d (class %0d) was sent", olds[i].id, kind));
        end else begin
          dropped++;
          allowed &= ~2;
          if (allowed == 0)
            fail($sformatf("reload: old-session packet %0d (class %0d) was dropped", olds[i].id, kind));
          for (int c = 2; c < COUNTERS; c++)
            if (allowed[c]) begin
              high[c]++;
              if (allowed == (1 << c))
                low[c]++;
            end
        end
      end
      $display("BENCH reload under traffic: classes %0d %0d %0d %0d %0d, %0d sent, %0d dropped",
               classes[0], classes[1], classes[2], classes[3], classes[4], delivered, dropped);
      if (classes[0] == 0 || classes[2] == 0 || classes[4] == 0)
        fail("reload: the old-session traffic missed a step of the reload");
      low[1] = delivered;
      high[1] = delivered;
      for (int c = 0; c < COUNTERS; c++) begin
        reg_read(REG_PROTECTED + c, value);
        if (value < low[c] || value > high[c])
          fail($sformatf("reload: counter %h reads %0d, expected %0d..%0d", REG_PROTECTED + c, value, low[c], high[c]));
        if (c >= 2)
          dropped -= int'(value);
      end
      if (dropped != 0)
        fail($sformatf("reload: drop counters differ from the dropped packets by %0d", -dropped));
      clear_statistics();

      // the loaded rows hold until the new session's first packet commits
      check_sequence_rows(s);
      void'(send_next(s, 100));
      void'(send_next(s, 80));
      settle(3000.0);
      check_sequence_rows(s);
    endtask

    // The second packet of a stream is sent in steps of one link cycle so that its lookup passes over the
    // first packet's tag decision. Odd steps put the first packet past a wrap.
    int commit_sweep_first = -32;

    task ordering_commit_sweep(int s, int steps);
      int pointer = streams[s].pointer;
      int latency;
      expectation e;
      settle(3000.0);
      e = send_wire(0, streams[s].leg, wire_at(s, next_index(s), 200, 0, -1));
      settle(3000.0);
      latency = int'((tx_start_times[tx_start_times.size() - 1] - e.first_word_time) / 10.0);
      for (int variant = 0; variant < 2; variant++)
        for (int step = 0; step < steps; step++) begin
          bit wrap = step % 2;
          bit [47:0] first;
          bit [47:0] second;
          bytes_t first_bytes;
          bytes_t second_bytes;
          expectation e1;
          expectation e2;
          link_packet second_packet;

          // past a wrap: the host sets s_l just below it, the sender jumps over
          if (wrap) begin
            set_sequence_state(s, streams[s].keys.roc + 32'd1, 16'd65534, 64'h1);
            mem_write(SEL_SEQ0, pointer, context_row(streams[s].keys, SEL_SEQ0));
            mem_write(SEL_SEQ1, pointer, context_row(streams[s].keys, SEL_SEQ1));
            first = {streams[s].keys.roc + 32'd1, 16'd2};
          end else begin
            first = streams[s].sender_index + 48'd1;
          end

          // a duplicate, the next index, or past a wrap one far enough ahead that the committed s_l would
          // estimate it a ROC lower and call it old
          if (variant == 0)
            second = first;
          else if (wrap)
            second = {first[47:16], 16'd32767};
          else
            second = first + 48'd1;
          streams[s].sender_index = second;
          streams[s].fresh = 0;
          first_bytes = wire_at(s, first, 200, 0, -1);
          if (second == first)
            second_bytes = first_bytes;
          else
            second_bytes = wire_at(s, second, 40, 0, -1);
          e1 = expect_packet(0, streams[s].leg, first_bytes);
          e2 = expect_packet(0, streams[s].leg, second_bytes);
          if (e1.outcome != SENT || e2.outcome != ((variant == 0) ? DROP_REPLAY : SENT))
            fail($sformatf("bench: sweep step %0d expects %0d and %0d", step, e1.outcome, e2.outcome));
          second_packet = frame_words(0, streams[s].leg, second_bytes);
          enqueue(e1, frame_words(0, streams[s].leg, first_bytes));
          wait_started(e1);
          launch_at(e1.first_word_time + 10.0 * (latency + commit_sweep_first + step), e2, second_packet);
          settle(2000.0);
          check_sequence_rows(s);
        end
    endtask

    // Past a wrap, the second packet's last word is swept in link cycles across the first packet's tag
    // decision, so that its keystream starts in each cycle around the resolution of its pending index.
    // Each pass starts two link cycles later than the one before, which moves the link clock by a third
    // of a core cycle, because the start in the one cycle after the resolution is found only at some
    // phases of the two clocks.
    int resolution_sweep_first = -18;
    int resolution_sweep_span = 15;

    task ordering_resolution_sweep(int s, int steps);
      int pointer = streams[s].pointer;
      int latency;
      expectation e;
      settle(3000.0);
      e = send_wire(0, streams[s].leg, wire_at(s, next_index(s), 200, 0, -1));
      settle(3000.0);
      latency = int'((tx_start_times[tx_start_times.size() - 1] - e.first_word_time) / 10.0);
      for (int step = 0; step < steps; step++) begin
        bit [47:0] first;
        bit [47:0] second;
        bytes_t first_bytes;
        bytes_t second_bytes;
        expectation e1;
        expectation e2;
        link_packet second_packet;
        int offset;

        // the committed s_l would estimate the second packet a ROC lower than the first packet's state
        set_sequence_state(s, streams[s].keys.roc + 32'd1, 16'd65534, 64'h1);
        mem_write(SEL_SEQ0, pointer, context_row(streams[s].keys, SEL_SEQ0));
        mem_write(SEL_SEQ1, pointer, context_row(streams[s].keys, SEL_SEQ1));
        first = {streams[s].keys.roc + 32'd1, 16'd2};
        second = {first[47:16], 16'd32767};
        streams[s].sender_index = second;
        streams[s].fresh = 0;
        first_bytes = wire_at(s, first, 200, 0, -1);
        second_bytes = wire_at(s, second, 40, 0, -1);
        e1 = expect_packet(0, streams[s].leg, first_bytes);
        e2 = expect_packet(0, streams[s].leg, second_bytes);
        if (e1.outcome != SENT || e2.outcome != SENT)
          fail($sformatf("bench: resolution sweep step %0d expects %0d and %0d", step, e1.outcome, e2.outcome));
        second_packet = frame_words(0, streams[s].leg, second_bytes);
        repeat (2 * (step / resolution_sweep_span))
          @(negedge vif.rx_clk);
        enqueue(e1, frame_words(0, streams[s].leg, first_bytes));
        wait_started(e1);
        offset = resolution_sweep_first + step % resolution_sweep_span;
        launch_at(e1.first_word_time + 10.0 * (latency - second_packet.words.size() + offset), e2, second_packet);
        settle(2000.0);
        check_sequence_rows(s);
      end
    endtask

    // A ring write to one row of the stream, swept in link cycles across the lookup of one of its packets.
    // A key row is written with its own value; the window row with a new value.
    int ring_sweep_first = 1500;

    task ordering_ring_sweep(int s, int sel, int steps);
      int pointer = streams[s].pointer;
      int stale_seen = 0;
      int new_seen = 0;
      for (int step = 0; step < steps; step++) begin
        bit [63:0] old_seq0 = shadow[SEL_SEQ0][pointer];
        bit [63:0] old_seq1 = shadow[SEL_SEQ1][pointer];
        bit [63:0] value = (sel == SEL_SEQ1) ? (rand64() | 64'h1) : shadow[sel][pointer];
        bit [63:0] old_commit;
        bit [63:0] new_seq0;
        bit [63:0] new_seq1;
        bit [63:0] seq0;
        bit [63:0] seq1;
        bit [47:0] index = next_index(s);
        bytes_t packet_bytes = wire_at(s, index, 40);
        link_packet packet = frame_words(0, streams[s].leg, packet_bytes);
        expectation e;
        realtime frame_start;
        context_t c = chip_context(pointer);
        bit [47:0] unused;
        bytes_t result;

        // what the old rows would commit, which must never reach the memory after the host's write
        void'(srtp_transform(c, 0, packet_bytes, result, unused));
        old_commit = c.window;

        // the expectation with the host's row already in place
        shadow[sel][pointer] = value;
        e = expect_packet(0, streams[s].leg, packet_bytes);
        e.may_lose = 1;
        e.loss_mask = 1 << counter_index(DROP_STALE, 0);
        e.loss_counted = 1;
        new_seq0 = shadow[SEL_SEQ0][pointer];
        new_seq1 = shadow[SEL_SEQ1][pointer];
        wait_link_quiet();
        @(negedge vif.ring_clk);
        frame_start = $realtime + 40.0;
        fork
          mem_write(sel, pointer, value);
          launch_at(frame_start + ring_sweep_first + 10.0 * step, e, packet);
        join
        settle(5000.0);
        read_sequence_rows(pointer, seq0, seq1);

        // the new row used; stale and never committed; or decided and committed before the write
        if (e.delivered && seq0 == new_seq0 && seq1 == new_seq1) begin
          new_seen++;
        end else if (!e.delivered && seq0 == old_seq0 && seq1 == ((sel == SEL_SEQ1) ? value : old_seq1)) begin
          stale_seen++;
        end else if (e.delivered && sel == SEL_SEQ1 && seq1 == value
                     && (seq0 == new_seq0 || seq0 == old_seq0)) begin
        end else begin
          fail($sformatf("ring sweep: memory %0d step %0d, packet %0d %s, rows %h %h (old %h %h, host %h, old commit %h)",
                         sel, step, e.id, e.delivered ? "sent" : "dropped", seq0, seq1, old_seq0, old_seq1, value,
                         old_commit));
        end
        if (sel == SEL_SEQ1 && seq1 == old_commit)
          fail($sformatf("ring sweep: step %0d, the old rows' commit overwrote the host's window", step));
        adopt_sequence_rows(s, seq0, seq1);
      end
      $display("BENCH ring sweep on memory %0d: %0d packets used the new row, %0d went stale", sel, new_seen, stale_seen);
      if (new_seen == 0 || stale_seen == 0)
        fail($sformatf("ring sweep on memory %0d did not cross the lookup", sel));
    endtask

    // Ring reads of another stream's rows, swept in link cycles across the commits of a stream's packets.
    // A read that meets a commit is issued again after it, and must still return the row.
    int read_sweep_first = -26;

    task ordering_read_sweep(int s, int other, int steps);
      int pointer = streams[other].pointer;
      realtime turnaround;
      realtime latency;
      realtime frame_start;
      expectation e;

      // at the pins: a read's answer after its frame, and a packet's first word out after its first word in
      settle(3000.0);
      mem_read_check(SEL_KEY0, pointer);
      turnaround = ring_answer_time - ring_sent_time;
      e = send_wire(streams[s].protect, streams[s].leg, wire_at(s, next_index(s), 12, 0, -1));
      settle(3000.0);
      latency = tx_start_times[tx_start_times.size() - 1] - e.first_word_time;

      for (int step = 0; step < steps; step++) begin
        bytes_t packet_bytes = wire_at(s, next_index(s), 12, 0, -1);
        link_packet packet = frame_words(streams[s].protect, streams[s].leg, packet_bytes);
        e = expect_packet(streams[s].protect, streams[s].leg, packet_bytes);
        wait_link_quiet();
        @(negedge vif.ring_clk);

        // the packet goes first, as its latency is longer than a frame
        frame_start = $realtime + 16 * 40.0;
        fork
          begin
            repeat (16)
              @(negedge vif.ring_clk);
            mem_read_check(step % 11, pointer);
          end
          launch_at(frame_start + 43 * 40.0 + turnaround / 2.0 - latency + 10.0 * (read_sweep_first + step), e, packet);
        join
        settle(2000.0);
      end
      check_sequence_rows(s);
    endtask

    // RING WRITE AT THE TAG DECISION
    // A ring write to one row of a stream's context, aimed a core cycle at a time across the tag decision
    // of one of its unprotect packets. A context row written with its own content makes the packet stale,
    // or comes after its commit, so the packet is dropped as DROP_STALE with no commit, or sent and
    // committed. A sequence row may instead lose the commit of a packet that is sent, in the cycle of its
    // tag pass or the cycle after, and the host's row stays. A tag row is no context row, so the packet is
    // sent and committed. Each packet is sent again after the rows are read.
    int decision_sweep_before = 40;
    int decision_sweep_after = 4;
    int decision_latency = 0;

    localparam int DECISION_STALE = 0;
    localparam int DECISION_COMMITTED = 1;
    localparam int DECISION_UNCOMMITTED = 2;
    localparam int DECISION_OTHER = 3;

    // Offset n puts the request's edge 0 at the n-th core_clk edge after the rx_clk edge that takes the
    // packet's last word. The frame starts at a falling edge of ring_clk and the packet at one of rx_clk,
    // and at 8.51 ns the core edges slide past both, so some pair within 40 ring cycles fits any offset.
    // Pairs with edges closer than 50 ps are passed over.
    function bit aim_request(input int offset, input int words, input realtime ring_fall, input realtime core_rise,
                             input realtime rx_rise, output realtime frame, output realtime first_word);
      int lead = int'($ceil((offset * core_period + 10.0 * words - 42 * 40.0 - RING_REQUEST_DELAY) / 40.0)) + 2;
      if (lead < 1)
        lead = 1;
      for (int m = 0; m < 40; m++) begin
        realtime request;
        realtime edge_zero;
        realtime low;
        realtime last_word;
        frame = ring_fall + 40.0 * (lead + m);
        request = frame + 42 * 40.0 + RING_REQUEST_DELAY;
        edge_zero = core_rise + core_period * ($floor((request - core_rise) / core_period) + 1);
        low = edge_zero - offset * core_period;
        last_word = rx_rise + 10.0 * $ceil((low + 0.05 - rx_rise) / 10.0);
        first_word = last_word - 5.0 - 10.0 * (words - 1);
        if (edge_zero - request > 0.05 && edge_zero - request < core_period - 0.05
            && last_word < low + core_period - 0.05 && first_word > $realtime + 20.0)
          return 1;
      end
      return 0;
    endfunction

    task decision_step(input int s, input int sel, input int row, input int offset, input bit [63:0] value,
                       output int outcome);
      int         pointer = streams[s].pointer;
      bit [3:0]   leg = streams[s].leg;
      bit [63:0]  stale_rows[2];
      bit [63:0]  commit_rows[2];
      bit [63:0]  seq0;
      bit [63:0]  seq1;
      bit [47:0]  index;
      bytes_t     rtp;
      bytes_t     packet_bytes;
      link_packet packet;
      expectation e;
      expectation again;
      realtime    ring_fall;
      realtime    frame;
      realtime    first_word;
      realtime    request;
      int         measured;
      string      fate;

      // the packet, and the rows that each outcome leaves
      stale_rows = '{shadow[SEL_SEQ0][pointer], shadow[SEL_SEQ1][pointer]};
      index = next_index(s);
      rtp = make_rtp(s, 50, index[15:0], 0, -1);
      packet_bytes = wire_form(s, rtp, index);
      packet = frame_words(0, leg, packet_bytes);
      e = expect_packet(0, leg, packet_bytes);
      if (e.outcome != SENT)
        fail($sformatf("bench: decision step at offset %0d expects %s", offset, e.outcome.name()));
      e.may_lose = 1;
      e.loss_mask = 1 << counter_index(DROP_STALE, 0);
      e.loss_counted = 1;
      commit_rows = '{shadow[SEL_SEQ0][pointer], shadow[SEL_SEQ1][pointer]};
      if (sel == SEL_SEQ0 || sel == SEL_SEQ1) begin
        stale_rows[sel - SEL_SEQ0] = value;
        commit_rows[sel - SEL_SEQ0] = value;
      end

      // aim the write and the packet
      wait_link_quiet();
      begin_edge_log();
      @(negedge vif.ring_clk);
      ring_fall = $realtime;
      if (core_edges.size() == 0 || rx_edges.size() == 0
          || !aim_request(offset, packet.words.size(), ring_fall, core_edges[0], rx_edges[0], frame, first_word)) begin
        fail($sformatf("bench: no ring frame and packet start give core offset %0d", offset));
        edge_logging = 0;
        outcome = DECISION_OTHER;
        return;
      end
      fork
        launch_at(first_word, e, packet);
        begin
          wait_until(frame - 20.0);
          mem_write(sel, row, value);
        end
      join
      request = ring_sent_time + RING_REQUEST_DELAY;
      measured = crossing_edge(core_edges, request) - crossing_edge(core_edges, e.last_word_time + 5.0) + 1;
      edge_logging = 0;
      if (measured != offset || ring_frame_start < frame - 0.01 || ring_frame_start > frame + 0.01)
        fail($sformatf("bench: decision step aimed at core offset %0d (frame at %0.2f ns) met offset %0d (frame at %0.2f ns)",
                       offset, frame, measured, ring_frame_start));

      // the rows, with the window row of other writes judged at the end of the sweep
      settle(1000.0);
      if (sel == SEL_SEQ0 || sel == SEL_SEQ1) begin
        read_sequence_rows(pointer, seq0, seq1);
      end else begin
        ring_access(2'b10, mem_address(SEL_SEQ0, pointer), 64'h0, 2'b00, seq0);
        seq1 = (seq0 == commit_rows[0]) ? commit_rows[1] : stale_rows[1];
      end
      if (!e.delivered && seq0 == stale_rows[0] && seq1 == stale_rows[1])
        outcome = DECISION_STALE;
      else if (e.delivered && seq0 == commit_rows[0] && seq1 == commit_rows[1])
        outcome = DECISION_COMMITTED;
      else if (e.delivered && seq0 == stale_rows[0] && seq1 == stale_rows[1])
        outcome = DECISION_UNCOMMITTED;
      else
        outcome = DECISION_OTHER;
      fate = e.delivered ? "sent" : "dropped";
      if (outcome == DECISION_OTHER || (outcome == DECISION_UNCOMMITTED && sel != SEL_SEQ0 && sel != SEL_SEQ1)
          || (outcome == DECISION_STALE && sel == SEL_TAG))
        fail($sformatf("decision sweep: memory %0d written at core offset %0d, packet %0d (index %h) %s, rows %h %h (stale %h %h, committed %h %h)",
                       sel, offset, e.id, index, fate, seq0, seq1, stale_rows[0], stale_rows[1], commit_rows[0],
                       commit_rows[1]));

      // the chip's rows stand from here, and the packet comes again
      adopt_sequence_rows(s, seq0, seq1);
      if ({seq0[63:32], seq0[31:16]} > streams[s].sender_index)
        streams[s].sender_index = {seq0[63:32], seq0[31:16]};
      again = expect_packet(0, leg, packet_bytes);
      if (outcome == DECISION_COMMITTED && sel != SEL_SEQ0 && sel != SEL_SEQ1 && again.outcome != DROP_REPLAY)
        fail($sformatf("bench: the model takes the committed packet %0d as %s", e.id, again.outcome.name()));
      if (again.outcome != SENT) begin
        again.words.push_back(descriptor(0, leg, rtp.size()));
        pack_words(rtp, again.words);
      end
      enqueue(again, packet);
      wait_link_quiet();
      wait_until(again.last_word_time + (decision_latency + 40) * core_period);
      settle(300.0);
      if (again.outcome != SENT && again.delivered)
        fail($sformatf("decision sweep: memory %0d written at core offset %0d, the replay of packet %0d was sent, expected %s",
                       sel, offset, e.id, again.outcome.name()));
    endtask

    // One sweep from ROC 3 and window 1, over offsets first to last. A group of rows takes its members in
    // turn. Sequence rows are written with new values, the others with their own.
    task decision_sweep(input int s, input int sel, input int group, input int first, input int last,
                        output int stale_last, output int commit_first);
      int    pointer = streams[s].pointer;
      string line = "";
      string letters = "scux";
      int    lost_first = 1 << 30;
      int    lost_last = -1;
      stale_last = -1;
      commit_first = 1 << 30;
      set_sequence_state(s, 32'd3, 16'(rand32()), 64'h1);
      mem_write(SEL_SEQ0, pointer, context_row(streams[s].keys, SEL_SEQ0));
      mem_write(SEL_SEQ1, pointer, context_row(streams[s].keys, SEL_SEQ1));
      for (int offset = first; offset <= last; offset++) begin
        int member = sel + offset % group;
        int row = (member == SEL_TAG) ? tag_place(s) / 2 : pointer;
        bit [63:0] value = shadow[member][row];
        int outcome;
        if (member == SEL_SEQ0)
          value[31:16] = value[31:16] + 16'd40;
        else if (member == SEL_SEQ1)
          value = rand64() | 64'h1;
        decision_step(s, member, row, offset, value, outcome);
        line = {line, letters.substr(outcome, outcome)};
        if (outcome == DECISION_STALE && offset > stale_last)
          stale_last = offset;
        if (outcome == DECISION_COMMITTED && offset < commit_first)
          commit_first = offset;
        if (outcome == DECISION_UNCOMMITTED) begin
          if (offset < lost_first)
            lost_first = offset;
          lost_last = offset;
        end
      end
      $display("BENCH decision sweep on memory %0d (%0d rows) at core offsets %0d to %0d: last stale %0d, first committed %0d, outcomes %s (s stale, c committed, u sent without commit, x other)",
               sel, group, first, last, stale_last, commit_first, line);
      check_sequence_rows(s);

      // The tag pass moves by one core cycle with the phase of rx_clk against core_clk, so its two cycles
      // can fall on three offsets.
      if ((sel == SEL_SEQ0 || sel == SEL_SEQ1) && lost_last >= 0
          && (lost_last - lost_first > 2 || stale_last > lost_first || commit_first < lost_last))
        fail($sformatf("decision sweep: memory %0d lost the commit of a sent packet at core offsets %0d to %0d, stale up to %0d, committed from %0d",
                       sel, lost_first, lost_last, stale_last, commit_first));
      if (sel != SEL_TAG && (stale_last < 0 || commit_first > last))
        fail($sformatf("decision sweep: memory %0d at core offsets %0d to %0d did not cross the tag decision", sel, first, last));
    endtask

    task ordering_decision_sweeps();
      int d = add_loaded_stream(0, 4'd15, 45);
      int latency;
      int stale_last;
      int commit_first;
      int low;
      int high;
      bit [47:0] index;
      expectation e;
      set_sequence_state(d, 32'd3, 16'(rand32()), 64'h1);
      load_stream(d);
      settle(3000.0);

      // core cycles from the last word in to the first word out
      begin_edge_log();
      index = next_index(d);
      e = send_wire(0, streams[d].leg, wire_form(d, make_rtp(d, 50, index[15:0], 0, -1), index));
      settle(2000.0);
      latency = crossing_edge(core_edges, tx_start_times[tx_start_times.size() - 1])
                - crossing_edge(core_edges, e.last_word_time + 5.0);
      decision_latency = latency;
      edge_logging = 0;
      $display("BENCH decision sweep: %0d core cycles from the last word in to the first word out", latency);

      // the key row across the whole window, the other rows around its decision
      decision_sweep(d, SEL_KEY0, 1, latency - decision_sweep_before, latency + decision_sweep_after, stale_last,
                     commit_first);
      if (stale_last < 0 || commit_first > latency + decision_sweep_after)
        return;
      low = stale_last - 3;
      high = (commit_first > stale_last) ? commit_first + 3 : stale_last + 4;
      decision_sweep(d, SEL_SALT0, 2, low, high, stale_last, commit_first);
      decision_sweep(d, SEL_HASH0, 5, low, high, stale_last, commit_first);
      decision_sweep(d, SEL_SEQ0, 1, low, high, stale_last, commit_first);
      decision_sweep(d, SEL_SEQ1, 1, low, high, stale_last, commit_first);
      decision_sweep(d, SEL_TAG, 1, low, high, stale_last, commit_first);
      check_statistics("decision sweeps");
      check_sequence_rows(d);
    endtask

    task test_ordering();
      int u = add_loaded_stream(0, 4'd3, 40);
      int r = add_loaded_stream(0, 4'd6, 41);
      int w = add_loaded_stream(0, 4'd9, 42);
      int k = add_loaded_stream(0, 4'd12, 43);
      int q = add_loaded_stream(1, 4'd3, 44);
      load_stream(u);
      load_stream(r);
      load_stream(w);
      load_stream(k);
      load_stream(q);
      rx_gap_percent = 0;
      rx_skid_mode = 0;
      tx_ready_mode = 0;
      for (int s = u; s <= q; s++)
        for (int i = 0; i < 2; i++)
          void'(send_next(s, 40));
      settle(3000.0);

      ordering_two_writes(u, 1);
      ordering_two_writes(u, 0);
      ordering_reload_traffic(r);
      ordering_commit_sweep(w, 20);
      ordering_resolution_sweep(w, 45);
      ordering_ring_sweep(k, SEL_KEY0, 24);
      ordering_ring_sweep(k, SEL_SEQ1, 24);
      ordering_read_sweep(w, u, 40);
      ordering_read_sweep(k, u, 40);
      ordering_decision_sweeps();
      void'(send_next(q, 100));
      settle(3000.0);
      check_statistics("ordering");
      for (int s = u; s <= q; s++)
        check_sequence_rows(s);
    endtask

    // BACKPRESSURE: RECEIVE FIFO FILLED BEHIND A HELD TRANSMIT LINK, THEN ABORTS WITH rx_ready LOW
    // The far end stops in a long packet after its 8 words of skid, one or two entries short of a full
    // FIFO. It aborts that packet and repeats the abort, and the repeats must find no packet to drop.
    // Three more periods of rx_ready low follow, each with several aborts.
    task test_backpressure();
      int p = add_loaded_stream(1, 4'd2, 0);
      int u = add_loaded_stream(0, 4'd7, 1);
      int stable = 0;
      int skid;
      int stop_word;
      bit [47:0] index;
      expectation cut;
      bit [17:0] transfers[$];
      load_stream(p);
      load_stream(u);
      void'(send_next(p, 60));
      void'(send_next(u, 60));
      wait_idle(5000.0);

      // the long packet is built as a drop, so the model never commits it
      rx_gap_percent = 0;
      rx_skid_mode = 2;
      tx_ready_mode = 3;
      void'(send_next(p, 300));
      void'(send_next(u, 300));
      index = next_index(p);
      cut = expect_drop(1, DROP_ABORT);
      enqueue(cut, frame_words(1, streams[p].leg, wire_at(p, index, 1200)));
      void'(send_next(u, 300));
      void'(send_next(p, 300));

      // blocked in the long packet, with rx_ready low for 2 us
      while (stable < 200) begin
        @(negedge vif.rx_clk);
        if (cut.started && (!rx_have_current || rx_current.expected != cut)) begin
          fail("backpressure: the long packet was not stopped by rx_ready");
          return;
        end
        if (rx_ready === 1'b0 && rx_after_fall >= rx_skid_limit && rx_have_current && rx_current.expected == cut)
          stable++;
        else
          stable = 0;
      end
      skid = rx_after_fall;
      stop_word = rx_word_index;

      // abort it, then four more markers
      rx_have_current = 0;
      abort_gap = 0;
      abort_markers = 5;
      while (abort_markers > 0)
        @(negedge vif.rx_clk);
      $display("BENCH backpressure: packet %0d aborted after %0d words, %0d of them skid, 5 markers with rx_ready %b",
               cut.id, stop_word, skid, rx_ready);
      #(2000.0);

      // release the transmit link; the queued packets and two more follow
      tx_ready_mode = 0;
      void'(send_next(p, 40));
      void'(send_next(u, 40));
      wait_idle();
      check_statistics("backpressure");
      check_sequence_rows(p);
      check_sequence_rows(u);

      // aborts with rx_ready high while words are discarded: after two descriptors of illegal length, the
      // first with two words, and after a packet whose last is missing
      transfers = {};
      push_frame(transfers, 1, streams[p].leg, 11, 2);
      push_markers(transfers, 1);
      push_frame(transfers, 0, streams[u].leg, 2047, 0);
      push_markers(transfers, 1);
      push_packet(transfers, p, 12, -1);
      transfers[transfers.size() - 1][16] = 1'b0;
      push_markers(transfers, 2);
      push_packet(transfers, u, 40, -1);
      aborts_with_ready_high("aborts while discarding", transfers);

      // two aborts, the second held, after a repeated abort
      hold_both_slots(p, u);
      transfers = {};
      push_markers(transfers, 1);
      push_idle(transfers);
      push_packet(transfers, p, 40, 4);
      push_markers(transfers, 1);
      push_packet(transfers, u, 40, 4);
      push_markers(transfers, 3);
      push_packet(transfers, p, 40, -1);
      aborts_in_one_period("two aborts", transfers);

      // three aborts, the first held, and a repeated abort after the last
      hold_both_slots(p, u);
      transfers = {};
      push_packet(transfers, p, 40, 2);
      push_markers(transfers, 2);
      push_packet(transfers, u, 40, 3);
      push_markers(transfers, 1);
      push_packet(transfers, p, 40, 3);
      push_markers(transfers, 1);
      push_idle(transfers);
      push_markers(transfers, 1);
      push_packet(transfers, u, 40, -1);
      aborts_in_one_period("three aborts", transfers);

      // three aborts, one after the descriptor alone, and the good packet begun inside the skid
      hold_both_slots(p, u);
      transfers = {};
      push_markers(transfers, 1);
      push_idle(transfers);
      push_packet(transfers, u, 40, 2);
      push_markers(transfers, 1);
      push_packet(transfers, p, 40, 1);
      push_markers(transfers, 1);
      push_packet(transfers, u, 40, 2);
      push_markers(transfers, 3);
      push_packet(transfers, p, 40, -1);
      aborts_in_one_period("three aborts, then a packet in the skid", transfers);

      // one-word packets at once after held aborts, with descriptor 0, which the merged entry must keep
      // apart from a lone abort, and with an odd descriptor
      hold_both_slots(p, u);
      transfers = {};
      push_packet(transfers, p, 40, 3);
      push_markers(transfers, 1);
      push_word(transfers, 16'h0000, 1);
      push_packet(transfers, u, 40, 2);
      push_markers(transfers, 2);
      push_word(transfers, descriptor(1, streams[p].leg, 41), 1);
      push_packet(transfers, p, 40, -1);
      aborts_in_one_period("one-word packets after held aborts", transfers);

      // held aborts while words are discarded after descriptors of illegal length
      hold_both_slots(p, u);
      transfers = {};
      push_frame(transfers, 1, streams[p].leg, 11, 2);
      push_markers(transfers, 1);
      push_frame(transfers, 0, streams[u].leg, 2047, 0);
      push_markers(transfers, 2);
      push_packet(transfers, u, 40, -1);
      aborts_in_one_period("held aborts while discarding", transfers);
      check_sequence_rows(p);
      check_sequence_rows(u);
    endtask

    // Transfers sent with rx_ready high throughout, so every abort takes a FIFO entry of its own
    task aborts_with_ready_high(string name, bit [17:0] transfers[$]);
      int first = next_id;
      expectation made[$];
      bit ready_fell = 0;
      enqueue_transfers(transfers);
      foreach (expect_q[i])
        if (expect_q[i].id >= first)
          made.push_back(expect_q[i]);
      while (rx_queue.size() > 0 || rx_have_current) begin
        @(negedge vif.rx_clk);
        if (rx_ready !== 1'b1)
          ready_fell = 1;
      end
      if (ready_fell)
        fail($sformatf("backpressure %s: rx_ready fell during the transfers", name));
      wait_idle();
      foreach (made[i])
        if (made[i].delivered != (made[i].outcome == SENT))
          fail($sformatf("backpressure %s: packet %0d %s, expected %s", name, made[i].id,
                         made[i].delivered ? "came out" : "was dropped", made[i].outcome.name()));
      $display("BENCH backpressure %s: %0d transfers with rx_ready high, %0d packets", name, transfers.size(),
               made.size());
      check_statistics($sformatf("backpressure %s", name));
    endtask

    // Two packets wait in the slots behind the held transmit link, so the core reads no more words.
    task hold_both_slots(int p, int u);
      tx_ready_mode = 3;
      void'(send_next(p, 40));
      void'(send_next(u, 40));
      while (rx_queue.size() > 0 || rx_have_current)
        @(negedge vif.rx_clk);
      #(3000.0);
    endtask

    // Several aborts in one period of rx_ready low. With the core stalled, aborts with no packet in
    // progress fill the receive FIFO until rx_ready falls. The transfers then go out in that period, and
    // their words use up the skid. An abort that took a FIFO entry of its own there would find the FIFO
    // full.
    task aborts_in_one_period(string name, bit [17:0] transfers[$]);
      int first = next_id;
      int fill = 0;
      int aborted = 0;
      expectation made[$];

      // fill the FIFO
      while (rx_ready !== 1'b0) begin
        if (fill == 40) begin
          fail($sformatf("backpressure %s: rx_ready still high after %0d aborts with the core stalled", name, fill));
          return;
        end
        if (abort_markers == 0) begin
          abort_markers = 1;
          fill++;
        end
        @(negedge vif.rx_clk);
      end
      while (abort_markers > 0)
        @(negedge vif.rx_clk);

      // the period's transfers, then release the transmit link
      enqueue_transfers(transfers);
      foreach (expect_q[i])
        if (expect_q[i].id >= first) begin
          made.push_back(expect_q[i]);
          if (expect_q[i].outcome == DROP_ABORT)
            aborted++;
        end
      repeat (transfers.size() + 20)
        @(negedge vif.rx_clk);
      if (rx_ready !== 1'b0 || rx_after_fall != 8)
        fail($sformatf("backpressure %s: %0d words after rx_ready fell and rx_ready %b, expected 8 and low",
                       name, rx_after_fall, rx_ready));
      $display("BENCH backpressure %s: rx_ready fell after %0d aborts with no packet, then %0d transfers, %0d words of skid, %0d packets aborted",
               name, fill, transfers.size(), rx_after_fall, aborted);
      tx_ready_mode = 0;
      wait_idle(10000.0);

      // every packet's outcome
      foreach (made[i])
        if (made[i].delivered != (made[i].outcome == SENT))
          fail($sformatf("backpressure %s: packet %0d %s, expected %s", name, made[i].id,
                         made[i].delivered ? "came out" : "was dropped", made[i].outcome.name()));
      check_statistics($sformatf("backpressure %s", name));
    endtask

    // Where the traffic stands, for a run that hangs
    function void report_state();
      $display("BENCH state: %0d packets queued for rx, current packet %0d at word %0d of %0d, rx_ready %b",
               rx_queue.size(), rx_have_current ? rx_current.expected.id : -1, rx_word_index,
               rx_have_current ? rx_current.words.size() : 0, rx_ready);
      $display("BENCH state: %0d packets awaited on tx, first %0d (outcome %0d, %0d words), %0d words of a packet received",
               expect_q.size(), expect_q.size() > 0 ? expect_q[0].id : -1, expect_q.size() > 0 ? int'(expect_q[0].outcome) : -1,
               expect_q.size() > 0 ? expect_q[0].words.size() : 0, tx_words.size());
    endfunction

`include "srtp_bench_bist.svh"

    // CLOCK STEPS
    // The bench top calls these at each falling edge, so the link and ring agents need no processes of
    // their own.
    function void link_step();
      if (!running)
        return;
      watch_link_reset();
      watch_transmit_link();
      drive_receive_link();
    endfunction

    function void ring_step();
      if (running)
        watch_ring();
    endfunction

    // RUN
    task run();
      int failures = self_test();
      if (failures != 0)
        fail($sformatf("reference model fails %0d published vectors", failures));
      running = 1;
      power_up();
      sram_fault_pkg::check_switch = 1;
      case (test_name)
        "basic":        test_basic();
        "drops":        test_drops();
        "rollover":     test_rollover();
        "reload":       test_reload();
        "workload":     test_workload();
        "capacity":     test_capacity();
        "contention":   test_contention();
        "resets":       test_resets();
        "ordering":     test_ordering();
        "backpressure": test_backpressure();
        "crossings":    test_crossings();
        "memory_faults": test_memory_faults();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
