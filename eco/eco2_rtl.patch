--- a/rtl/rx_section.sv
+++ b/rtl/rx_section.sv
@@ -208,6 +208,8 @@
         .deskew_overflow (deskew_overflow),
         .marker_leaves   (deskew_valid && deskew_marker && !hold),
         .marker_frame    (deskew_frame),
+        .beat_valid      (deskew_valid),
+        .beat_word       (deskew_word),
         .state           (stat_state),
         .sec_lock        (sec_lock),
         .take            (take),
--- a/rtl/sec_lock_ctrl.sv
+++ b/rtl/sec_lock_ctrl.sv
@@ -8,6 +8,8 @@
     input  logic             deskew_overflow,
     input  logic             marker_leaves,    // a marker beat leaves the deskew
     input  logic             marker_frame,
+    input  logic             beat_valid,       // deskew output beat
+    input  logic [3:0][19:0] beat_word,
     output logic [2:0]       state,
     output logic             sec_lock,
     output logic             take,             // the leaving marker starts a packed line
@@ -38,6 +40,41 @@
         else                                        seen <= seen | not_train;
     end
 
+    // MISSED LINE STARTS
+    // A marker lost on all four lanes, or covered by a training run, leaves
+    // no trace in the deskew, and the next marker would put a later source
+    // line into this line's index. In ACTIVE, data after a blanking beat
+    // with no marker between, or a beat of training words, is a loss. Each
+    // condition needs all four lanes, so an error on one lane never meets
+    // it. A held beat is judged again with the same outcome.
+    logic [3:0] data;
+    logic [3:0] clean;
+    logic [3:0] blank;
+    logic [3:0] train;
+    logic       after_blank;
+    logic       missed;
+
+    always_comb begin
+        for (int l = 0; l < 4; l++) begin
+            data[l]  = !beat_word[l][8];
+            clean[l] = beat_word[l][19:18] == 2'b00 && beat_word[l][9:8] == 2'b00;
+            train[l] = beat_word[l] == {2'b00, 8'h4A, 2'b01, 8'hBC};
+            blank[l] = train[l] || beat_word[l] == {2'b00, 8'hB5, 2'b01, 8'hBC};
+        end
+    end
+
+    assign missed = beat_valid && ((&data && |clean && after_blank) || &train);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            after_blank <= 1'b0;
+        end else if (marker_leaves) begin
+            after_blank <= 1'b0;
+        end else if (beat_valid && &blank) begin
+            after_blank <= 1'b1;
+        end
+    end
+
     // STATE
     logic       loss;
     logic       searching;
@@ -48,7 +85,7 @@
     // that the others hold, so an overflow then only restarts the search.
     assign searching = state == WORD_LOCK || state == DESKEW;
     assign loss      = state != TRAINING && state != LOST
-                     && (lane_lock != 4'hF || (deskew_overflow && !searching));
+                     && (lane_lock != 4'hF || (deskew_overflow && !searching) || (state == ACTIVE && missed));
 
     always_comb begin
         state_next = state;
