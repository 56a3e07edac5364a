diff -ruN a/rtl/pcs_lane.sv b/rtl/pcs_lane.sv
--- a/rtl/pcs_lane.sv	2026-12-23 00:55:15.251920586 +0000
+++ b/rtl/pcs_lane.sv	2026-12-23 01:04:15.578027048 +0000
@@ -109,9 +109,13 @@
   // RECEIVE CHAIN
   logic [31:0]  stream_data;
   logic         stream_valid;
+  logic         stream_provisional;
   logic         stream_first;
   logic         stream_marker;
   logic [4:0]   stream_offset;
+  logic         marker_tentative;
+  logic         marker_checked;
+  logic         marker_found;
   logic [39:0]  beat_data;
   logic         beat_valid;
   logic         beat_first;
@@ -132,30 +136,38 @@
   logic         rx_bad;
 
   pcs_rx_cw_lock u_rx_cw_lock (
-    .clk            (clk),
-    .rst            (rst),
-    .serdes_rx_data (serdes_rx_data),
-    .marker_period  (marker_period),
-    .stream_data    (stream_data),
-    .stream_valid   (stream_valid),
-    .stream_first   (stream_first),
-    .stream_marker  (stream_marker),
-    .stream_offset  (stream_offset),
-    .cw_lock        (cw_lock)
+    .clk                (clk),
+    .rst                (rst),
+    .serdes_rx_data     (serdes_rx_data),
+    .marker_period      (marker_period),
+    .marker_checked     (marker_checked),
+    .marker_found       (marker_found),
+    .marker_tentative   (marker_tentative),
+    .stream_data        (stream_data),
+    .stream_valid       (stream_valid),
+    .stream_provisional (stream_provisional),
+    .stream_first       (stream_first),
+    .stream_marker      (stream_marker),
+    .stream_offset      (stream_offset),
+    .cw_lock            (cw_lock)
   );
 
   pcs_rx_gearbox u_rx_gearbox (
-    .clk           (clk),
-    .rst           (rst),
-    .stream_data   (stream_data),
-    .stream_valid  (stream_valid),
-    .stream_first  (stream_first),
-    .stream_marker (stream_marker),
-    .stream_offset (stream_offset),
-    .beat_data     (beat_data),
-    .beat_valid    (beat_valid),
-    .beat_first    (beat_first),
-    .beat_marker   (beat_marker)
+    .clk                (clk),
+    .rst                (rst),
+    .stream_data        (stream_data),
+    .stream_valid       (stream_valid),
+    .stream_provisional (stream_provisional),
+    .stream_first       (stream_first),
+    .stream_marker      (stream_marker),
+    .stream_offset      (stream_offset),
+    .marker_tentative   (marker_tentative),
+    .marker_checked     (marker_checked),
+    .marker_found       (marker_found),
+    .beat_data          (beat_data),
+    .beat_valid         (beat_valid),
+    .beat_first         (beat_first),
+    .beat_marker        (beat_marker)
   );
 
   pcs_rs_decoder #(
diff -ruN a/rtl/pcs_rx_cw_lock.sv b/rtl/pcs_rx_cw_lock.sv
--- a/rtl/pcs_rx_cw_lock.sv	2026-12-23 00:55:15.251793047 +0000
+++ b/rtl/pcs_rx_cw_lock.sv	2026-12-23 01:04:15.576532319 +0000
@@ -4,8 +4,12 @@
   input  logic        rst,
   input  logic [31:0] serdes_rx_data,
   input  logic [15:0] marker_period,
+  input  logic        marker_checked,  // compare of the expected marker done
+  input  logic        marker_found,    // with marker_checked, at most 3 SYNC bits differed
+  output logic        marker_tentative, // a miss at the expected marker ends the stream
   output logic [31:0] stream_data,     // raw receive word
   output logic        stream_valid,    // word belongs to a codeword that is passed on
+  output logic        stream_provisional, // word of a marker codeword in verify, passed on until the verdict
   output logic        stream_first,    // word holds the first bit of a codeword
   output logic        stream_marker,   // with stream_first, a marker codeword
   output logic [4:0]  stream_offset,   // bit of the word where the codeword starts
@@ -63,26 +67,32 @@
   end
 
   // POSITION AND LOCK STATE
+  // The marker at the expected position is compared with SYNC in the receive gearbox, which has the
+  // codeword's bit alignment, and its verdict comes back five cycles later. The marker codeword's
+  // first words pass on meanwhile (in verify as provisional words), and the gearbox cancels them
+  // when the verdict ends the stream.
   logic        locked;
   logic        verifying;
+  logic        check_pending;
   logic [4:0]  offset;
   logic [7:0]  word_count;             // position of word[4] within its codeword
   logic [15:0] codewords_left;         // codewords after this one up to the next marker codeword
   logic        marker_codeword;
   logic [1:0]  miss_count;
   logic        marker_position;
-  logic        marker_hit;
+  logic        verdict;
   logic        locked_next;
 
   assign marker_position = marker_codeword && word_count == 8'd0;
-  assign marker_hit = hit[offset];
+  assign verdict = check_pending && marker_checked;
+  assign marker_tentative = verifying || miss_count == 2'd2;
 
   always_comb begin
     locked_next = locked;
-    if (marker_position) begin
+    if (verdict) begin
       if (verifying) begin
-        locked_next = marker_hit;
-      end else if (locked && !marker_hit && miss_count == 2'd2) begin
+        locked_next = marker_found;
+      end else if (locked && !marker_found && miss_count == 2'd2) begin
         locked_next = 1'b0;
       end
     end
@@ -92,6 +102,7 @@
     if (rst) begin
       locked <= 1'b0;
       verifying <= 1'b0;
+      check_pending <= 1'b0;
       offset <= '0;
       word_count <= '0;
       codewords_left <= '0;
@@ -123,8 +134,13 @@
         end
 
         if (marker_position) begin
+          check_pending <= 1'b1;
+        end
+
+        if (verdict) begin
+          check_pending <= 1'b0;
           verifying <= 1'b0;
-          if (verifying || marker_hit || miss_count == 2'd2) begin
+          if (verifying || marker_found || miss_count == 2'd2) begin
             miss_count <= '0;
           end else begin
             miss_count <= miss_count + 2'd1;
@@ -138,10 +154,12 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       stream_valid <= 1'b0;
+      stream_provisional <= 1'b0;
       cw_lock <= 1'b0;
       stream_offset <= '0;
     end else begin
       stream_valid <= locked_next;
+      stream_provisional <= verifying && !verdict && (marker_position || check_pending);
       cw_lock <= locked_next;
       stream_offset <= offset;
     end
diff -ruN a/rtl/pcs_rx_gearbox.sv b/rtl/pcs_rx_gearbox.sv
--- a/rtl/pcs_rx_gearbox.sv	2026-12-23 00:55:15.251867336 +0000
+++ b/rtl/pcs_rx_gearbox.sv	2026-12-23 05:33:55.681383172 +0000
@@ -4,9 +4,13 @@
   input  logic        rst,
   input  logic [31:0] stream_data,
   input  logic        stream_valid,
+  input  logic        stream_provisional, // marker codeword in verify, passed on until the verdict
   input  logic        stream_first,
   input  logic        stream_marker,
   input  logic [4:0]  stream_offset,
+  input  logic        marker_tentative, // a miss at the expected marker ends the stream
+  output logic        marker_checked,
+  output logic        marker_found,    // with marker_checked, at most 3 SYNC bits differed
   output logic [39:0] beat_data,
   output logic        beat_valid,
   output logic        beat_first,
@@ -42,7 +46,7 @@
       previous_valid <= 1'b0;
       aligned_valid <= 1'b0;
     end else begin
-      previous_valid <= stream_valid;
+      previous_valid <= stream_valid || stream_provisional;
       aligned_valid <= previous_valid;
     end
   end
@@ -54,8 +58,12 @@
   logic [31:0] last_data;
   logic        last_first;
   logic        last_marker;
+  logic        beat_pass;
+  logic        cancel;                 // marker codeword cancelled, from the compare below
+  logic        discard;
 
   assign word_phase = aligned_first ? 3'd0 : phase;
+  assign beat_pass = aligned_valid && !cancel && !discard;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -63,8 +71,8 @@
       beat_valid <= 1'b0;
       beat_first <= 1'b0;
     end else begin
-      beat_valid <= aligned_valid && word_phase != 3'd0;
-      beat_first <= aligned_valid && word_phase == 3'd1 && last_first;
+      beat_valid <= beat_pass && word_phase != 3'd0;
+      beat_first <= beat_pass && word_phase == 3'd1 && last_first;
       if (aligned_valid) begin
         phase <= word_phase == 3'd4 ? 3'd0 : word_phase + 3'd1;
       end
@@ -89,4 +97,66 @@
     endcase
   end
 
+  // MARKER COMPARE
+  // The first two aligned words of a marker codeword hold SYNC. Each word's differing bits are
+  // counted as a tree of pairs, nibbles and bytes, the first word's count is kept saturated at 4,
+  // and the verdict is made on the second word.
+  localparam logic [63:0] SYNC = 64'h9C6B_3A51_E2D4_7F08;
+
+  logic [31:0] sync_errors;
+  logic [1:0]  pair_errors [16];
+  logic [2:0]  nibble_errors [8];
+  logic [3:0]  byte_errors [4];
+  logic [5:0]  word_errors;
+  logic [2:0]  first_errors;
+  logic [6:0]  marker_errors;
+  logic        last_valid;             // the word before the aligned one was valid
+  logic        second_marker_word;
+  logic        marker_miss;
+
+  assign sync_errors = aligned_data ^ (aligned_first ? SYNC[31:0] : SYNC[63:32]);
+
+  always_comb begin
+    for (int i = 0; i < 16; i++) begin
+      pair_errors[i] = {1'b0, sync_errors[2*i]} + {1'b0, sync_errors[2*i+1]};
+    end
+    for (int i = 0; i < 8; i++) begin
+      nibble_errors[i] = {1'b0, pair_errors[2*i]} + {1'b0, pair_errors[2*i+1]};
+    end
+    for (int i = 0; i < 4; i++) begin
+      byte_errors[i] = {1'b0, nibble_errors[2*i]} + {1'b0, nibble_errors[2*i+1]};
+    end
+    word_errors = ({2'b0, byte_errors[0]} + {2'b0, byte_errors[1]}) + ({2'b0, byte_errors[2]} + {2'b0, byte_errors[3]});
+  end
+
+  always_ff @(posedge clk) begin
+    first_errors <= word_errors > 6'd3 ? 3'd4 : word_errors[2:0];
+  end
+
+  // The last word's flags have no reset, so they count only once a valid word has loaded them: from a
+  // random start they could otherwise take the verify marker's first word for its second.
+  assign second_marker_word = aligned_valid && last_valid && last_first && last_marker;
+  assign marker_errors = {4'b0, first_errors} + {1'b0, word_errors};
+  assign marker_miss = marker_errors > 7'd3;
+
+  // A miss that ends the stream cancels the marker codeword before its first beat, and every
+  // later word of it that is still on its way through, until the stream's valid has fallen.
+  assign cancel = second_marker_word && marker_miss && marker_tentative;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      last_valid <= 1'b0;
+      marker_checked <= 1'b0;
+      discard <= 1'b0;
+    end else begin
+      last_valid <= aligned_valid;
+      marker_checked <= second_marker_word;
+      discard <= (cancel || discard) && aligned_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    marker_found <= !marker_miss;
+  end
+
 endmodule
