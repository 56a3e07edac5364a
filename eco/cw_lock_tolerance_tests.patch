diff --git a/model/pcs_model.py b/model/pcs_model.py
index c60e60e..4a54ce0 100644
--- a/model/pcs_model.py
+++ b/model/pcs_model.py
@@ -504,6 +504,17 @@ def transmit(blocks, lanes, marker_period, codewords):
 
 # RECEIVE LANE
 SYNC_TEXT = format(SYNC, "064b")[::-1]
+# The hunt needs an exact SYNC; verify and lock take a marker with at most this many differing bits.
+SYNC_TOLERANCE = 3
+
+
+def sync_distance(text):
+    return sum(1 for received, sent in zip(text, SYNC_TEXT) if received != sent)
+
+
+def sync_found(text):
+    tolerance = 0 if FAULT == "sync_exact" else SYNC_TOLERANCE
+    return len(text) == 64 and sync_distance(text) <= tolerance
 
 
 def words_to_text(words):
@@ -557,7 +568,7 @@ class ReceiveLane:
             if candidate < 0 or candidate + period + 64 > len(text):
                 return
             verify = candidate + period
-            if text[verify:verify + 64] != SYNC_TEXT:
+            if not sync_found(text[verify:verify + 64]):
                 position = verify + 1
                 continue
             self.events["cw_lock_gain"] += 1
@@ -571,7 +582,7 @@ class ReceiveLane:
                 marker_position += period
                 if marker_position + 64 > len(text):
                     return
-                if text[marker_position:marker_position + 64] == SYNC_TEXT:
+                if sync_found(text[marker_position:marker_position + 64]):
                     misses = 0
                 else:
                     misses += 1
diff --git a/model/selftest.py b/model/selftest.py
index e00692d..190fe37 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -357,6 +357,69 @@ def test_lane_errors(rng, transmitters, rows):
     check("two sync misses", receiver.events["cw_lock_loss"] == 0 and receiver.events["corrected"] == 2)
 
 
+# CODEWORD LOCK TOLERANCE
+def sync_bits(codeword, positions):
+    return [codeword * m.CODEWORD_BITS + p for p in positions]
+
+
+def lock_run(words, errors, rng):
+    # codeword indices of the delivered codewords, with the lane starting at a random bit offset
+    offset = rng.randrange(1, 96)
+    receiver = m.ReceiveLane(4)
+    receiver.receive(shift_words(corrupt_words(words, errors), offset, rng))
+    starts = [(time - offset) // m.CODEWORD_BITS for time, status, count in receiver.codeword_log]
+    return receiver, starts
+
+
+def test_codeword_lock_tolerance(rng, transmitters, rows):
+    lane = 1
+    words = transmitters[lane].words
+    flipped = list(m.SYNC_TEXT)
+    for k in (3, 40, 41):
+        flipped[k] = "1" if flipped[k] == "0" else "0"
+    flipped = "".join(flipped)
+    check("sync distance", m.sync_distance(m.SYNC_TEXT) == 0 and m.sync_distance(flipped) == 3
+          and m.sync_found(flipped) and not m.sync_found(flipped[:63]))
+
+    # 1, 2 and 3 errors, then bursts across a symbol and a word boundary, in five markers in a row
+    patterns = [[40], [0, 63], [1, 30, 47], [9, 10, 11], [31, 32, 33]]
+    errors = [bit for n, bits in enumerate(patterns) for bit in sync_bits(8 + 4 * n, bits)]
+    receiver, starts = lock_run(words, errors, rng)
+    events = receiver.events
+    check("sync errors keep codeword lock", events["cw_lock_gain"] == 1 and events["cw_lock_loss"] == 0
+          and starts == list(range(4, 32)), str(events))
+    check("sync errors corrected", events["corrected"] == 5 and events["uncorrected"] == 0
+          and receiver.marker_lock and events["marker_lock_loss"] == 0, str(events))
+    expected = lane_expected(rows, lane, 4)
+    got = [b.block for b in receiver.blocks]
+    check("sync errors round trip", got[4:] == expected[4:len(got)] and len(got) == len(expected))
+
+    # Two misses with 4 errors, then a marker with 3: still locked
+    errors = sync_bits(8, [0, 21, 42, 63]) + sync_bits(12, [8, 9, 10, 11]) + sync_bits(16, [31, 32, 33])
+    receiver, starts = lock_run(words, errors, rng)
+    check("two misses then 3 errors", receiver.events["cw_lock_loss"] == 0 and starts == list(range(4, 32)),
+          str(receiver.events))
+
+    # Three misses with 4 errors: the codeword at the third never reaches the decoder, relock at codeword 24
+    errors = sync_bits(8, [0, 21, 42, 63]) + sync_bits(12, [8, 9, 10, 11]) + sync_bits(16, [30, 31, 32, 33])
+    receiver, starts = lock_run(words, errors, rng)
+    events = receiver.events
+    check("three misses with 4 errors", events["cw_lock_gain"] == 2 and events["cw_lock_loss"] == 1
+          and events["corrected"] == 2 and starts == list(range(4, 16)) + list(range(24, 32)), str(events))
+
+    # The hunt refuses a marker with 1 error, the verify takes one with 3
+    errors = sync_bits(0, [40]) + sync_bits(8, [9, 10, 11])
+    receiver, starts = lock_run(words, errors, rng)
+    check("hunt exact, verify with 3 errors", receiver.events["cw_lock_gain"] == 1 and starts[:1] == [8]
+          and receiver.events["corrected"] == 1, "first codeword %s" % starts[:1])
+
+    # A verify with 4 errors fails and the next candidate locks
+    errors = sync_bits(0, [40]) + sync_bits(8, [8, 9, 10, 11])
+    receiver, starts = lock_run(words, errors, rng)
+    check("verify with 4 errors", receiver.events["cw_lock_gain"] == 1 and starts[:1] == [16]
+          and receiver.events["corrected"] == 0, "first codeword %s" % starts[:1])
+
+
 def test_bip_error(rng, transmitters):
     # A data bit changed ahead of the encoder gives a clean codeword and a BIP mismatch.
     words = list(transmitters[0].words)
@@ -422,7 +485,7 @@ def link_round_trip(rng, lanes, codewords, name):
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--fault", default=os.environ.get("EMPOLI_MODEL_FAULT", ""),
-                        choices=["", "generator", "scrambler"])
+                        choices=["", "generator", "scrambler", "sync_exact"])
     parser.add_argument("--seed", type=int, default=2024)
     arguments = parser.parse_args()
     if arguments.fault:
@@ -446,6 +509,7 @@ def main():
         ("bip error", lambda: test_bip_error(rng, transmitters)),
         ("link 4x", lambda: link_round_trip(rng, 4, 20, "link 4x")),
         ("link 1x", lambda: link_round_trip(rng, 1, 20, "link 1x")),
+        ("codeword lock tolerance", lambda: test_codeword_lock_tolerance(rng, transmitters, rows)),
     ]
     for name, section in sections:
         try:
diff --git a/tb/empoli_pcs_tb.sv b/tb/empoli_pcs_tb.sv
index 8af3d5b..2ceabe9 100644
--- a/tb/empoli_pcs_tb.sv
+++ b/tb/empoli_pcs_tb.sv
@@ -452,6 +452,7 @@ module empoli_pcs_tb;
   bit          tx_live [4] = '{0, 0, 0, 0};
   int          tx_zero_run [4] = '{0, 0, 0, 0};
   longint      tx_word_index [4] = '{0, 0, 0, 0};
+  real         tx_live_time [4] = '{0.0, 0.0, 0.0, 0.0};
   int          tx_period [4] = '{4096, 4096, 4096, 4096};
   int          tx_markers_seen [4] = '{0, 0, 0, 0};
   bit          vector_armed [4] = '{0, 0, 0, 0};
@@ -478,6 +479,7 @@ module empoli_pcs_tb;
     if (!tx_live[lane] && word != 32'h0) begin
       tx_live[lane] = 1'b1;
       tx_word_index[lane] = 0;
+      tx_live_time[lane] = $realtime;
       tx_period[lane] = int'(shadow_marker_period);
       vector_active[lane] = vector_armed[lane];
       vector_armed[lane] = 1'b0;
@@ -1319,6 +1321,185 @@ module empoli_pcs_tb;
     inject_symbols(lane, codeword, 16, 7, 527);
   endfunction
 
+  // SYNC BIT ERRORS
+  // Masks over the 64 SYNC bits of a marker codeword, bit 0 first on the line. The errors fall in symbols 0
+  // to 6, so the decoder corrects them and marker lock sees a good marker.
+  typedef enum int {SYNC_ONE, SYNC_TWO, SYNC_THREE, SYNC_SYMBOL_EDGE, SYNC_WORD_EDGE} sync_error_t;
+
+  function automatic logic [63:0] sync_error_mask(input sync_error_t kind, input int lane);
+    case (kind)
+      SYNC_ONE:         return 64'h1 << (63 - 21 * lane);
+      SYNC_TWO:         return 64'h8000_0000_0000_0001;
+      SYNC_THREE:       return (64'h1 << 1) | (64'h1 << 30) | (64'h1 << 47);
+      SYNC_SYMBOL_EDGE: return 64'h7 << 9;    // bits 9 to 11, symbols 0 and 1
+      default:          return 64'h7 << 31;   // bits 31 to 33, words 0 and 1
+    endcase
+  endfunction
+
+  function automatic logic [63:0] sync_four_errors(input int which);
+    case (which % 4)
+      0:       return (64'h1 << 0) | (64'h1 << 21) | (64'h1 << 42) | (64'h1 << 63);
+      1:       return 64'hF << 8;
+      2:       return 64'hF << 30;
+      default: return (64'h3 << 5) | (64'h3 << 37);
+    endcase
+  endfunction
+
+  function automatic void inject_sync_errors(input int lane, input longint codeword, input logic [63:0] mask);
+    if (codeword % tx_period[lane] != 0)
+      fail($sformatf("SYNC errors placed in codeword %0d, which carries no marker", codeword));
+    if (mask[31:0] != 32'h0)
+      inject_word(lane, codeword * WORDS_PER_CODEWORD, mask[31:0]);
+    if (mask[63:32] != 32'h0)
+      inject_word(lane, codeword * WORDS_PER_CODEWORD + 1, mask[63:32]);
+  endfunction
+
+  function automatic logic [3:0] receive_lanes_of(input logic [3:0] tx_lanes);
+    logic [3:0] lanes;
+    lanes = 4'b0000;
+    for (int lane = 0; lane < 4; lane++)
+      if (tx_lanes[lane])
+        lanes[receive_lane_of(lane)] = 1'b1;
+    return lanes;
+  endfunction
+
+  // Five errored markers a lane, patterns rotated over the lanes
+  task automatic sync_error_sweep(input logic [3:0] tx_lanes, input string what);
+    logic [3:0]  rx_lanes;
+    logic [31:0] watched;
+    longint      marker;
+    longint      dropped;
+    int          applied;
+    int          words;
+    counters_t   counters_before;
+    counters_t   counters_after;
+    rx_lanes = receive_lanes_of(tx_lanes);
+    watched = {19'h0, 1'b1, rx_lanes, rx_lanes, rx_lanes};
+    read_counters(counters_before);
+    dropped = rx_blocks_dropped;
+    applied = injections_applied;
+    words = 0;
+
+    watch_start();
+    marker = future_codeword(0, 2, 1'b1);
+    for (int k = 0; k < 5; k++)
+      for (int lane = 0; lane < 4; lane++)
+        if (tx_lanes[lane]) begin
+          logic [63:0] mask;
+          mask = sync_error_mask(sync_error_t'((k + lane) % 5), lane);
+          if ($countones(mask) < 1 || $countones(mask) > 3)
+            fail($sformatf("SYNC error mask %h carries %0d errors", mask, $countones(mask)));
+          inject_sync_errors(lane, marker + k * tx_period[lane], mask);
+          words += int'(mask[31:0] != 32'h0) + int'(mask[63:32] != 32'h0);
+        end
+    note($sformatf("%s: SYNC bit errors in the markers of codewords %0d to %0d", what, marker,
+                   marker + 4 * tx_period[0]));
+    wait_transmit_codeword(0, marker + 4 * tx_period[0] + 2);
+    wait_lane_cycles(3 * WORDS_PER_CODEWORD);
+    wait_fabric_cycles(20);
+    watch_stop();
+
+    if (injections_applied - applied != words)
+      fail($sformatf("%s: %0d of %0d injected words reached the line", what, injections_applied - applied, words));
+    if ((status_seen_low & watched) != 0)
+      fail($sformatf("%s: STATUS bits %h fell with 1 to 3 SYNC bit errors in five markers in a row", what,
+                     status_seen_low & watched));
+
+    // Corrected counts only
+    read_counters(counters_after);
+    note($sformatf("%s: counters after the SYNC errors:%s", what, counters_text(counters_after)));
+    for (int r = 0; r < 4; r++)
+      for (int kind = 0; kind < 3; kind++)
+        if (counters_after[3 * r + kind] - counters_before[3 * r + kind] != ((kind == 0 && rx_lanes[r]) ? 5 : 0))
+          fail($sformatf("%s: counters went from%s to%s, expected 5 corrected codewords on each enabled lane", what,
+                         counters_text(counters_before), counters_text(counters_after)));
+
+    wait_matched(1000, 6 * WORDS_PER_CODEWORD * 4, what);
+    if (rx_blocks_bad != 0)
+      fail($sformatf("%s: %0d blocks with header 2'b00", what, rx_blocks_bad));
+    if (rx_blocks_dropped != dropped)
+      fail($sformatf("%s: %0d blocks lost at ll_rx", what, rx_blocks_dropped - dropped));
+  endtask
+
+  // LOCK TIMING
+  // STATUS is read back to back, one read every two fabric cycles, and each read is timed at its data phase.
+  // With up to four fabric cycles of synchronizer lag, an edge is placed to within about a dozen lane cycles.
+  localparam int LOCK_TIME_MARGIN = 40;
+
+  real lock_edge_time [4] = '{0.0, 0.0, 0.0, 0.0};
+
+  task automatic time_lock_edges(input logic [3:0] rx_lanes, input bit level, input int timeout_cycles,
+                                 input string what);
+    logic [31:0] status;
+    logic [3:0]  pending;
+    real         start;
+    pending = rx_lanes;
+    start = $realtime;
+    while (pending != 4'b0000) begin
+      read_status(status);
+      for (int r = 0; r < 4; r++)
+        if (pending[r] && status[r] == level) begin
+          lock_edge_time[r] = $realtime;
+          pending[r] = 1'b0;
+        end
+      if (pending != 4'b0000 && $realtime - start > real'(timeout_cycles) * lane_period_ns)
+        fail($sformatf("%s: codeword lock of receive lanes %b not %b after %0d cycles", what, pending, level,
+                       timeout_cycles));
+    end
+  endtask
+
+  // Lane cycles since a codeword left a transmit lane
+  function automatic real cycles_after_codeword(input int tx_lane, input longint codeword, input real time_ns);
+    return (time_ns - tx_live_time[tx_lane]) / lane_period_ns - real'(codeword * WORDS_PER_CODEWORD);
+  endfunction
+
+  // Clean lock latency after codeword 4
+  function automatic void record_lock_latency(input logic [3:0] rx_lanes, output real latency [4]);
+    for (int r = 0; r < 4; r++) begin
+      latency[r] = 0.0;
+      if (rx_lanes[r]) begin
+        latency[r] = cycles_after_codeword(line_source[r], 4, lock_edge_time[r]);
+        note($sformatf("receive lane %0d: codeword lock %0.1f cycles after the marker of codeword 4 was sent, %0d %s",
+                       r, latency[r], line_delay_bits[r] / 32, "words of line delay"));
+        if (latency[r] < real'(line_delay_bits[r] / 32)
+            || latency[r] > real'(line_delay_bits[r] / 32 + WORDS_PER_CODEWORD))
+          fail($sformatf("receive lane %0d gained codeword lock %0.1f cycles after the marker of codeword 4 was sent",
+                         r, latency[r]));
+        $display("FIGURE cw_lock_latency_rx%0d_cycles %0.1f", r, latency[r] - real'(line_delay_bits[r] / 32));
+      end
+    end
+  endfunction
+
+  // The edge is taken back to a marker by the clean lock latency. A hunt or verify that takes the wrong
+  // marker is a whole marker period off, far beyond the margin.
+  function automatic void expect_lock_marker(input int rx_lane, input longint expected, input real latency,
+                                             input string what);
+    real    offset;
+    int     period;
+    longint marker;
+    real    residual;
+    offset = cycles_after_codeword(line_source[rx_lane], 0, lock_edge_time[rx_lane]) - latency;
+    period = tx_period[line_source[rx_lane]];
+    marker = longint'(offset / real'(period * WORDS_PER_CODEWORD)) * period;
+    residual = offset - real'(expected * WORDS_PER_CODEWORD);
+    note($sformatf("%s: receive lane %0d at the marker of codeword %0d, %0.1f cycles from the expected time",
+                   what, rx_lane, marker, residual));
+    if (marker != expected)
+      fail($sformatf("%s: receive lane %0d at the marker of codeword %0d, not %0d", what, rx_lane, marker, expected));
+    if (residual > real'(LOCK_TIME_MARGIN) || residual < -real'(LOCK_TIME_MARGIN))
+      fail($sformatf("%s: receive lane %0d %0.1f cycles from the expected time", what, rx_lane, residual));
+  endfunction
+
+  // The line is left to empty after the disable, so that no marker from before the retrain reaches the
+  // hunt. Errors for the next epoch are placed after this task, while the transmitters are dead.
+  task automatic disable_port(input string what);
+    link_must_stay_up = 1'b0;
+    ahb_write(ADDRESS_CONTROL, 32'h0);
+    wait_link(1'b0, 400, what);
+    wait_transmit_dead(4'b1111, 400, what);
+    wait_lane_cycles(LINE_DEPTH + 20);
+  endtask
+
   // WATCHDOG
   real watchdog_ns = 60000.0;
 
@@ -2496,6 +2677,189 @@ module empoli_pcs_tb;
     expect_counters(expected, "counters after the lock tests");
   endtask
 
+  task automatic test_cw_errors();
+    default_line();
+    tx_source = SOURCE_GENERATED;
+    tx_source_at_restart = SOURCE_GENERATED;
+    assert_resets();
+    release_resets();
+    bring_up(16'd4, "start");
+    wait_status(32'h7FFF, status_locked(4'b1111), 400, "status before the SYNC errors");
+    link_must_stay_up = 1'b1;
+    sync_error_sweep(4'b1111, "4x");
+    wait_status(32'h7FFF, status_locked(4'b1111), 400, "status after the SYNC errors");
+  endtask
+
+  task automatic test_cw_errors_x1();
+    line_source = '{0, 3, 1, 2};
+    line_delay_bits = '{32 * 150 + 21, 0, 0, 0};
+    tx_source = SOURCE_GENERATED;
+    tx_source_at_restart = SOURCE_GENERATED;
+    assert_resets();
+    release_resets();
+    configure(16'd4, 4'b0001);
+    wait_transmit_live(4'b0001, 400, "start");
+    lanes_quiet = 4'b1110;
+    wait_link(1'b1, 30 * WORDS_PER_CODEWORD * 4, "lock");
+    link_must_stay_up = 1'b1;
+    wait_matched(200, 2000, "start");
+    wait_status(32'h7FFF, status_locked(4'b0001), 400, "status before the SYNC errors");
+    sync_error_sweep(4'b0001, "1x");
+    wait_status(32'h7FFF, status_locked(4'b0001), 400, "status after the SYNC errors");
+  endtask
+
+  task automatic test_cw_acquire();
+    real latency [4];
+    real link_latency;
+    real residual;
+    default_line();
+    tx_source = SOURCE_GENERATED;
+    tx_source_at_restart = SOURCE_GENERATED;
+    assert_resets();
+    release_resets();
+    bring_up(16'd4, "start");
+
+    // Clean retrain, lock at codeword 4
+    test_stage = "clean retrain";
+    disable_port("clean retrain");
+    ahb_write(ADDRESS_CONTROL, 32'hF);
+    wait_transmit_live(4'b1111, 400, "clean retrain");
+    time_lock_edges(4'b1111, 1'b1, 12 * WORDS_PER_CODEWORD, "clean retrain");
+    record_lock_latency(4'b1111, latency);
+    wait_link(1'b1, 8 * 4 * WORDS_PER_CODEWORD, "clean retrain");
+    link_latency = cycles_after_codeword(0, 4, $realtime);
+    link_must_stay_up = 1'b1;
+    wait_matched(500, 4 * 4 * WORDS_PER_CODEWORD, "clean retrain");
+
+    // Retrain with SYNC errors at codewords 0 and 8
+    test_stage = "retrain with 1 error in the first marker and 3 in the third";
+    disable_port("retrain with SYNC errors");
+    for (int lane = 0; lane < 4; lane++) begin
+      inject_sync_errors(lane, 0, sync_error_mask(SYNC_ONE, lane));
+      inject_sync_errors(lane, 8, sync_error_mask(sync_error_t'(SYNC_THREE + lane % 3), lane));
+    end
+    ahb_write(ADDRESS_CONTROL, 32'hF);
+    wait_transmit_live(4'b1111, 400, "retrain with SYNC errors");
+    time_lock_edges(4'b1111, 1'b1, 24 * WORDS_PER_CODEWORD, "retrain with SYNC errors");
+    for (int r = 0; r < 4; r++)
+      expect_lock_marker(r, 8, latency[r], "codeword lock");
+
+    // Link up two marker periods later
+    wait_link(1'b1, 8 * 4 * WORDS_PER_CODEWORD, "retrain with SYNC errors");
+    residual = cycles_after_codeword(0, 8, $realtime) - link_latency;
+    note($sformatf("link up %0.1f cycles from the time of the clean retrain, shifted by two marker periods", residual));
+    if (residual > real'(LOCK_TIME_MARGIN) || residual < -real'(LOCK_TIME_MARGIN))
+      fail($sformatf("link up %0.1f cycles from the clean retrain's time after the marker of codeword 8", residual));
+    link_must_stay_up = 1'b1;
+    wait_matched(1000, 4 * 4 * WORDS_PER_CODEWORD, "retrain with SYNC errors");
+    wait_status(32'h7FFF, status_locked(4'b1111), 400, "status after the retrain with SYNC errors");
+    if (rx_blocks_bad != 0)
+      fail($sformatf("%0d blocks with header 2'b00", rx_blocks_bad));
+    test_stage = "";
+  endtask
+
+  task automatic test_cw_drop();
+    real        latency [4];
+    int         rx_lane;
+    int         tx_lane;
+    longint     marker;
+    real        link_fall;
+    counters_t  counters_before;
+    counters_t  counters_after;
+    default_line();
+    rx_lane = 1;
+    tx_lane = line_source[rx_lane];
+    tx_source = SOURCE_GENERATED;
+    tx_source_at_restart = SOURCE_GENERATED;
+    assert_resets();
+    release_resets();
+    configure(16'd4, 4'b1111);
+    wait_transmit_live(4'b1111, 400, "start");
+    time_lock_edges(4'b1111, 1'b1, 12 * WORDS_PER_CODEWORD, "start");
+    record_lock_latency(4'b1111, latency);
+    wait_link(1'b1, 8 * 4 * WORDS_PER_CODEWORD, "start");
+    wait_matched(200, 2000, "start");
+    wait_status(32'h7FFF, status_locked(4'b1111), 400, "status before the SYNC errors");
+    link_must_stay_up = 1'b1;
+    read_counters(counters_before);
+
+    // Three errors, three markers in a row
+    test_stage = "three markers in a row with 3 SYNC bit errors";
+    watch_start();
+    marker = future_codeword(tx_lane, 2, 1'b1);
+    inject_sync_errors(tx_lane, marker, sync_error_mask(SYNC_THREE, tx_lane));
+    inject_sync_errors(tx_lane, marker + 4, sync_error_mask(SYNC_SYMBOL_EDGE, tx_lane));
+    inject_sync_errors(tx_lane, marker + 8, sync_error_mask(SYNC_WORD_EDGE, tx_lane));
+    wait_transmit_codeword(tx_lane, marker + 10);
+    wait_lane_cycles(3 * WORDS_PER_CODEWORD);
+    watch_stop();
+    if ((status_seen_low & 32'h1FFF) != 0)
+      fail($sformatf("STATUS bits %h fell", status_seen_low & 32'h1FFF));
+
+    // Two misses, then a hit with 3 errors
+    test_stage = "two markers with 4 SYNC bit errors, then one with 3";
+    watch_start();
+    marker = future_codeword(tx_lane, 2, 1'b1);
+    inject_sync_errors(tx_lane, marker, sync_four_errors(0));
+    inject_sync_errors(tx_lane, marker + 4, sync_four_errors(1));
+    inject_sync_errors(tx_lane, marker + 8, sync_error_mask(SYNC_WORD_EDGE, tx_lane));
+    wait_transmit_codeword(tx_lane, marker + 10);
+    wait_lane_cycles(3 * WORDS_PER_CODEWORD);
+    watch_stop();
+    if ((status_seen_low & 32'h1FFF) != 0)
+      fail($sformatf("STATUS bits %h fell", status_seen_low & 32'h1FFF));
+
+    // Four errors, three markers in a row. The lock falls at the third; the next marker is the candidate,
+    // and its verify marker carries 4 errors too, so the lock returns only at codeword marker + 24.
+    test_stage = "three markers in a row with 4 SYNC bit errors";
+    link_must_stay_up = 1'b0;
+    marker = future_codeword(tx_lane, 2, 1'b1);
+    for (int n = 0; n < 3; n++)
+      inject_sync_errors(tx_lane, marker + 4 * n, sync_four_errors(n));
+    inject_sync_errors(tx_lane, marker + 16, sync_four_errors(3));
+    note($sformatf("4 SYNC bit errors in the markers of codewords %0d, %0d, %0d and %0d of transmit lane %0d",
+                   marker, marker + 4, marker + 8, marker + 16, tx_lane));
+    fork
+      time_lock_edges(4'b0001 << rx_lane, 1'b0, 16 * WORDS_PER_CODEWORD, "lock loss");
+      begin
+        wait_link(1'b0, 16 * WORDS_PER_CODEWORD, "lock loss");
+        link_fall = $realtime;
+      end
+    join
+    expect_lock_marker(rx_lane, marker + 8, latency[rx_lane], "codeword lock lost");
+    if (cycles_after_codeword(tx_lane, marker + 8, link_fall) < 0.0)
+      fail($sformatf("link lost %0.1f cycles before the third marker with 4 errors was sent",
+                     -cycles_after_codeword(tx_lane, marker + 8, link_fall)));
+    begin
+      logic [31:0] status;
+      read_status(status);
+      if (status[3:0] != (4'b1111 & ~(4'b0001 << rx_lane)))
+        fail($sformatf("codeword lock %b after the loss on receive lane %0d alone", status[3:0], rx_lane));
+    end
+
+    // Relock past the failed verify
+    test_stage = "relock past a verify marker with 4 SYNC bit errors";
+    time_lock_edges(4'b0001 << rx_lane, 1'b1, 24 * WORDS_PER_CODEWORD, "relock");
+    expect_lock_marker(rx_lane, marker + 24, latency[rx_lane], "codeword lock regained");
+    wait_link(1'b1, 8 * 4 * WORDS_PER_CODEWORD, "relock");
+    link_must_stay_up = 1'b1;
+    wait_matched(2000, 6 * 4 * WORDS_PER_CODEWORD, "relock");
+    wait_status(32'h7FFF, status_locked(4'b1111), 400, "status after the relock");
+    if (rx_blocks_bad != 0)
+      fail($sformatf("%0d blocks with header 2'b00", rx_blocks_bad));
+
+    // The codeword that ends the lock and the one that fails the verify never reach the decoder, so only
+    // eight of the ten errored marker codewords count as corrected.
+    read_counters(counters_after);
+    note($sformatf("counters after the relock:%s", counters_text(counters_after)));
+    for (int r = 0; r < 4; r++)
+      for (int kind = 0; kind < 3; kind++)
+        if (counters_after[3 * r + kind] - counters_before[3 * r + kind] != ((kind == 0 && r == rx_lane) ? 8 : 0))
+          fail($sformatf("counters went from%s to%s, expected 8 corrected codewords on receive lane %0d only",
+                         counters_text(counters_before), counters_text(counters_after), rx_lane));
+    test_stage = "";
+  endtask
+
   bit test_started = 1'b0;
 
   initial begin
@@ -2518,7 +2882,8 @@ module empoli_pcs_tb;
     repeat (60) @(negedge clk_lane);
     checks_armed = 1'b1;
     if (!(test_name inside {"workload", "fec", "skew_max", "x1", "dormant", "reset_lane", "reset_fabric", "ahb",
-                            "relock", "backpressure", "retrain", "locks"}))
+                            "relock", "backpressure", "retrain", "locks", "cw_errors", "cw_errors_x1",
+                            "cw_acquire", "cw_drop"}))
       fail($sformatf("unknown test %s", test_name));
     test_started = 1'b1;
   end
@@ -2626,4 +2991,36 @@ module empoli_pcs_tb;
     end
   end
 
+  initial begin
+    wait (test_started);
+    if (test_name == "cw_errors") begin
+      test_cw_errors();
+      finish_test();
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "cw_errors_x1") begin
+      test_cw_errors_x1();
+      finish_test();
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "cw_acquire") begin
+      test_cw_acquire();
+      finish_test();
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "cw_drop") begin
+      test_cw_drop();
+      finish_test();
+    end
+  end
+
 endmodule
