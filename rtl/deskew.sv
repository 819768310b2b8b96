// Four-lane deskew that realigns the lanes on every line marker.
module deskew #(
    parameter int DEPTH = 16
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            flush,
    input  logic            hold,        // packer cannot take a beat
    input  logic [3:0]      in_valid,
    input  logic [3:0][19:0] in_word,
    output logic            out_valid,
    output logic            out_marker,
    output logic            out_frame,
    output logic [3:0][19:0] out_word,
    output logic            overflow,
    output logic            drain        // every lane holds spare words
);

    localparam int PW = $clog2(DEPTH);
    localparam int CW = $clog2(DEPTH + 1);

    // LANE FIFOS
    logic [3:0]       head_valid;
    logic [3:0]       head_marker;
    logic [3:0]       head_frame;
    logic [3:0][19:0] head_word;
    logic [3:0]       pop;
    logic [3:0]       lane_overflow;
    logic [3:0]       spare;

    for (genvar l = 0; l < 4; l++) begin : g_lane
        logic [PW-1:0] wr_ptr;
        logic [PW-1:0] rd_ptr;
        logic [CW-1:0] count;
        logic          full;
        logic          push;
        logic          marker_in;
        logic          frame_in;
        logic [21:0]   entry [DEPTH];

        // K28.0 or K28.2 in symbol 0 marks a line
        assign frame_in  = in_word[l][8] && in_word[l][7:0] == 8'h5C;
        assign marker_in = in_word[l][8] && (in_word[l][7:0] == 8'h1C || frame_in);

        assign full = count == CW'(DEPTH);
        assign push = in_valid[l] && !full && !flush;
        assign lane_overflow[l] = in_valid[l] && full && !flush;

        // Storage
        for (genvar e = 0; e < DEPTH; e++) begin : g_entry
            logic entry_clk;

            clk_gate u_gate (
                .clk         (clk),
                .enable      (push && wr_ptr == PW'(e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            logic [21:0] value;

            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) value <= '0;
                else        value <= {frame_in, marker_in, in_word[l]};
            end

            assign entry[e] = value;
        end

        // Pointers
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                wr_ptr <= '0;
                rd_ptr <= '0;
                count  <= '0;
            end else if (flush) begin
                wr_ptr <= '0;
                rd_ptr <= '0;
                count  <= '0;
            end else begin
                if (push) wr_ptr <= (wr_ptr == PW'(DEPTH - 1)) ? '0 : wr_ptr + PW'(1);
                if (pop[l]) rd_ptr <= (rd_ptr == PW'(DEPTH - 1)) ? '0 : rd_ptr + PW'(1);
                count <= count + CW'(push) - CW'(pop[l]);
            end
        end

        assign spare[l]       = count > CW'(2);
        assign head_valid[l]  = count != '0;
        assign head_frame[l]  = entry[rd_ptr][21];
        assign head_marker[l] = entry[rd_ptr][20];
        assign head_word[l]   = entry[rd_ptr][19:0];
    end

    // DRAIN
    // Lanes at or above the core clock rate never let their elastic buffers
    // run dry, so words that a realignment holds back would stay in these
    // FIFOs for good. Skipping one elastic buffer read on all four lanes
    // returns those words to the elastic buffers, whose fill dropping then
    // absorbs them. The skip waits for FILL words at every head, so the
    // buffers are in blanking and can drop, and the reads take eight cycles
    // to show in the counts, so one skip at a time.
    logic [3:0] head_fill;
    logic [2:0] drain_wait;

    for (genvar l = 0; l < 4; l++) begin : g_fill
        assign head_fill[l] = head_valid[l] && head_word[l][8:0] == 9'h1BC && !head_word[l][18]
                           && (head_word[l][17:10] == 8'hB5 || head_word[l][17:10] == 8'h4A);
    end

    assign drain = &spare && &head_fill && drain_wait == '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_wait <= '0;
        end else if (flush) begin
            drain_wait <= '0;
        end else if (drain) begin
            drain_wait <= 3'd7;
        end else if (drain_wait != '0) begin
            drain_wait <= drain_wait - 3'd1;
        end
    end

    // ALIGNMENT CONTROL
    logic aligned;       // markers have left together since the flush
    logic align_mode;
    logic all_heads;
    logic all_markers;
    logic leave;

    assign align_mode  = !aligned || |(head_valid & head_marker);
    assign all_heads   = &head_valid;
    assign all_markers = &(head_valid & head_marker);
    assign leave       = !hold && (align_mode ? all_markers : all_heads);

    // In align mode a lane drops every head word that is not a marker.
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            pop[l] = leave || (!hold && align_mode && head_valid[l] && !head_marker[l]);
        end
    end

    // OUTPUT BEAT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned    <= 1'b0;
            out_valid  <= 1'b0;
            out_marker <= 1'b0;
            out_frame  <= 1'b0;
            out_word   <= '0;
            overflow   <= 1'b0;
        end else begin
            overflow <= |lane_overflow;
            if (flush) begin
                aligned   <= 1'b0;
                out_valid <= 1'b0;
            end else if (!hold) begin
                if (leave && align_mode) aligned <= 1'b1;
                out_valid  <= leave;
                out_marker <= align_mode;
                out_frame  <= |(head_valid & head_frame);
                out_word   <= head_word;
            end
        end
    end

endmodule
