--- a/tb/README.rst
+++ b/tb/README.rst
@@ -20,7 +20,11 @@
 synchronizer delays, and the design's edges come 5 to 8 cycles after its own.
 A vector file can also ask for a K symbol in place of a data symbol, FRAME on
 only some lanes of a section, and K28.5 as symbol 0 of every eighth data word
-of a lane (from word 4), all of which the specification defines.
+of a lane (from word 4), all of which the specification defines. It can
+replace words of a section's stream on chosen lanes, at the same stream
+positions, by TRAIN, FILL or a clean data word (D26.2 D3.6), or replace
+symbol 0 by a code that is in neither column of the 8b/10b tables. An exact
+run can also ask for ``LOST`` to be read at its end.
 
 Running
 =======
@@ -28,7 +32,9 @@
 ``make bench`` builds the bench with Verilator into ``build/bench`` and runs
 every test; ``make bench-one TEST=skew`` runs one. The build defines
 ``FUNCTIONAL`` for the kit SRAM model. A run passes when its last line is
-``BENCH PASS``; each has a watchdog.
+``BENCH PASS``; each has a watchdog. The vectors are read from
+``tb/vectors`` under the folder that the run starts in, or from the folder
+that ``+vectors=DIR`` names.
 
 Runs
 ====
@@ -102,8 +108,21 @@
    * - ``+test=frame_end``
      - S2 and case (b): section 1's lane clocks stop mid-line in a frame's last line
        and resume in the next frame. An error burst on lane 0 alone removes
-       section 0 in frame 0
-     - 3,700
+       section 0 in frame 0. Then the loss on a line start that the section
+       did not see, with ``LOST`` cleared at frame 4 and read at the end. In
+       frame 4 the LINE marker of section 1's line 2 has a code error as
+       symbol 0 on all four lanes, and section 1 then sends TRAIN over line
+       4 in LOCKED. In frame 5 the FRAME marker of section 2 has the same
+       error, its line 3 marker again in LOCKED, and section 1 keeps the
+       frame through a TRAIN word on lane 3 alone in line 2's blanking. In
+       frame 6 section 3 sends TRAIN on all lanes from 3 words before line
+       2's marker to its last data word, and section 0's line 3 marker has
+       the code error on all four lanes with one lane in turn errored in
+       each of the line's data words. Each loss must blank the rest of the
+       frame. Section 0 keeps frame 4 through single-lane and three-lane
+       clean data in blanking, clean data on one lane beside TRAIN on
+       another, and FILL on one lane in a line's data
+     - 6,900
    * - ``+test=resets +seed=3``
      - ``rst_n`` alone in mid-traffic, with every lane reset, at a line start,
        and between the two words of a write; 50 ns pulses; a request held from
@@ -214,7 +233,7 @@
 Lane clocks share four phases (two per section in ``ppm``), because every
 distinct edge time costs simulation time.
 
-The 12 runs take about 22 s together on one core, ``ppm`` 4.6 s of it. The
+The 12 runs take about 24 s together on one core, ``ppm`` 5.4 s of it. The
 partition bench takes 0.37 s.
 
 What the bench does not cover
--- a/tb/rizhao_tb.sv
+++ b/tb/rizhao_tb.sv
@@ -349,6 +349,8 @@
             u_cfg.read_check(8'h0C + s, errors_expected[s]);
         u_cfg.read_check(8'h08, STATUS_ALL_ACTIVE);
         u_cfg.read_check(8'h09, joined_expected);
+        if (lost_expected & LOST_CHECKED)
+            u_cfg.read_check(ADDR_LOST, lost_expected & 16'hFFFF);
         for (int s = 0; s < 4; s++)
             if (lock_falls[s] != lock_falls_expected[s])
                 mismatch($sformatf("section %0d lost lock %0d times, expected %0d", s, lock_falls[s],
@@ -1276,6 +1278,7 @@
     // MAIN
     initial begin
         string  vector_file;
+        string  vector_dir;
         real    end_ns;
 
         // The resets fall just after time zero, ahead of the first clock edge,
@@ -1312,11 +1315,14 @@
         #0.01;
         void'($urandom(seed));
 
-        vector_file = {"tb/vectors/", test_name, ".hex"};
+        // A patched copy of the bench reads its own vectors.
+        if (!$value$plusargs("vectors=%s", vector_dir))
+            vector_dir = "tb/vectors";
+        vector_file = {vector_dir, "/", test_name, ".hex"};
         foreach (vector_words[n])
             vector_words[n] = 0;
         $readmemh(vector_file, vector_words);
-        $readmemh("tb/vectors/code8b10b.hex", code_words);
+        $readmemh({vector_dir, "/code8b10b.hex"}, code_words);
         if (vector_words[0] != MAGIC) begin
             $display("BENCH FAIL: no vectors for test '%s' (%s)", test_name, vector_file);
             $fatal(1, "no vectors");
--- a/tb/rizhao_tb_pkg.sv
+++ b/tb/rizhao_tb_pkg.sv
@@ -16,6 +16,14 @@
     localparam int EVENT_BURST      = 4;
     localparam int EVENT_CONFIG     = 5;
     localparam int EVENT_ERROR      = 6;
+    localparam int EVENT_REPLACE    = 7;
+
+    localparam int REPLACE_TRAIN      = 1;
+    localparam int REPLACE_FILL       = 2;
+    localparam int REPLACE_DATA       = 3;
+    localparam int REPLACE_CODE_ERROR = 4;
+
+    localparam int LOST_CHECKED = 32'h8000_0000;
 
     localparam int STATUS_ALL_ACTIVE = 16'h0924;
 
@@ -68,6 +76,15 @@
         int k_byte;     // -1 for a code error
     } error_t;
 
+    // Words sent in place of the stream's own on the lanes of a section
+    typedef struct {
+        int section;
+        int first;
+        int count;
+        int lanes;      // logical lanes
+        int kind;
+    } replace_t;
+
     typedef struct {
         real from_ns;
         real until_ns;
@@ -93,6 +110,7 @@
     expect_t   expected [$];
     zero_t     zeros [$];
     error_t    errors [$];
+    replace_t  replacements [$];
     span_t     clock_stops [16][$];
     span_t     bursts [16][$];
     int        setup_address [$];
@@ -100,6 +118,7 @@
     int        errors_expected [4];
     int        joined_expected;
     int        lock_falls_expected [4];
+    int        lost_expected;                       // bit 31 set when checked
     lock_change_t lock_changes_expected [$];
     int        code_table [1024];
     int        late_train_words [16] = '{default: 0};   // TRAIN up to this word, even after sec_lock
@@ -210,12 +229,15 @@
     localparam logic [9:0] SYM_K28_2 = {1'b0, 1'b1, 8'h5C};
     localparam logic [9:0] SYM_D0_0  = {1'b0, 1'b0, 8'h00};
     localparam logic [9:0] SYM_ERROR = {1'b1, 1'b0, 8'h00};
+    localparam logic [9:0] SYM_D26_2 = {1'b0, 1'b0, 8'h5A};
+    localparam logic [9:0] SYM_D3_6  = {1'b0, 1'b0, 8'hC3};
 
     localparam logic [19:0] WORD_TRAIN = {SYM_D10_2, SYM_K28_5};
     localparam logic [19:0] WORD_FILL  = {SYM_D21_5, SYM_K28_5};
     localparam logic [19:0] WORD_LINE  = {SYM_D0_0, SYM_K28_0};
     localparam logic [19:0] WORD_FRAME = {SYM_D0_0, SYM_K28_2};
     localparam logic [19:0] WORD_ERROR = {SYM_ERROR, SYM_ERROR};
+    localparam logic [19:0] WORD_DATA  = {SYM_D3_6, SYM_D26_2};
 
     function automatic int floor_div(int value, int divisor);
         int quotient;
@@ -245,6 +267,28 @@
     endfunction
 
     function automatic logic [19:0] source_word(int section, int physical, int word);
+        logic [19:0] sent;
+        int number;
+        int logical;
+        sent = stream_word(section, physical, word);
+        if (replacements.size() == 0)
+            return sent;
+        number  = frame_index_at(section, word);
+        logical = logical_of((number < 0) ? 8'hE4 : frames[section][number].lane_map, physical);
+        foreach (replacements[n])
+            if (replacements[n].section == section && word >= replacements[n].first
+                && word < replacements[n].first + replacements[n].count && replacements[n].lanes[logical])
+                case (replacements[n].kind)
+                    REPLACE_TRAIN:      return WORD_TRAIN;
+                    REPLACE_FILL:       return WORD_FILL;
+                    REPLACE_DATA:       return WORD_DATA;
+                    REPLACE_CODE_ERROR: return {sent[19:10], SYM_ERROR};
+                    default:            return sent;
+                endcase
+        return sent;
+    endfunction
+
+    function automatic logic [19:0] stream_word(int section, int physical, int word);
         int number;
         int relative;
         int line;
@@ -348,6 +392,7 @@
         joined_expected = words[20];
         for (int s = 0; s < 4; s++)
             lock_falls_expected[s] = words[21 + s];
+        lost_expected = words[27];
 
         for (int lane = 0; lane < 16; lane++) begin
             lane_period_ns[lane]     = real'(words[lanes_at + 4 * lane]) / 1.0e6;
@@ -396,6 +441,14 @@
                 failure.k_byte  = (words[base + 5] & (K_SYMBOL << 20)) ? int'((words[base + 5] >> 20) & 8'hFF)
                                                                         : -1;
                 errors.push_back(failure);
+            end else if (item.kind == EVENT_REPLACE) begin
+                replace_t replacement;
+                replacement.section = words[base + 1];
+                replacement.first   = words[base + 2];
+                replacement.count   = words[base + 3];
+                replacement.lanes   = words[base + 4] & 15;
+                replacement.kind    = (words[base + 4] >> 8) & 15;
+                replacements.push_back(replacement);
             end else if (item.kind == EVENT_CLOCK_STOP || item.kind == EVENT_BURST) begin
                 span_t span;
                 span.from_ns  = real'(item.b) / 1.0e3;
--- a/tb/vectors/frame_end.hex
+++ b/tb/vectors/frame_end.hex
@@ -1,32 +1,32 @@
 // case frame_end
 52585442
-00000174
+00000474
 00000000
-00000e74
+00001af4
 00000001
 00000060
-00000010
-00000120
-00000005
-0000013e
-00000014
-00000166
-00000000
-00000166
+00000020
+000001e0
+0000005b
+00000402
+00000028
+00000452
+00000001
+00000456
 00000001
 00000020
-00000000
+00000001
 00000000
 00000000
 00000000
 0000000f
+00000002
 00000001
-00000000
-00000000
-00000000
-00000168
-00000006
-00000000
+00000001
+00000001
+00000458
+0000000e
+8000000f
 00000000
 00000000
 00000000
@@ -143,6 +143,54 @@
 00000000
 0000000f
 00000000
+00000000
+00000dac
+00000005
+00000064
+00000080
+00000004
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+000010cc
+00000005
+00000064
+00000080
+00000005
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+000013ec
+00000005
+00000064
+00000080
+00000006
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000000
+0000170c
+00000005
+00000064
+00000080
+00000007
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
 00000001
 00000132
 00000005
@@ -191,6 +239,54 @@
 00000000
 0000000f
 00000000
+00000001
+00000db2
+00000005
+00000064
+00000080
+00000004
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+000010d2
+00000005
+00000064
+00000080
+00000005
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+000013f2
+00000005
+00000064
+00000080
+00000006
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000001
+00001712
+00000005
+00000064
+00000080
+00000007
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
 00000002
 0000012f
 00000005
@@ -239,6 +335,54 @@
 00000000
 0000000f
 00000000
+00000002
+00000daf
+00000005
+00000064
+00000080
+00000004
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+000010cf
+00000005
+00000064
+00000080
+00000005
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+000013ef
+00000005
+00000064
+00000080
+00000006
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000002
+0000170f
+00000005
+00000064
+00000080
+00000007
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
 00000003
 00000135
 00000005
@@ -288,6 +432,54 @@
 0000000f
 00000000
 00000003
+00000db5
+00000005
+00000064
+00000080
+00000004
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+000010d5
+00000005
+00000064
+00000080
+00000005
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+000013f5
+00000005
+00000064
+00000080
+00000006
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
+00001715
+00000005
+00000064
+00000080
+00000007
+000000e4
+00000000
+0000ffff
+00000000
+0000000f
+00000000
+00000003
 00000004
 00c97824
 010b968c
@@ -317,6 +509,522 @@
 00564143
 00000000
 00000000
+00000005
+00000000
+01c5bd76
+0000000b
+0000000f
+00000000
+00000007
+00000000
+00000e5b
+00000001
+00000304
+00000000
+00000007
+00000000
+00000e60
+00000001
+0000030e
+00000000
+00000007
+00000000
+00000e63
+00000001
+0000030d
+00000000
+00000007
+00000000
+00000e66
+00000001
+0000030b
+00000000
+00000007
+00000000
+00000e69
+00000001
+00000307
+00000000
+00000007
+00000000
+00000f23
+00000001
+00000301
+00000000
+00000007
+00000000
+00000f23
+00000001
+00000102
+00000000
+00000007
+00000000
+00000f26
+00000001
+00000302
+00000000
+00000007
+00000000
+00000f26
+00000001
+00000104
+00000000
+00000007
+00000000
+00000f29
+00000001
+00000304
+00000000
+00000007
+00000000
+00000f29
+00000001
+00000108
+00000000
+00000007
+00000000
+00000f2c
+00000001
+00000308
+00000000
+00000007
+00000000
+00000f2c
+00000001
+00000101
+00000000
+00000007
+00000000
+00000e7f
+00000001
+00000202
+00000000
+00000007
+00000000
+00001518
+00000001
+0000040f
+00000000
+00000007
+00000000
+00001519
+00000001
+00000401
+00000000
+00000007
+00000000
+0000151a
+00000001
+00000402
+00000000
+00000007
+00000000
+0000151b
+00000001
+00000404
+00000000
+00000007
+00000000
+0000151c
+00000001
+00000408
+00000000
+00000007
+00000000
+0000151d
+00000001
+00000401
+00000000
+00000007
+00000000
+0000151e
+00000001
+00000402
+00000000
+00000007
+00000000
+0000151f
+00000001
+00000404
+00000000
+00000007
+00000000
+00001520
+00000001
+00000408
+00000000
+00000007
+00000000
+00001521
+00000001
+00000401
+00000000
+00000007
+00000000
+00001522
+00000001
+00000402
+00000000
+00000007
+00000000
+00001523
+00000001
+00000404
+00000000
+00000007
+00000000
+00001524
+00000001
+00000408
+00000000
+00000007
+00000000
+00001525
+00000001
+00000401
+00000000
+00000007
+00000000
+00001526
+00000001
+00000402
+00000000
+00000007
+00000000
+00001527
+00000001
+00000404
+00000000
+00000007
+00000000
+00001528
+00000001
+00000408
+00000000
+00000007
+00000000
+00001529
+00000001
+00000401
+00000000
+00000007
+00000000
+0000152a
+00000001
+00000402
+00000000
+00000007
+00000000
+0000152b
+00000001
+00000404
+00000000
+00000007
+00000000
+0000152c
+00000001
+00000408
+00000000
+00000007
+00000000
+0000152d
+00000001
+00000401
+00000000
+00000007
+00000000
+0000152e
+00000001
+00000402
+00000000
+00000007
+00000000
+0000152f
+00000001
+00000404
+00000000
+00000007
+00000000
+00001530
+00000001
+00000408
+00000000
+00000007
+00000000
+00001531
+00000001
+00000401
+00000000
+00000007
+00000000
+00001532
+00000001
+00000402
+00000000
+00000007
+00000000
+00001533
+00000001
+00000404
+00000000
+00000007
+00000000
+00001534
+00000001
+00000408
+00000000
+00000007
+00000000
+00001535
+00000001
+00000401
+00000000
+00000007
+00000000
+00001536
+00000001
+00000402
+00000000
+00000007
+00000000
+00001537
+00000001
+00000404
+00000000
+00000007
+00000000
+00001538
+00000001
+00000408
+00000000
+00000007
+00000000
+00001539
+00000001
+00000401
+00000000
+00000007
+00000000
+0000153a
+00000001
+00000402
+00000000
+00000007
+00000000
+0000153b
+00000001
+00000404
+00000000
+00000007
+00000000
+0000153c
+00000001
+00000408
+00000000
+00000007
+00000000
+0000153d
+00000001
+00000401
+00000000
+00000007
+00000000
+0000153e
+00000001
+00000402
+00000000
+00000007
+00000000
+0000153f
+00000001
+00000404
+00000000
+00000007
+00000000
+00001540
+00000001
+00000408
+00000000
+00000007
+00000000
+00001541
+00000001
+00000401
+00000000
+00000007
+00000000
+00001542
+00000001
+00000402
+00000000
+00000007
+00000000
+00001543
+00000001
+00000404
+00000000
+00000007
+00000000
+00001544
+00000001
+00000408
+00000000
+00000007
+00000000
+00001545
+00000001
+00000401
+00000000
+00000007
+00000000
+00001546
+00000001
+00000402
+00000000
+00000007
+00000000
+00001547
+00000001
+00000404
+00000000
+00000007
+00000000
+00001548
+00000001
+00000408
+00000000
+00000007
+00000000
+00001549
+00000001
+00000401
+00000000
+00000007
+00000000
+0000154a
+00000001
+00000402
+00000000
+00000007
+00000000
+0000154b
+00000001
+00000404
+00000000
+00000007
+00000000
+0000154c
+00000001
+00000408
+00000000
+00000007
+00000000
+0000154d
+00000001
+00000401
+00000000
+00000007
+00000000
+0000154e
+00000001
+00000402
+00000000
+00000007
+00000000
+0000154f
+00000001
+00000404
+00000000
+00000007
+00000000
+00001550
+00000001
+00000408
+00000000
+00000007
+00000000
+00001551
+00000001
+00000401
+00000000
+00000007
+00000000
+00001552
+00000001
+00000402
+00000000
+00000007
+00000000
+00001553
+00000001
+00000404
+00000000
+00000007
+00000000
+00001554
+00000001
+00000408
+00000000
+00000007
+00000000
+00001555
+00000001
+00000401
+00000000
+00000007
+00000000
+00001556
+00000001
+00000402
+00000000
+00000007
+00000000
+00001557
+00000001
+00000404
+00000000
+00000007
+00000000
+00001558
+00000001
+00000408
+00000000
+00000007
+00000001
+00000e7a
+00000001
+0000040f
+00000000
+00000007
+00000001
+00000f40
+00000043
+0000010f
+00000000
+00000007
+00000001
+000011ea
+00000001
+00000108
+00000000
+00000007
+00000002
+000010cf
+00000001
+0000040f
+00000000
+00000007
+00000002
+000011fb
+00000001
+0000040f
+00000000
+00000007
+00000003
+000014ba
+00000044
+0000010f
+00000000
 8f000080
 00000000
 0f000080
@@ -357,6 +1065,50 @@
 00000303
 0f000080
 00000304
+8f000080
+00000400
+0f000080
+00000401
+0d000080
+00000402
+0d000080
+00000403
+0d000080
+00000404
+8b000080
+00000500
+0b000080
+00000501
+0b000080
+00000502
+0b000080
+00000503
+0b000080
+00000504
+8f000080
+00000600
+0f000080
+00000601
+07000080
+00000602
+06000080
+00000603
+06000080
+00000604
+8f000080
+00000700
+0f000080
+00000701
+0f000080
+00000702
+0f000080
+00000703
+0f000080
+00000704
+00000000
+00000402
+00000015
+00000015
 00000002
 00000080
 00000001
@@ -371,3 +1123,19 @@
 00000246
 00000001
 000002aa
+00000002
+00000eb4
+00000003
+00000ec5
+00000004
+00001111
+00000005
+00001122
+00000006
+000014fa
+00000007
+0000150b
+00000000
+00001559
+00000001
+0000156a
--- a/tests/cases/frame_end.json
+++ b/tests/cases/frame_end.json
@@ -1,7 +1,7 @@
 {
   "name": "frame_end",
   "bench": true,
-  "cycles": 3700,
+  "cycles": 6900,
   "seed": 16,
   "setup": [
     [
@@ -53,6 +53,50 @@
         3,
         9
       ]
+    },
+    {
+      "lines": 5,
+      "period": 100,
+      "width": 128,
+      "offsets": [
+        0,
+        6,
+        3,
+        9
+      ]
+    },
+    {
+      "lines": 5,
+      "period": 100,
+      "width": 128,
+      "offsets": [
+        0,
+        6,
+        3,
+        9
+      ]
+    },
+    {
+      "lines": 5,
+      "period": 100,
+      "width": 128,
+      "offsets": [
+        0,
+        6,
+        3,
+        9
+      ]
+    },
+    {
+      "lines": 5,
+      "period": 100,
+      "width": 128,
+      "offsets": [
+        0,
+        6,
+        3,
+        9
+      ]
     }
   ],
   "events": [
@@ -82,7 +126,786 @@
         "line": 1,
         "word": 50
       }
+    },
+    {
+      "kind": "config",
+      "at": {
+        "section": 0,
+        "frame": 4,
+        "line": 0,
+        "word": 20
+      },
+      "address": 11,
+      "data": 15
     }
   ],
-  "phases": 4
+  "phases": 4,
+  "check_lost": true,
+  "replace": [
+    [
+      0,
+      4,
+      1,
+      75,
+      1,
+      4,
+      "data"
+    ],
+    [
+      0,
+      4,
+      1,
+      80,
+      1,
+      14,
+      "data"
+    ],
+    [
+      0,
+      4,
+      1,
+      83,
+      1,
+      13,
+      "data"
+    ],
+    [
+      0,
+      4,
+      1,
+      86,
+      1,
+      11,
+      "data"
+    ],
+    [
+      0,
+      4,
+      1,
+      89,
+      1,
+      7,
+      "data"
+    ],
+    [
+      0,
+      4,
+      3,
+      75,
+      1,
+      1,
+      "data"
+    ],
+    [
+      0,
+      4,
+      3,
+      75,
+      1,
+      2,
+      "train"
+    ],
+    [
+      0,
+      4,
+      3,
+      78,
+      1,
+      2,
+      "data"
+    ],
+    [
+      0,
+      4,
+      3,
+      78,
+      1,
+      4,
+      "train"
+    ],
+    [
+      0,
+      4,
+      3,
+      81,
+      1,
+      4,
+      "data"
+    ],
+    [
+      0,
+      4,
+      3,
+      81,
+      1,
+      8,
+      "train"
+    ],
+    [
+      0,
+      4,
+      3,
+      84,
+      1,
+      8,
+      "data"
+    ],
+    [
+      0,
+      4,
+      3,
+      84,
+      1,
+      1,
+      "train"
+    ],
+    [
+      0,
+      4,
+      2,
+      11,
+      1,
+      2,
+      "fill"
+    ],
+    [
+      1,
+      4,
+      2,
+      0,
+      1,
+      15,
+      "code_error"
+    ],
+    [
+      1,
+      4,
+      4,
+      -2,
+      67,
+      15,
+      "train"
+    ],
+    [
+      2,
+      5,
+      0,
+      0,
+      1,
+      15,
+      "code_error"
+    ],
+    [
+      2,
+      5,
+      3,
+      0,
+      1,
+      15,
+      "code_error"
+    ],
+    [
+      1,
+      5,
+      2,
+      80,
+      1,
+      8,
+      "train"
+    ],
+    [
+      3,
+      6,
+      2,
+      -3,
+      68,
+      15,
+      "train"
+    ],
+    [
+      0,
+      6,
+      3,
+      0,
+      1,
+      15,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      1,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      2,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      3,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      4,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      5,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      6,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      7,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      8,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      9,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      10,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      11,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      12,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      13,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      14,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      15,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      16,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      17,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      18,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      19,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      20,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      21,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      22,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      23,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      24,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      25,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      26,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      27,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      28,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      29,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      30,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      31,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      32,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      33,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      34,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      35,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      36,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      37,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      38,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      39,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      40,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      41,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      42,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      43,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      44,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      45,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      46,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      47,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      48,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      49,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      50,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      51,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      52,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      53,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      54,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      55,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      56,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      57,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      58,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      59,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      60,
+      1,
+      8,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      61,
+      1,
+      1,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      62,
+      1,
+      2,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      63,
+      1,
+      4,
+      "code_error"
+    ],
+    [
+      0,
+      6,
+      3,
+      64,
+      1,
+      8,
+      "code_error"
+    ]
+  ]
 }
