// Line numbering, frame joining, section blanking and line slot bookkeeping.
module line_control (
    input  logic                 clk,
    input  logic                 rst_n,

    // stage A events from the write arbiter
    input  logic [3:0]           start_valid,
    input  logic [3:0]           start_frame,
    input  logic [3:0]           line_done,

    // section state and committed configuration
    input  logic [3:0][2:0]      section_state,
    input  logic [3:0]           enable,
    input  logic [6:0]           width_octets,

    // write arbiter
    output logic [3:0]           start_write,
    output logic [3:0][1:0]      start_slot,
    output logic [3:0]           joined,
    output logic [3:0]           joined_next,
    output logic [3:0][8:0]      line_pairs,

    // readout
    output logic                 restart,
    output logic [2:0]           slot_ready,
    output logic [2:0]           slot_first,     // line 0 of a frame
    output logic [2:0][3:0]      region_blank,
    output logic [2:0][6:0]      slot_last_octet,
    input  logic                 line_read,
    input  logic [1:0]           read_slot,

    // configuration freeze
    output logic                 freeze
);

    localparam logic [2:0] LOCKED = 3'd3;
    localparam logic [2:0] ACTIVE = 3'd4;

    // STATE
    logic [3:0]           joined_q;
    logic [3:0][3:0]      index_q;           // line index, modulo 16
    logic [3:0][1:0]      slot_q;            // line index, modulo 3
    logic [3:0]           finished_q;
    logic [3:0][8:0]      pairs_q;

    logic [3:0]           next_index_q;
    logic [1:0]           next_slot_q;
    logic                 frame_open_q;
    logic [3:0]           frame_index_q;
    logic [1:0]           frame_slot_q;
    logic                 beyond_q;          // line F+2 started
    logic [6:0]           frame_octets_q;

    logic [2:0]           live_q;
    logic [2:0]           first_q;
    logic [2:0][3:0]      fin_q;
    logic [2:0][3:0]      blank_q;
    logic [2:0][6:0]      last_octet_q;
    logic [3:0]           fin_event_q;
    logic [3:0][1:0]      fin_slot_q;

    logic [13:0]          since_new_q;
    logic [13:0]          period_q;
    logic [14:0]          since_start_q;
    logic [1:0]           seen_q;
    logic                 idle_long_q;

    // SECTION STATUS
    logic [3:0] active;
    logic [3:0] locked;
    logic [3:0] finished;
    logic [3:0] regular;
    logic       vblank;

    assign restart = ~|joined_q;

    for (genvar s = 0; s < 4; s++) begin : g_status
        assign active[s]   = (section_state[s] == ACTIVE);
        assign locked[s]   = (section_state[s] == ACTIVE) | (section_state[s] == LOCKED);
        assign finished[s] = finished_q[s] | line_done[s];
        assign regular[s]  = start_valid[s] & ~start_frame[s] & joined_q[s];
    end

    // A joined section that stalls mid-line still lets a frame open; the
    // opening blanks it, so the readout never waits on it past the frame.
    assign vblank = idle_long_q & seen_q[1] & ~|regular;

    // PENDING IN THE OPEN FRAME
    // A section may join the open frame only while its regions of lines F
    // and F+1 are still pending, so it never writes a region marked blank.
    logic [1:0] second_slot;
    logic       second_live;
    logic [3:0] pending_ok;

    assign second_slot = (frame_slot_q == 2'd2) ? 2'd0 : frame_slot_q + 2'd1;
    assign second_live = (next_index_q == frame_index_q + 4'd2);

    for (genvar s = 0; s < 4; s++) begin : g_pending
        assign pending_ok[s] = ~blank_q[frame_slot_q][s] & ~fin_q[frame_slot_q][s]
                             & (~second_live | (~blank_q[second_slot][s] & ~fin_q[second_slot][s]));
    end

    // FRAME START DECISIONS
    // Sections are decided in order, so one that offers a frame start in the
    // same cycle as a lower-numbered opener joins that opener's frame.
    logic [3:0] join_frame;
    logic [3:0] open_frame;
    logic       opened;

    always_comb begin
        logic candidate;
        logic rule_join;
        logic rule_open;
        opened = 1'b0;
        for (int s = 0; s < 4; s++) begin
            candidate     = start_frame[s] & enable[s] & active[s];
            rule_join     = (frame_open_q & ~beyond_q & ~restart & pending_ok[s]) | opened;
            rule_open     = restart | vblank;
            join_frame[s] = candidate & rule_join;
            open_frame[s] = candidate & ~rule_join & rule_open;
            opened        = opened | open_frame[s];
        end
    end

    // NEW LINE INDEX
    logic [3:0]      next_index;
    logic [1:0]      next_slot;
    logic [1:0]      next_slot_inc;
    logic [3:0]      regular_new;
    logic            new_line;
    logic            pending_window;
    logic            pending_close;
    logic [6:0]      frame_octets;

    assign next_index    = restart ? 4'd0 : next_index_q;
    assign next_slot     = restart ? 2'd0 : next_slot_q;
    assign next_slot_inc = (next_slot == 2'd2) ? 2'd0 : next_slot + 2'd1;

    for (genvar s = 0; s < 4; s++) begin : g_new
        assign regular_new[s] = regular[s] & (index_q[s] + 4'd1 == next_index);
    end

    assign new_line       = opened | |regular_new;
    assign frame_octets   = opened ? width_octets : frame_octets_q;
    assign pending_window = opened | (frame_open_q & ~restart & (next_index == frame_index_q + 4'd1));
    assign pending_close  = new_line & ~opened & frame_open_q & (next_index == frame_index_q + 4'd2);

    // BLANKING
    logic [3:0] late;
    logic [3:0] open_blank;
    logic [3:0] behind;
    logic [3:0] joined_d;
    logic [3:0] mark_all;          // blank every unfinished region of the section
    logic [3:0] drop_old;          // blank the region of an unfinished line
    logic [3:0] expect_region;

    for (genvar s = 0; s < 4; s++) begin : g_blank
        logic [3:0] lag;

        assign lag = next_index - index_q[s];

        // Late rule: a start of line L+2 blanks a section that has not finished line L.
        assign late[s] = new_line & joined_q[s] & ~start_frame[s]
                       & ((lag > 4'd2) | ((lag == 4'd2) & ~finished[s] & ~regular[s]));

        // Opening a frame blanks every joined section that has not finished the
        // newest line, so no old line waits on a stalled or skipping section.
        assign behind[s]     = ~finished[s] | (lag != 4'd1);
        assign open_blank[s] = opened & joined_q[s] & ~start_frame[s] & behind[s];

        assign joined_d[s] = join_frame[s] | open_frame[s]
                           | (joined_q[s] & ~start_frame[s] & ~late[s] & ~open_blank[s] & active[s]);

        assign start_write[s] = start_valid[s] & joined_d[s];

        // A section that leaves LOCKED and ACTIVE without joining loses its
        // pending regions at once.
        assign mark_all[s] = (joined_q[s] & ~joined_d[s]) | (pending_close & ~joined_d[s])
                           | (~joined_d[s] & ~locked[s])
                           | (opened & (~joined_q[s] | behind[s]));
        assign drop_old[s] = start_valid[s] & joined_q[s] & ~finished[s];

        assign expect_region[s] = joined_d[s] | (pending_window & enable[s] & locked[s]);
    end

    // SECTION LINE POINTERS
    for (genvar s = 0; s < 4; s++) begin : g_pointer
        logic [1:0] slot_inc;
        logic       at_new;

        assign slot_inc = (slot_q[s] == 2'd2) ? 2'd0 : slot_q[s] + 2'd1;
        assign at_new   = open_frame[s] | (join_frame[s] & opened);

        always_comb begin
            if (at_new) begin
                start_slot[s] = next_slot;
            end else if (join_frame[s]) begin
                start_slot[s] = frame_slot_q;
            end else begin
                start_slot[s] = slot_inc;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                index_q[s]       <= '0;
                slot_q[s]        <= '0;
                finished_q[s]    <= 1'b0;
                pairs_q[s]       <= 9'd320;
            end else begin
                if (at_new) begin
                    index_q[s] <= next_index;
                end else if (join_frame[s]) begin
                    index_q[s] <= frame_index_q;
                end else if (regular[s]) begin
                    index_q[s] <= index_q[s] + 4'd1;
                end

                if (start_write[s]) begin
                    slot_q[s] <= start_slot[s];
                end

                if (start_valid[s]) begin
                    finished_q[s] <= 1'b0;
                end else if (line_done[s]) begin
                    finished_q[s] <= 1'b1;
                end

                if (join_frame[s] | open_frame[s]) begin
                    pairs_q[s] <= {frame_octets, 2'b00};
                end

            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            joined_q <= '0;
        end else begin
            joined_q <= joined_d;
        end
    end

    assign joined      = joined_q;
    assign joined_next = joined_d;
    assign line_pairs  = pairs_q;

    // FREEZE POINT
    // A joined section starting line F+2 of the open frame. Every section that
    // belongs to the frame has latched its values by then.
    assign freeze = pending_close;

    // FRAME AND INDEX REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index_q  <= '0;
            next_slot_q   <= '0;
            frame_open_q  <= 1'b0;
            frame_index_q <= '0;
            frame_slot_q  <= '0;
            beyond_q      <= 1'b0;
            frame_octets_q <= 7'd80;
        end else begin
            if (new_line) begin
                next_index_q <= next_index + 4'd1;
                next_slot_q  <= next_slot_inc;
            end else if (restart) begin
                next_index_q <= '0;
                next_slot_q  <= '0;
            end

            if (opened) begin
                frame_open_q  <= 1'b1;
                frame_index_q <= next_index;
                frame_slot_q  <= next_slot;
                beyond_q      <= 1'b0;
                frame_octets_q <= width_octets;
            end else begin
                if (restart) begin
                    frame_open_q <= 1'b0;
                end
                if (pending_close) begin
                    beyond_q <= 1'b1;
                end
            end
        end
    end

    // LINE SLOTS
    for (genvar j = 0; j < 3; j++) begin : g_slot
        logic open_slot;

        assign open_slot = new_line & (next_slot == 2'(j));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                live_q[j]       <= 1'b0;
                first_q[j]      <= 1'b0;
                last_octet_q[j] <= '0;
            end else begin
                if (open_slot) begin
                    live_q[j]       <= 1'b1;
                    first_q[j]      <= opened;
                    last_octet_q[j] <= frame_octets - 7'd1;
                end else if (restart || (line_read && read_slot == 2'(j))) begin
                    live_q[j] <= 1'b0;
                end
            end
        end

        for (genvar s = 0; s < 4; s++) begin : g_region
            logic fin_now;

            // A region counts as finished as soon as its last pair is in
            // stage A, so a blanking in the same cycle cannot hide it.
            assign fin_now = fin_q[j][s]
                           | (fin_event_q[s] & (fin_slot_q[s] == 2'(j)))
                           | (line_done[s] & (slot_q[s] == 2'(j)));

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fin_q[j][s]   <= 1'b0;
                    blank_q[j][s] <= 1'b1;
                end else if (open_slot) begin
                    fin_q[j][s]   <= 1'b0;
                    blank_q[j][s] <= ~expect_region[s];
                end else begin
                    if (fin_event_q[s] && fin_slot_q[s] == 2'(j)) begin
                        fin_q[j][s] <= 1'b1;
                    end
                    if (!fin_now && (mark_all[s] || (drop_old[s] && slot_q[s] == 2'(j)))) begin
                        blank_q[j][s] <= 1'b1;
                    end
                end
            end
        end

        assign slot_ready[j] = live_q[j] & &(fin_q[j] | blank_q[j]);
    end

    assign slot_first      = first_q;
    assign region_blank    = blank_q;
    assign slot_last_octet = last_octet_q;

    // Region finish events wait one cycle, so the readout never reads a word
    // in the same cycle as the SRAM writes it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fin_event_q <= '0;
            fin_slot_q  <= '0;
        end else begin
            fin_event_q <= line_done;
            fin_slot_q  <= slot_q;
        end
    end

    // LINE PERIOD MEASURE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_new_q   <= '0;
            period_q      <= '0;
            since_start_q <= '0;
            seen_q        <= '0;
            idle_long_q   <= 1'b0;
        end else begin
            if (new_line) begin
                since_new_q <= '0;
                period_q    <= since_new_q + 14'd1;
            end else if (since_new_q != '1) begin
                since_new_q <= since_new_q + 14'd1;
            end

            if (new_line) begin
                seen_q <= restart ? 2'd1 : (seen_q[1] ? 2'd2 : seen_q + 2'd1);
            end else if (restart) begin
                seen_q <= '0;
            end

            if (|start_write) begin
                since_start_q <= '0;
            end else if (since_start_q != '1) begin
                since_start_q <= since_start_q + 15'd1;
            end

            // A section may lag the leader by up to 2H - A, so the leader's frame
            // start comes at least H + 2A after the last line start of any joined
            // section, and mid-frame line starts are at most H apart.
            idle_long_q <= (since_start_q > {1'b0, period_q} + {6'd0, frame_octets_q, 2'b00});
        end
    end

endmodule
