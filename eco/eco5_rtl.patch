--- a/rtl/sec_lock_ctrl.sv
+++ b/rtl/sec_lock_ctrl.sv
@@ -82,15 +82,16 @@
     // periods or more. A marker made or changed by errors on all four lanes
     // breaks one of these, so in ACTIVE the section is lost on a marker with
     // no FILL or TRAIN beat since the last marker, on K symbols on all four
-    // lanes right after a marker, on a LINE beat at least twice the last
-    // line's gap after a LINE beat, and on a FRAME beat less than that or
-    // right after a FRAME beat. LOCKED takes only a FRAME beat that passes
-    // the same checks against a gap measured after the alignment. Gaps count
+    // lanes before a beat with data on two lanes has followed the last
+    // marker, on a LINE beat at least twice the last line's gap after a LINE
+    // beat, and on a FRAME beat less than that or right after a FRAME beat.
+    // LOCKED takes only a FRAME beat that passes the same checks against a
+    // gap measured after the alignment. Gaps count
     // the leaving beats in 16 bits: twice the gap of the longest legal line
     // period, 12,000 words, stays far below the saturated count, and a
     // saturated gap passes a FRAME.
     logic        blank_seen;
-    logic        after_marker;
+    logic        line_data;    // a beat with data on two lanes has left since the last marker
     logic        last_frame;   // the last marker beat carried FRAME
     logic        gap_known;    // a marker has left since the alignment
     logic [15:0] gap;
@@ -98,34 +99,37 @@
     logic [15:0] gap_next;
     logic        long_gap;     // gap >= 2 * last_gap
     logic        four_k;
+    logic        two_data;
     logic        frame_bad;
     logic        marker_bad;
     logic        frame_ok;
     logic        bad_marker;
 
     assign four_k     = beat_word[0][8] && beat_word[1][8] && beat_word[2][8] && beat_word[3][8];
+    assign two_data   = (data[0] && data[1]) || (data[0] && data[2]) || (data[0] && data[3])
+                     || (data[1] && data[2]) || (data[1] && data[3]) || (data[2] && data[3]);
     assign gap_next   = gap + 16'd1;
     assign frame_bad  = last_frame || (!long_gap && !(&gap));
     assign marker_bad = !blank_seen || (marker_frame ? frame_bad : !last_frame && long_gap);
     assign frame_ok   = gap_known && !marker_bad;
-    assign bad_marker = (marker_leaves && marker_bad) || (beat_valid && after_marker && four_k);
+    assign bad_marker = (marker_leaves && marker_bad) || (beat_valid && !line_data && four_k);
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             blank_seen   <= 1'b0;
-            after_marker <= 1'b0;
+            line_data    <= 1'b0;
             last_frame   <= 1'b0;
             gap          <= '0;
             last_gap     <= '0;
         end else if (marker_leaves) begin
             blank_seen   <= 1'b0;
-            after_marker <= 1'b1;
+            line_data    <= 1'b0;
             last_frame   <= marker_frame;
             gap          <= '0;
             last_gap     <= gap;
         end else begin
             if (beat_valid && |blank) blank_seen <= 1'b1;
-            if (beat_leaves) after_marker <= 1'b0;
+            if (beat_valid && two_data) line_data <= 1'b1;
             if (beat_leaves && !(&gap)) gap <= gap_next;
         end
     end
