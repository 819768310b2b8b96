--- a/tb/README.rst
+++ b/tb/README.rst
@@ -83,8 +83,26 @@
        (H = 336, three lines), and frames 3 and 4 run at H = 76 with six
        lines. In frame 3 data word 32, the last, of section 3's line 3 has
        K28.0 as symbol 0 on all four lanes. Section 3 must be lost, with its
-       LOST bit set, and rejoin at frame 4
-     - 13,250
+       LOST bit set, and rejoin at frame 4.
+
+       In frame 4 the first data word after the line 1, 2 and 3 markers of
+       section 0 and the line 1 marker of section 2 has K28.3, K28.6, K23.7,
+       K29.7 or K30.7 as symbol 0 on three lanes, each time with another
+       lane left out. Both sections must stay ACTIVE, with
+       those pixels zero and counted in ERRORS0 and ERRORS2.
+       WIDTH 112 then takes effect in frame 5 (H = 93, five lines). The
+       first data word after section 3's line 4 marker arrives with K28.4 as
+       symbol 0 on lane 13 and K28.1 on lane 15, valid codes without a
+       symbol error. Section 3 must stay ACTIVE, and both pixels must read
+       zero and count in ERRORS3. WIDTH 120 takes effect in frame 6, which
+       runs at H = 2,851 with three lines and three periods of vertical
+       blanking, and section 1 reaches the block 36 to 56 words ahead of
+       the others from there on. Section 1's FRAME marker of frame 7 arrives
+       as LINE (K28.0 D0.0) on all four lanes, with a gap of 4H - 1 beats
+       after a last gap of H - 1. Section 1 must be lost, with its LOST bit
+       set, frame 6 must keep its three lines, and section 1 rejoins at
+       frame 8. Frames 7 and 8 run at H = 76 with three lines
+     - 38,400
    * - ``+test=skew``
      - R5 and D1: W = 256, H = 375, vertical blanking exactly 3H after the
        last line's data, section 1 lagging by 550 cycles in frames 0 to 2;
@@ -179,8 +197,8 @@
        first after a line's data and the last before its next marker), one
        FILL word errored on all four lanes and clean data on one lane in
        blanking. Frame 12 follows 63 line periods of vertical blanking
-       (4,158 words, past the 4,095 limit of the gap count) and must start
-       normally. Frames 13 and 14 run at H = 100. In frame 13 the FILL word
+       (4,158 words, which saturated ECO 3's 12-bit gap count) and must
+       start normally. Frames 13 and 14 run at H = 100. In frame 13 the FILL word
        42 words after section 1's line 1 marker arrives as K28.0 on all
        four lanes (bits f, g and h flipped), so the next FILL word has a
        disparity error on every lane. Section 1 must be lost and rejoin at
@@ -290,6 +308,13 @@
   write pointer, and a read after the relock counts as a word other than
   TRAIN. The TRAIN run grows by one word per trial, so the pointers stand at
   every value when the reset comes.
+- that a LINE marker after more FILL words than the lock controller's gap
+  count holds (65,535) leaves a saturated last gap. In LOCKED the FRAME
+  marker 400 words later must then be refused, since its gap is short of
+  twice the last gap. A count that wrapped instead of saturating would
+  leave a last gap of about 100 and take that frame. All four lanes are
+  forced to the same words for the training, the alignment and both
+  markers.
 
 ``make bench-section`` builds and runs it (part of ``make bench``). The
 sign-off configuration of the partition lists it as an extra bench, which
@@ -298,13 +323,16 @@
 Lane clocks share four phases (two per section in ``ppm``), because every
 distinct edge time costs simulation time.
 
-The 12 runs take about 31 s together on one core, ``ppm`` 5.8 s of it. The
-partition bench takes 0.3 s.
+The 12 runs take 21 to 29 s together on one core, with the machine shared
+by other jobs, ``three_byte`` 4.0 to 5.3 s of it. The partition bench takes
+about 3 s, most of it in the 546 us of the long marker gap.
 
 What the bench does not cover
 =============================
 
 - A lane map that is not a permutation, and byte mode changed while running.
+- Line periods above 2,851 words. Only the partition bench reaches a
+  saturated marker gap (65,535 beats, 546 us at 120 MHz).
 - An ``ERRORS`` clear in the same cycle as an error pixel.
 - Scan shift, which has its own simulation. ``scan_out`` is not judged in
   functional mode, where the stitched netlist shows the last flop of each
--- a/tb/section/rx_section_tb.sv
+++ b/tb/section/rx_section_tb.sv
@@ -23,9 +23,13 @@
     localparam int  LONE_STOP    = 4;          // lane 1 stops this many words later
     localparam int  LONE_RESUME  = 6;          // and resumes this many words after WORD_LOCK
     localparam int  TEST_LOCK_CYCLES = 40;     // scan cycles
+    localparam int  GAP_SATURATED = 65535;     // the lock controller's gap count, saturated
+    localparam int  LONG_GAP_OVER = 100;       // FILL words past saturation before the LINE word
+    localparam int  BLANK_WORDS   = 400;       // FILL words from that LINE word to the FRAME word
 
     localparam logic [2:0] TRAINING  = 3'd0;
     localparam logic [2:0] WORD_LOCK = 3'd1;
+    localparam logic [2:0] DESKEW    = 3'd2;
     localparam logic [2:0] LOCKED    = 3'd3;
     localparam logic [2:0] ACTIVE    = 3'd4;
     localparam logic [2:0] LOST      = 3'd5;
@@ -402,6 +406,17 @@
         end
     end
 
+    // Every lane sends count words of one kind. Call it just after a falling
+    // edge of lane 3, the latest phase, so that all four lanes change at the
+    // same word.
+    task automatic send_all(logic [19:0] word, int count);
+        for (int lane = 0; lane < 4; lane++) begin
+            forced_word[lane] = word;
+            lane_forced[lane] = 1'b1;
+        end
+        repeat (count) @(negedge lane_clk[3]);
+    endtask
+
     // TEST MODE SWITCH
     // rst_n is held low while test_mode changes, and moves only while
     // scan_clk is low.
@@ -468,7 +483,8 @@
                  + (STALL_LAST - STALL_FIRST + 1) * FRAME_LINES * STALL_CYCLES * core_period + 2000.0;
         fork
             begin
-                #(end_ns + 3000.0 + (RELOCK_TRIALS * 200 + 3 * FRAME_SLOTS * PERIOD_WORDS) * LANE_PERIOD);
+                #(end_ns + 3000.0 + (RELOCK_TRIALS * 200 + 3 * FRAME_SLOTS * PERIOD_WORDS
+                                     + GAP_SATURATED + LONG_GAP_OVER + BLANK_WORDS + 1000) * LANE_PERIOD);
                 $display("BENCH FAIL: watchdog at %0t ns", $realtime);
                 $fatal(1, "watchdog");
             end
@@ -666,6 +682,42 @@
                                    first_frame, first_line, (frame_number + 1) % 16));
         end
 
+        // LONG MARKER GAP
+        // A LINE marker after more FILL words than the gap count holds leaves
+        // a saturated last gap, so in LOCKED the FRAME marker 400 words later
+        // fails the FRAME check and must be refused. A count that wrapped
+        // instead of saturating would leave a last gap of about 100 and take
+        // that frame. The lanes are forced through the training, the
+        // alignment and both markers.
+        begin
+            logic [2:0] after_frame;
+            wait (sec_lock);
+            @(negedge lane_clk[3]);
+            send_all(WORD_ERROR, 8);
+            wait (stat_state == LOST);
+            @(negedge lane_clk[3]);
+            while (stat_state != DESKEW)
+                send_all(WORD_FILL, 1);
+            send_all(WORD_LINE, 1);
+            send_all(WORD_FILL, GAP_SATURATED + LONG_GAP_OVER);
+            if (stat_state != LOCKED)
+                mismatch($sformatf("long gap: state %0d before the LINE word, expected LOCKED", stat_state));
+            send_all(WORD_LINE, 1);
+            send_all(WORD_FILL, BLANK_WORDS);
+            send_all(WORD_FRAME, 1);
+            after_frame = LOCKED;
+            repeat (64) begin
+                send_all(WORD_FILL, 1);
+                if (stat_state != LOCKED && after_frame == LOCKED)
+                    after_frame = stat_state;
+            end
+            if (after_frame != LOCKED)
+                mismatch($sformatf("long gap: state %0d after a FRAME word that follows a saturated gap, expected LOCKED",
+                                   after_frame));
+            for (int lane = 0; lane < 4; lane++)
+                lane_forced[lane] = 1'b0;
+        end
+
         $display("lines %0d, mismatches %0d", lines_full, mismatches);
         if (mismatches != 0) begin
             $display("first mismatch: %s", first_mismatch);
--- a/tb/vectors/three_byte.hex
+++ b/tb/vectors/three_byte.hex
@@ -1,32 +1,32 @@
 // case three_byte
 52585442
-00000268
+000003de
 00000001
-000033c2
+00009600
 00000001
 00000060
-00000014
-00000164
-0000001c
-0000020c
-00000017
-0000023a
-00000008
-0000025a
+00000024
+00000234
+0000002d
+00000342
+00000025
+0000038c
+00000010
+000003cc
 00000001
 00000020
-00000018
-00000001
-00000000
+00000021
 00000001
+00000003
+00000003
 0000000f
 00000000
-00000000
+00000001
 00000000
 00000001
-0000025c
-00000006
-80000008
+000003ce
+00000008
+8000000a
 00000000
 00000000
 00000000
@@ -160,6 +160,58 @@
 0000000f
 00000000
 00000000
+00000000
+0000268c
+00000005
+0000005d
+00000070
+00000005
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000000
+00002996
+00000003
+00000b23
+00000078
+00000006
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000000
+00006c68
+00000003
+0000004c
+00000078
+00000007
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000000
+00006e30
+00000003
+0000004c
+00000078
+00000008
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
 00000001
 000006fb
 00000004
@@ -225,6 +277,58 @@
 0000000f
 00000000
 00000000
+00000001
+00002693
+00000005
+0000005d
+00000070
+00000005
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000001
+00002974
+00000003
+00000b23
+00000078
+00000006
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000001
+00006c46
+00000003
+0000004c
+00000078
+00000007
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000001
+00006e0e
+00000003
+0000004c
+00000078
+00000008
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
 00000002
 000006f7
 00000004
@@ -290,6 +394,58 @@
 0000000f
 00000000
 00000000
+00000002
+0000268f
+00000005
+0000005d
+00000070
+00000005
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000002
+0000299c
+00000003
+00000b23
+00000078
+00000006
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000002
+00006c6e
+00000003
+0000004c
+00000078
+00000007
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000002
+00006e36
+00000003
+0000004c
+00000078
+00000008
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
 00000003
 00000700
 00000004
@@ -355,12 +511,76 @@
 0000000f
 00000000
 00000000
+00000003
+00002698
+00000005
+0000005d
+00000070
+00000005
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000003
+000029a8
+00000003
+00000b23
+00000078
+00000006
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000003
+00006c7a
+00000003
+0000004c
+00000078
+00000007
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000003
+00006e42
+00000003
+0000004c
+00000078
+00000008
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
 00000005
 00000000
 02c613d6
 00000002
 00000058
 00000000
+00000005
+00000000
+061e91e6
+00000002
+00000070
+00000000
+00000005
+00000000
+06928836
+00000002
+00000078
+00000000
 00000006
 00000000
 00000000
@@ -506,17 +726,107 @@
 00000003
 00000095
 00000006
+00000000
+00000004
+00000001
+00000001
+17c00000
+00000006
+00000000
+00000004
+00000001
+00000002
+1dc00000
+00000006
+00000000
+00000004
+00000001
+00000003
+1f700000
+00000006
+00000000
+00000004
+00000002
+00000000
+1fd00000
+00000006
+00000000
+00000004
+00000002
+00000002
+1fe00000
+00000006
+00000000
+00000004
+00000002
+00000003
+17c00000
+00000006
+00000000
+00000004
+00000003
+00000000
+1dc00000
+00000006
+00000000
+00000004
+00000003
+00000001
+1f700000
+00000006
+00000000
+00000004
+00000003
+00000003
+1fd00000
+00000006
 00000001
 00000000
 00000001
 00000002
 00000014
 00000006
+00000002
+00000004
+00000001
+00000000
+1fe00000
+00000006
+00000002
+00000004
+00000001
+00000001
+17c00000
+00000006
+00000002
+00000004
+00000001
+00000002
+1dc00000
+00000006
 00000003
 00000001
 00000002
 00000000
 000000c9
+00000006
+00000003
+00000005
+00000004
+00000001
+19c00000
+00000006
+00000003
+00000005
+00000004
+00000003
+13c00000
+00000007
+00000001
+00006c46
+00000001
+0000050f
+00000000
 00000007
 00000003
 00002245
@@ -569,6 +879,34 @@
 00000404
 0f000058
 00000405
+8f000070
+00000500
+0f000070
+00000501
+0f000070
+00000502
+0f000070
+00000503
+0f000070
+00000504
+8f000078
+00000600
+0f000078
+00000601
+0f000078
+00000602
+8d000078
+00000700
+0d000078
+00000701
+0d000078
+00000702
+8f000078
+00000800
+0f000078
+00000801
+0f000078
+00000802
 00000000
 00000001
 00000020
@@ -593,14 +931,46 @@
 00000001
 000000c4
 000000c7
+00000000
+00000401
+00000001
+00000003
+00000000
+00000402
+00000000
+00000000
+00000000
+00000402
+00000002
+00000003
+00000000
+00000403
+00000000
+00000001
+00000000
+00000403
+00000003
+00000003
 00000001
 00000001
 0000001a
 0000001a
+00000002
+00000401
+00000000
+00000002
 00000003
 00000102
 0000010c
 0000010c
+00000003
+00000504
+00000001
+00000001
+00000003
+00000504
+00000003
+00000003
 00000001
 000000f1
 00000001
@@ -615,3 +985,7 @@
 00002df0
 00000007
 00002e01
+00000002
+00009097
+00000003
+000090a8
--- a/tests/cases/three_byte.json
+++ b/tests/cases/three_byte.json
@@ -2,7 +2,7 @@
   "name": "three_byte",
   "bench": true,
   "mode": 1,
-  "cycles": 13250,
+  "cycles": 38400,
   "seed": 14,
   "setup": [
     [
@@ -65,6 +65,50 @@
         3,
         12
       ]
+    },
+    {
+      "lines": 5,
+      "period": 93,
+      "width": 112,
+      "offsets": [
+        0,
+        7,
+        3,
+        12
+      ]
+    },
+    {
+      "lines": 3,
+      "period": 2851,
+      "width": 120,
+      "offsets": [
+        34,
+        0,
+        40,
+        52
+      ]
+    },
+    {
+      "lines": 3,
+      "period": 76,
+      "width": 120,
+      "offsets": [
+        34,
+        0,
+        40,
+        52
+      ]
+    },
+    {
+      "lines": 3,
+      "period": 76,
+      "width": 120,
+      "offsets": [
+        34,
+        0,
+        40,
+        52
+      ]
     }
   ],
   "errors": [
@@ -275,6 +319,132 @@
       3,
       74,
       1
+    ],
+    [
+      0,
+      4,
+      1,
+      1,
+      0,
+      0,
+      124
+    ],
+    [
+      0,
+      4,
+      1,
+      2,
+      0,
+      0,
+      220
+    ],
+    [
+      0,
+      4,
+      1,
+      3,
+      0,
+      0,
+      247
+    ],
+    [
+      0,
+      4,
+      2,
+      0,
+      0,
+      0,
+      253
+    ],
+    [
+      0,
+      4,
+      2,
+      2,
+      0,
+      0,
+      254
+    ],
+    [
+      0,
+      4,
+      2,
+      3,
+      0,
+      0,
+      124
+    ],
+    [
+      0,
+      4,
+      3,
+      0,
+      0,
+      0,
+      220
+    ],
+    [
+      0,
+      4,
+      3,
+      1,
+      0,
+      0,
+      247
+    ],
+    [
+      0,
+      4,
+      3,
+      3,
+      0,
+      0,
+      253
+    ],
+    [
+      2,
+      4,
+      1,
+      0,
+      0,
+      0,
+      254
+    ],
+    [
+      2,
+      4,
+      1,
+      1,
+      0,
+      0,
+      124
+    ],
+    [
+      2,
+      4,
+      1,
+      2,
+      0,
+      0,
+      220
+    ],
+    [
+      3,
+      5,
+      4,
+      1,
+      0,
+      0,
+      156
+    ],
+    [
+      3,
+      5,
+      4,
+      3,
+      0,
+      0,
+      60
     ]
   ],
   "phases": 4,
@@ -289,6 +459,28 @@
       },
       "address": 2,
       "data": 88
+    },
+    {
+      "kind": "config",
+      "at": {
+        "section": 0,
+        "frame": 4,
+        "line": 0,
+        "word": 20
+      },
+      "address": 2,
+      "data": 112
+    },
+    {
+      "kind": "config",
+      "at": {
+        "section": 0,
+        "frame": 5,
+        "line": 0,
+        "word": 20
+      },
+      "address": 2,
+      "data": 120
     }
   ],
   "replace": [
@@ -300,6 +492,15 @@
       1,
       15,
       "k28_0"
+    ],
+    [
+      1,
+      7,
+      0,
+      0,
+      1,
+      15,
+      "k28_0"
     ]
   ],
   "check_lost": true
