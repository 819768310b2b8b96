--- a/tb/README.rst
+++ b/tb/README.rst
@@ -23,13 +23,14 @@
 of a lane (from word 4), all of which the specification defines. It can
 replace words of a section's stream on chosen lanes, at the same stream
 positions, by TRAIN, FILL or a clean data word (D26.2 D3.6), or replace
-symbol 0 by a code that is in neither column of the 8b/10b tables, by K28.0
-or by K28.2, with symbol 1 kept. A replacement can also flip bits f, g and h
-of the encoded symbol 0, with the transmitter's running disparity kept as
-encoded: a FILL word's K28.5 then arrives as K28.0, and the next K28.5 with
-a disparity error. A line can be cut short by its next marker, with or
-without FILL words after its data. An exact run can also ask for ``LOST``
-to be read at its end.
+symbol 0 by a code that is in neither column of the 8b/10b tables, by D26.2
+encoded with the lane's running disparity (a valid data symbol, no error),
+by K28.0 or by K28.2, with symbol 1 kept. A replacement can also flip bits
+f, g and h of the encoded symbol 0, with the transmitter's running
+disparity kept as encoded: a FILL word's K28.5 then arrives as K28.0, and
+the next K28.5 with a disparity error. A line can be cut short by its next
+marker, with or without FILL words after its data. An exact run can also
+ask for ``LOST`` to be read at its end.
 
 Frame 0 of every run (and an extra frame that asks for them) follows two or
 more lead lines with LINE markers and then three line periods of FILL, so a
@@ -94,15 +95,30 @@
        first data word after section 3's line 4 marker arrives with K28.4 as
        symbol 0 on lane 13 and K28.1 on lane 15, valid codes without a
        symbol error. Section 3 must stay ACTIVE, and both pixels must read
-       zero and count in ERRORS3. WIDTH 120 takes effect in frame 6, which
+       zero and count in ERRORS3. Section 3's line 2 has the same first data
+       word, with data on lanes 12 and 14 alone, and K28.3, K28.6, K23.7 and
+       K27.7 as symbol 0 of its second data word on lanes 12 to 15. The
+       first word counts as the line's data, so section 3 must stay ACTIVE
+       through the second, with pixels 0 to 3 of its region zero and
+       counted in ERRORS3. WIDTH 120 takes effect in frame 6, which
        runs at H = 2,851 with three lines and three periods of vertical
        blanking, and section 1 reaches the block 36 to 56 words ahead of
        the others from there on. Section 1's FRAME marker of frame 7 arrives
        as LINE (K28.0 D0.0) on all four lanes, with a gap of 4H - 1 beats
        after a last gap of H - 1. Section 1 must be lost, with its LOST bit
        set, frame 6 must keep its three lines, and section 1 rejoins at
-       frame 8. Frames 7 and 8 run at H = 76 with three lines
-     - 38,400
+       frame 8. Frames 7 and 8 run at H = 76 with three lines.
+
+       WIDTH 112 then takes effect in frame 9, and frames 9 to 12 run at
+       H = 130 with six lines, words 1 to 42 of a line carrying data and
+       words 43 to 129 FILL. In frames 9 and 11 word 89 of section 3's line
+       3 arrives with K28.0 as symbol 0 on lanes 12 to 15, and word 90
+       arrives on lane 12 with a code error as symbol 0 in frame 9 and with
+       D26.2 in frame 11. Section 3 must be lost before the made line
+       reaches the line buffer, with its regions of lines 4 and 5 blank, and
+       rejoin at frames 10 and 12. ECO 4 writes the made line as region 3
+       of line 4 and section 3's line 4 as region 3 of line 5
+     - 44,150
    * - ``+test=skew``
      - R5 and D1: W = 256, H = 375, vertical blanking exactly 3H after the
        last line's data, section 1 lagging by 550 cycles in frames 0 to 2;
@@ -202,8 +218,19 @@
        42 words after section 1's line 1 marker arrives as K28.0 on all
        four lanes (bits f, g and h flipped), so the next FILL word has a
        disparity error on every lane. Section 1 must be lost and rejoin at
-       frame 14
-     - 15,700
+       frame 14.
+
+       WIDTH 176 then takes effect in frame 15, and frames 15 to 19 run at
+       H = 163 with five lines and four periods of vertical blanking, words
+       1 to 88 of a line carrying data and words 89 to 162 FILL. In frames
+       15 and 17 word 96 of section 0's line 4, the frame's last, arrives
+       with K28.0 as symbol 0 on all four lanes and symbol 1 as sent. Word
+       97 arrives on lane 0 with a code error as symbol 0 in frame 15 and
+       with D26.2 in frame 17, lanes 1 to 3 as sent. Section 0 must be lost
+       at the FILL word after it, with its region blank for the rest of the
+       frame, both frames must keep their five lines, and section 0 rejoins
+       at frames 17 and 19. ECO 4 takes the made marker as a sixth line
+     - 22,500
    * - ``+test=resets +seed=3``
      - ``rst_n`` alone in mid-traffic, with every lane reset, at a line start,
        and between the two words of a write; 50 ns pulses; a request held from
@@ -323,9 +350,10 @@
 Lane clocks share four phases (two per section in ``ppm``), because every
 distinct edge time costs simulation time.
 
-The 12 runs take 21 to 29 s together on one core, with the machine shared
-by other jobs, ``three_byte`` 4.0 to 5.3 s of it. The partition bench takes
-about 3 s, most of it in the 546 us of the long marker gap.
+The 12 runs take 25 to 27 s together on one core, with the machine shared
+by other jobs, ``three_byte`` about 5 s of it and ``frame_end`` about 4 s.
+The partition bench takes 1.5 to 3 s, most of it in the 546 us of the long
+marker gap.
 
 What the bench does not cover
 =============================
@@ -333,6 +361,10 @@
 - A lane map that is not a permutation, and byte mode changed while running.
 - Line periods above 2,851 words. Only the partition bench reaches a
   saturated marker gap (65,535 beats, 546 us at 120 MHz).
+- A LINE made in FILL words and followed by five words (four in three-byte
+  mode) with an error on one lane. The made line's first pairs then reach
+  the top before the section is lost, and a line made in a frame's last
+  line adds a line that reads zero to that frame.
 - An ``ERRORS`` clear in the same cycle as an error pixel.
 - Scan shift, which has its own simulation. ``scan_out`` is not judged in
   functional mode, where the stitched netlist shows the last flop of each
--- a/tb/rizhao_tb_pkg.sv
+++ b/tb/rizhao_tb_pkg.sv
@@ -18,13 +18,14 @@
     localparam int EVENT_ERROR      = 6;
     localparam int EVENT_REPLACE    = 7;
 
-    localparam int REPLACE_TRAIN      = 1;
-    localparam int REPLACE_FILL       = 2;
-    localparam int REPLACE_DATA       = 3;
-    localparam int REPLACE_CODE_ERROR = 4;
-    localparam int REPLACE_K28_0      = 5;
-    localparam int REPLACE_K28_2      = 6;
-    localparam int REPLACE_FLIP_FGH   = 7;
+    localparam int REPLACE_TRAIN       = 1;
+    localparam int REPLACE_FILL        = 2;
+    localparam int REPLACE_DATA        = 3;
+    localparam int REPLACE_CODE_ERROR  = 4;
+    localparam int REPLACE_K28_0       = 5;
+    localparam int REPLACE_K28_2       = 6;
+    localparam int REPLACE_FLIP_FGH    = 7;
+    localparam int REPLACE_DATA_SYMBOL = 8;
 
     // Bits f, g and h of an encoded symbol; flipped on K28.5 they give K28.0.
     localparam logic [9:0] FGH_BITS = 10'h1C0;
@@ -293,13 +294,14 @@
             if (replacements[n].section == section && word >= replacements[n].first
                 && word < replacements[n].first + replacements[n].count && replacements[n].lanes[logical])
                 case (replacements[n].kind)
-                    REPLACE_TRAIN:      return WORD_TRAIN;
-                    REPLACE_FILL:       return WORD_FILL;
-                    REPLACE_DATA:       return WORD_DATA;
-                    REPLACE_CODE_ERROR: return {sent[19:10], SYM_ERROR};
-                    REPLACE_K28_0:      return {sent[19:10], SYM_K28_0};
-                    REPLACE_K28_2:      return {sent[19:10], SYM_K28_2};
-                    default:            return sent;
+                    REPLACE_TRAIN:       return WORD_TRAIN;
+                    REPLACE_FILL:        return WORD_FILL;
+                    REPLACE_DATA:        return WORD_DATA;
+                    REPLACE_CODE_ERROR:  return {sent[19:10], SYM_ERROR};
+                    REPLACE_DATA_SYMBOL: return {sent[19:10], SYM_D26_2};
+                    REPLACE_K28_0:       return {sent[19:10], SYM_K28_0};
+                    REPLACE_K28_2:       return {sent[19:10], SYM_K28_2};
+                    default:             return sent;
                 endcase
         return sent;
     endfunction
--- a/tb/vectors/frame_end.hex
+++ b/tb/vectors/frame_end.hex
@@ -1,18 +1,18 @@
 // case frame_end
 52585442
-000006bc
+00000818
 00000000
-00003d54
+000057e4
 00000001
 00000060
-0000003c
-0000036c
-0000006a
-000005e8
-0000004f
-00000686
+00000050
+00000470
+0000006f
+0000070a
+00000068
+000007da
 00000001
-0000068a
+000007de
 00000001
 00000020
 00000001
@@ -20,12 +20,12 @@
 00000000
 00000000
 0000000f
-00000003
+00000005
 00000003
 00000002
 00000002
-0000068c
-00000018
+000007e0
+0000001c
 8000000f
 00000000
 00000000
@@ -290,6 +290,71 @@
 0000000f
 00000000
 00000000
+00000000
+00003cc4
+00000005
+000000a3
+000000b0
+0000000f
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000000
+0000427f
+00000005
+000000a3
+000000b0
+00000000
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000000
+0000483a
+00000005
+000000a3
+000000b0
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000000
+00004df5
+00000005
+000000a3
+000000b0
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000000
+000053b0
+00000005
+000000a3
+000000b0
+00000003
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
 00000001
 0000025e
 00000005
@@ -485,6 +550,71 @@
 0000000f
 00000000
 00000000
+00000001
+00003cca
+00000005
+000000a3
+000000b0
+0000000f
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000001
+00004285
+00000005
+000000a3
+000000b0
+00000000
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000001
+00004840
+00000005
+000000a3
+000000b0
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000001
+00004dfb
+00000005
+000000a3
+000000b0
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000001
+000053b6
+00000005
+000000a3
+000000b0
+00000003
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
 00000002
 0000025b
 00000005
@@ -680,6 +810,71 @@
 0000000f
 00000000
 00000000
+00000002
+00003cc7
+00000005
+000000a3
+000000b0
+0000000f
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000002
+00004282
+00000005
+000000a3
+000000b0
+00000000
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000002
+0000483d
+00000005
+000000a3
+000000b0
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000002
+00004df8
+00000005
+000000a3
+000000b0
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000002
+000053b3
+00000005
+000000a3
+000000b0
+00000003
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
 00000003
 00000261
 00000005
@@ -876,6 +1071,71 @@
 00000000
 00000000
 00000003
+00003ccd
+00000005
+000000a3
+000000b0
+0000000f
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000003
+00004288
+00000005
+000000a3
+000000b0
+00000000
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000003
+00004843
+00000005
+000000a3
+000000b0
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000003
+00004dfe
+00000005
+000000a3
+000000b0
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000003
+000053b9
+00000005
+000000a3
+000000b0
+00000003
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000003
 00000004
 00ef9d60
 0131bbc8
@@ -917,6 +1177,12 @@
 00000002
 00000040
 00000000
+00000005
+00000000
+0769ac22
+00000002
+000000b0
+00000000
 00000007
 00000000
 00000f87
@@ -1404,6 +1670,30 @@
 00000507
 00000000
 00000007
+00000000
+00003fb0
+00000001
+0000050f
+00000000
+00000007
+00000000
+00003fb1
+00000001
+00000401
+00000000
+00000007
+00000000
+00004b26
+00000001
+0000050f
+00000000
+00000007
+00000000
+00004b27
+00000001
+00000801
+00000000
+00000007
 00000001
 00000f42
 00000001
@@ -1669,6 +1959,56 @@
 00000e02
 0f000040
 00000e03
+8f0000b0
+00000f00
+0f0000b0
+00000f01
+0f0000b0
+00000f02
+0f0000b0
+00000f03
+0f0000b0
+00000f04
+8e0000b0
+00000000
+0e0000b0
+00000001
+0e0000b0
+00000002
+0e0000b0
+00000003
+0e0000b0
+00000004
+8f0000b0
+00000100
+0f0000b0
+00000101
+0f0000b0
+00000102
+0f0000b0
+00000103
+0f0000b0
+00000104
+8e0000b0
+00000200
+0e0000b0
+00000201
+0e0000b0
+00000202
+0e0000b0
+00000203
+0e0000b0
+00000204
+8f0000b0
+00000300
+0f0000b0
+00000301
+0f0000b0
+00000302
+0f0000b0
+00000303
+0f0000b0
+00000304
 00000000
 00000402
 00000015
@@ -1723,3 +2063,11 @@
 000037b6
 00000003
 000037c7
+00000000
+00003ff2
+00000001
+00004003
+00000000
+00004b68
+00000001
+00004b79
--- a/tb/vectors/three_byte.hex
+++ b/tb/vectors/three_byte.hex
@@ -1,31 +1,31 @@
 // case three_byte
 52585442
-000003de
+0000052c
 00000001
-00009600
+0000ac76
 00000001
 00000060
-00000024
-00000234
-0000002d
-00000342
-00000025
-0000038c
-00000010
-000003cc
+00000034
+00000304
+00000038
+00000454
+0000003d
+000004ce
+00000011
+00000512
 00000001
 00000020
 00000021
 00000001
 00000003
-00000003
+00000007
 0000000f
 00000000
 00000001
 00000000
-00000001
-000003ce
-00000008
+00000003
+00000514
+0000000c
 8000000a
 00000000
 00000000
@@ -212,6 +212,58 @@
 0000000f
 00000000
 00000000
+00000000
+00006ff8
+00000006
+00000082
+00000070
+00000009
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000000
+0000748a
+00000006
+00000082
+00000070
+0000000a
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000000
+0000791c
+00000006
+00000082
+00000070
+0000000b
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000000
+00007dae
+00000006
+00000082
+00000070
+0000000c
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
@@ -329,6 +381,58 @@
 0000000f
 00000000
 00000000
+00000001
+00006fd6
+00000006
+00000082
+00000070
+00000009
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000001
+00007468
+00000006
+00000082
+00000070
+0000000a
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000001
+000078fa
+00000006
+00000082
+00000070
+0000000b
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000001
+00007d8c
+00000006
+00000082
+00000070
+0000000c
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
@@ -446,6 +550,58 @@
 0000000f
 00000000
 00000000
+00000002
+00006ffe
+00000006
+00000082
+00000070
+00000009
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000002
+00007490
+00000006
+00000082
+00000070
+0000000a
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000002
+00007922
+00000006
+00000082
+00000070
+0000000b
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000002
+00007db4
+00000006
+00000082
+00000070
+0000000c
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
@@ -563,6 +719,58 @@
 0000000f
 00000000
 00000000
+00000003
+0000700a
+00000006
+00000082
+00000070
+00000009
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000003
+0000749c
+00000006
+00000082
+00000070
+0000000a
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000003
+0000792e
+00000006
+00000082
+00000070
+0000000b
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000003
+00007dc0
+00000006
+00000082
+00000070
+0000000c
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
@@ -581,6 +789,12 @@
 00000002
 00000078
 00000000
+00000005
+00000000
+12b7e504
+00000002
+00000070
+00000000
 00000006
 00000000
 00000000
@@ -821,6 +1035,42 @@
 00000004
 00000003
 13c00000
+00000006
+00000003
+00000005
+00000002
+00000001
+19c00000
+00000006
+00000003
+00000005
+00000002
+00000003
+13c00000
+00000006
+00000003
+00000005
+00000002
+00000000
+17c00002
+00000006
+00000003
+00000005
+00000002
+00000001
+1dc00002
+00000006
+00000003
+00000005
+00000002
+00000002
+1f700002
+00000006
+00000003
+00000005
+00000002
+00000003
+1fb00002
 00000007
 00000001
 00006c46
@@ -833,6 +1083,30 @@
 00000001
 0000050f
 00000000
+00000007
+00000003
+000071e9
+00000001
+0000050f
+00000000
+00000007
+00000003
+000071ea
+00000001
+00000401
+00000000
+00000007
+00000003
+00007b0d
+00000001
+0000050f
+00000000
+00000007
+00000003
+00007b0e
+00000001
+00000801
+00000000
 8f000280
 00000000
 0f000280
@@ -907,6 +1181,54 @@
 00000801
 0f000078
 00000802
+8f000070
+00000900
+0f000070
+00000901
+0f000070
+00000902
+0f000070
+00000903
+07000070
+00000904
+07000070
+00000905
+8f000070
+00000a00
+0f000070
+00000a01
+0f000070
+00000a02
+0f000070
+00000a03
+0f000070
+00000a04
+0f000070
+00000a05
+8f000070
+00000b00
+0f000070
+00000b01
+0f000070
+00000b02
+0f000070
+00000b03
+07000070
+00000b04
+07000070
+00000b05
+8f000070
+00000c00
+0f000070
+00000c01
+0f000070
+00000c02
+0f000070
+00000c03
+0f000070
+00000c04
+0f000070
+00000c05
 00000000
 00000001
 00000020
@@ -964,6 +1286,10 @@
 0000010c
 0000010c
 00000003
+00000502
+00000000
+00000003
+00000003
 00000504
 00000001
 00000001
@@ -989,3 +1315,11 @@
 00009097
 00000003
 000090a8
+00000006
+00009824
+00000007
+00009835
+00000006
+0000a454
+00000007
+0000a465
--- a/tests/cases/frame_end.json
+++ b/tests/cases/frame_end.json
@@ -1,7 +1,7 @@
 {
   "name": "frame_end",
   "bench": true,
-  "cycles": 15700,
+  "cycles": 22500,
   "seed": 16,
   "setup": [
     [
@@ -175,6 +175,66 @@
         3,
         9
       ]
+    },
+    {
+      "lines": 5,
+      "period": 163,
+      "width": 176,
+      "offsets": [
+        0,
+        6,
+        3,
+        9
+      ],
+      "blank": 4
+    },
+    {
+      "lines": 5,
+      "period": 163,
+      "width": 176,
+      "offsets": [
+        0,
+        6,
+        3,
+        9
+      ],
+      "blank": 4
+    },
+    {
+      "lines": 5,
+      "period": 163,
+      "width": 176,
+      "offsets": [
+        0,
+        6,
+        3,
+        9
+      ],
+      "blank": 4
+    },
+    {
+      "lines": 5,
+      "period": 163,
+      "width": 176,
+      "offsets": [
+        0,
+        6,
+        3,
+        9
+      ],
+      "blank": 4
+    },
+    {
+      "lines": 5,
+      "period": 163,
+      "width": 176,
+      "offsets": [
+        0,
+        6,
+        3,
+        9
+      ],
+      "blank": 4
     }
   ],
   "events": [
@@ -226,6 +286,17 @@
       },
       "address": 2,
       "data": 64
+    },
+    {
+      "kind": "config",
+      "at": {
+        "section": 0,
+        "frame": 14,
+        "line": 0,
+        "word": 20
+      },
+      "address": 2,
+      "data": 176
     }
   ],
   "phases": 4,
@@ -1121,6 +1192,42 @@
       1,
       15,
       "flip_fgh"
+    ],
+    [
+      0,
+      15,
+      4,
+      96,
+      1,
+      15,
+      "k28_0"
+    ],
+    [
+      0,
+      15,
+      4,
+      97,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      17,
+      4,
+      96,
+      1,
+      15,
+      "k28_0"
+    ],
+    [
+      0,
+      17,
+      4,
+      97,
+      1,
+      1,
+      "data_symbol"
     ]
   ]
 }
--- a/tests/cases/three_byte.json
+++ b/tests/cases/three_byte.json
@@ -2,7 +2,7 @@
   "name": "three_byte",
   "bench": true,
   "mode": 1,
-  "cycles": 38400,
+  "cycles": 44150,
   "seed": 14,
   "setup": [
     [
@@ -109,6 +109,50 @@
         40,
         52
       ]
+    },
+    {
+      "lines": 6,
+      "period": 130,
+      "width": 112,
+      "offsets": [
+        34,
+        0,
+        40,
+        52
+      ]
+    },
+    {
+      "lines": 6,
+      "period": 130,
+      "width": 112,
+      "offsets": [
+        34,
+        0,
+        40,
+        52
+      ]
+    },
+    {
+      "lines": 6,
+      "period": 130,
+      "width": 112,
+      "offsets": [
+        34,
+        0,
+        40,
+        52
+      ]
+    },
+    {
+      "lines": 6,
+      "period": 130,
+      "width": 112,
+      "offsets": [
+        34,
+        0,
+        40,
+        52
+      ]
     }
   ],
   "errors": [
@@ -445,6 +489,60 @@
       0,
       0,
       60
+    ],
+    [
+      3,
+      5,
+      2,
+      1,
+      0,
+      0,
+      156
+    ],
+    [
+      3,
+      5,
+      2,
+      3,
+      0,
+      0,
+      60
+    ],
+    [
+      3,
+      5,
+      2,
+      0,
+      1,
+      0,
+      124
+    ],
+    [
+      3,
+      5,
+      2,
+      1,
+      1,
+      0,
+      220
+    ],
+    [
+      3,
+      5,
+      2,
+      2,
+      1,
+      0,
+      247
+    ],
+    [
+      3,
+      5,
+      2,
+      3,
+      1,
+      0,
+      251
     ]
   ],
   "phases": 4,
@@ -481,6 +579,17 @@
       },
       "address": 2,
       "data": 120
+    },
+    {
+      "kind": "config",
+      "at": {
+        "section": 0,
+        "frame": 8,
+        "line": 0,
+        "word": 20
+      },
+      "address": 2,
+      "data": 112
     }
   ],
   "replace": [
@@ -501,6 +610,42 @@
       1,
       15,
       "k28_0"
+    ],
+    [
+      3,
+      9,
+      3,
+      89,
+      1,
+      15,
+      "k28_0"
+    ],
+    [
+      3,
+      9,
+      3,
+      90,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      3,
+      11,
+      3,
+      89,
+      1,
+      15,
+      "k28_0"
+    ],
+    [
+      3,
+      11,
+      3,
+      90,
+      1,
+      1,
+      "data_symbol"
     ]
   ],
   "check_lost": true
