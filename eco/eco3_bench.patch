--- a/design.json
+++ b/design.json
@@ -229,6 +229,9 @@
       "+test=config",
       "+test=rejoin",
       "+test=frame_end",
+      "+test=made_marker",
+      "+test=three_byte_marker",
+      "+test=frame_as_line",
       "+test=resets +seed=3",
       "+test=lane_resets +seed=5"
     ]
--- a/designs/rx_section.json
+++ b/designs/rx_section.json
@@ -105,6 +105,9 @@
       "+test=config",
       "+test=rejoin",
       "+test=frame_end",
+      "+test=made_marker",
+      "+test=three_byte_marker",
+      "+test=frame_as_line",
       "+test=resets +seed=3",
       "+test=lane_resets +seed=5"
     ]
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -23,8 +23,9 @@
 of a lane (from word 4), all of which the specification defines. It can
 replace words of a section's stream on chosen lanes, at the same stream
 positions, by TRAIN, FILL or a clean data word (D26.2 D3.6), or replace
-symbol 0 by a code that is in neither column of the 8b/10b tables. An exact
-run can also ask for ``LOST`` to be read at its end.
+symbol 0 by a code that is in neither column of the 8b/10b tables, by K28.0
+or by K28.2, with symbol 1 kept. An exact run can also ask for ``LOST`` to
+be read at its end.
 
 Running
 =======
@@ -90,15 +91,19 @@
        first pair, with a WIDTH write pending that must apply at frame 6
      - 10,100
    * - ``+test=config``
-     - every register (LOST with no loss), refused writes, header bits 14:8,
-       reads of FRAMES and ERRORS while they count, back-pressure, section
-       enable, symbol errors, three errored words in a row and four K27.7
-       symbols in a row on one lane (neither may drop word lock), FRAME on
-       one lane of every section, and
-       cut lines padded by two, one and three pixels a lane. Lanes 9 and 13
-       send TRAIN up to words 150 and 80 after ``sec_lock``: STATUS must show
-       WORD_LOCK for sections 2 and 3 meanwhile, and the deskew overflow at
-       section 2's first marker must only restart the search
+     - every register (LOST with three losses, then cleared), refused
+       writes, header bits 14:8, reads of FRAMES and ERRORS while they count,
+       back-pressure, section enable, symbol errors, three errored words in
+       a row and four K27.7 symbols in a row on one lane (neither may drop
+       word lock), FRAME on one lane of every section, and lines of sections
+       0 to 2 cut short by their next marker. A cut line breaks the line
+       period rule, so its section is lost and rejoins one or two frames
+       later. The STATUS and JOINED reads during traffic leave a section out
+       from the model's loss until line 1 of the frame that it rejoins.
+       Lanes 9 and 13 send TRAIN up to words 150 and 80 after ``sec_lock``:
+       STATUS must show WORD_LOCK for sections 2 and 3 meanwhile, and the
+       deskew overflow at section 2's first marker must only restart the
+       search
      - 5,200
    * - ``+test=rejoin``
      - S1 and case (a): section 3 restarted out of phase (others at line 200) stays
@@ -123,6 +128,38 @@
        clean data in blanking, clean data on one lane beside TRAIN on
        another, and FILL on one lane in a line's data
      - 6,900
+   * - ``+test=made_marker``
+     - Line structure checks at W = 64, H = 66, six lines a frame, lanes
+       skewed by up to 15 words. In frame 1 data word 31 of section 1's
+       line 3 has K28.0 as symbol 0 on all four lanes. In frame 2 a FILL
+       word in section 3's line 1 gets the same K28.0, section 0's line 2
+       marker arrives as FRAME on all four lanes and section 2's line 3
+       marker as FRAME on one lane. Each section must be lost, with its
+       LOST bit set and its region blank for the rest of the frame, and
+       must rejoin at the next frame. In frame 3 sections 0 to 2 receive
+       the FRAME marker as LINE on three, one and two lanes and must start
+       the frame, and section 3 keeps the frame through code errors on one
+       lane in FILL words (the first after a line's data and the last
+       before its next marker), one FILL word errored on all four lanes and
+       clean data on one lane in blanking. Frame 4 follows 63 line periods
+       of vertical blanking (4,158 words, past the 4,095 limit of the gap
+       count) and must start normally
+     - 7,150
+   * - ``+test=three_byte_marker``
+     - Three-byte mode at W = 88, H = 76, six lines a frame. In frame 1 data
+       word 32, the last, of section 3's line 3 has K28.0 as symbol 0 on all
+       four lanes. Section 3 must be lost and rejoin at frame 2
+     - 3,000
+   * - ``+test=frame_as_line``
+     - W = 112, H = 96, five lines a frame and vertical blanking of four line
+       periods. The FRAME marker of section 0's frame 2 arrives as LINE
+       (K28.0 D0.0) on all four lanes. From frame 3 the source sends W = 72
+       at H = 64 with section 1 leading by 20 to 28 words, and the WIDTH
+       write commits only at frame 4, so frame 3's lines are shorter than the
+       committed width and must keep every section. The FRAME marker of
+       section 1's frame 5 then arrives as LINE on all four lanes. Both
+       sections must be lost and rejoin at the next frame
+     - 5,150
    * - ``+test=resets +seed=3``
      - ``rst_n`` alone in mid-traffic, with every lane reset, at a line start,
        and between the two words of a write; 50 ns pulses; a request held from
@@ -233,8 +270,8 @@
 Lane clocks share four phases (two per section in ``ppm``), because every
 distinct edge time costs simulation time.
 
-The 12 runs take about 24 s together on one core, ``ppm`` 5.4 s of it. The
-partition bench takes 0.37 s.
+The 15 runs take about 21 s together on one core, ``ppm`` 3.9 s of it. The
+partition bench takes 0.21 s.
 
 What the bench does not cover
 =============================
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -24,6 +24,7 @@
 # One entry a run; commas separate plusargs.
 BENCH_RUNS := test=workload test=rotation test=ppm test=three_byte test=skew test=all_lost \
               test=config_frame test=config test=rejoin test=frame_end \
+              test=made_marker test=three_byte_marker test=frame_as_line \
               test=resets,seed=3 test=lane_resets,seed=5
 
 # PARTITION BENCH
--- a/tb/rizhao_tb.sv
+++ b/tb/rizhao_tb.sv
@@ -596,9 +596,50 @@
         return -1;
     endfunction
 
+    // A section that the model loses may show any state and leave JOINED from
+    // its sec_lock fall until line 1 of the frame that it rejoins. After
+    // sec_lock rises again, the first marker locks the deskew and the next
+    // frame start makes the section ACTIVE.
+    function automatic real rejoin_ns(int section, real rise_ns);
+        real marker_ns;
+        real time_ns;
+        marker_ns = -1.0;
+        foreach (frames[section][f])
+            for (int line = -frames[section][f].lead; line < frames[section][f].lines; line++) begin
+                time_ns = frame_time(section, f, line, 0);
+                if (marker_ns < 0.0 && time_ns > rise_ns)
+                    marker_ns = time_ns;
+                else if (marker_ns >= 0.0 && line == 0 && time_ns > marker_ns)
+                    return frame_time(section, f, 1, 0);
+            end
+        return 1.0e12;
+    endfunction
+
+    function automatic bit rejoining(int section, longint header);
+        real time_ns;
+        real fall_ns;
+        real rise_ns;
+        time_ns = (header + 0.5) * core_period;
+        foreach (lock_changes_expected[n])
+            if (lock_changes_expected[n].section == section && !lock_changes_expected[n].value) begin
+                fall_ns = (lock_changes_expected[n].cycle - LOCK_SLACK + 0.5) * core_period;
+                rise_ns = 1.0e12;
+                for (int later = n + 1; later < lock_changes_expected.size(); later++)
+                    if (lock_changes_expected[later].section == section) begin
+                        rise_ns = (lock_changes_expected[later].cycle + LOCK_SLACK + 0.5) * core_period;
+                        break;
+                    end
+                if (time_ns >= fall_ns && time_ns < rejoin_ns(section, rise_ns))
+                    return 1;
+            end
+        return 0;
+    endfunction
+
     task automatic traffic_reads(real until_ns);
         logic [15:0] value;
         longint header;
+        logic [15:0] settled;
+        logic [15:0] settled_status;
         int previous_errors [4];
         foreach (previous_errors[s])
             previous_errors[s] = 0;
@@ -614,12 +655,20 @@
             end
             if ($realtime > frame_time(0, 1, 0, 0)) begin
                 u_cfg.read(8'h08, value, header);
-                if (value != STATUS_ALL_ACTIVE)
+                settled_status = 16'h0FFF;
+                for (int s = 0; s < 4; s++)
+                    if (rejoining(s, header))
+                        settled_status[3 * s +: 3] = 3'd0;
+                if ((value & settled_status) != (STATUS_ALL_ACTIVE & settled_status))
                     mismatch($sformatf("STATUS read %04h during traffic", value));
                 u_cfg.read(8'h09, value, header);
-                if (value != 16'hF && value != 16'hB)
+                settled = 16'hF;
+                for (int s = 0; s < 4; s++)
+                    if (rejoining(s, header))
+                        settled[s] = 1'b0;
+                if ((value & settled) != settled && (value & settled) != (16'hB & settled))
                     mismatch($sformatf("JOINED read %04h during traffic", value));
-                if (joined_during(header) >= 0 && value != joined_during(header))
+                if (joined_during(header) >= 0 && (value & settled) != (joined_during(header) & settled))
                     mismatch($sformatf("JOINED read %04h, section 2 enable not applied", value));
             end
             wait_cycles(40 + $urandom_range(80));
@@ -684,7 +733,7 @@
         u_cfg.write_check(8'h0A, 16'h0000, 1);
         u_cfg.read_check(8'h0A, frames_seen[15:0]);
 
-        u_cfg.read_check(ADDR_LOST, 16'h0000);
+        u_cfg.read_check(ADDR_LOST, lost_expected & 16'hFFFF);
         u_cfg.write_check(ADDR_LOST, 16'h0010, 1);
         u_cfg.write_check(ADDR_LOST, 16'h000F, 0);
         u_cfg.read_check(ADDR_LOST, 16'h0000);
--- a/tb/rizhao_tb_pkg.sv
+++ b/tb/rizhao_tb_pkg.sv
@@ -22,6 +22,8 @@
     localparam int REPLACE_FILL       = 2;
     localparam int REPLACE_DATA       = 3;
     localparam int REPLACE_CODE_ERROR = 4;
+    localparam int REPLACE_K28_0      = 5;
+    localparam int REPLACE_K28_2      = 6;
 
     localparam int LOST_CHECKED = 32'h8000_0000;
 
@@ -283,6 +285,8 @@
                     REPLACE_FILL:       return WORD_FILL;
                     REPLACE_DATA:       return WORD_DATA;
                     REPLACE_CODE_ERROR: return {sent[19:10], SYM_ERROR};
+                    REPLACE_K28_0:      return {sent[19:10], SYM_K28_0};
+                    REPLACE_K28_2:      return {sent[19:10], SYM_K28_2};
                     default:            return sent;
                 endcase
         return sent;
--- a/tb/vectors/config.hex
+++ b/tb/vectors/config.hex
@@ -1,6 +1,6 @@
 // case config
 52585442
-00000276
+0000026e
 00000000
 00001450
 00000001
@@ -11,22 +11,22 @@
 00000204
 0000001c
 0000023c
-0000000c
-0000026c
+00000007
+00000258
 00000001
 00000020
-00000004
+00000002
 00000003
 00000000
 00000002
 0000000f
+00000001
+00000001
+00000001
 00000000
-00000000
-00000000
-00000000
-0000026e
-00000004
-00000000
+0000025a
+0000000a
+80000007
 00000000
 00000000
 00000000
@@ -527,33 +527,33 @@
 00000100
 0f000080
 00000101
-0f000080
+0e000080
 00000102
-0f000080
+0e000080
 00000103
-8f000080
+8e000080
 00000200
-0f000080
+0a000080
 00000201
-0f000080
+0a000080
 00000202
-0f000080
+0a000080
 00000203
 8f000080
 00000300
 0f000080
 00000301
-0f000080
+0d000080
 00000302
-0f000080
+0d000080
 00000303
-8b000080
+89000080
 00000400
-0b000080
+09000080
 00000401
-0b000080
+09000080
 00000402
-0b000080
+09000080
 00000403
 8b000080
 00000500
@@ -579,18 +579,6 @@
 00000101
 0000002d
 0000002d
-00000000
-00000102
-00000078
-0000007f
-00000000
-00000103
-0000003c
-0000003c
-00000000
-00000103
-00000040
-00000040
 00000001
 00000101
 00000004
@@ -603,14 +591,6 @@
 00000101
 00000053
 00000053
-00000001
-00000302
-00000074
-0000007f
-00000002
-00000201
-0000007c
-0000007f
 00000003
 00000202
 0000000d
@@ -629,3 +609,15 @@
 00000011
 00000007
 00000011
+00000000
+00000553
+00000001
+00000564
+00000004
+000007b3
+00000005
+000007c4
+00000002
+00000aca
+00000003
+00000adb
--- a/tb/vectors/frame_as_line.hex
+++ b/tb/vectors/frame_as_line.hex
@@ -0,0 +1,619 @@
+// case frame_as_line
+52585442
+0000026a
+00000000
+0000141e
+00000001
+00000060
+0000001c
+000001b0
+00000003
+000001c2
+00000023
+00000208
+00000014
+00000258
+00000001
+00000020
+000000c8
+000000c8
+000000c8
+000000c8
+0000000f
+00000001
+00000001
+00000000
+00000000
+0000025a
+00000008
+80000003
+00000000
+00000000
+00000000
+00000000
+007f26c8
+00062d11
+00000002
+00000005
+007f26c8
+00062f14
+00000002
+0000000a
+007f26c8
+00063518
+00000002
+0000000f
+007f26c8
+00062387
+00000000
+00000009
+007f26c8
+00062f14
+00000001
+00000009
+007f26c8
+00063518
+0000000c
+00000009
+007f26c8
+00062387
+0000000f
+0000000f
+007f26c8
+00062d11
+00000000
+00000013
+007f26c8
+00063518
+0000000c
+00000008
+007f26c8
+00062387
+00000009
+00000011
+007f26c8
+00062d11
+00000006
+00000003
+007f26c8
+00062f14
+00000000
+0000000a
+007f26c8
+00062387
+00000007
+00000006
+007f26c8
+00062d11
+00000000
+0000000b
+007f26c8
+00062f14
+00000001
+0000000a
+007f26c8
+00063518
+00000005
+00000010
+00000000
+00000124
+00000005
+00000060
+00000070
+00000000
+000000e4
+00000002
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000484
+00000005
+00000060
+00000070
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+000007e4
+00000005
+00000060
+00000070
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000b5c
+00000005
+00000040
+00000048
+00000003
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000d9c
+00000005
+00000040
+00000048
+00000004
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000fdc
+00000005
+00000040
+00000048
+00000005
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+0000121c
+00000005
+00000040
+00000048
+00000006
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+00000129
+00000005
+00000060
+00000070
+00000000
+000000e4
+00000002
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+00000489
+00000005
+00000060
+00000070
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+000007e9
+00000005
+00000060
+00000070
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+00000b44
+00000005
+00000040
+00000048
+00000003
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+00000d84
+00000005
+00000040
+00000048
+00000004
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+00000fc4
+00000005
+00000040
+00000048
+00000005
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+00001204
+00000005
+00000040
+00000048
+00000006
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+00000126
+00000005
+00000060
+00000070
+00000000
+000000e4
+00000002
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+00000486
+00000005
+00000060
+00000070
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+000007e6
+00000005
+00000060
+00000070
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+00000b58
+00000005
+00000040
+00000048
+00000003
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+00000d98
+00000005
+00000040
+00000048
+00000004
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+00000fd8
+00000005
+00000040
+00000048
+00000005
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+00001218
+00000005
+00000040
+00000048
+00000006
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+0000012b
+00000005
+00000060
+00000070
+00000000
+000000e4
+00000002
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+0000048b
+00000005
+00000060
+00000070
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+000007eb
+00000005
+00000060
+00000070
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+00000b60
+00000005
+00000040
+00000048
+00000003
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+00000da0
+00000005
+00000040
+00000048
+00000004
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+00000fe0
+00000005
+00000040
+00000048
+00000005
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+00001220
+00000005
+00000040
+00000048
+00000006
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000005
+00000000
+012e2cee
+00000002
+00000048
+00000000
+00000007
+00000000
+000007e4
+00000001
+0000050f
+00000000
+00000007
+00000001
+00000fc4
+00000001
+0000050f
+00000000
+8f000070
+00000000
+0f000070
+00000001
+0f000070
+00000002
+0f000070
+00000003
+0f000070
+00000004
+8f000070
+00000100
+0f000070
+00000101
+0f000070
+00000102
+0f000070
+00000103
+0f000070
+00000104
+8e000070
+00000200
+0e000070
+00000201
+0e000070
+00000202
+0e000070
+00000203
+0e000070
+00000204
+8f000070
+00000300
+0f000070
+00000301
+0f000070
+00000302
+0f000070
+00000303
+0f000070
+00000304
+8f000048
+00000400
+0f000048
+00000401
+0f000048
+00000402
+0f000048
+00000403
+0f000048
+00000404
+8d000048
+00000500
+0d000048
+00000501
+0d000048
+00000502
+0d000048
+00000503
+0d000048
+00000504
+8f000048
+00000600
+0f000048
+00000601
+0f000048
+00000602
+0f000048
+00000603
+0f000048
+00000604
+00000000
+00000300
+00000048
+0000006f
+00000000
+00000301
+00000048
+0000006f
+00000000
+00000302
+00000048
+0000006f
+00000000
+00000303
+00000048
+0000006f
+00000000
+00000304
+00000048
+0000006f
+00000001
+00000300
+00000048
+0000006f
+00000001
+00000301
+00000048
+0000006f
+00000001
+00000302
+00000048
+0000006f
+00000001
+00000303
+00000048
+0000006f
+00000001
+00000304
+00000048
+0000006f
+00000002
+00000300
+00000048
+0000006f
+00000002
+00000301
+00000048
+0000006f
+00000002
+00000302
+00000048
+0000006f
+00000002
+00000303
+00000048
+0000006f
+00000002
+00000304
+00000048
+0000006f
+00000003
+00000300
+00000048
+0000006f
+00000003
+00000301
+00000048
+0000006f
+00000003
+00000302
+00000048
+0000006f
+00000003
+00000303
+00000048
+0000006f
+00000003
+00000304
+00000048
+0000006f
+00000002
+00000070
+00000001
+00000011
+00000003
+00000011
+00000005
+00000011
+00000007
+00000011
+00000000
+00000819
+00000001
+0000082a
+00000002
+00001006
+00000003
+00001017
--- a/tb/vectors/made_marker.hex
+++ b/tb/vectors/made_marker.hex
@@ -0,0 +1,501 @@
+// case made_marker
+52585442
+000001f4
+00000000
+00001bee
+00000001
+00000060
+00000014
+00000150
+0000000d
+0000019e
+0000001e
+000001da
+00000000
+000001da
+00000001
+00000020
+00000000
+00000000
+00000000
+00000000
+0000000f
+00000001
+00000001
+00000001
+00000001
+000001dc
+0000000c
+8000000f
+00000000
+00000000
+00000000
+00000000
+007f26c8
+00061ae6
+00000000
+00000004
+007f26c8
+00061e29
+00000009
+00000003
+007f26c8
+0006274a
+00000003
+00000011
+007f26c8
+000630c3
+0000000e
+00000007
+007f26c8
+00061e29
+00000006
+00000004
+007f26c8
+0006274a
+00000000
+00000004
+007f26c8
+000630c3
+0000000b
+00000001
+007f26c8
+00061ae6
+00000002
+00000001
+007f26c8
+0006274a
+0000000f
+00000004
+007f26c8
+000630c3
+00000004
+00000007
+007f26c8
+00061ae6
+00000000
+00000011
+007f26c8
+00061e29
+00000008
+0000000e
+007f26c8
+000630c3
+00000001
+00000010
+007f26c8
+00061ae6
+0000000c
+0000000d
+007f26c8
+00061e29
+00000005
+00000006
+007f26c8
+0006274a
+00000000
+00000012
+00000000
+000000e8
+00000006
+00000042
+00000040
+00000000
+000000e4
+00000002
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+0000033a
+00000006
+00000042
+00000040
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+0000058c
+00000006
+00000042
+00000040
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+000007de
+00000006
+00000042
+00000040
+00000003
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+000019a8
+00000006
+00000042
+00000040
+00000004
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+000000ed
+00000006
+00000042
+00000040
+00000000
+000000e4
+00000002
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+0000033f
+00000006
+00000042
+00000040
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+00000591
+00000006
+00000042
+00000040
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+000007e3
+00000006
+00000042
+00000040
+00000003
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+000019ad
+00000006
+00000042
+00000040
+00000004
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+000000ea
+00000006
+00000042
+00000040
+00000000
+000000e4
+00000002
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+0000033c
+00000006
+00000042
+00000040
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+0000058e
+00000006
+00000042
+00000040
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+000007e0
+00000006
+00000042
+00000040
+00000003
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+000019aa
+00000006
+00000042
+00000040
+00000004
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+000000ef
+00000006
+00000042
+00000040
+00000000
+000000e4
+00000002
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+00000341
+00000006
+00000042
+00000040
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+00000593
+00000006
+00000042
+00000040
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+000007e5
+00000006
+00000042
+00000040
+00000003
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+000019af
+00000006
+00000042
+00000040
+00000004
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000007
+00000000
+00000610
+00000001
+0000060f
+00000000
+00000007
+00000000
+000007de
+00000001
+00000507
+00000000
+00000007
+00000001
+00000425
+00000001
+0000050f
+00000000
+00000007
+00000001
+000007e3
+00000001
+00000502
+00000000
+00000007
+00000002
+00000654
+00000001
+00000604
+00000000
+00000007
+00000002
+000007e0
+00000001
+00000509
+00000000
+00000007
+00000003
+00000607
+00000001
+0000050f
+00000000
+00000007
+00000003
+0000088a
+00000001
+00000401
+00000000
+00000007
+00000003
+0000088b
+00000002
+00000402
+00000000
+00000007
+00000003
+000008a8
+00000003
+00000404
+00000000
+00000007
+00000003
+000008aa
+00000001
+00000408
+00000000
+00000007
+00000003
+000008cc
+00000001
+0000040f
+00000000
+00000007
+00000003
+00000915
+00000001
+00000302
+00000000
+8f000040
+00000000
+0f000040
+00000001
+0f000040
+00000002
+0f000040
+00000003
+0f000040
+00000004
+0f000040
+00000005
+8f000040
+00000100
+0f000040
+00000101
+0f000040
+00000102
+0d000040
+00000103
+0d000040
+00000104
+0d000040
+00000105
+8f000040
+00000200
+0f000040
+00000201
+06000040
+00000202
+02000040
+00000203
+02000040
+00000204
+02000040
+00000205
+8f000040
+00000300
+0f000040
+00000301
+0f000040
+00000302
+0f000040
+00000303
+0f000040
+00000304
+0f000040
+00000305
+8f000040
+00000400
+0f000040
+00000401
+0f000040
+00000402
+0f000040
+00000403
+0f000040
+00000404
+0f000040
+00000405
+00000002
+00000040
+00000001
+00000011
+00000003
+00000011
+00000005
+00000011
+00000007
+00000011
+00000002
+00000463
+00000003
+00000474
+00000006
+00000647
+00000000
+00000651
+00000007
+00000658
+00000001
+00000662
+00000004
+00000696
+00000005
+000006a7
--- a/tb/vectors/three_byte_marker.hex
+++ b/tb/vectors/three_byte_marker.hex
@@ -0,0 +1,299 @@
+// case three_byte_marker
+52585442
+0000012a
+00000001
+00000bb8
+00000001
+00000060
+0000000c
+000000f0
+00000001
+000000f6
+00000012
+0000011a
+00000000
+0000011a
+00000002
+00000020
+00000000
+00000000
+00000000
+00000000
+0000000f
+00000000
+00000000
+00000000
+00000001
+0000011e
+00000006
+80000008
+00000000
+00000000
+00000000
+00000000
+00a98a58
+00061ddc
+0000000e
+00000000
+00a98a58
+000623c5
+00000000
+00000003
+00a98a58
+000627a8
+00000009
+00000010
+00a98a58
+00064192
+00000009
+00000001
+00a98a58
+000623c5
+00000010
+0000000f
+00a98a58
+000627a8
+0000000b
+00000013
+00a98a58
+00064192
+00000000
+00000011
+00a98a58
+00061ddc
+00000004
+00000010
+00a98a58
+000627a8
+00000000
+0000000f
+00a98a58
+00064192
+00000006
+00000009
+00a98a58
+00061ddc
+00000006
+0000000e
+00a98a58
+000623c5
+00000002
+0000000a
+00a98a58
+00064192
+00000003
+00000001
+00a98a58
+00061ddc
+00000010
+00000003
+00a98a58
+000623c5
+00000005
+0000000e
+00a98a58
+000627a8
+00000000
+0000000d
+00000000
+000000fc
+00000006
+0000004c
+00000058
+00000000
+000000e4
+00000002
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+000003a8
+00000006
+0000004c
+00000058
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+00000654
+00000006
+0000004c
+00000058
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+00000101
+00000006
+0000004c
+00000058
+00000000
+000000e4
+00000002
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+000003ad
+00000006
+0000004c
+00000058
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+00000659
+00000006
+0000004c
+00000058
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+000000fe
+00000006
+0000004c
+00000058
+00000000
+000000e4
+00000002
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+000003aa
+00000006
+0000004c
+00000058
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+00000656
+00000006
+0000004c
+00000058
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+00000103
+00000006
+0000004c
+00000058
+00000000
+000000e4
+00000002
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+000003af
+00000006
+0000004c
+00000058
+00000001
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+0000065b
+00000006
+0000004c
+00000058
+00000002
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000007
+00000003
+000004b4
+00000001
+0000050f
+00000000
+8f000058
+00000000
+0f000058
+00000001
+0f000058
+00000002
+0f000058
+00000003
+0f000058
+00000004
+0f000058
+00000005
+8f000058
+00000100
+0f000058
+00000101
+0f000058
+00000102
+07000058
+00000103
+07000058
+00000104
+07000058
+00000105
+8f000058
+00000200
+0f000058
+00000201
+0f000058
+00000202
+0f000058
+00000203
+0f000058
+00000204
+0f000058
+00000205
+00000001
+000000f1
+00000002
+00000058
+00000001
+00000012
+00000007
+00000012
+00000003
+00000013
+00000005
+00000013
+00000006
+0000068d
+00000007
+0000069e
--- a/tests/cases/config.json
+++ b/tests/cases/config.json
@@ -270,5 +270,6 @@
       "data": 240
     }
   ],
-  "phases": 4
+  "phases": 4,
+  "check_lost": true
 }
--- a/tests/cases/frame_as_line.json
+++ b/tests/cases/frame_as_line.json
@@ -0,0 +1,133 @@
+{
+  "name": "frame_as_line",
+  "bench": true,
+  "cycles": 5150,
+  "seed": 33,
+  "phases": 4,
+  "setup": [
+    [
+      2,
+      112
+    ]
+  ],
+  "check_lost": true,
+  "frames": [
+    {
+      "lines": 5,
+      "period": 96,
+      "width": 112,
+      "offsets": [
+        0,
+        5,
+        2,
+        7
+      ],
+      "blank": 4
+    },
+    {
+      "lines": 5,
+      "period": 96,
+      "width": 112,
+      "offsets": [
+        0,
+        5,
+        2,
+        7
+      ],
+      "blank": 4
+    },
+    {
+      "lines": 5,
+      "period": 96,
+      "width": 112,
+      "offsets": [
+        0,
+        5,
+        2,
+        7
+      ],
+      "blank": 4
+    },
+    {
+      "lines": 5,
+      "period": 64,
+      "width": 72,
+      "offsets": [
+        24,
+        0,
+        20,
+        28
+      ],
+      "blank": 4
+    },
+    {
+      "lines": 5,
+      "period": 64,
+      "width": 72,
+      "offsets": [
+        24,
+        0,
+        20,
+        28
+      ],
+      "blank": 4
+    },
+    {
+      "lines": 5,
+      "period": 64,
+      "width": 72,
+      "offsets": [
+        24,
+        0,
+        20,
+        28
+      ],
+      "blank": 4
+    },
+    {
+      "lines": 5,
+      "period": 64,
+      "width": 72,
+      "offsets": [
+        24,
+        0,
+        20,
+        28
+      ],
+      "blank": 4
+    }
+  ],
+  "events": [
+    {
+      "kind": "config",
+      "at": {
+        "section": 0,
+        "frame": 2,
+        "line": 3,
+        "word": 20
+      },
+      "address": 2,
+      "data": 72
+    }
+  ],
+  "replace": [
+    [
+      0,
+      2,
+      0,
+      0,
+      1,
+      15,
+      "k28_0"
+    ],
+    [
+      1,
+      5,
+      0,
+      0,
+      1,
+      15,
+      "k28_0"
+    ]
+  ]
+}
--- a/tests/cases/made_marker.json
+++ b/tests/cases/made_marker.json
@@ -0,0 +1,209 @@
+{
+  "name": "made_marker",
+  "bench": true,
+  "cycles": 7150,
+  "seed": 31,
+  "phases": 4,
+  "setup": [
+    [
+      2,
+      64
+    ]
+  ],
+  "check_lost": true,
+  "lane_skew": [
+    0,
+    9,
+    3,
+    14,
+    6,
+    0,
+    11,
+    2,
+    15,
+    4,
+    0,
+    8,
+    1,
+    12,
+    5,
+    0
+  ],
+  "frames": [
+    {
+      "lines": 6,
+      "period": 66,
+      "width": 64,
+      "offsets": [
+        0,
+        5,
+        2,
+        7
+      ]
+    },
+    {
+      "lines": 6,
+      "period": 66,
+      "width": 64,
+      "offsets": [
+        0,
+        5,
+        2,
+        7
+      ]
+    },
+    {
+      "lines": 6,
+      "period": 66,
+      "width": 64,
+      "offsets": [
+        0,
+        5,
+        2,
+        7
+      ]
+    },
+    {
+      "lines": 6,
+      "period": 66,
+      "width": 64,
+      "offsets": [
+        0,
+        5,
+        2,
+        7
+      ],
+      "blank": 63
+    },
+    {
+      "lines": 6,
+      "period": 66,
+      "width": 64,
+      "offsets": [
+        0,
+        5,
+        2,
+        7
+      ]
+    }
+  ],
+  "replace": [
+    [
+      1,
+      1,
+      3,
+      32,
+      1,
+      15,
+      "k28_0"
+    ],
+    [
+      3,
+      2,
+      1,
+      50,
+      1,
+      15,
+      "k28_0"
+    ],
+    [
+      0,
+      2,
+      2,
+      0,
+      1,
+      15,
+      "k28_2"
+    ],
+    [
+      2,
+      2,
+      3,
+      0,
+      1,
+      4,
+      "k28_2"
+    ],
+    [
+      0,
+      3,
+      0,
+      0,
+      1,
+      7,
+      "k28_0"
+    ],
+    [
+      1,
+      3,
+      0,
+      0,
+      1,
+      2,
+      "k28_0"
+    ],
+    [
+      2,
+      3,
+      0,
+      0,
+      1,
+      9,
+      "k28_0"
+    ],
+    [
+      3,
+      3,
+      2,
+      33,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      3,
+      3,
+      2,
+      34,
+      2,
+      2,
+      "code_error"
+    ],
+    [
+      3,
+      3,
+      2,
+      63,
+      3,
+      4,
+      "code_error"
+    ],
+    [
+      3,
+      3,
+      2,
+      65,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      3,
+      3,
+      3,
+      33,
+      1,
+      15,
+      "code_error"
+    ],
+    [
+      3,
+      3,
+      4,
+      40,
+      1,
+      2,
+      "data"
+    ]
+  ]
+}
--- a/tests/cases/three_byte_marker.json
+++ b/tests/cases/three_byte_marker.json
@@ -0,0 +1,65 @@
+{
+  "name": "three_byte_marker",
+  "bench": true,
+  "mode": 1,
+  "cycles": 3000,
+  "seed": 32,
+  "phases": 4,
+  "setup": [
+    [
+      1,
+      241
+    ],
+    [
+      2,
+      88
+    ]
+  ],
+  "check_lost": true,
+  "frames": [
+    {
+      "lines": 6,
+      "period": 76,
+      "width": 88,
+      "offsets": [
+        0,
+        5,
+        2,
+        7
+      ]
+    },
+    {
+      "lines": 6,
+      "period": 76,
+      "width": 88,
+      "offsets": [
+        0,
+        5,
+        2,
+        7
+      ]
+    },
+    {
+      "lines": 6,
+      "period": 76,
+      "width": 88,
+      "offsets": [
+        0,
+        5,
+        2,
+        7
+      ]
+    }
+  ],
+  "replace": [
+    [
+      3,
+      1,
+      3,
+      33,
+      1,
+      15,
+      "k28_0"
+    ]
+  ]
+}
