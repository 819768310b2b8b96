// One screen section of four lanes, from lane pins to pixel pairs.
module rx_section #(
    parameter int DESKEW_DEPTH = 24
) (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,       // chains are stitched after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out,

    input  logic        lane_clk_0,
    input  logic        lane_clk_1,
    input  logic        lane_clk_2,
    input  logic        lane_clk_3,
    input  logic [19:0] lane_data_0,
    input  logic [19:0] lane_data_1,
    input  logic [19:0] lane_data_2,
    input  logic [19:0] lane_data_3,
    input  logic        lane_rst_n_0,
    input  logic        lane_rst_n_1,
    input  logic        lane_rst_n_2,
    input  logic        lane_rst_n_3,
    output logic        sec_lock,

    output logic [63:0] px_data,
    output logic        px_valid,
    input  logic        px_ready,
    output logic        px_line_start,
    output logic        px_frame_start,
    input  logic [9:0]  cfg_width,
    input  logic        cfg_byte_mode,
    input  logic [7:0]  cfg_lane_map,
    output logic [2:0]  stat_state,
    output logic [3:0]  stat_lane_lock
);

    assign scan_out = '0;

    // CORE RESET
    logic core_rst_n;

    rst_sync u_core_rst_sync (
        .clk       (core_clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    // LANES
    logic [3:0]             lane_clk;
    logic [3:0][19:0]       lane_data;
    logic [3:0]             lane_rst_n;
    logic [3:0][3:0]        wr_gray;
    logic [3:0][3:0]        rd_gray;
    logic [3:0][159:0]      entries;
    logic [3:0]             word_lock;
    logic [3:0]             eb_valid;
    logic [3:0][19:0]       eb_word;

    assign lane_clk   = {lane_clk_3, lane_clk_2, lane_clk_1, lane_clk_0};
    assign lane_data  = {lane_data_3, lane_data_2, lane_data_1, lane_data_0};
    assign lane_rst_n = {lane_rst_n_3, lane_rst_n_2, lane_rst_n_1, lane_rst_n_0};

    lane_rx u_lane0 (
        .lane_clk   (lane_clk[0]),
        .lane_rst_n (lane_rst_n[0]),
        .lane_data  (lane_data[0]),
        .rst_n      (rst_n),
        .scan_clk   (scan_clk),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .rd_gray    (rd_gray[0]),
        .wr_gray    (wr_gray[0]),
        .entries    (entries[0]),
        .word_lock  (word_lock[0])
    );

    lane_rx u_lane1 (
        .lane_clk   (lane_clk[1]),
        .lane_rst_n (lane_rst_n[1]),
        .lane_data  (lane_data[1]),
        .rst_n      (rst_n),
        .scan_clk   (scan_clk),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .rd_gray    (rd_gray[1]),
        .wr_gray    (wr_gray[1]),
        .entries    (entries[1]),
        .word_lock  (word_lock[1])
    );

    lane_rx u_lane2 (
        .lane_clk   (lane_clk[2]),
        .lane_rst_n (lane_rst_n[2]),
        .lane_data  (lane_data[2]),
        .rst_n      (rst_n),
        .scan_clk   (scan_clk),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .rd_gray    (rd_gray[2]),
        .wr_gray    (wr_gray[2]),
        .entries    (entries[2]),
        .word_lock  (word_lock[2])
    );

    lane_rx u_lane3 (
        .lane_clk   (lane_clk[3]),
        .lane_rst_n (lane_rst_n[3]),
        .lane_data  (lane_data[3]),
        .rst_n      (rst_n),
        .scan_clk   (scan_clk),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .rd_gray    (rd_gray[3]),
        .wr_gray    (wr_gray[3]),
        .entries    (entries[3]),
        .word_lock  (word_lock[3])
    );

    // ELASTIC BUFFER READ SIDES
    // Deskew drain, back to the elastic buffer read sides
    logic drain;

    eb_read u_eb_read0 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .rst_n          (rst_n),
        .lane_rst_n     (lane_rst_n[0]),
        .test_mode      (test_mode),
        .wr_gray        (wr_gray[0]),
        .entries        (entries[0]),
        .lane_lock      (word_lock[0]),
        .hold           (drain),
        .rd_gray        (rd_gray[0]),
        .word_valid     (eb_valid[0]),
        .word           (eb_word[0]),
        .lane_lock_sync (stat_lane_lock[0])
    );

    eb_read u_eb_read1 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .rst_n          (rst_n),
        .lane_rst_n     (lane_rst_n[1]),
        .test_mode      (test_mode),
        .wr_gray        (wr_gray[1]),
        .entries        (entries[1]),
        .lane_lock      (word_lock[1]),
        .hold           (drain),
        .rd_gray        (rd_gray[1]),
        .word_valid     (eb_valid[1]),
        .word           (eb_word[1]),
        .lane_lock_sync (stat_lane_lock[1])
    );

    eb_read u_eb_read2 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .rst_n          (rst_n),
        .lane_rst_n     (lane_rst_n[2]),
        .test_mode      (test_mode),
        .wr_gray        (wr_gray[2]),
        .entries        (entries[2]),
        .lane_lock      (word_lock[2]),
        .hold           (drain),
        .rd_gray        (rd_gray[2]),
        .word_valid     (eb_valid[2]),
        .word           (eb_word[2]),
        .lane_lock_sync (stat_lane_lock[2])
    );

    eb_read u_eb_read3 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .rst_n          (rst_n),
        .lane_rst_n     (lane_rst_n[3]),
        .test_mode      (test_mode),
        .wr_gray        (wr_gray[3]),
        .entries        (entries[3]),
        .lane_lock      (word_lock[3]),
        .hold           (drain),
        .rd_gray        (rd_gray[3]),
        .word_valid     (eb_valid[3]),
        .word           (eb_word[3]),
        .lane_lock_sync (stat_lane_lock[3])
    );

    // LOCK CONTROLLER
    logic       flush;
    logic       take;
    logic       hold;
    logic       deskew_valid;
    logic       deskew_marker;
    logic       deskew_frame;
    logic       deskew_overflow;
    logic [3:0][19:0] deskew_word;

    sec_lock_ctrl u_lock_ctrl (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .lane_lock       (stat_lane_lock),
        .word_valid      (eb_valid),
        .word            (eb_word),
        .deskew_overflow (deskew_overflow),
        .marker_leaves   (deskew_valid && deskew_marker && !hold),
        .marker_frame    (deskew_frame),
        .state           (stat_state),
        .sec_lock        (sec_lock),
        .take            (take),
        .flush           (flush)
    );

    // DESKEW
    deskew #(.DEPTH(DESKEW_DEPTH)) u_deskew (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .flush      (flush),
        .hold       (hold),
        .in_valid   (eb_valid),
        .in_word    (eb_word),
        .out_valid  (deskew_valid),
        .out_marker (deskew_marker),
        .out_frame  (deskew_frame),
        .out_word   (deskew_word),
        .overflow   (deskew_overflow),
        .drain      (drain)
    );

    // LANE MAP
    logic             mapped_valid;
    logic             mapped_marker;
    logic             mapped_frame;
    logic             mapped_take;
    logic [3:0][19:0] mapped_word;
    logic [9:0]       width;
    logic             byte_mode;

    lane_map u_lane_map (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .flush         (flush),
        .hold          (hold),
        .in_valid      (deskew_valid),
        .in_marker     (deskew_marker),
        .in_frame      (deskew_frame),
        .in_take       (take),
        .in_word       (deskew_word),
        .cfg_width     (cfg_width),
        .cfg_byte_mode (cfg_byte_mode),
        .cfg_lane_map  (cfg_lane_map),
        .out_valid     (mapped_valid),
        .out_marker    (mapped_marker),
        .out_frame     (mapped_frame),
        .out_take      (mapped_take),
        .out_word      (mapped_word),
        .width         (width),
        .byte_mode     (byte_mode)
    );

    // PACKER
    logic         almost_full;
    logic         pair_write;
    logic [133:0] pair_row;

    packer u_packer (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .flush       (flush),
        .in_valid    (mapped_valid),
        .in_marker   (mapped_marker),
        .in_frame    (mapped_frame),
        .in_take     (mapped_take),
        .in_word     (mapped_word),
        .width       (width),
        .byte_mode   (byte_mode),
        .almost_full (almost_full),
        .hold        (hold),
        .write       (pair_write),
        .row         (pair_row)
    );

    // PAIR FIFO
    pair_fifo u_pair_fifo (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .flush          (flush),
        .write          (pair_write),
        .row            (pair_row),
        .almost_full    (almost_full),
        .px_valid       (px_valid),
        .px_ready       (px_ready),
        .px_data        (px_data),
        .px_line_start  (px_line_start),
        .px_frame_start (px_frame_start)
    );

endmodule
