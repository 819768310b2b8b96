// Partition bench: one rx_section driven at its own ports.
module rx_section_tb;

    import rizhao_tb_pkg::*;

    localparam int  WIDTH        = 64;
    localparam int  PAIRS        = WIDTH / 2;
    localparam int  LINE_WORDS   = WIDTH / 2;
    localparam int  PERIOD_WORDS = 48;
    localparam int  FRAME_LINES  = 5;
    localparam int  FRAME_SLOTS  = 8;          // five lines, then three periods of blanking
    localparam int  START_WORD   = 100;
    localparam int  FRAMES       = 9;
    localparam real LANE_PERIOD  = 8.333;
    localparam int  STALL_CYCLES = 60;
    localparam int  STALL_SKIP   = 6;
    localparam int  STALL_FIRST  = 1;          // frames with a lane clock stop in every line
    localparam int  STALL_LAST   = 4;
    localparam int  RESET_FRAME  = 5;          // frame and line of the lane reset
    localparam int  RESET_LINE   = 2;
    localparam int  RESET_LANE   = 2;
    localparam int  LONE_LEAD    = 33;         // lane 2 trains again this many words before a frame start
    localparam int  LONE_STOP    = 4;          // lane 1 stops this many words later
    localparam int  LONE_RESUME  = 6;          // and resumes this many words after WORD_LOCK
    localparam int  TEST_LOCK_CYCLES = 40;     // scan cycles

    localparam logic [2:0] TRAINING  = 3'd0;
    localparam logic [2:0] WORD_LOCK = 3'd1;
    localparam logic [2:0] LOCKED    = 3'd3;
    localparam logic [2:0] ACTIVE    = 3'd4;
    localparam logic [2:0] LOST      = 3'd5;
    localparam int         RELOCK_TRIALS = 16;

    // PORTS OF THE DESIGN
    logic        core_clk;
    logic        rst_n;
    logic [3:0]  lane_clk;
    logic [19:0] lane_data [4];
    logic [3:0]  lane_rst_n;
    logic        sec_lock;
    logic [63:0] px_data;
    logic        px_valid;
    logic        px_ready;
    logic        px_line_start;
    logic        px_frame_start;
    logic [2:0]  stat_state;
    logic [3:0]  stat_lane_lock;
    logic [3:0]  scan_out;
    logic        scan_clk;
    logic        test_mode;

    rx_section dut (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .scan_clk       (scan_clk),
        .scan_en        (1'b0),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (scan_out),
        .lane_clk_0     (lane_clk[0]),
        .lane_clk_1     (lane_clk[1]),
        .lane_clk_2     (lane_clk[2]),
        .lane_clk_3     (lane_clk[3]),
        .lane_data_0    (lane_data[0]),
        .lane_data_1    (lane_data[1]),
        .lane_data_2    (lane_data[2]),
        .lane_data_3    (lane_data[3]),
        .lane_rst_n_0   (lane_rst_n[0]),
        .lane_rst_n_1   (lane_rst_n[1]),
        .lane_rst_n_2   (lane_rst_n[2]),
        .lane_rst_n_3   (lane_rst_n[3]),
        .sec_lock       (sec_lock),
        .px_data        (px_data),
        .px_valid       (px_valid),
        .px_ready       (px_ready),
        .px_line_start  (px_line_start),
        .px_frame_start (px_frame_start),
        .cfg_width      (10'(WIDTH)),
        .cfg_byte_mode  (1'b0),
        .cfg_lane_map   (8'hE4),
        .stat_state     (stat_state),
        .stat_lane_lock (stat_lane_lock)
    );

    // RUN SETTINGS
    real    core_period;
    int     seed;
    longint cycle;
    real    core_edge_ns;

    // MONITOR STATE
    bit          lane_reset_done;
    int          lost_count;
    int          lines_full;
    int          pairs;
    int          line_frame;
    int          line_number;
    bit          in_line;
    bit          disturbed;
    bit          was_lost;
    bit          held_valid;
    logic [65:0] held_pair;
    int          stall_pairs [$];
    int          wait_cycles;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 8.333;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
    end

    // CLOCKS
    initial begin
        core_clk = 1'b0;
        #0.001;
        for (longint edge_index = 1; ; edge_index++) begin
            #((edge_index * core_period / 2.0) - $realtime);
            core_clk = ~core_clk;
        end
    end

    bit scan_stopped;

    initial begin
        scan_clk = 1'b0;
        forever begin
            #20.0;
            scan_clk = scan_stopped ? 1'b0 : ~scan_clk;
        end
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        core_edge_ns = $realtime;
    end

    // SOURCE
    // Lines of WIDTH pixels, line 0 of each frame with FRAME, TRAIN while
    // sec_lock is low. A stopped lane clock also stops the word count, so a
    // stop loses no word. Every lane stops after the same word count and
    // resumes in the period of lane 0, the earliest phase, since a lane that
    // stopped or resumed one edge apart from the others would add a word of
    // skew at every stop and pass the 16-word limit within the stop frames.
    int  lane_skew [4]  = '{0, 1, 0, 2};
    real lane_phase [4] = '{1.3, 3.9, 5.2, 7.1};
    bit  stalled;
    bit  resume;
    int  stop_word;
    int  lane_words [4];
    bit          lane_forced [4];      // send forced_word whatever sec_lock says
    logic [19:0] forced_word [4];
    bit          lane_paused [4];      // lane clock stopped, no word counted
    logic [19:0] link_data [4];

    function automatic logic [29:0] pixel_value(int frame, int line, int position);
        logic [12:0] ident;
        logic [31:0] hash;
        ident = {frame[3:0], line[2:0], position[5:0]};
        hash  = mix({19'd0, ident}, 32'h9E3779B1);
        return {hash[31:15], ident};
    endfunction

    function automatic logic [19:0] source_word(int lane, int word);
        int position;
        int frame;
        int slot;
        int line;
        int offset;
        int index;
        logic [29:0] value;
        logic [7:0]  byte_value [2];
        position = word - lane_skew[lane] - START_WORD;
        if (position < 0)
            return WORD_FILL;
        frame  = position / (FRAME_SLOTS * PERIOD_WORDS);
        slot   = position % (FRAME_SLOTS * PERIOD_WORDS);
        line   = slot / PERIOD_WORDS;
        offset = slot % PERIOD_WORDS;
        if (line >= FRAME_LINES || offset > LINE_WORDS)
            return WORD_FILL;
        if (offset == 0)
            return (line == 0) ? WORD_FRAME : WORD_LINE;
        index = offset - 1;
        value = pixel_value(frame, line, 4 * (index / 2) + lane);
        if (index % 2 == 0) begin
            byte_value[0] = value[7:0];
            byte_value[1] = value[15:8];
        end else begin
            byte_value[0] = value[23:16];
            byte_value[1] = {2'b10, value[29:24]};
        end
        return {2'b00, byte_value[1], 2'b00, byte_value[0]};
    endfunction

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic        rd;
        logic        scan_rd;
        logic [19:0] scan_data;

        // The lane domains run on scan_clk in test mode, so TRAIN follows its
        // falling edges there.
        initial begin
            scan_rd   = 1'b0;
            scan_data = 20'd0;
        end

        always @(negedge scan_clk) begin
            if (scan_train) begin
                logic [9:0] low;
                logic [9:0] high;
                low       = encode_symbol(WORD_TRAIN[9:0], scan_rd);
                high      = encode_symbol(WORD_TRAIN[19:10], scan_rd);
                scan_data = {high, low};
            end
        end

        assign lane_data[lane] = scan_train ? scan_data : link_data[lane];

        initial begin
            bit run;
            logic [9:0] low;
            logic [9:0] high;
            logic [19:0] word;
            lane_clk[lane]   = 1'b0;
            link_data[lane]  = 20'd0;
            lane_words[lane] = 0;
            lane_forced[lane] = 1'b0;
            lane_paused[lane] = 1'b0;
            rd = 1'b0;
            wait (loaded);
            #(lane_phase[lane]);
            forever begin
                if (lane == 0 && resume) begin
                    stalled = 1'b0;
                    resume  = 1'b0;
                end
                run = (!stalled || lane_words[lane] < stop_word) && !lane_paused[lane];
                lane_clk[lane] = 1'b0;
                if (run) begin
                    if (lane_forced[lane])
                        word = forced_word[lane];
                    else
                        word = sec_lock ? source_word(lane, lane_words[lane]) : WORD_TRAIN;
                    low  = encode_symbol(word[9:0], rd);
                    high = encode_symbol(word[19:10], rd);
                    link_data[lane] = {high, low};
                    lane_words[lane]++;
                end
                #(LANE_PERIOD / 2.0);
                if (run)
                    lane_clk[lane] = 1'b1;
                #(LANE_PERIOD / 2.0);
            end
        end
    end

    // LANE CLOCK STOPS
    // In each line of the stop frames the lane clocks stop after data word k
    // of lane 0, k taking every value from 6 to 25 in turn. The first words of
    // a stopped line stay in the lane pipeline, so k starts at 6.
    int stall_index;

    initial begin
        int last_line;
        stalled     = 1'b0;
        resume      = 1'b0;
        stall_index = 0;
        last_line   = -1;
        wait (loaded);
        forever begin
            int position;
            int frame;
            int slot;
            @(posedge lane_clk[0]);
            position = lane_words[0] - lane_skew[0] - START_WORD;
            if (position < 0 || !sec_lock)
                continue;
            frame = position / (FRAME_SLOTS * PERIOD_WORDS);
            slot  = position % (FRAME_SLOTS * PERIOD_WORDS);
            if (frame < STALL_FIRST || frame > STALL_LAST || slot / PERIOD_WORDS >= FRAME_LINES
                || position / PERIOD_WORDS == last_line)
                continue;
            if (slot % PERIOD_WORDS == 1 + STALL_SKIP + stall_index % 20) begin
                last_line = position / PERIOD_WORDS;
                stop_word = lane_words[0];
                stalled   = 1'b1;
                repeat (STALL_CYCLES) @(posedge core_clk);
                stall_end();
                resume = 1'b1;
                wait (!stalled);
                stall_index++;
            end
        end
    end

    // LANE RESET
    initial begin
        lane_rst_n = 4'hF;
        #0.5;
        lane_rst_n = 4'h0;
        #(100.0 - $realtime);
        lane_rst_n = 4'hF;
        wait (loaded);
        wait (lane_words[RESET_LANE] == START_WORD + lane_skew[RESET_LANE]
                                        + (RESET_FRAME * FRAME_SLOTS + RESET_LINE) * PERIOD_WORDS + 20);
        lane_rst_n[RESET_LANE] = 1'b0;
        lane_reset_done = 1'b1;
        #50.0;
        lane_rst_n[RESET_LANE] = 1'b1;
    end

    // PIXEL PAIR MONITOR

    function automatic void stall_end();
        stall_pairs.push_back(in_line ? pairs : 0);
    endfunction

    function automatic void check_pixel(int position, logic [31:0] got);
        logic [29:0] want;
        want = pixel_value(line_frame, line_number, position);
        if (got != {2'b00, want})
            mismatch($sformatf("frame %0d line %0d pixel %0d: expected %08h got %08h", line_frame,
                               line_number, position, {2'b00, want}, got));
    endfunction

    // The top's schedule: after a cycle with no pair the next pair may wait up
    // to seven cycles for its bank pair to come round.
    always @(posedge core_clk) begin
        if (!rst_n) begin
            px_ready    <= 1'b0;
            wait_cycles <= 0;
        end else if (px_valid && px_ready) begin
            px_ready <= 1'b1;
        end else if (wait_cycles > 0) begin
            px_ready    <= 1'b0;
            wait_cycles <= wait_cycles - 1;
        end else if (px_ready && !px_valid && in_line) begin
            px_ready    <= 1'b0;
            wait_cycles <= $urandom_range(6);
        end else begin
            px_ready <= 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            in_line    = 1'b0;
            held_valid = 1'b0;
        end else begin
            if (held_valid && !(px_valid && {px_line_start, px_frame_start, px_data} == held_pair))
                mismatch("px_valid fell or the pair changed before px_ready took it");
            held_valid = px_valid && !px_ready;
            held_pair  = {px_line_start, px_frame_start, px_data};

            if (stat_state == LOST || stat_state == TRAINING) begin
                if (px_valid)
                    mismatch($sformatf("px_valid high in state %0d", stat_state));
                // every entry into LOST counts, also one before a new line
                if (stat_state == LOST && !was_lost)
                    lost_count++;
                if (stat_state == LOST)
                    disturbed = 1'b1;
            end
            was_lost = stat_state == LOST;
            if (!px_valid && (px_line_start || px_frame_start))
                mismatch("px_line_start or px_frame_start without px_valid");

            if (px_valid && px_ready) begin
                if (px_line_start) begin
                    if (in_line && !disturbed)
                        mismatch($sformatf("frame %0d line %0d: %0d pairs, expected %0d", line_frame,
                                           line_number, pairs, PAIRS));
                    line_frame  = px_data[12:9];
                    line_number = px_data[8:6];
                    pairs       = 0;
                    in_line     = 1'b1;
                    disturbed   = 1'b0;
                    if (px_frame_start != (line_number == 0))
                        mismatch($sformatf("frame %0d line %0d: px_frame_start %0d", line_frame,
                                           line_number, px_frame_start));
                end else if (px_frame_start) begin
                    mismatch("px_frame_start on a pair that does not start a line");
                end
                if (!in_line) begin
                    if (!disturbed)
                        mismatch("pair outside a line");
                end else if (pairs >= PAIRS) begin
                    mismatch($sformatf("frame %0d line %0d: more than %0d pairs", line_frame,
                                       line_number, PAIRS));
                    in_line = 1'b0;
                end else begin
                    check_pixel(2 * pairs, px_data[31:0]);
                    check_pixel(2 * pairs + 1, px_data[63:32]);
                    pairs++;
                    if (pairs == PAIRS) begin
                        in_line = 1'b0;
                        lines_full++;
                    end
                end
            end
        end
    end

    // TEST MODE SWITCH
    // rst_n is held low while test_mode changes, and moves only while
    // scan_clk is low.
    task automatic switch_test_mode(bit value);
        if (!scan_stopped)
            @(negedge scan_clk);
        #1.0;
        rst_n = 1'b0;
        #10.0;
        test_mode  = value;
        scan_train = value;
        #50.0;
        if (!scan_stopped)
            @(negedge scan_clk);
        #1.0;
        rst_n = 1'b1;
    endtask

    // MAIN
    initial begin
        int table_words [1024];
        real end_ns;

        rst_n       = 1'b1;
        test_mode   = 1'b0;
        scan_stopped = 1'b0;
        scan_train  = 1'b0;
        loaded      = 1'b0;
        mismatches  = 0;
        reset_acted = 1'b0;
        cycle       = 0;
        lost_count  = 0;
        lines_full  = 0;
        pairs       = 0;
        disturbed   = 1'b0;
        was_lost    = 1'b0;
        lane_reset_done = 1'b0;
        fork
            begin
                #0.5;
                rst_n = 1'b0;
            end
        join_none
        fork
            begin
                repeat (2) @(posedge core_clk);
                #0.01;
                reset_acted = 1'b1;
            end
        join_none
        #0.01;
        void'($urandom(seed));

        $readmemh("tb/vectors/code8b10b.hex", table_words);
        foreach (table_words[n])
            code_table[n] = table_words[n];
        if (code_table[10'h0BC] == 0) begin
            $display("BENCH FAIL: no 8b/10b table in tb/vectors");
            $fatal(1, "no table");
        end
        loaded = 1'b1;

        end_ns = (START_WORD + (FRAMES * FRAME_SLOTS + 1) * PERIOD_WORDS) * LANE_PERIOD
                 + (STALL_LAST - STALL_FIRST + 1) * FRAME_LINES * STALL_CYCLES * core_period + 2000.0;
        fork
            begin
                #(end_ns + 3000.0 + (RELOCK_TRIALS * 200 + 3 * FRAME_SLOTS * PERIOD_WORDS) * LANE_PERIOD);
                $display("BENCH FAIL: watchdog at %0t ns", $realtime);
                $fatal(1, "watchdog");
            end
        join_none

        #(100.0 - $realtime);
        rst_n = 1'b1;
        #(end_ns - $realtime);

        // RESULTS
        // The clock stops must show the first pair of a line offered exactly
        // once four pairs are in, so the stop positions must also reach a line
        // with fewer pairs.
        begin
            int smallest;
            int largest;
            bit none_offered;
            smallest     = 1000;
            largest      = 0;
            none_offered = 1'b0;
            foreach (stall_pairs[n]) begin
                if (stall_pairs[n] == 0)
                    none_offered = 1'b1;
                else if (stall_pairs[n] < smallest)
                    smallest = stall_pairs[n];
                if (stall_pairs[n] > largest)
                    largest = stall_pairs[n];
            end
            $display("clock stops %0d, pairs offered during a stop %0d to %0d", stall_pairs.size(),
                     (none_offered ? 0 : smallest), largest);
            if (!none_offered || largest < 8)
                mismatch("clock stops did not reach the first pairs of a line");
            else if (smallest != 4)
                mismatch($sformatf("first pair offered with %0d pairs in the FIFO, expected 4", smallest));
        end
        if (!lane_reset_done || lost_count != 1)
            mismatch($sformatf("section lost %0d times, expected once at the lane reset", lost_count));
        if (lines_full < FRAME_LINES * (FRAMES - 3))
            mismatch($sformatf("only %0d full lines", lines_full));

        // TEST MODE
        // The lanes lock on TRAIN sent on scan_clk. Then, with the scan clock
        // held so that the lanes see no edge, a lane reset from the PHY must
        // leave its lane locked, since only rst_n may clear a domain in test
        // mode.
        switch_test_mode(1'b1);
        for (int lane = 0; lane < 4; lane++) begin
            // a lane cleared by the previous reset trains again first
            for (int waited = 0; waited < TEST_LOCK_CYCLES && stat_lane_lock != 4'hF; waited++)
                @(negedge scan_clk);
            scan_stopped = 1'b1;
            #50.0;
            if (stat_lane_lock != 4'hF)
                mismatch($sformatf("lane lock %b before the test mode reset of lane %0d", stat_lane_lock, lane));
            lane_rst_n[lane] = 1'b0;
            repeat (4) @(posedge core_clk);
            if (!stat_lane_lock[lane])
                mismatch($sformatf("lane %0d lost word lock through a lane reset in test mode", lane));
            lane_rst_n[lane] = 1'b1;
            scan_stopped = 1'b0;
        end

        // rst_n passes raw in test mode, so it clears every lane domain even
        // with no edge there, and no lane can be locked once it rises again.
        scan_stopped = 1'b1;
        #50.0;
        rst_n = 1'b0;
        #50.0;
        rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        if (stat_lane_lock != 4'h0)
            mismatch($sformatf("lane lock %b after rst_n in test mode", stat_lane_lock));
        switch_test_mode(1'b0);
        scan_stopped = 1'b0;
        wait (stat_lane_lock == 4'hF);

        // RELOCK AFTER A LANE RESET
        // A lane reset must restart the read side of its elastic buffer too.
        // A read side that kept its pointer would read cleared entries until
        // it met the new write pointer, for up to 15 cycles, and such a read
        // after the lane relocks counts as a word other than TRAIN. So lane 1
        // drops word lock on an error burst and, with the section in TRAINING,
        // gets a 50 ns reset that falls just after a core edge and rises
        // before the next lane 1 edge, for the quickest relock. The section
        // must then stay in WORD_LOCK while lane 1 sends TRAIN. The TRAIN run
        // grows by a word a trial, so the reset meets every pointer value.
        for (int trial = 0; trial < RELOCK_TRIALS; trial++) begin
            int  last_word;
            real lag;
            bit  left;
            wait (sec_lock);
            forced_word[1] = WORD_ERROR;
            lane_forced[1] = 1'b1;
            wait (stat_state == LOST);
            wait (stat_state == TRAINING);
            repeat (8) @(posedge core_clk);
            @(posedge lane_clk[1]);
            lag = $realtime - core_edge_ns;
            #(core_period - lag / 2.0);
            forced_word[1] = WORD_TRAIN;
            lane_rst_n[1]  = 1'b0;
            #50.0;
            lane_rst_n[1]  = 1'b1;
            wait (stat_state == WORD_LOCK);
            last_word = lane_words[1] + 30 + trial;
            left = 1'b0;
            while (lane_words[1] < last_word) begin
                @(posedge core_clk);
                if (stat_state != WORD_LOCK && !left) begin
                    mismatch($sformatf("trial %0d: state %0d while lane 1 still sends TRAIN", trial,
                                       stat_state));
                    left = 1'b1;
                end
            end
        end
        lane_forced[1] = 1'b0;
        wait (stat_lane_lock == 4'hF);

        // LINE MARKER ON ONE LANE AFTER A FLUSH
        // An error burst on lane 2 returns the section to TRAINING, and lane 2
        // trains again LONE_LEAD words before a frame start, so the deskew
        // flush ends about 23 words before the FRAME words are sent. Lane 1
        // stops across the end of the flush and resumes with LINE in place of
        // a FILL word. Until the first alignment the other lanes drop every
        // word that is not a marker, so lane 1 holds its LINE for about 18
        // words and it leaves with their FRAME markers. LOCKED comes with the
        // frame start and line 0 is dropped. Lane 1 then trails by the 30
        // words up to its own FRAME marker, which it cannot hold until the
        // line 1 markers, so the deskew overflows in LOCKED, the section is
        // lost and the next frame is the first with pairs.
        // Lane 1 must stay silent for some words after the flush. A deskew
        // that let head words leave before the first alignment would keep
        // what the other lanes receive meanwhile, and lane 1 would overflow
        // before their FRAME markers reached the heads.
        begin
            int     frame_number;
            int     frame_word;          // lane 2 word that starts the frame
            longint frame_cycle;
            longint locked_cycle;
            int     first_frame;
            int     first_line;
            int     full_before;

            wait (sec_lock);
            forced_word[2] = WORD_ERROR;
            lane_forced[2] = 1'b1;
            wait (stat_state == LOST);
            frame_number = (lane_words[2] - lane_skew[2] - START_WORD + LONE_LEAD + PERIOD_WORDS / 2)
                         / (FRAME_SLOTS * PERIOD_WORDS) + 1;
            frame_word   = START_WORD + lane_skew[2] + frame_number * FRAME_SLOTS * PERIOD_WORDS;
            frame_cycle  = 0;
            first_frame  = -1;
            full_before  = lines_full;
            fork
                begin
                    wait (lane_words[3] > frame_word - lane_skew[2] + lane_skew[3]);
                    frame_cycle = cycle;
                end
                begin
                    do
                        @(posedge core_clk);
                    while (!(px_valid && px_ready && px_line_start));
                    first_frame = int'(px_data[12:9]);
                    first_line  = int'(px_data[8:6]);
                end
            join_none

            wait (lane_words[2] == frame_word - LONE_LEAD);
            @(negedge lane_clk[2]);
            lane_forced[2] = 1'b0;
            wait (lane_words[2] == frame_word - LONE_LEAD + LONE_STOP);
            @(negedge lane_clk[1]);
            lane_paused[1] = 1'b1;
            wait (stat_state == WORD_LOCK);
            repeat (LONE_RESUME) @(posedge lane_clk[2]);
            @(negedge lane_clk[2]);
            forced_word[1] = WORD_LINE;
            lane_forced[1] = 1'b1;
            lane_paused[1] = 1'b0;
            @(posedge lane_clk[1]);
            lane_forced[1] = 1'b0;

            wait (stat_state == LOCKED);
            locked_cycle = cycle;
            if (frame_cycle == 0 || locked_cycle > frame_cycle + longint'(PERIOD_WORDS) / 2)
                mismatch($sformatf("lone marker: LOCKED at cycle %0d, FRAME sent on every lane at cycle %0d",
                                   locked_cycle, frame_cycle));
            wait (stat_state == LOST || stat_state == ACTIVE);
            if (stat_state != LOST || cycle > locked_cycle + 2 * longint'(PERIOD_WORDS))
                mismatch($sformatf("lone marker: state %0d at cycle %0d after LOCKED at cycle %0d, expected LOST",
                                   stat_state, cycle, locked_cycle));
            wait (lines_full > full_before);
            if (first_frame != (frame_number + 1) % 16 || first_line != 0)
                mismatch($sformatf("lone marker: first line frame %0d line %0d, expected frame %0d line 0",
                                   first_frame, first_line, (frame_number + 1) % 16));
        end

        $display("lines %0d, mismatches %0d", lines_full, mismatches);
        if (mismatches != 0) begin
            $display("first mismatch: %s", first_mismatch);
            $display("BENCH FAIL");
            $fatal(1, "mismatches");
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
