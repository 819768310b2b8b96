--- a/rtl/cfg_decoder.sv
+++ b/rtl/cfg_decoder.sv
@@ -36,6 +36,7 @@
     localparam logic [7:0] ADDR_STATUS      = 8'h08;
     localparam logic [7:0] ADDR_JOINED      = 8'h09;
     localparam logic [7:0] ADDR_FRAMES      = 8'h0A;
+    localparam logic [7:0] ADDR_LOST        = 8'h0B;
 
     typedef enum logic [1:0] {
         IDLE,
@@ -51,6 +52,7 @@
     logic [15:0]      map_hi_q;
     logic [15:0]      frames_q;
     logic [3:0][15:0] errors_q;
+    logic [3:0]       lost_q;
 
     // PACKET DECODER
     state_t     state_q;
@@ -74,6 +76,7 @@
                                             section_state[1], section_state[0]};
             ADDR_JOINED:      read_value = {12'd0, joined};
             ADDR_FRAMES:      read_value = frames_q;
+            ADDR_LOST:        read_value = {12'd0, lost_q};
             8'h0C:            read_value = errors_q[0];
             8'h0D:            read_value = errors_q[1];
             8'h0E:            read_value = errors_q[2];
@@ -88,6 +91,7 @@
             8'h0C, 8'h0D, 8'h0E, 8'h0F: write_ok = 1'b1;
             ADDR_WIDTH: write_ok = (cfg_in_data[2:0] == 3'd0)
                                  && (cfg_in_data >= 16'd64) && (cfg_in_data <= 16'd640);
+            ADDR_LOST:  write_ok = cfg_in_data[15:4] == 12'd0;
             default:    write_ok = 1'b0;
         endcase
     end
@@ -188,6 +192,32 @@
         end
     end
 
+    // LOSS EVENTS
+    // A section that was enabled and LOCKED or ACTIVE in the last cycle and
+    // is neither now sets its bit. A loss in the cycle of a clearing write
+    // stays set, so that no event is lost.
+    logic [3:0] locked;
+    logic [3:0] live_q;
+    logic [3:0] lost_clear;
+
+    always_comb begin
+        for (int s = 0; s < 4; s++) begin
+            locked[s] = (section_state[s] == LOCKED) | (section_state[s] == ACTIVE);
+        end
+    end
+
+    assign lost_clear = (write_take & (addr_q == ADDR_LOST)) ? cfg_in_data[3:0] : 4'd0;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            live_q <= '0;
+            lost_q <= '0;
+        end else begin
+            live_q <= enable & locked;
+            lost_q <= (lost_q & ~lost_clear) | (live_q & ~locked);
+        end
+    end
+
     // COMMITTED SET
     // While no section is in LOCKED or ACTIVE the committed set follows the
     // pending one. Otherwise it is frozen at the line 2 start of a frame.
