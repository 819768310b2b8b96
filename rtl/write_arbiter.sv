// Line buffer write arbiter: four-phase bank schedule, write pointers and bank multiplexers.
module write_arbiter (
    input  logic                 clk,
    input  logic                 rst_n,

    // section pixel ports
    input  logic [3:0][63:0]     px_data,
    input  logic [3:0]           px_valid,
    input  logic [3:0]           px_line_start,
    input  logic [3:0]           px_frame_start,
    output logic [3:0]           px_ready,

    // line control
    output logic [3:0]           start_valid,    // line start pair in stage A
    output logic [3:0]           start_frame,
    output logic [3:0]           line_done,      // last written pair of a line in stage A
    input  logic [3:0]           start_write,
    input  logic [3:0][1:0]      start_slot,
    input  logic [3:0]           joined,
    input  logic [3:0]           joined_next,
    input  logic [3:0][8:0]      line_pairs,

    // readout and counters
    output logic [2:0][3:0][2:0] rotation,       // bank pair of pixel 0, per slot and section
    output logic [3:0][1:0]      err_pixels,

    // bank write ports
    output logic [15:0]          bank_wr_en,
    output logic [15:0][8:0]     bank_wr_addr,
    output logic [15:0][31:0]    bank_wr_data
);

    // SCHEDULE COUNTER
    logic [2:0] cycle_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_q <= '0;
        end else begin
            cycle_q <= cycle_q + 3'd1;
        end
    end

    // PER-SECTION WRITE PATH
    logic [3:0][7:0]  b_enable_q;       // stage B bank pair, one-hot
    logic [3:0][8:0]  b_word_q;         // the write pointer, which holds the stage B word
    logic [3:0][63:0] b_data_q;

    for (genvar s = 0; s < 4; s++) begin : g_section

        // Bank pair that section s owns in this cycle and in the next one.
        logic [2:0] sched;
        logic [2:0] sched_next;

        assign sched      = cycle_q + 3'(2 * s);
        assign sched_next = sched + 3'd1;

        // ACCEPT SIDE TRACKER
        logic       ready_q;
        logic       accept;
        logic       mid_q;              // a line is in progress
        logic [2:0] next_bp_q;          // bank pair due for the next pair
        logic [8:0] count_q;            // pairs accepted in the line
        logic [8:0] count_next;
        logic       last_pair;

        assign accept     = px_valid[s] & ready_q;
        assign count_next = px_line_start[s] ? 9'd1 : count_q + 9'd1;
        assign last_pair  = (count_next == line_pairs[s]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ready_q   <= 1'b0;
                mid_q     <= 1'b0;
                next_bp_q <= '0;
                count_q   <= '0;
            end else begin
                ready_q <= ~joined_next[s] | accept | ~mid_q | (next_bp_q == sched_next);
                if (accept) begin
                    mid_q     <= ~last_pair;
                    next_bp_q <= sched_next;
                    count_q   <= count_next;
                end
            end
        end

        assign px_ready[s] = ready_q;

        // STAGE A
        logic        a_valid_q;
        logic        a_line_q;
        logic        a_frame_q;
        logic        a_last_q;
        logic [2:0]  a_bp_q;
        logic [63:0] a_data_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                a_valid_q <= 1'b0;
                a_line_q  <= 1'b0;
                a_frame_q <= 1'b0;
                a_last_q  <= 1'b0;
                a_bp_q    <= '0;
                a_data_q  <= '0;
            end else begin
                a_valid_q <= accept;
                if (accept) begin
                    a_line_q  <= px_line_start[s];
                    a_frame_q <= px_frame_start[s] & px_line_start[s];
                    a_last_q  <= last_pair;
                    a_bp_q    <= sched;
                    a_data_q  <= px_data[s];
                end
            end
        end

        assign start_valid[s] = a_valid_q & a_line_q;
        assign start_frame[s] = a_valid_q & a_line_q & a_frame_q;

        // WRITE POINTER
        // A pair is written only inside a line that started as written, so a
        // section that sends more pairs than its line holds can never reach a
        // bank outside its schedule or its region.
        logic       in_line_q;
        logic [8:0] word;
        logic [8:0] region_base;
        logic       write_start;
        logic       write_next;
        logic       write;

        always_comb begin
            case (start_slot[s])
                2'd1:    region_base = 9'(164 + 41 * s);
                2'd2:    region_base = 9'(328 + 41 * s);
                default: region_base = 9'(41 * s);
            endcase
        end

        assign write_start = a_valid_q & a_line_q & start_write[s];
        assign write_next  = a_valid_q & ~a_line_q & joined[s] & in_line_q;
        assign write       = write_start | write_next;
        assign word        = a_line_q ? region_base : b_word_q[s] + {8'd0, (a_bp_q == 3'd0)};

        assign line_done[s] = write_next & a_last_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                in_line_q   <= 1'b0;
                b_word_q[s] <= '0;
            end else begin
                if (write_start) begin
                    in_line_q <= 1'b1;
                end else if ((a_valid_q & a_line_q) | line_done[s] | ~joined[s]) begin
                    in_line_q <= 1'b0;
                end
                if (a_valid_q) begin
                    b_word_q[s] <= word;
                end
            end
        end

        // ROTATION PER LINE SLOT
        for (genvar j = 0; j < 3; j++) begin : g_slot
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rotation[j][s] <= '0;
                end else if (write_start && (start_slot[s] == 2'(j))) begin
                    rotation[j][s] <= a_bp_q;
                end
            end
        end

        // STAGE B
        logic [1:0] b_err_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                b_enable_q[s] <= '0;
                b_data_q[s]   <= '0;
                b_err_q       <= '0;
            end else begin
                b_enable_q[s] <= write ? (8'd1 << a_bp_q) : 8'd0;
                b_err_q       <= write ? {1'b0, a_data_q[30]} + {1'b0, a_data_q[62]} : 2'd0;
                // Loaded for every pair so the write decision stays off this
                // wide enable. The bank enable alone carries it.
                if (a_valid_q) begin
                    b_data_q[s] <= a_data_q;
                end
            end
        end

        assign err_pixels[s] = b_err_q;

        // Schedule check: a written pair always sits on the section's own pair.
        // Out of reset only, since a reset that starts low acts at the first
        // clock edge, not before it.
        always @(posedge clk) begin
            if (rst_n && write_next) begin
                assert (a_bp_q == sched - 3'd1);
            end
        end
    end

    // BANK WRITE MULTIPLEXERS
    // The schedule gives each bank pair to at most one section per cycle, so
    // an AND-OR of the four sections is enough.
    for (genvar b = 0; b < 16; b++) begin : g_bank
        always_comb begin
            bank_wr_en[b]   = 1'b0;
            bank_wr_addr[b] = '0;
            bank_wr_data[b] = '0;
            for (int s = 0; s < 4; s++) begin
                bank_wr_en[b]   = bank_wr_en[b] | b_enable_q[s][b / 2];
                bank_wr_addr[b] = bank_wr_addr[b] | (b_word_q[s] & {9{b_enable_q[s][b / 2]}});
                bank_wr_data[b] = bank_wr_data[b] | (b_data_q[s][32 * (b % 2) +: 32] & {32{b_enable_q[s][b / 2]}});
            end
        end
    end

endmodule
