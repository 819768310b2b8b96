// Elastic buffer read side of one lane, in the core clock domain.
module eb_read (
    input  logic         core_clk,
    input  logic         core_rst_n,   // synchronized core reset
    input  logic         rst_n,
    input  logic         lane_rst_n,
    input  logic         test_mode,
    input  logic [3:0]   wr_gray,      // lane domain write pointer
    input  logic [159:0] entries,      // lane domain storage
    input  logic         lane_lock,    // lane domain word lock
    input  logic         hold,         // deskew drains its FIFOs
    output logic [3:0]   rd_gray,
    output logic         word_valid,
    output logic [19:0]  word,
    output logic         lane_lock_sync
);

    // RESET
    logic rd_arst_n;
    logic rd_rst_n;

    // As on the write side, test mode ignores the PHY's lane reset.
    assign rd_arst_n = rst_n & (lane_rst_n | test_mode);

    rst_sync u_rd_rst_sync (
        .clk       (core_clk),
        .arst_n    (rd_arst_n),
        .test_mode (test_mode),
        .rst_n     (rd_rst_n)
    );

    // SYNCHRONIZERS
    logic [3:0] wr_gray_sync;

    cdc_sync #(.WIDTH(4)) u_wptr_sync (
        .clk   (core_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_sync)
    );

    cdc_sync #(.WIDTH(1)) u_lock_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (lane_lock),
        .q     (lane_lock_sync)
    );

    // READ
    logic [3:0] rd_bin;
    logic [3:0] rd_bin_next;
    logic       not_empty;
    logic       read;

    assign not_empty   = wr_gray_sync != rd_gray;
    assign read        = not_empty & ~hold;
    assign rd_bin_next = rd_bin + 4'd1;

    always_ff @(posedge core_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin     <= '0;
            rd_gray    <= '0;
            word_valid <= 1'b0;
            word       <= '0;
        end else begin
            word_valid <= read;
            if (read) begin
                word    <= entries[20*rd_bin[2:0] +: 20];
                rd_bin  <= rd_bin_next;
                rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
            end
        end
    end

endmodule
