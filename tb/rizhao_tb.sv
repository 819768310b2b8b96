module rizhao_tb;

    import rizhao_tb_pkg::*;

    localparam real RESET_NS    = 100.0;
    localparam real MIN_RESET_NS = 50.0;
    localparam real SCAN_HALF_NS = 20.0;
    localparam int  LOCK_SLACK   = 16;     // cycles between the model's sec_lock edge and the design's

    // PORTS OF THE DESIGN
    logic         core_clk;
    logic         rst_n;
    logic [15:0]  lane_clk;
    logic [19:0]  lane_data [16];
    logic [15:0]  lane_rst_n;
    logic [3:0]   sec_lock;
    logic [239:0] pix_data;
    logic         pix_valid;
    logic         pix_line;
    logic         pix_frame;
    logic [15:0]  cfg_in_data;
    logic         cfg_in_valid;
    logic         cfg_in_ready;
    logic [15:0]  cfg_out_data;
    logic         cfg_out_valid;
    logic         cfg_out_ready;
    logic         scan_clk;
    logic         scan_en;
    logic         test_mode;
    logic [18:0]  scan_in;
    logic [18:0]  scan_out;

    rizhao_rx dut (
        .lane_clk_0     (lane_clk[0]),
        .lane_clk_1     (lane_clk[1]),
        .lane_clk_2     (lane_clk[2]),
        .lane_clk_3     (lane_clk[3]),
        .lane_clk_4     (lane_clk[4]),
        .lane_clk_5     (lane_clk[5]),
        .lane_clk_6     (lane_clk[6]),
        .lane_clk_7     (lane_clk[7]),
        .lane_clk_8     (lane_clk[8]),
        .lane_clk_9     (lane_clk[9]),
        .lane_clk_10    (lane_clk[10]),
        .lane_clk_11    (lane_clk[11]),
        .lane_clk_12    (lane_clk[12]),
        .lane_clk_13    (lane_clk[13]),
        .lane_clk_14    (lane_clk[14]),
        .lane_clk_15    (lane_clk[15]),
        .lane_data_0    (lane_data[0]),
        .lane_data_1    (lane_data[1]),
        .lane_data_2    (lane_data[2]),
        .lane_data_3    (lane_data[3]),
        .lane_data_4    (lane_data[4]),
        .lane_data_5    (lane_data[5]),
        .lane_data_6    (lane_data[6]),
        .lane_data_7    (lane_data[7]),
        .lane_data_8    (lane_data[8]),
        .lane_data_9    (lane_data[9]),
        .lane_data_10   (lane_data[10]),
        .lane_data_11   (lane_data[11]),
        .lane_data_12   (lane_data[12]),
        .lane_data_13   (lane_data[13]),
        .lane_data_14   (lane_data[14]),
        .lane_data_15   (lane_data[15]),
        .lane_rst_n_0   (lane_rst_n[0]),
        .lane_rst_n_1   (lane_rst_n[1]),
        .lane_rst_n_2   (lane_rst_n[2]),
        .lane_rst_n_3   (lane_rst_n[3]),
        .lane_rst_n_4   (lane_rst_n[4]),
        .lane_rst_n_5   (lane_rst_n[5]),
        .lane_rst_n_6   (lane_rst_n[6]),
        .lane_rst_n_7   (lane_rst_n[7]),
        .lane_rst_n_8   (lane_rst_n[8]),
        .lane_rst_n_9   (lane_rst_n[9]),
        .lane_rst_n_10  (lane_rst_n[10]),
        .lane_rst_n_11  (lane_rst_n[11]),
        .lane_rst_n_12  (lane_rst_n[12]),
        .lane_rst_n_13  (lane_rst_n[13]),
        .lane_rst_n_14  (lane_rst_n[14]),
        .lane_rst_n_15  (lane_rst_n[15]),
        .sec_lock       (sec_lock),
        .pix_data       (pix_data),
        .pix_valid      (pix_valid),
        .pix_line       (pix_line),
        .pix_frame      (pix_frame),
        .cfg_in_data    (cfg_in_data),
        .cfg_in_valid   (cfg_in_valid),
        .cfg_in_ready   (cfg_in_ready),
        .cfg_out_data   (cfg_out_data),
        .cfg_out_valid  (cfg_out_valid),
        .cfg_out_ready  (cfg_out_ready),
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // SOURCES AND MONITORS
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        vbo_lane_tx #(.LANE(lane)) u_tx (
            .lane_clk  (lane_clk[lane]),
            .lane_data (lane_data[lane]),
            .sec_lock  (sec_lock[lane / 4]),
            .scan_clk  (scan_clk)
        );
    end

    cfg_master u_cfg (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .cfg_in_data   (cfg_in_data),
        .cfg_in_valid  (cfg_in_valid),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (cfg_out_ready)
    );

    pix_scoreboard u_score (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .pix_data  (pix_data),
        .pix_valid (pix_valid),
        .pix_line  (pix_line),
        .pix_frame (pix_frame)
    );

    // RUN SETTINGS
    string       test_name;
    int          seed;
    real         core_period;
    int unsigned vector_words [VECTOR_WORDS];
    int unsigned code_words [1024];
    longint      core_cycle;
    longint      release_cycle;
    int          lock_falls [4];
    bit          lock_seen [4];
    logic [3:0]  previous_lock;
    lock_change_t lock_changes [$];

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 8.333;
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

    initial begin
        scan_clk = 1'b0;
        forever #(SCAN_HALF_NS) scan_clk = ~scan_clk;
    end

    assign scan_en = 1'b0;
    assign scan_in = 19'd0;

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    // LOCK MONITOR
    always @(posedge core_clk) begin
        for (int s = 0; s < 4; s++) begin
            if (sec_lock[s])
                lock_seen[s] = 1'b1;
            if (lock_seen[s] && previous_lock[s] && !sec_lock[s] && rst_n)
                lock_falls[s]++;
            if (rst_n && sec_lock[s] != previous_lock[s]) begin
                lock_change_t change;
                change.section = s;
                change.value   = sec_lock[s];
                change.cycle   = core_cycle;
                lock_changes.push_back(change);
            end
        end
        previous_lock <= sec_lock;
        if (!rst_n && sec_lock != 4'd0)
            mismatch("sec_lock high while rst_n is low");
    end

    // HELPERS
    function automatic real word_time(int section, int word);
        return lane_first_edge_ns[4 * section] + word * lane_period_ns[4 * section];
    endfunction

    function automatic real frame_time(int section, int frame, int line, int word);
        frame_t item;
        item = frames[section][frame];
        return word_time(section, item.start + line * item.period + word);
    endfunction

    task automatic wait_until(real time_ns);
        if (time_ns > $realtime)
            #(time_ns - $realtime);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    function automatic real random_real(real low, real high);
        return low + (high - low) * real'($urandom_range(1000)) / 1000.0;
    endfunction

    // First access after a reset ends: request held from before the release,
    // accepted only once the core domain has left reset.
    task automatic first_access_after_reset(int address, int data);
        logic [15:0] response;
        longint taken;
        u_cfg.send_word({1'b1, 7'd0, address[7:0]}, 1'b0, taken);
        if (taken - release_cycle < 2 || taken - release_cycle > 6)
            mismatch($sformatf("first request taken %0d cycles after reset", taken - release_cycle));
        u_cfg.send_word(data[15:0], 1'b1, taken);
        u_cfg.wait_response(response);
        if (response != 16'h0000)
            mismatch($sformatf("write %02h after reset refused", address));
    endtask

    task automatic pulse_rst(real length_ns, bit with_lanes);
        rst_n = 1'b0;
        if (with_lanes)
            lane_rst_n = 16'd0;
        #(length_ns);
        rst_n = 1'b1;
        if (with_lanes)
            lane_rst_n = 16'hFFFF;
        release_cycle = core_cycle;
    endtask

    task automatic setup_registers();
        longint taken;
        logic [15:0] value;
        foreach (setup_address[n])
            if (n == 0)
                first_access_after_reset(setup_address[n], setup_data[n]);
            else
                u_cfg.write_check(setup_address[n], setup_data[n], 0);
        if (setup_address.size() == 0) begin
            u_cfg.send_word(16'h0000, 1'b1, taken);
            if (taken - release_cycle < 2 || taken - release_cycle > 6)
                mismatch($sformatf("first request taken %0d cycles after reset", taken - release_cycle));
            u_cfg.wait_response(value);
            if (value != 16'h5258)
                mismatch($sformatf("ID read %04h after reset", value));
        end
    endtask

    // EVENT PLAYER
    task automatic play_lane_reset(int lane, real from_ns, real until_ns);
        wait_until(from_ns);
        lane_rst_n[lane] = 1'b0;
        wait_until(until_ns);
        lane_rst_n[lane] = 1'b1;
    endtask

    task automatic play_events();
        foreach (events[n]) begin
            automatic event_t item = events[n];
            if (item.kind == EVENT_LANE_RESET)
                fork
                    play_lane_reset(item.a, real'(item.b) / 1.0e3, real'(item.c) / 1.0e3);
                join_none
            else if (item.kind == EVENT_RST)
                fork
                    begin
                        wait_until(real'(item.b) / 1.0e3);
                        pulse_rst(real'(item.c - item.b) / 1.0e3, 1'b0);
                    end
                join_none
        end
    endtask

    task automatic play_config_events();
        foreach (events[n])
            if (events[n].kind == EVENT_CONFIG) begin
                wait_until(real'(events[n].b) / 1.0e3);
                u_cfg.write_check(events[n].c, events[n].d, 0);
            end
    endtask

    // LATE LANES
    // One lane of sections 2 and 3 goes on sending TRAIN after sec_lock. The
    // section must stay in WORD_LOCK until that lane sends another word, and
    // the deskew overflow that section 2's late lane causes at its first
    // marker must only restart the search.
    localparam int LATE_LANE_2 = 9;
    localparam int LATE_LANE_3 = 13;
    localparam int LATE_WORDS_2 = 150;
    localparam int LATE_WORDS_3 = 80;

    function automatic void set_late_lanes();
        late_train_words[LATE_LANE_2] = LATE_WORDS_2;
        late_train_words[LATE_LANE_3] = LATE_WORDS_3;
    endfunction

    task automatic check_late_lanes();
        logic [15:0] value;
        longint header;
        real header_ns;
        real lock_ns;
        wait_until(lane_first_edge_ns[LATE_LANE_3] + 50 * lane_period_ns[LATE_LANE_3]);
        u_cfg.read(8'h08, value, header);
        header_ns = (header + 0.5) * core_period;
        lock_ns   = -1.0;
        foreach (lock_changes[n])
            if (lock_changes[n].section == 3 && lock_changes[n].value)
                lock_ns = (lock_changes[n].cycle + 0.5) * core_period;
        if (lock_ns < 0.0 || header_ns < lock_ns + 24 * core_period
            || header_ns > lane_first_edge_ns[LATE_LANE_3] + (LATE_WORDS_3 - 10) * lane_period_ns[LATE_LANE_3])
            mismatch($sformatf("STATUS read at %0.1f ns, outside the late lane window (sec_lock at %0.1f ns)",
                               header_ns, lock_ns));
        if (value[11:9] != 3'd1 || value[8:6] != 3'd1)
            mismatch($sformatf("STATUS read %04h while a lane of sections 2 and 3 still trains", value));
    endtask

    // END OF AN EXACT RUN
    task automatic final_checks();
        u_cfg.stall_percent = 0;
        u_cfg.gap_percent   = 0;
        for (int s = 0; s < 4; s++)
            u_cfg.read_check(8'h0C + s, errors_expected[s]);
        u_cfg.read_check(8'h08, STATUS_ALL_ACTIVE);
        u_cfg.read_check(8'h09, joined_expected);
        for (int s = 0; s < 4; s++)
            if (lock_falls[s] != lock_falls_expected[s])
                mismatch($sformatf("section %0d lost lock %0d times, expected %0d", s, lock_falls[s],
                                   lock_falls_expected[s]));
        check_lock_changes();
    endtask

    // Every sec_lock edge of the model, in order and within LOCK_SLACK cycles.
    function automatic void check_lock_changes();
        for (int s = 0; s < 4; s++) begin
            lock_change_t seen [$];
            lock_change_t want [$];
            longint worst;
            seen  = lock_changes.find(change) with (change.section == s);
            want  = lock_changes_expected.find(change) with (change.section == s);
            worst = 0;
            if (seen.size() != want.size()) begin
                mismatch($sformatf("section %0d: %0d sec_lock edges, expected %0d", s, seen.size(),
                                   want.size()));
                continue;
            end
            foreach (want[n]) begin
                longint offset;
                offset = seen[n].cycle - want[n].cycle;
                if (offset < 0)
                    offset = -offset;
                if (offset > worst)
                    worst = offset;
                if (seen[n].value != want[n].value || offset > LOCK_SLACK)
                    mismatch($sformatf("section %0d: sec_lock edge %0d to %0d at cycle %0d, expected at %0d",
                                       s, n, seen[n].value, seen[n].cycle, want[n].cycle));
            end
            $display("section %0d: %0d sec_lock edges, largest offset %0d cycles", s, want.size(), worst);
        end
    endfunction

    // CONFIGURATION RUN
    // A frame start within a few cycles of the header may or may not be counted.
    task automatic read_frames_while_counting();
        logic [15:0] value;
        longint header;
        longint counted;
        u_cfg.read(8'h0A, value, header);
        counted = frames_seen - ((frame_seen_cycle >= header) ? 1 : 0);
        if (header - frame_seen_cycle > 3 || frame_seen_cycle - header > 3) begin
            if (value != counted[15:0])
                mismatch($sformatf("FRAMES read %0d, %0d frames counted at the header", value, counted));
        end else if (value != counted[15:0] && value != counted[15:0] + 1 && value != counted[15:0] - 1) begin
            mismatch($sformatf("FRAMES read %0d near a frame start, %0d counted", value, counted));
        end
    endtask

    // Section 2 is disabled for frames 4 and 5 of the configuration case.
    function automatic int joined_during(longint header);
        real time_ns;
        time_ns = (header + 0.5) * core_period;
        if (time_ns > frame_time(0, 4, 1, 0) && time_ns < frame_time(0, 6, 0, 0))
            return 16'hB;
        if (time_ns > frame_time(2, 6, 1, 0) || time_ns < frame_time(0, 4, 0, 0))
            return 16'hF;
        return -1;
    endfunction

    task automatic traffic_reads(real until_ns);
        logic [15:0] value;
        longint header;
        int previous_errors [4];
        foreach (previous_errors[s])
            previous_errors[s] = 0;
        u_cfg.stall_percent = 50;
        u_cfg.gap_percent   = 30;
        while ($realtime < until_ns) begin
            read_frames_while_counting();
            for (int s = 1; s < 4; s += 2) begin
                u_cfg.read(8'h0C + s, value, header);
                if (value < previous_errors[s] || value > errors_expected[s])
                    mismatch($sformatf("ERRORS%0d read %0d", s, value));
                previous_errors[s] = value;
            end
            if ($realtime > frame_time(0, 1, 0, 0)) begin
                u_cfg.read(8'h08, value, header);
                if (value != STATUS_ALL_ACTIVE)
                    mismatch($sformatf("STATUS read %04h during traffic", value));
                u_cfg.read(8'h09, value, header);
                if (value != 16'hF && value != 16'hB)
                    mismatch($sformatf("JOINED read %04h during traffic", value));
                if (joined_during(header) >= 0 && value != joined_during(header))
                    mismatch($sformatf("JOINED read %04h, section 2 enable not applied", value));
            end
            wait_cycles(40 + $urandom_range(80));
        end
        u_cfg.stall_percent = 0;
        u_cfg.gap_percent   = 0;
    endtask

    task automatic register_sweep();
        logic [15:0] value;
        longint header;
        int refused_widths [7] = '{0, 56, 63, 100, 648, 16'hFFFF, 16'h8280};
        int unlisted [8] = '{8'h05, 8'h06, 8'h07, 8'h0B, 8'h10, 8'h3F, 8'h80, 8'hFF};

        u_cfg.stall_percent = 30;
        u_cfg.read_check(8'h00, 16'h5258);
        u_cfg.write_check(8'h00, 16'h1234, 1);
        u_cfg.read_check(8'h00, 16'h5258);
        u_cfg.send_word(16'h7F00, 1'b1, header);
        u_cfg.wait_response(value);
        if (value != 16'h5258)
            mismatch("header bits 14:8 not ignored on a read");

        u_cfg.read_check(8'h01, 16'h00F0);
        u_cfg.write_check(8'h01, 16'hFF01, 0);
        u_cfg.read_check(8'h01, 16'h0001);
        u_cfg.write_check(8'h01, 16'h00F0, 0);
        u_cfg.read_check(8'h01, 16'h00F0);

        u_cfg.read_check(8'h02, 16'd128);
        foreach (refused_widths[n]) begin
            u_cfg.write_check(8'h02, refused_widths[n], 1);
            u_cfg.read_check(8'h02, 16'd128);
        end
        u_cfg.write_check(8'h02, 64, 0);
        u_cfg.read_check(8'h02, 64);
        u_cfg.write_check(8'h02, 640, 0);
        u_cfg.read_check(8'h02, 640);
        u_cfg.send_word(16'hFF02, 1'b0, header);
        u_cfg.send_word(16'd600, 1'b1, header);
        u_cfg.wait_response(value);
        if (value != 16'h0000)
            mismatch("header bits 14:8 not ignored on a write");
        u_cfg.read_check(8'h02, 600);
        u_cfg.write_check(8'h02, 128, 0);

        u_cfg.read_check(8'h03, 16'hE4E4);
        u_cfg.read_check(8'h04, 16'hE4E4);
        u_cfg.write_check(8'h03, 16'h1B4E, 0);
        u_cfg.write_check(8'h04, 16'h93B1, 0);
        u_cfg.read_check(8'h03, 16'h1B4E);
        u_cfg.read_check(8'h04, 16'h93B1);
        u_cfg.write_check(8'h03, 16'hE4E4, 0);
        u_cfg.write_check(8'h04, 16'hE4E4, 0);

        u_cfg.read_check(8'h08, STATUS_ALL_ACTIVE);
        u_cfg.write_check(8'h08, 16'h0000, 1);
        u_cfg.read_check(8'h08, STATUS_ALL_ACTIVE);
        u_cfg.write_check(8'h09, 16'h0000, 1);
        u_cfg.read_check(8'h09, joined_expected);
        u_cfg.read_check(8'h0A, frames_seen[15:0]);
        u_cfg.write_check(8'h0A, 16'h0000, 1);
        u_cfg.read_check(8'h0A, frames_seen[15:0]);

        for (int s = 0; s < 4; s++) begin
            u_cfg.read_check(8'h0C + s, errors_expected[s]);
            u_cfg.write_check(8'h0C + s, 16'hA5A5, 0);
            u_cfg.read_check(8'h0C + s, 0);
        end

        foreach (unlisted[n]) begin
            u_cfg.read_check(unlisted[n], 0);
            u_cfg.write_check(unlisted[n], 16'h00FF, 1);
            u_cfg.read_check(unlisted[n], 0);
        end
        u_cfg.stall_percent = 0;
    endtask

    task automatic run_config();
        fork
            play_config_events();
            traffic_reads(frame_time(0, frames[0].size() - 1, 3, 80));
        join
        wait_until((run_cycles + 0.5) * core_period);
        final_checks();
        register_sweep();
    endtask

    // RESET RUNS
    // Blanking and a break in the line sequence are allowed from the reset to
    // the start of the frame by which every section must be back.
    function automatic void allow_blank(int section, real from_ns, real until_ns);
        span_t span;
        span.from_ns  = from_ns;
        span.until_ns = until_ns;
        blank_spans[section].push_back(span);
    endfunction

    function automatic void allow_gap(real from_ns, real until_ns);
        span_t span;
        span.from_ns  = from_ns;
        span.until_ns = until_ns;
        gap_spans.push_back(span);
    endfunction

    task automatic block_reset(int frame, int line, bit with_lanes);
        real start;
        start = frame_time(0, frame, line, 10 + $urandom_range(40)) + random_real(0.0, core_period);
        for (int s = 0; s < 4; s++)
            allow_blank(s, start, frame_time(s, frame + 1, 0, 0));
        allow_gap(start, frame_time(0, frame + 1, 0, 0));
        wait_until(start);
        u_score.expect_restart();
        fork
            pulse_rst(MIN_RESET_NS, with_lanes);
        join_none
        #1;
    endtask

    task automatic check_after_block_reset();
        first_access_after_reset(8'h02, generic_width);
        u_cfg.read_check(8'h00, 16'h5258);
        u_cfg.read_check(8'h01, 16'h00F0);
        u_cfg.read_check(8'h0A, 16'h0000);
        u_cfg.read_check(8'h09, 16'h0000);
    endtask

    task automatic check_recovered(int frame);
        int full_before;
        full_before = u_score.full_lines;
        wait_until(frame_time(0, frame, frames[0][frame].lines + 1, 0));
        if (u_score.full_lines - full_before < frames[0][frame].lines - 1)
            mismatch($sformatf("frame %0d: only %0d full lines after recovery", frame,
                               u_score.full_lines - full_before));
    endtask

    task automatic run_resets();
        longint taken;

        // rst_n alone in mid-traffic
        block_reset(2, 1, 1'b0);
        check_after_block_reset();
        check_recovered(3);

        // rst_n with every lane reset
        block_reset(5, 2, 1'b1);
        check_after_block_reset();
        check_recovered(6);

        // rst_n alone at another phase, right at a line start
        block_reset(8, 0, 1'b0);
        check_after_block_reset();
        check_recovered(9);

        // rst_n between the header and the data word of a write
        wait_until(frame_time(0, 10, 1, 20));
        for (int s = 0; s < 4; s++)
            allow_blank(s, $realtime, frame_time(s, 11, 0, 0));
        allow_gap($realtime, frame_time(0, 11, 0, 0));
        u_score.expect_restart();
        u_cfg.send_word(16'h8002, 1'b0, taken);
        wait_cycles(2);
        #(core_period / 3.0);
        pulse_rst(MIN_RESET_NS, 1'b0);
        first_access_after_reset(8'h02, generic_width);
        u_cfg.read_check(8'h02, generic_width);
        check_recovered(11);
        check_recovered(12);
    endtask

    task automatic lane_reset_pulse(int lane, real start, real length_ns);
        logic [15:0] value;
        longint header;
        longint issue;
        wait_until(start);
        lane_rst_n[lane] = 1'b0;
        #(length_ns);
        lane_rst_n[lane] = 1'b1;
        @(posedge core_clk);
        issue = core_cycle;
        u_cfg.read(8'h02, value, header);
        if (header != issue + 1)
            mismatch($sformatf("request after lane %0d reset taken %0d cycles late", lane,
                               header - issue - 1));
        if (value != generic_width)
            mismatch($sformatf("WIDTH read %0d after lane %0d reset", value, lane));
    endtask

    // Resets in rounds, one frame each: in round r section s resets one of its
    // lanes in line min(s, 2). Rounds 4 and 5 sweep the reset edge across a lane
    // clock period in eighths.
    task automatic run_lane_resets();
        for (int round = 0; round < 6; round++) begin
            int frame;
            frame = 1 + round;
            for (int s = 0; s < 4; s++) begin
                int lane;
                int word;
                real start;
                lane  = 4 * s + ((round + s) % 4);
                word  = (s == 3) ? 45 + $urandom_range(15) : 10 + $urandom_range(20);
                start = frame_time(s, frame, (s < 2) ? s : 2, word);
                if (round >= 4) begin
                    int step;
                    real edge_ns;
                    step    = 4 * (round - 4) + s;
                    edge_ns = lane_first_edge_ns[lane]
                              + $ceil((start - lane_first_edge_ns[lane]) / lane_period_ns[lane])
                                * lane_period_ns[lane];
                    start   = edge_ns + step * lane_period_ns[lane] / 8.0;
                end else begin
                    start = start + random_real(0.0, lane_period_ns[lane]);
                end
                allow_blank(s, start, frame_time(s, frame + 1, 0, 0));
                lane_reset_pulse(lane, start, MIN_RESET_NS);
            end
        end
        check_recovered(7);
        check_recovered(8);
    endtask

    // TEST MODE
    // With test_mode high and scan_en low every domain runs on scan_clk, so
    // the lanes train on TRAIN words sent on it, and only rst_n may clear a
    // domain. rst_n is held low while test_mode changes, and every reset pin
    // moves while scan_clk is low. No lane reset may then cost a section its
    // lock.
    localparam int TEST_LOCK_CYCLES = 40;   // scan cycles
    localparam int TEST_WATCH_CYCLES = 8;

    task automatic switch_test_mode(bit value);
        @(negedge scan_clk);
        #1;
        rst_n = 1'b0;
        #10;
        test_mode  = value;
        scan_train = value;
        @(negedge scan_clk);
        @(negedge scan_clk);
        #1;
        rst_n = 1'b1;
    endtask

    task automatic wait_test_lock(output int waited);
        for (waited = 0; waited < TEST_LOCK_CYCLES && sec_lock != 4'hF; waited++)
            @(negedge scan_clk);
    endtask

    task automatic run_test_mode();
        int waited;
        switch_test_mode(1'b1);
        wait_test_lock(waited);
        $display("test mode: sec_lock %b after %0d scan cycles", sec_lock, waited);
        if (sec_lock != 4'hF)
            mismatch($sformatf("sec_lock %b after %0d scan cycles of TRAIN in test mode", sec_lock,
                               TEST_LOCK_CYCLES));
        for (int lane = 0; lane < 16; lane++) begin
            // a section lost at the previous lane trains again first
            wait_test_lock(waited);
            #2;
            lane_rst_n[lane] = 1'b0;
            @(negedge scan_clk);
            @(negedge scan_clk);
            #2;
            lane_rst_n[lane] = 1'b1;
            repeat (TEST_WATCH_CYCLES) begin
                @(negedge scan_clk);
                if (sec_lock != 4'hF) begin
                    mismatch($sformatf("sec_lock %b after a reset of lane %0d in test mode", sec_lock, lane));
                    break;
                end
            end
        end
        switch_test_mode(1'b0);
    endtask

    // MAIN
    initial begin
        string  vector_file;
        real    end_ns;

        // The resets fall just after time zero, ahead of the first clock edge,
        // so every asynchronous reset acts on a falling edge even from a
        // random start.
        rst_n         = 1'b1;
        lane_rst_n    = 16'hFFFF;
        test_mode     = 1'b0;
        scan_train    = 1'b0;
        fork
            begin
                #0.5;
                rst_n      = 1'b0;
                lane_rst_n = 16'd0;
            end
        join_none
        core_cycle    = 0;
        release_cycle = 0;
        previous_lock = 4'd0;
        foreach (lock_falls[s]) begin
            lock_falls[s] = 0;
            lock_seen[s]  = 1'b0;
        end
        mismatches     = 0;
        first_mismatch = "";
        reset_acted    = 1'b0;
        fork
            begin
                repeat (2) @(posedge core_clk);
                #0.01;
                reset_acted = 1'b1;
            end
        join_none
        #0.01;
        void'($urandom(seed));

        vector_file = {"tb/vectors/", test_name, ".hex"};
        foreach (vector_words[n])
            vector_words[n] = 0;
        $readmemh(vector_file, vector_words);
        $readmemh("tb/vectors/code8b10b.hex", code_words);
        if (vector_words[0] != MAGIC) begin
            $display("BENCH FAIL: no vectors for test '%s' (%s)", test_name, vector_file);
            $fatal(1, "no vectors");
        end
        parse(vector_words, code_words);
        if (test_name == "config")
            set_late_lanes();
        $display("test %s seed %0d core period %0.3f ns, %0d cycles", test_name, seed, core_period,
                 run_cycles);

        // watchdog
        fork
            begin
                #((run_cycles + 3000) * core_period);
                $display("BENCH FAIL: watchdog at %0t ns", $realtime);
                $fatal(1, "watchdog");
            end
        join_none

        fork
            begin
                #(RESET_NS - $realtime);
                rst_n         = 1'b1;
                lane_rst_n    = 16'hFFFF;
                release_cycle = core_cycle;
            end
        join_none
        setup_registers();
        play_events();

        end_ns = (run_cycles + 0.5) * core_period;
        if (test_name == "config") begin
            check_late_lanes();
            run_config();
        end else if (test_name == "resets") begin
            run_resets();
        end else if (test_name == "lane_resets") begin
            run_lane_resets();
        end else begin
            fork
                play_config_events();
            join_none
            wait_until(end_ns);
            final_checks();
        end
        wait_until(end_ns);
        wait_cycles(4);
        u_score.report_end();
        if (test_name == "lane_resets")
            run_test_mode();

        if (test_name == "workload")
            $display("FIGURE pixels_per_cycle %0.3f",
                     8.0 * real'(u_score.beats_total) / real'(u_score.span_cycles));
        $display("lines %0d (full %0d), frames %0d, beats %0d, mismatches %0d", u_score.lines_seen,
                 u_score.full_lines, frames_seen, u_score.beats_total, mismatches);
        if (mismatches != 0) begin
            $display("first mismatch: %s", first_mismatch);
            $display("BENCH FAIL");
            $fatal(1, "mismatches");
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
