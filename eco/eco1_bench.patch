--- a/tb/README.rst
+++ b/tb/README.rst
@@ -72,7 +72,9 @@
    * - ``+test=all_lost``
      - R6: every section removed mid-frame (lane resets and error bursts, the
        one of section 0 on its lane 1 alone), readout restart, sections back
-       one frame apart
+       one frame apart. LOST around each loss: a clear taken at E+2 (the bit
+       stays set) and at E+3 (cleared), reads at E+2 and E+3, refused writes,
+       and the bits still set once every section is back
      - 7,000
    * - ``+test=config_frame``
      - R8, S4 and case (d): width and lane maps changed twice, before and after the
@@ -82,10 +84,11 @@
        first pair, with a WIDTH write pending that must apply at frame 6
      - 10,100
    * - ``+test=config``
-     - every register, refused writes, header bits 14:8, reads of FRAMES and
-       ERRORS while they count, back-pressure, section enable, symbol errors,
-       three errored words in a row and four K27.7 symbols in a row on one lane
-       (neither may drop word lock), FRAME on one lane of every section, and
+     - every register (LOST with no loss), refused writes, header bits 14:8,
+       reads of FRAMES and ERRORS while they count, back-pressure, section
+       enable, symbol errors, three errored words in a row and four K27.7
+       symbols in a row on one lane (neither may drop word lock), FRAME on
+       one lane of every section, and
        cut lines padded by two, one and three pixels a lane. Lanes 9 and 13
        send TRAIN up to words 150 and 80 after ``sec_lock``: STATUS must show
        WORD_LOCK for sections 2 and 3 meanwhile, and the deskew overflow at
@@ -93,7 +96,8 @@
      - 5,200
    * - ``+test=rejoin``
      - S1 and case (a): section 3 restarted out of phase (others at line 200) stays
-       blank, then rejoins leading by 50 cycles
+       blank, then rejoins leading by 50 cycles. LOST read before the loss,
+       before the rejoin and after it, then cleared
      - 12,400
    * - ``+test=frame_end``
      - S2 and case (b): section 1's lane clocks stop mid-line in a frame's last line
@@ -103,14 +107,49 @@
    * - ``+test=resets +seed=3``
      - ``rst_n`` alone in mid-traffic, with every lane reset, at a line start,
        and between the two words of a write; 50 ns pulses; a request held from
-       inside the reset
+       inside the reset. Section 0 is lost in frames 0 and 1, and a loss
+       meets its first aligned markers in DESKEW in frame 1 (no LOST bit)
+       and its FRAME marker in LOCKED in frame 2 (bit set); the exit edge is
+       measured in frames 0 and 1 (below). A lane reset in frame 1 sets a
+       LOST bit, and a read of LOST is the first request after each of the
+       first three resets. From frame 4's freeze every section is disabled
+       but in lock. A CTRL write enabling a section taken at E-1 before its
+       loss sets its bit, one taken at E does not; E is placed by the latency
+       from a lane reset just after a core edge, measured in the same run
      - 10,100
    * - ``+test=lane_resets +seed=5``
      - each ``lane_rst_n`` alone in mid-traffic, then the reset edge swept
        across a lane period in eighths; a request in the first cycle after
-       each. Then test mode (below)
+       each. LOST after every round, a clear of two bits, and a second lane
+       reset of section 0 while it is out of lock. Section 3 is disabled in
+       frame 0 and lost there, which sets nothing. Section 2, disabled after
+       the line 2 freeze of frame 2, sets its bit when lost there; it still
+       joins frame 3, and its loss after that frame's freeze sets nothing.
+       Then test mode (below)
      - 6,600, then 7 us of ``scan_clk``
 
+The ``LOST`` checks find edge E, at which a section's lock controller leaves
+LOCKED or ACTIVE, as the first core edge after which ``sec_lock`` reads low.
+A clear at E+n has its data word taken at that edge, with the header sent
+ahead of the loss. The exact runs can add only requests, since any other
+stimulus would change the model's line list and ``sec_lock`` edges.
+
+In ``resets`` the lane clocks have the core clock's period, so section 0
+leaves DESKEW, and LOCKED at a FRAME marker, a fixed number of core edges
+after the first core edge of the marker's line. STATUS reads back to back
+sample every other edge; two exits of each kind, read at opposite phases,
+give that number exactly. A loss is then placed on a third exit of each
+kind, with the reset on lane 0, whose marker already waits in the deskew,
+and the run fails unless ``sec_lock`` falls at the exit edge and STATUS
+still shows the old state one edge before it.
+
+In every run, each lane reset that finds its section in lock (``rst_n``
+high, outside test mode) must have ``sec_lock`` low after the third core
+edge at or after the reset, or the fourth when the reset falls at an edge:
+the bound of "Loss events" in the interface specification, with no delays.
+Each run prints the count, the late ones and the largest number of edges
+seen.
+
 The reset runs have no fixed expected line list: their seed places the resets,
 and the scoreboard allows a blank region or a break in the line sequence only
 from a reset to the frame by which the section must be back.
--- a/tb/rizhao_tb.sv
+++ b/tb/rizhao_tb.sv
@@ -6,6 +6,8 @@
     localparam real MIN_RESET_NS = 50.0;
     localparam real SCAN_HALF_NS = 20.0;
     localparam int  LOCK_SLACK   = 16;     // cycles between the model's sec_lock edge and the design's
+    localparam int  FALL_TIMEOUT = 400;    // cycles to wait for a loss
+    localparam int  ADDR_LOST    = 8'h0B;
 
     // PORTS OF THE DESIGN
     logic         core_clk;
@@ -230,6 +232,18 @@
             mismatch($sformatf("write %02h after reset refused", address));
     endtask
 
+    task automatic first_read_after_reset(int address, int value);
+        logic [15:0] response;
+        longint taken;
+        u_cfg.send_word({1'b0, 7'd0, address[7:0]}, 1'b1, taken);
+        if (taken - release_cycle < 2 || taken - release_cycle > 6)
+            mismatch($sformatf("first request taken %0d cycles after reset", taken - release_cycle));
+        u_cfg.wait_response(response);
+        if (response != value[15:0])
+            mismatch($sformatf("read %02h first after reset: expected %04h, got %04h", address,
+                               value[15:0], response));
+    endtask
+
     task automatic pulse_rst(real length_ns, bit with_lanes);
         rst_n = 1'b0;
         if (with_lanes)
@@ -371,6 +385,188 @@
         end
     endfunction
 
+    // LOSS EVENTS
+    // Edge E of a loss is the core edge after which sec_lock reads low. The
+    // edge is given in the count that send_word reports for a taken word, so a
+    // word taken at E+n reports fall_edge + n.
+    task automatic wait_lock_fall(int section, output longint fall_edge);
+        longint edge_count;
+        fall_edge = -1;
+        if (!sec_lock[section]) begin
+            mismatch($sformatf("section %0d out of lock before its loss", section));
+            return;
+        end
+        repeat (FALL_TIMEOUT) begin
+            @(posedge core_clk);
+            edge_count = u_cfg.cycle;
+            #0.05;
+            if (!sec_lock[section]) begin
+                fall_edge = edge_count;
+                return;
+            end
+        end
+        mismatch($sformatf("section %0d not lost within %0d cycles", section, FALL_TIMEOUT));
+    endtask
+
+    // The header goes out ahead of the loss, and the data word waits for edge E+edges.
+    task automatic write_lost_after_fall(int section, int data, int edges, int response);
+        logic [15:0] got;
+        longint fall_edge;
+        longint taken;
+        u_cfg.acquire();
+        u_cfg.send_word({1'b1, 7'd0, ADDR_LOST[7:0]}, 1'b0, taken);
+        wait_lock_fall(section, fall_edge);
+        repeat (edges - 1) @(posedge core_clk);
+        u_cfg.send_word(data[15:0], 1'b1, taken);
+        u_cfg.wait_response(got);
+        u_cfg.busy = 1'b0;
+        if (fall_edge >= 0 && taken != fall_edge + edges)
+            mismatch($sformatf("LOST data word taken at E+%0d, not E+%0d", taken - fall_edge, edges));
+        if (got != response[15:0])
+            mismatch($sformatf("write %02h <= %04h at E+%0d: expected response %04h, got %04h",
+                               ADDR_LOST, data[15:0], edges, response[15:0], got));
+    endtask
+
+    task automatic read_lost_after_fall(int section, int edges, int value);
+        logic [15:0] got;
+        longint fall_edge;
+        longint header;
+        wait_lock_fall(section, fall_edge);
+        repeat (edges - 1) @(posedge core_clk);
+        u_cfg.read(ADDR_LOST, got, header);
+        if (fall_edge >= 0 && header != fall_edge + edges)
+            mismatch($sformatf("LOST header taken at E+%0d, not E+%0d", header - fall_edge, edges));
+        if (got != value[15:0])
+            mismatch($sformatf("read %02h at E+%0d: expected %04h, got %04h", ADDR_LOST, edges,
+                               value[15:0], got));
+    endtask
+
+    // For a loss that has already begun. The count of sec_lock falls moves at
+    // E+1, so three more edges pass the setting of the section's bit.
+    task automatic wait_lock_falls(int section, int count);
+        for (int waited = 0; waited < FALL_TIMEOUT && lock_falls[section] < count; waited++)
+            @(posedge core_clk);
+        if (lock_falls[section] < count)
+            mismatch($sformatf("section %0d not lost within %0d cycles", section, FALL_TIMEOUT));
+        wait_cycles(3);
+    endtask
+
+    // LANE RESET TO LOSS
+    // A lane reset clears its lane's word lock at once, and the lock reaches
+    // the lock controller through a two-flop synchronizer in core_clk. The
+    // specification puts edge E at most two edges after the first core edge
+    // that samples the cleared lock, which with no delays in the bench is the
+    // first edge at or after the reset, or the next one when the reset falls
+    // at an edge. So every lane reset that finds its section in lock (rst_n
+    // high, outside test mode) must have sec_lock low after the third core
+    // edge at or after it, or after the fourth.
+    localparam int LOSS_EDGES = 3;
+
+    int loss_checks;
+    int loss_late;
+    int loss_edges_worst [2];   // after a reset between edges, and at an edge
+
+    initial begin
+        loss_checks      = 0;
+        loss_late        = 0;
+        loss_edges_worst = '{0, 0};
+    end
+
+    task automatic check_loss_bound(int lane);
+        int     section;
+        real    fall_ns;
+        longint first;
+        longint last;
+        longint count;
+        longint low_edge;
+        bit     at_edge;
+        section = lane / 4;
+        fall_ns = $realtime;
+        if (test_mode || !rst_n || !sec_lock[section])
+            return;
+        first   = longint'($ceil((fall_ns - 0.002) / core_period - 0.5));
+        at_edge = (real'(first) + 0.5) * core_period - fall_ns < 0.002;
+        last    = first + LOSS_EDGES - 1 + longint'(at_edge);
+        low_edge = -1;
+        do begin
+            @(posedge core_clk);
+            count = u_cfg.cycle;
+            #0.05;
+            if (low_edge < 0 && !sec_lock[section])
+                low_edge = count;
+        end while (count < last);
+        if (!rst_n)
+            return;
+        loss_checks++;
+        if (sec_lock[section]) begin
+            loss_late++;
+            mismatch($sformatf("section %0d still in lock %0d core edges after a reset of lane %0d",
+                               section, last - first + 1, lane));
+            return;
+        end
+        if (low_edge - first + 1 > loss_edges_worst[at_edge])
+            loss_edges_worst[at_edge] = int'(low_edge - first + 1);
+    endtask
+
+    for (genvar lane = 0; lane < 16; lane++) begin : g_loss_bound
+        always @(negedge lane_rst_n[lane])
+            fork
+                check_loss_bound(lane);
+            join_none
+    end
+
+    // One cause after another: sections 0, 1 and 3 lose word lock on an error
+    // burst, section 2 on a lane reset. The clear at E+2 meets the setting of
+    // bit 0 and loses, the clear at E+3 comes after bit 1 is set and wins.
+    task automatic lost_every_cause();
+        wait_until(bursts[1][0].from_ns - 10 * core_period);
+        u_cfg.read_check(ADDR_LOST, 16'h0000);
+        write_lost_after_fall(0, 16'h0001, 2, 16'h0000);
+        u_cfg.read_check(ADDR_LOST, 16'h0001);
+
+        wait_until(bursts[6][0].from_ns);
+        write_lost_after_fall(1, 16'h0002, 3, 16'h0000);
+        u_cfg.read_check(ADDR_LOST, 16'h0001);
+
+        read_lost_after_fall(2, 2, 16'h0001);
+        u_cfg.read_check(ADDR_LOST, 16'h0005);
+        read_lost_after_fall(3, 3, 16'h000D);
+
+        // refused writes, and writes to other registers, clear nothing
+        u_cfg.write_check(ADDR_LOST, 16'h001F, 1);
+        u_cfg.write_check(ADDR_LOST, 16'h800F, 1);
+        u_cfg.write_check(ADDR_LOST, 16'hFFFF, 1);
+        u_cfg.read_check(ADDR_LOST, 16'h000D);
+        u_cfg.write_check(8'h01, 16'h00FE, 0);
+        u_cfg.write_check(8'h03, 16'hE4E4, 0);
+        u_cfg.read_check(ADDR_LOST, 16'h000D);
+
+        // every section back in the open frame, the bits still set
+        wait_until(frame_time(3, 6, 2, 0));
+        u_cfg.read_check(8'h09, 16'h000F);
+        u_cfg.read_check(ADDR_LOST, 16'h000D);
+        u_cfg.write_check(ADDR_LOST, 16'h000F, 0);
+        u_cfg.read_check(ADDR_LOST, 16'h0000);
+    endtask
+
+    // Section 3 is lost in line 100 of frame 1, comes back out of phase in its
+    // own frame 2, which the top refuses, and rejoins in frame 3.
+    task automatic lost_through_rejoin();
+        wait_until(frame_time(3, 1, 90, 0));
+        u_cfg.read_check(ADDR_LOST, 16'h0000);
+        wait_until(frame_time(3, 2, 5, 0));
+        u_cfg.read_check(8'h08, STATUS_ALL_ACTIVE);
+        u_cfg.read_check(8'h09, 16'h0007);
+        u_cfg.read_check(ADDR_LOST, 16'h0008);
+        wait_until(frame_time(3, 3, 2, 0));
+        u_cfg.read_check(8'h09, 16'h000F);
+        u_cfg.read_check(ADDR_LOST, 16'h0008);
+        u_cfg.write_check(ADDR_LOST, 16'h0007, 0);
+        u_cfg.read_check(ADDR_LOST, 16'h0008);
+        u_cfg.write_check(ADDR_LOST, 16'h0008, 0);
+        u_cfg.read_check(ADDR_LOST, 16'h0000);
+    endtask
+
     // CONFIGURATION RUN
     // A frame start within a few cycles of the header may or may not be counted.
     task automatic read_frames_while_counting();
@@ -434,7 +630,7 @@
         logic [15:0] value;
         longint header;
         int refused_widths [7] = '{0, 56, 63, 100, 648, 16'hFFFF, 16'h8280};
-        int unlisted [8] = '{8'h05, 8'h06, 8'h07, 8'h0B, 8'h10, 8'h3F, 8'h80, 8'hFF};
+        int unlisted [7] = '{8'h05, 8'h06, 8'h07, 8'h10, 8'h3F, 8'h80, 8'hFF};
 
         u_cfg.stall_percent = 30;
         u_cfg.read_check(8'h00, 16'h5258);
@@ -486,6 +682,11 @@
         u_cfg.write_check(8'h0A, 16'h0000, 1);
         u_cfg.read_check(8'h0A, frames_seen[15:0]);
 
+        u_cfg.read_check(ADDR_LOST, 16'h0000);
+        u_cfg.write_check(ADDR_LOST, 16'h0010, 1);
+        u_cfg.write_check(ADDR_LOST, 16'h000F, 0);
+        u_cfg.read_check(ADDR_LOST, 16'h0000);
+
         for (int s = 0; s < 4; s++) begin
             u_cfg.read_check(8'h0C + s, errors_expected[s]);
             u_cfg.write_check(8'h0C + s, 16'hA5A5, 0);
@@ -542,7 +743,8 @@
     endtask
 
     task automatic check_after_block_reset();
-        first_access_after_reset(8'h02, generic_width);
+        first_read_after_reset(ADDR_LOST, 16'h0000);
+        u_cfg.write_check(8'h02, generic_width, 0);
         u_cfg.read_check(8'h00, 16'h5258);
         u_cfg.read_check(8'h01, 16'h00F0);
         u_cfg.read_check(8'h0A, 16'h0000);
@@ -558,14 +760,296 @@
                                u_score.full_lines - full_before));
     endtask
 
+    // LOSS AGAINST A CTRL WRITE
+    // With every section disabled in the committed set, a CTRL write reaches
+    // the committed set one edge after its data word is taken. The loss is
+    // placed against that edge by its latency from a lane reset that falls
+    // 0.2 ns after a core edge. The lane reset clears the lane's word lock at
+    // once and only core clock flops follow, so the latency is a fixed number
+    // of core edges, whatever the lane clock's phase.
+    localparam real AFTER_EDGE_NS = 0.2;
+
+    task automatic lane_reset_after_edge(int lane, output longint reset_edge);
+        @(posedge core_clk);
+        reset_edge = u_cfg.cycle;
+        #(AFTER_EDGE_NS);
+        lane_rst_n[lane] = 1'b0;
+        fork
+            begin
+                #(MIN_RESET_NS);
+                lane_rst_n[lane] = 1'b1;
+            end
+        join_none
+    endtask
+
+    task automatic check_locked(int section);
+        logic [15:0] status;
+        longint header;
+        int state;
+        u_cfg.read(8'h08, status, header);
+        state = (status >> (3 * section)) & 7;
+        if (state != 3 && state != 4)
+            mismatch($sformatf("section %0d in state %0d, not LOCKED or ACTIVE, before its loss", section,
+                               state));
+    endtask
+
+    task automatic measure_loss_latency(int lane, output int latency);
+        longint reset_edge;
+        longint fall_edge;
+        check_locked(lane / 4);
+        lane_reset_after_edge(lane, reset_edge);
+        wait_lock_fall(lane / 4, fall_edge);
+        latency = int'(fall_edge - reset_edge);
+        $display("section %0d lost %0d core edges after a reset of lane %0d", lane / 4, latency, lane);
+    endtask
+
+    // The CTRL data word is taken at edge W = E + offset, where E is the loss
+    // of the section that the write enables.
+    task automatic enable_against_loss(int section, int latency, int offset, int lost_expected);
+        logic [15:0] got;
+        logic [15:0] lost;
+        longint reset_edge;
+        longint fall_edge;
+        longint taken;
+        longint header;
+        check_locked(section);
+        if (latency + offset < 1) begin
+            mismatch($sformatf("loss latency %0d too short for a write at E + %0d", latency, offset));
+            return;
+        end
+        u_cfg.acquire();
+        u_cfg.send_word({1'b1, 7'd0, 8'h01}, 1'b0, taken);
+        lane_reset_after_edge(4 * section, reset_edge);
+        fork
+            wait_lock_fall(section, fall_edge);
+            begin
+                repeat (latency + offset - 1) @(posedge core_clk);
+                u_cfg.send_word(16'h0010 << section, 1'b1, taken);
+                u_cfg.wait_response(got);
+            end
+        join
+        u_cfg.busy = 1'b0;
+
+        if (fall_edge < 0 || taken != fall_edge + offset)
+            mismatch($sformatf("CTRL data word taken at E + %0d, not E + %0d", taken - fall_edge, offset));
+        if (got != 16'h0000)
+            mismatch($sformatf("CTRL write enabling section %0d refused", section));
+        wait_cycles(3);
+        u_cfg.read(ADDR_LOST, lost, header);
+        if (lost != lost_expected[15:0])
+            mismatch($sformatf("LOST %04h, expected %04h, with section %0d lost at E and enabled at E + %0d",
+                               lost, lost_expected[15:0], section, offset));
+    endtask
+
+    // Every section is disabled from frame 4's freeze on and stays in lock, so
+    // frame 5 is blank until its reset. Section 0 gives the loss latency.
+    // Section 1 is enabled by a write taken at E-1 and sets its bit, section 2
+    // by one taken at E and does not.
+    task automatic lost_against_enable();
+        int latency;
+        for (int s = 0; s < 4; s++)
+            allow_blank(s, frame_time(s, 5, 0, 0), frame_time(s, 6, 0, 0));
+        allow_gap(frame_time(0, 5, 0, 0), frame_time(0, 6, 0, 0));
+        u_cfg.write_check(8'h01, 16'h0000, 0);
+
+        wait_until(frame_time(2, 4, 4, 10));
+        u_cfg.read_check(8'h01, 16'h0000);
+        u_cfg.read_check(ADDR_LOST, 16'h0000);
+        measure_loss_latency(0, latency);
+        wait_cycles(8);
+        u_cfg.read_check(ADDR_LOST, 16'h0000);
+
+        enable_against_loss(1, latency, -1, 16'h0002);
+        u_cfg.write_check(8'h01, 16'h0000, 0);
+        enable_against_loss(2, latency, 0, 16'h0002);
+    endtask
+
+    // LOSS AGAINST ANOTHER EXIT
+    // The lane clocks of this run have the core clock's period, so every lane
+    // word keeps one phase against the core edges, and section 0 leaves DESKEW
+    // (at its first aligned markers) and LOCKED (at a FRAME marker) a fixed
+    // number of edges after the first core edge at or after the start of the
+    // marker's line on lane 0. Back-to-back STATUS reads sample every other
+    // edge, and a read whose header is taken at edge H shows the state after
+    // edge H-2, so one exit gives its offset within two edges. Two exits of
+    // each kind, read at opposite phases, give it exactly. A third exit of
+    // each kind then meets a loss placed by the latency from a lane reset
+    // just after a core edge, measured in the same run. Lane 1, the last of
+    // the section by 10 words, is reset before the second measured exits and
+    // the tests alike; lane 0, the first by 10 words, makes the loss, so its
+    // marker already waits in the deskew.
+    localparam int STATE_DESKEW = 2;
+    localparam int STATE_LOCKED = 3;
+    localparam int STATE_ACTIVE = 4;
+    localparam int STATE_LOST   = 5;
+    localparam int EXIT_READS   = 40;
+
+    function automatic longint edge_at_or_after(real time_ns);
+        return longint'($ceil(time_ns / core_period - 0.5));
+    endfunction
+
+    task automatic wait_edge(longint edge_count);
+        longint count;
+        do begin
+            @(posedge core_clk);
+            count = u_cfg.cycle;
+        end while (count < edge_count);
+        if (count != edge_count)
+            mismatch($sformatf("edge %0d passed before it was waited for", edge_count));
+    endtask
+
+    task automatic read_at(int address, longint header_edge, output logic [15:0] value);
+        longint header;
+        u_cfg.read(address, value, header);
+        if (header != header_edge)
+            mismatch($sformatf("read %02h taken at edge %0d, not %0d", address, header, header_edge));
+    endtask
+
+    // Section 0's exit from `from` to `to` at the marker of a line, as an offset
+    // from the line's first core edge, narrowed into [lo, hi]. Reads sample the
+    // edges of the offset's parity `phase`.
+    task automatic measure_exit(int frame, int line, int from, int to, int phase, inout int lo, inout int hi);
+        logic [15:0] value;
+        longint base;
+        longint header;
+        int state;
+        base = edge_at_or_after(frame_time(0, frame, line, 0));
+        wait_edge(base + phase + 1);
+        for (int n = 0; n < EXIT_READS; n++) begin
+            header = base + phase + 2 + 2 * n;
+            read_at(8'h08, header, value);
+            state = value[2:0];
+            if (state == to) begin
+                if (n == 0)
+                    mismatch($sformatf("section 0 left state %0d before edge %0d", from, header - 2));
+                lo = (int'(header - 3 - base) > lo) ? int'(header - 3 - base) : lo;
+                hi = (int'(header - 2 - base) < hi) ? int'(header - 2 - base) : hi;
+                $display("section 0 leaves state %0d for %0d at frame %0d line %0d, %0d or %0d edges after its start",
+                         from, to, frame, line, header - 3 - base, header - 2 - base);
+                return;
+            end
+            if (state != from) begin
+                mismatch($sformatf("section 0 in state %0d, not %0d or %0d", state, from, to));
+                return;
+            end
+        end
+        mismatch($sformatf("section 0 still in state %0d %0d edges after frame %0d line %0d", from,
+                           2 * EXIT_READS, frame, line));
+    endtask
+
+    task automatic measure_exits(output int deskew_offset, output int frame_offset, output int latency);
+        int deskew_lo;
+        int deskew_hi;
+        int frame_lo;
+        int frame_hi;
+        if (lane_skew[1] - lane_skew[0] < 4 && lane_skew[2] - lane_skew[0] < 4 && lane_skew[3] - lane_skew[0] < 4)
+            mismatch("lane 0 does not lead section 0 by 4 words");
+        deskew_lo = -1000;
+        deskew_hi = 1000;
+        frame_lo  = -1000;
+        frame_hi  = 1000;
+
+        // the first lock, read at even offsets
+        measure_exit(0, -2, STATE_DESKEW, STATE_LOCKED, 0, deskew_lo, deskew_hi);
+        measure_exit(0, 0, STATE_LOCKED, STATE_ACTIVE, 0, frame_lo, frame_hi);
+
+        // lost in line 1 of frame 0 by a reset of lane 1, back in frame 1,
+        // read at odd offsets
+        wait_until(frame_time(0, 0, 1, 20));
+        allow_blank(0, $realtime, frame_time(0, 1, 0, 0));
+        measure_loss_latency(1, latency);
+        wait_cycles(3);
+        u_cfg.read_check(ADDR_LOST, 16'h0001);
+        u_cfg.write_check(ADDR_LOST, 16'h0001, 0);
+        u_cfg.read_check(ADDR_LOST, 16'h0000);
+        measure_exit(0, 2, STATE_DESKEW, STATE_LOCKED, 1, deskew_lo, deskew_hi);
+        measure_exit(1, 0, STATE_LOCKED, STATE_ACTIVE, 1, frame_lo, frame_hi);
+
+        if (deskew_lo != deskew_hi || frame_lo != frame_hi)
+            mismatch($sformatf("exit offsets not found: DESKEW %0d to %0d, LOCKED %0d to %0d", deskew_lo,
+                               deskew_hi, frame_lo, frame_hi));
+        deskew_offset = deskew_lo;
+        frame_offset  = frame_lo;
+    endtask
+
+    // The loss meets section 0's exit from `from` at the marker of a line:
+    // sec_lock falls at the exit edge X, STATUS still shows `from` after edge
+    // X-1 and LOST after edge X+3, and LOST, cleared before, reads
+    // lost_expected at X+3 and X+7.
+    task automatic exit_against_loss(int frame, int line, int offset, int latency, int from,
+                                     int lost_expected);
+        logic [15:0] value;
+        longint exit_edge;
+        longint fall_edge;
+        u_cfg.write_check(ADDR_LOST, 16'h0001, 0);
+        u_cfg.read_check(ADDR_LOST, 16'h0000);
+        exit_edge = edge_at_or_after(frame_time(0, frame, line, 0)) + offset;
+        wait_edge(exit_edge - latency - 1);
+        fork
+            begin
+                longint reset_edge;
+                lane_reset_after_edge(0, reset_edge);
+                wait_lock_fall(0, fall_edge);
+            end
+            begin
+                wait_edge(exit_edge);
+                read_at(8'h08, exit_edge + 1, value);
+                if (value[2:0] != from[2:0])
+                    mismatch($sformatf("section 0 in state %0d, not %0d, one edge before its exit", value[2:0],
+                                       from));
+                read_at(ADDR_LOST, exit_edge + 3, value);
+                if (value != lost_expected[15:0])
+                    mismatch($sformatf("LOST %04h at E+3, expected %04h, with a loss in the exit from state %0d",
+                                       value, lost_expected[15:0], from));
+                read_at(8'h08, exit_edge + 5, value);
+                if (value[2:0] != STATE_LOST)
+                    mismatch($sformatf("section 0 in state %0d, not LOST, at E+5", value[2:0]));
+                read_at(ADDR_LOST, exit_edge + 7, value);
+                if (value != lost_expected[15:0])
+                    mismatch($sformatf("LOST %04h at E+7, expected %04h, with a loss in the exit from state %0d",
+                                       value, lost_expected[15:0], from));
+            end
+        join
+        if (fall_edge != exit_edge)
+            mismatch($sformatf("sec_lock fell at edge %0d, %0d edges after the exit from state %0d", fall_edge,
+                               fall_edge - exit_edge, from));
+        $display("section 0 lost at its exit from state %0d at frame %0d line %0d, edge %0d", from, frame,
+                 line, exit_edge);
+    endtask
+
     task automatic run_resets();
         longint taken;
+        real start;
+        int falls;
+        int deskew_offset;
+        int frame_offset;
+        int latency;
+
+        // section 0's exits in frames 0 and 1, and its loss latency
+        measure_exits(deskew_offset, frame_offset, latency);
+
+        // a loss for rst_n to clear
+        start = frame_time(0, 1, 1, 30);
+        allow_blank(0, start, frame_time(0, 2, 0, 0));
+        falls = lock_falls[0];
+        lane_reset_pulse(1, start, MIN_RESET_NS);
+        wait_lock_falls(0, falls + 1);
+        u_cfg.read_check(ADDR_LOST, 16'h0001);
+
+        // losses at the first aligned markers in DESKEW (no bit), then at the
+        // FRAME marker in LOCKED (bit set), which costs section 0 frame 2
+        exit_against_loss(1, 2, deskew_offset, latency, STATE_DESKEW, 16'h0000);
+        allow_blank(0, frame_time(0, 2, 0, 0), frame_time(0, 3, 0, 0));
+        exit_against_loss(2, 0, frame_offset, latency, STATE_LOCKED, 16'h0001);
 
         // rst_n alone in mid-traffic
         block_reset(2, 1, 1'b0);
         check_after_block_reset();
         check_recovered(3);
 
+        // a loss against the enabling write
+        lost_against_enable();
+
         // rst_n with every lane reset
         block_reset(5, 2, 1'b1);
         check_after_block_reset();
@@ -610,10 +1094,45 @@
             mismatch($sformatf("WIDTH read %0d after lane %0d reset", value, lane));
     endtask
 
+    // Section 3 is disabled from the start, so it never joins frame 0, and its
+    // loss there sets nothing. It is enabled again before the line 2 freeze and
+    // joins frame 1.
+    task automatic lost_while_disabled();
+        int falls;
+        u_cfg.write_check(8'h01, 16'h0070, 0);
+        allow_blank(3, 0.0, frame_time(3, 1, 0, 0));
+        wait_until(frame_time(3, 0, 1, 20));
+        u_cfg.read_check(8'h08, STATUS_ALL_ACTIVE);
+        u_cfg.read_check(8'h09, 16'h0007);
+        falls = lock_falls[3];
+        lane_reset_pulse(14, $realtime, MIN_RESET_NS);
+        wait_lock_falls(3, falls + 1);
+        u_cfg.read_check(ADDR_LOST, 16'h0000);
+        u_cfg.write_check(8'h01, 16'h00F0, 0);
+    endtask
+
     // Resets in rounds, one frame each: in round r section s resets one of its
     // lanes in line min(s, 2). Rounds 4 and 5 sweep the reset edge across a lane
     // clock period in eighths.
+    //
+    // In rounds 1 to 3 LOST follows the committed enable. Section 2 is disabled
+    // in round 1 after the line 2 freeze, so the disable is still pending at its
+    // loss there, which sets its bit. The section still joins round 2's frame,
+    // and its loss after that frame's freeze sets nothing. Enabled again, it
+    // sits out round 3's frame, and its loss after the freeze counts again.
+    // Section 2 resets at word 30 of line 2 in these rounds: the freeze reaches
+    // the decoder about 15 words into the line, and section 3 resets from
+    // word 45.
+    localparam int COMMITTED_WORD = 30;
+
     task automatic run_lane_resets();
+        int lost_expected;
+        int falls [4];
+        logic [15:0] joined;
+        longint header;
+        lost_while_disabled();
+        lost_expected = 0;
+        u_cfg.read_check(ADDR_LOST, lost_expected);
         for (int round = 0; round < 6; round++) begin
             int frame;
             frame = 1 + round;
@@ -635,12 +1154,68 @@
                 end else begin
                     start = start + random_real(0.0, lane_period_ns[lane]);
                 end
-                allow_blank(s, start, frame_time(s, frame + 1, 0, 0));
+                if (round >= 1 && round <= 3 && s == 2)
+                    start = start - frame_time(s, frame, 2, word) + frame_time(s, frame, 2, COMMITTED_WORD);
+
+                // disable pending, then frozen
+                if (round == 1 && s == 2) begin
+                    wait_until(frame_time(s, frame, 2, 24));
+                    u_cfg.write_check(8'h01, 16'h00B0, 0);
+                end
+                if (round == 2 && s == 2) begin
+                    u_cfg.read(8'h09, joined, header);
+                    if (!joined[2])
+                        mismatch($sformatf("section 2 not joined in frame %0d", frame));
+                end
+
+                if (round == 2 && s == 2)
+                    allow_blank(s, start, frame_time(s, frame + 2, 0, 0));
+                else
+                    allow_blank(s, start, frame_time(s, frame + 1, 0, 0));
+                falls[s] = lock_falls[s];
                 lane_reset_pulse(lane, start, MIN_RESET_NS);
+
+                // Section 1 resets a line later, which leaves time for a second
+                // lane reset while section 0 is out of lock. It sets nothing, so
+                // the bit must survive it.
+                if (round == 1 && s == 0) begin
+                    wait_lock_falls(0, falls[0] + 1);
+                    u_cfg.read_check(ADDR_LOST, lost_expected | 16'h0001);
+                    if (sec_lock[0])
+                        mismatch("section 0 back in lock before its second lane reset");
+                    lane_reset_pulse(lane, $realtime, MIN_RESET_NS);
+                    wait_cycles(8);
+                    u_cfg.read_check(ADDR_LOST, lost_expected | 16'h0001);
+                end
+            end
+
+            // Sections 2 and 3 reset a few words apart, so the bits are read
+            // once every section of the round is lost.
+            for (int s = 0; s < 4; s++)
+                wait_lock_falls(s, falls[s] + 1);
+            lost_expected = (round == 2) ? 16'h000B : 16'h000F;
+            u_cfg.read_check(ADDR_LOST, lost_expected);
+
+            // clear between the halves, enable after the second
+            if (round == 1) begin
+                u_cfg.write_check(ADDR_LOST, 16'h0004, 0);
+                lost_expected = 16'h000B;
+                u_cfg.read_check(ADDR_LOST, lost_expected);
+            end
+            if (round == 2)
+                u_cfg.write_check(8'h01, 16'h00F0, 0);
+
+            // a clear leaves the bits whose data bit is 0
+            if (round == 0) begin
+                u_cfg.write_check(ADDR_LOST, 16'h0005, 0);
+                lost_expected = 16'h000A;
+                u_cfg.read_check(ADDR_LOST, lost_expected);
             end
         end
         check_recovered(7);
         check_recovered(8);
+        u_cfg.write_check(ADDR_LOST, 16'h000F, 0);
+        u_cfg.read_check(ADDR_LOST, 16'h0000);
     endtask
 
     // TEST MODE
@@ -784,6 +1359,10 @@
             fork
                 play_config_events();
             join_none
+            if (test_name == "all_lost")
+                lost_every_cause();
+            else if (test_name == "rejoin")
+                lost_through_rejoin();
             wait_until(end_ns);
             final_checks();
         end
@@ -796,6 +1375,8 @@
         if (test_name == "workload")
             $display("FIGURE pixels_per_cycle %0.3f",
                      8.0 * real'(u_score.beats_total) / real'(u_score.span_cycles));
+        $display("lane resets in lock %0d, %0d late, others low within %0d core edges (%0d from a reset at an edge)",
+                 loss_checks, loss_late, loss_edges_worst[0], loss_edges_worst[1]);
         $display("lines %0d (full %0d), frames %0d, beats %0d, mismatches %0d", u_score.lines_seen,
                  u_score.full_lines, frames_seen, u_score.beats_total, mismatches);
         if (mismatches != 0) begin
