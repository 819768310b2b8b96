// Sixteen-pair output FIFO, written two pairs at a time, read one pair at a time.
module pair_fifo (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         flush,
    input  logic         write,
    input  logic [133:0] row,
    output logic         almost_full,
    output logic         px_valid,
    input  logic         px_ready,
    output logic [63:0]  px_data,
    output logic         px_line_start,
    output logic         px_frame_start
);

    // STORAGE
    logic [2:0]   wr_row;
    logic [3:0]   rd_ptr;
    logic [133:0] rows [8];

    for (genvar r = 0; r < 8; r++) begin : g_row
        logic row_clk;

        clk_gate u_gate (
            .clk         (clk),
            .enable      (write && wr_row == 3'(r)),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        logic [133:0] value;

        always_ff @(posedge row_clk or negedge rst_n) begin
            if (!rst_n) value <= '0;
            else        value <= row;
        end

        assign rows[r] = value;
    end

    // HEAD
    logic [133:0] head_row;
    logic [66:0]  head;
    logic         head_start;
    logic         head_end;

    assign head_row   = rows[rd_ptr[3:1]];
    assign head       = rd_ptr[0] ? head_row[133:67] : head_row[66:0];
    assign head_start = head[64];
    assign head_end   = head[66];

    // FILL LEVEL
    logic [4:0] count;
    logic [4:0] count_next;
    logic [1:0] line_ends;     // complete lines in the FIFO
    logic       read;

    // A line's first pair waits for four pairs or for the whole line.
    assign px_valid = count != 5'd0 && !flush
                   && (!head_start || count >= 5'd4 || line_ends != 2'd0);
    assign read = px_valid && px_ready;

    assign count_next = count + (write ? 5'd2 : 5'd0) - {4'd0, read};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_row      <= '0;
            rd_ptr      <= '0;
            count       <= '0;
            line_ends   <= '0;
            almost_full <= 1'b0;
        end else if (flush) begin
            wr_row      <= '0;
            rd_ptr      <= '0;
            count       <= '0;
            line_ends   <= '0;
            almost_full <= 1'b0;
        end else begin
            if (write) wr_row <= wr_row + 3'd1;
            if (read)  rd_ptr <= rd_ptr + 4'd1;
            count       <= count_next;
            almost_full <= count_next >= 5'd15;
            line_ends   <= line_ends + {1'b0, write && row[133]} - {1'b0, read && head_end};
        end
    end

    // OUTPUT
    assign px_data        = head[63:0];
    assign px_line_start  = px_valid && head_start;
    assign px_frame_start = px_valid && head[65];

endmodule
