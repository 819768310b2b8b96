--- a/rtl/sec_lock_ctrl.sv
+++ b/rtl/sec_lock_ctrl.sv
@@ -81,33 +81,34 @@
     // only a frame's first marker follows vertical blanking of three line
     // periods or more. A marker made or changed by errors on all four lanes
     // breaks one of these, so in ACTIVE the section is lost on a marker with
-    // no FILL or TRAIN beat since the last marker, on K symbols on two lanes
-    // right after a marker, on a LINE beat at least twice the last line's
-    // gap after a LINE beat, and on a FRAME beat less than that or right
-    // after a FRAME beat. LOCKED takes only a FRAME beat that passes the
-    // same checks against a gap measured after the alignment. Gaps count
-    // the beats that leave, up to 4095, and a saturated gap passes a FRAME.
+    // no FILL or TRAIN beat since the last marker, on K symbols on all four
+    // lanes right after a marker, on a LINE beat at least twice the last
+    // line's gap after a LINE beat, and on a FRAME beat less than that or
+    // right after a FRAME beat. LOCKED takes only a FRAME beat that passes
+    // the same checks against a gap measured after the alignment. Gaps count
+    // the leaving beats in 16 bits: twice the gap of the longest legal line
+    // period, 12,000 words, stays far below the saturated count, and a
+    // saturated gap passes a FRAME.
     logic        blank_seen;
     logic        after_marker;
     logic        last_frame;   // the last marker beat carried FRAME
     logic        gap_known;    // a marker has left since the alignment
-    logic [11:0] gap;
-    logic [11:0] last_gap;
-    logic        long_gap;
-    logic        two_k;
+    logic [15:0] gap;
+    logic [15:0] last_gap;
+    logic [15:0] gap_next;
+    logic        long_gap;     // gap >= 2 * last_gap
+    logic        four_k;
     logic        frame_bad;
     logic        marker_bad;
     logic        frame_ok;
     logic        bad_marker;
 
-    assign two_k      = (beat_word[0][8] && beat_word[1][8]) || (beat_word[0][8] && beat_word[2][8])
-                     || (beat_word[0][8] && beat_word[3][8]) || (beat_word[1][8] && beat_word[2][8])
-                     || (beat_word[1][8] && beat_word[3][8]) || (beat_word[2][8] && beat_word[3][8]);
-    assign long_gap   = {1'b0, gap} >= {last_gap, 1'b0};
+    assign four_k     = beat_word[0][8] && beat_word[1][8] && beat_word[2][8] && beat_word[3][8];
+    assign gap_next   = gap + 16'd1;
     assign frame_bad  = last_frame || (!long_gap && !(&gap));
     assign marker_bad = !blank_seen || (marker_frame ? frame_bad : !last_frame && long_gap);
     assign frame_ok   = gap_known && !marker_bad;
-    assign bad_marker = (marker_leaves && marker_bad) || (beat_valid && after_marker && two_k);
+    assign bad_marker = (marker_leaves && marker_bad) || (beat_valid && after_marker && four_k);
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -125,10 +126,20 @@
         end else begin
             if (beat_valid && |blank) blank_seen <= 1'b1;
             if (beat_leaves) after_marker <= 1'b0;
-            if (beat_leaves && !(&gap)) gap <= gap + 12'd1;
+            if (beat_leaves && !(&gap)) gap <= gap_next;
         end
     end
 
+    // A 17-bit compare behind the counter leaves no time for the state
+    // logic, so the compare is a flag that follows the counts. Between
+    // markers the gap only grows, one at a time, so it passes twice the
+    // last gap at most once.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n)                      long_gap <= 1'b1;
+        else if (marker_leaves)          long_gap <= gap == '0;
+        else if (beat_leaves && !(&gap)) long_gap <= long_gap || {1'b0, gap_next} == {last_gap, 1'b0};
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n)                                 gap_known <= 1'b0;
         else if (state != LOCKED && state != ACTIVE) gap_known <= 1'b0;
