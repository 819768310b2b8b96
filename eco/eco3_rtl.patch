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
@@ -75,6 +76,45 @@
         end
     end
 
+    // MARKER CHECKS
+    // A legal marker ends a run of FILL words and is followed by data, and
+    // only a frame's first marker follows vertical blanking of three line
+    // periods or more. A marker made or changed by errors on all four lanes
+    // breaks one of these, so in ACTIVE the section is lost on a marker with
+    // no FILL or TRAIN beat since the last marker, on FILL or TRAIN on every
+    // lane right after a marker, on a LINE beat at least twice the last
+    // marker-to-marker gap after the last marker, and on a FRAME beat less
+    // than that. Gaps count the beats that leave, up to 4095, and a
+    // saturated gap passes a FRAME beat.
+    logic        blank_seen;
+    logic        after_marker;
+    logic [11:0] gap;
+    logic [11:0] last_gap;
+    logic        long_gap;
+    logic        bad_marker;
+
+    assign long_gap   = {1'b0, gap} >= {last_gap, 1'b0};
+    assign bad_marker = (marker_leaves && (!blank_seen || (marker_frame ? !long_gap && !(&gap) : long_gap)))
+                     || (beat_valid && after_marker && &blank);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            blank_seen   <= 1'b0;
+            after_marker <= 1'b0;
+            gap          <= '0;
+            last_gap     <= '0;
+        end else if (marker_leaves) begin
+            blank_seen   <= 1'b0;
+            after_marker <= 1'b1;
+            gap          <= '0;
+            last_gap     <= gap;
+        end else begin
+            if (beat_valid && |blank) blank_seen <= 1'b1;
+            if (beat_leaves) after_marker <= 1'b0;
+            if (beat_leaves && !(&gap)) gap <= gap + 12'd1;
+        end
+    end
+
     // STATE
     logic       loss;
     logic       searching;
@@ -85,7 +125,7 @@
     // that the others hold, so an overflow then only restarts the search.
     assign searching = state == WORD_LOCK || state == DESKEW;
     assign loss      = state != TRAINING && state != LOST
-                     && (lane_lock != 4'hF || (deskew_overflow && !searching) || (state == ACTIVE && missed));
+                     && (lane_lock != 4'hF || (deskew_overflow && !searching) || (state == ACTIVE && (missed || bad_marker)));
 
     always_comb begin
         state_next = state;
