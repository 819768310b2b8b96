// Physical to logical lane reorder and the section's frame configuration.
module lane_map (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             flush,
    input  logic             hold,
    input  logic             in_valid,
    input  logic             in_marker,
    input  logic             in_frame,
    input  logic             in_take,      // marker starts a line that is packed
    input  logic [3:0][19:0] in_word,
    input  logic [9:0]       cfg_width,
    input  logic             cfg_byte_mode,
    input  logic [7:0]       cfg_lane_map,
    output logic             out_valid,
    output logic             out_marker,
    output logic             out_frame,
    output logic             out_take,
    output logic [3:0][19:0] out_word,
    output logic [9:0]       width,
    output logic             byte_mode
);

    // FRAME CONFIGURATION
    logic [7:0] map;
    logic       latch;

    assign latch = !hold && in_valid && in_marker && in_frame && in_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map       <= 8'hE4;
            width     <= 10'd640;
            byte_mode <= 1'b0;
        end else if (latch) begin
            map       <= cfg_lane_map;
            width     <= cfg_width;
            byte_mode <= cfg_byte_mode;
        end
    end

    // REORDER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_marker <= 1'b0;
            out_frame  <= 1'b0;
            out_take   <= 1'b0;
            out_word   <= '0;
        end else if (flush) begin
            out_valid <= 1'b0;
        end else if (!hold) begin
            out_valid  <= in_valid;
            out_marker <= in_marker;
            out_frame  <= in_frame;
            out_take   <= in_take;
            for (int i = 0; i < 4; i++) out_word[i] <= in_word[map[2*i +: 2]];
        end
    end

endmodule
