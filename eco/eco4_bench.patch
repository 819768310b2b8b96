--- a/tb/README.rst
+++ b/tb/README.rst
@@ -83,8 +83,21 @@
        (H = 336, three lines), and frames 3 and 4 run at H = 76 with six
        lines. In frame 3 data word 32, the last, of section 3's line 3 has
        K28.0 as symbol 0 on all four lanes. Section 3 must be lost, with its
-       LOST bit set, and rejoin at frame 4
-     - 13,250
+       LOST bit set, and rejoin at frame 4.
+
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
@@ -179,8 +192,8 @@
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
@@ -305,6 +318,8 @@
 =============================
 
 - A lane map that is not a permutation, and byte mode changed while running.
+- Line periods above 2,851 words, and a marker gap that saturates the
+  lock controller's 18-bit count (262,143 beats, 2.2 ms at 120 MHz).
 - An ``ERRORS`` clear in the same cycle as an error pixel.
 - Scan shift, which has its own simulation. ``scan_out`` is not judged in
   functional mode, where the stitched netlist shows the last flop of each
--- a/tb/vectors/three_byte.hex
+++ b/tb/vectors/three_byte.hex
@@ -1,32 +1,32 @@
 // case three_byte
 52585442
-00000268
+0000037e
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
+00000021
+000002fa
+00000025
+00000344
+0000000a
+0000036c
 00000001
 00000020
 00000018
 00000001
 00000000
-00000001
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
+0000036e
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
@@ -517,6 +737,24 @@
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
@@ -569,6 +807,34 @@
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
@@ -601,6 +867,14 @@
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
@@ -615,3 +889,7 @@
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
@@ -275,6 +319,24 @@
       3,
       74,
       1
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
@@ -289,6 +351,28 @@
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
@@ -300,6 +384,15 @@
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
