// Lane clock domain: capture, alignment, decoding and elastic buffer writes.
module lane_rx #(
    parameter int FILL_LIMIT = 5   // fill words are dropped above this view
) (
    input  logic         lane_clk,
    input  logic         lane_rst_n,
    input  logic [19:0]  lane_data,
    input  logic         rst_n,
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   rd_gray,      // core domain read pointer
    output logic [3:0]   wr_gray,
    output logic [159:0] entries,      // buffer storage, read as qualified data
    output logic         word_lock
);

    // CLOCK AND RESET
    logic clk;
    logic lane_arst_n;
    logic lane_rst_sync_n;

    clk_mux u_clk_mux (
        .func_clk  (lane_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk       (clk)
    );

    // The PHY's lane reset is ignored in test mode, where only the tester's
    // rst_n may clear the domain.
    assign lane_arst_n = rst_n & (lane_rst_n | test_mode);

    rst_sync u_lane_rst_sync (
        .clk       (clk),
        .arst_n    (lane_arst_n),
        .test_mode (test_mode),
        .rst_n     (lane_rst_sync_n)
    );

    // CAPTURE
    logic [19:0] capture_word;

    always_ff @(posedge clk or negedge lane_rst_sync_n) begin
        if (!lane_rst_sync_n) capture_word <= '0;
        else                  capture_word <= lane_data;
    end

    // COMMA ALIGNMENT
    logic [19:0] aligned;
    logic        aligned_valid;
    logic        word_error;
    logic        overflow;

    comma_align u_comma_align (
        .clk           (clk),
        .rst_n         (lane_rst_sync_n),
        .word          (capture_word),
        .word_error    (word_error),
        .overflow      (overflow),
        .aligned       (aligned),
        .aligned_valid (aligned_valid),
        .locked        (word_lock)
    );

    // TABLE LOOKUP
    logic [1:0][7:0] table_data;
    logic [1:0]      table_k;
    logic [1:0]      table_neg;
    logic [1:0]      table_pos;
    logic [1:0]      table_sets;
    logic [1:0]      table_value;

    for (genvar s = 0; s < 2; s++) begin : g_decoder
        dec_8b10b u_dec (
            .symbol    (aligned[10*s +: 10]),
            .data      (table_data[s]),
            .k         (table_k[s]),
            .valid_neg (table_neg[s]),
            .valid_pos (table_pos[s]),
            .rd_sets   (table_sets[s]),
            .rd_value  (table_value[s])
        );
    end

    logic [1:0][7:0] symbol_data;
    logic [1:0]      symbol_k;
    logic [1:0]      symbol_neg;
    logic [1:0]      symbol_pos;
    logic [1:0]      symbol_sets;
    logic [1:0]      symbol_value;
    logic            symbol_valid;

    always_ff @(posedge clk or negedge lane_rst_sync_n) begin
        if (!lane_rst_sync_n) begin
            symbol_data  <= '0;
            symbol_k     <= '0;
            symbol_neg   <= '0;
            symbol_pos   <= '0;
            symbol_sets  <= '0;
            symbol_value <= '0;
            symbol_valid <= 1'b0;
        end else begin
            symbol_data  <= table_data;
            symbol_k     <= table_k;
            symbol_neg   <= table_neg;
            symbol_pos   <= table_pos;
            symbol_sets  <= table_sets;
            symbol_value <= table_value;
            symbol_valid <= aligned_valid;
        end
    end

    // RUNNING DISPARITY
    logic       disparity;   // 1 for RD+
    logic       disparity_mid;
    logic [1:0] symbol_error;

    assign disparity_mid   = symbol_sets[0] ? symbol_value[0] : disparity;
    assign symbol_error[0] = !(disparity ? symbol_pos[0] : symbol_neg[0]);
    assign symbol_error[1] = !(disparity_mid ? symbol_pos[1] : symbol_neg[1]);

    always_ff @(posedge clk or negedge lane_rst_sync_n) begin
        if (!lane_rst_sync_n) disparity <= 1'b0;
        else disparity <= symbol_sets[1] ? symbol_value[1] : disparity_mid;
    end

    // DECODED WORD
    // Entry layout per symbol s: byte in [10s+7:10s], K in 10s+8, error in 10s+9.
    logic [19:0] decoded;
    logic        decoded_valid;
    logic        decoded_fill;

    always_ff @(posedge clk or negedge lane_rst_sync_n) begin
        if (!lane_rst_sync_n) begin
            decoded       <= '0;
            decoded_valid <= 1'b0;
            decoded_fill  <= 1'b0;
        end else begin
            decoded <= {symbol_error[1], symbol_k[1], symbol_data[1],
                        symbol_error[0], symbol_k[0], symbol_data[0]};
            decoded_valid <= symbol_valid;
            // FILL or TRAIN, both of which the buffer may drop
            decoded_fill  <= symbol_k[0] && symbol_data[0] == 8'hBC && !symbol_k[1]
                          && (symbol_data[1] == 8'hB5 || symbol_data[1] == 8'h4A);
        end
    end

    assign word_error = decoded_valid && (decoded[9] || decoded[19]);

    // WRITE POINTER
    logic [3:0] rd_gray_sync;
    logic [3:0] rd_bin;
    logic [3:0] wr_bin;
    logic [3:0] wr_bin_next;
    logic [3:0] occupancy;
    logic       above_limit;
    logic       full;
    logic       write;

    cdc_sync #(.WIDTH(4)) u_rptr_sync (
        .clk   (clk),
        .rst_n (lane_rst_sync_n),
        .d     (rd_gray),
        .q     (rd_gray_sync)
    );

    always_comb begin
        for (int i = 0; i < 4; i++) rd_bin[i] = ^(rd_gray_sync >> i);
    end

    assign occupancy = wr_bin - rd_bin;
    assign full      = occupancy[3];

    // The view settles at four, and at five when the lane and core edges
    // coincide, since both synchronizers then return the older pointer. A
    // limit of four would drop about one fill word in ten at that phase and
    // overflow the deskew in blanking, so fills are dropped only above five.
    assign above_limit = occupancy > 4'(FILL_LIMIT);
    assign write       = decoded_valid && !(decoded_fill && above_limit) && !full;
    assign wr_bin_next = wr_bin + {3'd0, write};

    always_ff @(posedge clk or negedge lane_rst_sync_n) begin
        if (!lane_rst_sync_n) begin
            wr_bin   <= '0;
            wr_gray  <= '0;
            overflow <= 1'b0;
        end else begin
            wr_bin   <= wr_bin_next;
            wr_gray  <= wr_bin_next ^ (wr_bin_next >> 1);
            overflow <= decoded_valid && !decoded_fill && full;
        end
    end

    // BUFFER STORAGE
    for (genvar e = 0; e < 8; e++) begin : g_entry
        logic entry_clk;

        clk_gate u_gate (
            .clk         (clk),
            .enable      (write && wr_bin[2:0] == 3'(e)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [19:0] value;

        always_ff @(posedge entry_clk or negedge lane_rst_sync_n) begin
            if (!lane_rst_sync_n) value <= '0;
            else                  value <= decoded;
        end

        assign entries[20*e +: 20] = value;
    end

endmodule
