// Packs deskewed lane words into pixel pairs, two pairs at a time.
module packer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             flush,
    input  logic             in_valid,
    input  logic             in_marker,
    input  logic             in_frame,
    input  logic             in_take,
    input  logic [3:0][19:0] in_word,      // logical lanes
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]       width,        // a multiple of 8
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic             byte_mode,    // 1 for three-byte pixels
    input  logic             almost_full,  // pair FIFO has room for less than two pairs
    output logic             hold,
    output logic             write,
    output logic [133:0]     row           // pair 2q in [66:0], pair 2q+1 in [133:67]
);

    // Pair layout: pixel 2q in [31:0], pixel 2q+1 in [63:32], then
    // line start, frame start and line end flags in 64, 65 and 66.

    // LINE STATE
    logic [7:0]       remaining;   // emits of four pixels left in the line
    logic             open;
    logic [1:0]       phase;
    logic             first;
    logic             frame_line;
    logic [3:0][15:0] held;
    logic [3:0]       held_error;

    logic start;
    logic data_beat;
    logic pad;
    logic emit;

    assign hold      = almost_full || (in_valid && in_marker && open);
    assign start     = !hold && in_valid && in_marker && in_take;
    assign data_beat = !hold && in_valid && !in_marker && open;
    assign pad       = !almost_full && in_valid && in_marker && open;
    assign emit      = pad || (data_beat && phase != 2'd0);

    // PIXELS
    logic [3:0][31:0] pixel;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic [7:0] low;
            logic [7:0] high;
            logic       low_error;
            logic       high_error;
            logic [7:0] blue;
            logic [7:0] green;
            logic [7:0] red;

            low        = in_word[i][7:0];
            high       = in_word[i][17:10];
            low_error  = in_word[i][9] || in_word[i][8];
            high_error = in_word[i][19] || in_word[i][18];

            blue  = held[i][7:0];
            green = (phase == 2'd1) ? held[i][15:8] : low;
            red   = (phase == 2'd1) ? low : high;

            if (pad) begin
                pixel[i] = 32'h8000_0000;
            end else if (!byte_mode) begin
                pixel[i] = {1'b0, held_error[i] || low_error || high_error,
                            high[5:0], low, held[i]};
            end else begin
                pixel[i] = {1'b0, held_error[i] || low_error || (phase == 2'd2 && high_error),
                            red, red[7:6], green, green[7:6], blue, blue[7:6]};
            end
        end
    end

    assign write = emit;
    assign row = {remaining == 8'd1, 1'b0, 1'b0, pixel[3], pixel[2],
                  1'b0, first && frame_line, first, pixel[1], pixel[0]};

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining  <= '0;
            open       <= 1'b0;
            phase      <= '0;
            first      <= 1'b0;
            frame_line <= 1'b0;
            held       <= '0;
            held_error <= '0;
        end else if (flush) begin
            remaining <= '0;
            open      <= 1'b0;
            phase     <= '0;
            first     <= 1'b0;
        end else begin
            if (start) begin
                remaining  <= width[9:2];
                open       <= width[9:2] != 8'd0;
                phase      <= '0;
                first      <= 1'b1;
                frame_line <= in_frame;
            end else if (emit) begin
                remaining <= remaining - 8'd1;
                open      <= remaining != 8'd1;
                first     <= 1'b0;
            end

            if (data_beat) begin
                if (!byte_mode) phase <= (phase == 2'd0) ? 2'd1 : 2'd0;
                else            phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;

                for (int i = 0; i < 4; i++) begin
                    if (phase == 2'd0) begin
                        held[i]       <= {in_word[i][17:10], in_word[i][7:0]};
                        held_error[i] <= in_word[i][9] || in_word[i][8] || in_word[i][19] || in_word[i][18];
                    end else if (phase == 2'd1) begin
                        held[i]       <= {8'h00, in_word[i][17:10]};
                        held_error[i] <= in_word[i][19] || in_word[i][18];
                    end
                end
            end
        end
    end

endmodule
