--- a/rtl/rx_section.sv
+++ b/rtl/rx_section.sv
@@ -209,6 +209,7 @@
         .marker_leaves   (deskew_valid && deskew_marker && !hold),
         .marker_frame    (deskew_frame),
         .beat_valid      (deskew_valid),
+        .beat_leaves     (deskew_valid && !hold),
         .beat_word       (deskew_word),
         .state           (stat_state),
         .sec_lock        (sec_lock),
--- a/rtl/sec_lock_ctrl.sv
+++ b/rtl/sec_lock_ctrl.sv
@@ -9,6 +9,7 @@
     input  logic             marker_leaves,    // a marker beat leaves the deskew
     input  logic             marker_frame,
     input  logic             beat_valid,       // deskew output beat
+    input  logic             beat_leaves,      // the packer takes it
     input  logic [3:0][19:0] beat_word,
     output logic [2:0]       state,
     output logic             sec_lock,
@@ -75,6 +76,65 @@
         end
     end
 
+    // MARKER CHECKS
+    // A legal marker ends a run of FILL words and is followed by data, and
+    // only a frame's first marker follows vertical blanking of three line
+    // periods or more. A marker made or changed by errors on all four lanes
+    // breaks one of these, so in ACTIVE the section is lost on a marker with
+    // no FILL or TRAIN beat since the last marker, on K symbols on two lanes
+    // right after a marker, on a LINE beat at least twice the last line's
+    // gap after a LINE beat, and on a FRAME beat less than that or right
+    // after a FRAME beat. LOCKED takes only a FRAME beat that passes the
+    // same checks against a gap measured after the alignment. Gaps count
+    // the beats that leave, up to 4095, and a saturated gap passes a FRAME.
+    logic        blank_seen;
+    logic        after_marker;
+    logic        last_frame;   // the last marker beat carried FRAME
+    logic        gap_known;    // a marker has left since the alignment
+    logic [11:0] gap;
+    logic [11:0] last_gap;
+    logic        long_gap;
+    logic        two_k;
+    logic        frame_bad;
+    logic        marker_bad;
+    logic        frame_ok;
+    logic        bad_marker;
+
+    assign two_k      = (beat_word[0][8] && beat_word[1][8]) || (beat_word[0][8] && beat_word[2][8])
+                     || (beat_word[0][8] && beat_word[3][8]) || (beat_word[1][8] && beat_word[2][8])
+                     || (beat_word[1][8] && beat_word[3][8]) || (beat_word[2][8] && beat_word[3][8]);
+    assign long_gap   = {1'b0, gap} >= {last_gap, 1'b0};
+    assign frame_bad  = last_frame || (!long_gap && !(&gap));
+    assign marker_bad = !blank_seen || (marker_frame ? frame_bad : !last_frame && long_gap);
+    assign frame_ok   = gap_known && !marker_bad;
+    assign bad_marker = (marker_leaves && marker_bad) || (beat_valid && after_marker && two_k);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            blank_seen   <= 1'b0;
+            after_marker <= 1'b0;
+            last_frame   <= 1'b0;
+            gap          <= '0;
+            last_gap     <= '0;
+        end else if (marker_leaves) begin
+            blank_seen   <= 1'b0;
+            after_marker <= 1'b1;
+            last_frame   <= marker_frame;
+            gap          <= '0;
+            last_gap     <= gap;
+        end else begin
+            if (beat_valid && |blank) blank_seen <= 1'b1;
+            if (beat_leaves) after_marker <= 1'b0;
+            if (beat_leaves && !(&gap)) gap <= gap + 12'd1;
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n)                                 gap_known <= 1'b0;
+        else if (state != LOCKED && state != ACTIVE) gap_known <= 1'b0;
+        else if (marker_leaves)                     gap_known <= 1'b1;
+    end
+
     // STATE
     logic       loss;
     logic       searching;
@@ -85,7 +145,7 @@
     // that the others hold, so an overflow then only restarts the search.
     assign searching = state == WORD_LOCK || state == DESKEW;
     assign loss      = state != TRAINING && state != LOST
-                     && (lane_lock != 4'hF || (deskew_overflow && !searching) || (state == ACTIVE && missed));
+                     && (lane_lock != 4'hF || (deskew_overflow && !searching) || (state == ACTIVE && (missed || bad_marker)));
 
     always_comb begin
         state_next = state;
@@ -96,7 +156,7 @@
                 TRAINING:  if (lane_lock == 4'hF) state_next = WORD_LOCK;
                 WORD_LOCK: if (seen == 4'hF) state_next = DESKEW;
                 DESKEW:    if (marker_leaves) state_next = LOCKED;
-                LOCKED:    if (marker_leaves && marker_frame) state_next = ACTIVE;
+                LOCKED:    if (marker_leaves && marker_frame && frame_ok) state_next = ACTIVE;
                 ACTIVE:    state_next = ACTIVE;
                 LOST:      if (lost_cycles == 4'd15) state_next = TRAINING;
                 default:   state_next = TRAINING;
@@ -119,7 +179,7 @@
 
     // CORE PATH CONTROL
     // Lines before the first FRAME marker, and the line that ends DESKEW, are dropped.
-    assign take  = state == ACTIVE || (state == LOCKED && marker_frame);
+    assign take  = state == ACTIVE || (state == LOCKED && marker_frame && frame_ok);
     assign flush = state == TRAINING || state == LOST || (searching && deskew_overflow);
 
 endmodule
