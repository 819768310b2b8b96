// Rizhao-RX top level: four sections, the line buffer, readout and configuration.
module rizhao_rx (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [18:0]  scan_in,
    output logic [18:0]  scan_out,

    // lanes
    input  logic         lane_clk_0,
    input  logic         lane_clk_1,
    input  logic         lane_clk_2,
    input  logic         lane_clk_3,
    input  logic         lane_clk_4,
    input  logic         lane_clk_5,
    input  logic         lane_clk_6,
    input  logic         lane_clk_7,
    input  logic         lane_clk_8,
    input  logic         lane_clk_9,
    input  logic         lane_clk_10,
    input  logic         lane_clk_11,
    input  logic         lane_clk_12,
    input  logic         lane_clk_13,
    input  logic         lane_clk_14,
    input  logic         lane_clk_15,
    input  logic [19:0]  lane_data_0,
    input  logic [19:0]  lane_data_1,
    input  logic [19:0]  lane_data_2,
    input  logic [19:0]  lane_data_3,
    input  logic [19:0]  lane_data_4,
    input  logic [19:0]  lane_data_5,
    input  logic [19:0]  lane_data_6,
    input  logic [19:0]  lane_data_7,
    input  logic [19:0]  lane_data_8,
    input  logic [19:0]  lane_data_9,
    input  logic [19:0]  lane_data_10,
    input  logic [19:0]  lane_data_11,
    input  logic [19:0]  lane_data_12,
    input  logic [19:0]  lane_data_13,
    input  logic [19:0]  lane_data_14,
    input  logic [19:0]  lane_data_15,
    input  logic         lane_rst_n_0,
    input  logic         lane_rst_n_1,
    input  logic         lane_rst_n_2,
    input  logic         lane_rst_n_3,
    input  logic         lane_rst_n_4,
    input  logic         lane_rst_n_5,
    input  logic         lane_rst_n_6,
    input  logic         lane_rst_n_7,
    input  logic         lane_rst_n_8,
    input  logic         lane_rst_n_9,
    input  logic         lane_rst_n_10,
    input  logic         lane_rst_n_11,
    input  logic         lane_rst_n_12,
    input  logic         lane_rst_n_13,
    input  logic         lane_rst_n_14,
    input  logic         lane_rst_n_15,
    output logic [3:0]   sec_lock,

    // pixels
    output logic [239:0] pix_data,
    output logic         pix_valid,
    output logic         pix_line,
    output logic         pix_frame,

    // configuration
    input  logic [15:0]  cfg_in_data,
    input  logic         cfg_in_valid,
    output logic         cfg_in_ready,
    output logic [15:0]  cfg_out_data,
    output logic         cfg_out_valid,
    input  logic         cfg_out_ready
);

    // CORE CLOCK AND RESET
    logic clk;
    logic core_rst_n;

    clk_mux u_core_clk_mux (
        .func_clk  (core_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk       (clk)
    );

    rst_sync u_core_rst_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    // SECTIONS
    // The sections' lane clock muxes take the test clock from the core clock
    // mux, so that in shift it leaves the core tree on the same net for a
    // section's lane and core domains.
    logic [3:0][63:0] px_data;
    logic [3:0]       px_valid;
    logic [3:0]       px_ready;
    logic [3:0]       px_line_start;
    logic [3:0]       px_frame_start;
    logic [3:0][2:0]  stat_state;
    logic [3:0][3:0]  lane_lock_unused;
    logic [2:0]       scan_in_unused;
    logic [9:0]       cfg_width;
    logic             cfg_byte_mode;
    logic [3:0][7:0]  cfg_lane_map;

    rx_section u_section0 (
        .core_clk       (clk),
        .rst_n          (rst_n),
        .scan_clk       (clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .lane_clk_0     (lane_clk_0),
        .lane_clk_1     (lane_clk_1),
        .lane_clk_2     (lane_clk_2),
        .lane_clk_3     (lane_clk_3),
        .lane_data_0    (lane_data_0),
        .lane_data_1    (lane_data_1),
        .lane_data_2    (lane_data_2),
        .lane_data_3    (lane_data_3),
        .lane_rst_n_0   (lane_rst_n_0),
        .lane_rst_n_1   (lane_rst_n_1),
        .lane_rst_n_2   (lane_rst_n_2),
        .lane_rst_n_3   (lane_rst_n_3),
        .sec_lock       (sec_lock[0]),
        .px_data        (px_data[0]),
        .px_valid       (px_valid[0]),
        .px_ready       (px_ready[0]),
        .px_line_start  (px_line_start[0]),
        .px_frame_start (px_frame_start[0]),
        .cfg_width      (cfg_width),
        .cfg_byte_mode  (cfg_byte_mode),
        .cfg_lane_map   (cfg_lane_map[0]),
        .stat_state     (stat_state[0]),
        .stat_lane_lock (lane_lock_unused[0])
    );

    rx_section u_section1 (
        .core_clk       (clk),
        .rst_n          (rst_n),
        .scan_clk       (clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .lane_clk_0     (lane_clk_4),
        .lane_clk_1     (lane_clk_5),
        .lane_clk_2     (lane_clk_6),
        .lane_clk_3     (lane_clk_7),
        .lane_data_0    (lane_data_4),
        .lane_data_1    (lane_data_5),
        .lane_data_2    (lane_data_6),
        .lane_data_3    (lane_data_7),
        .lane_rst_n_0   (lane_rst_n_4),
        .lane_rst_n_1   (lane_rst_n_5),
        .lane_rst_n_2   (lane_rst_n_6),
        .lane_rst_n_3   (lane_rst_n_7),
        .sec_lock       (sec_lock[1]),
        .px_data        (px_data[1]),
        .px_valid       (px_valid[1]),
        .px_ready       (px_ready[1]),
        .px_line_start  (px_line_start[1]),
        .px_frame_start (px_frame_start[1]),
        .cfg_width      (cfg_width),
        .cfg_byte_mode  (cfg_byte_mode),
        .cfg_lane_map   (cfg_lane_map[1]),
        .stat_state     (stat_state[1]),
        .stat_lane_lock (lane_lock_unused[1])
    );

    rx_section u_section2 (
        .core_clk       (clk),
        .rst_n          (rst_n),
        .scan_clk       (clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .lane_clk_0     (lane_clk_8),
        .lane_clk_1     (lane_clk_9),
        .lane_clk_2     (lane_clk_10),
        .lane_clk_3     (lane_clk_11),
        .lane_data_0    (lane_data_8),
        .lane_data_1    (lane_data_9),
        .lane_data_2    (lane_data_10),
        .lane_data_3    (lane_data_11),
        .lane_rst_n_0   (lane_rst_n_8),
        .lane_rst_n_1   (lane_rst_n_9),
        .lane_rst_n_2   (lane_rst_n_10),
        .lane_rst_n_3   (lane_rst_n_11),
        .sec_lock       (sec_lock[2]),
        .px_data        (px_data[2]),
        .px_valid       (px_valid[2]),
        .px_ready       (px_ready[2]),
        .px_line_start  (px_line_start[2]),
        .px_frame_start (px_frame_start[2]),
        .cfg_width      (cfg_width),
        .cfg_byte_mode  (cfg_byte_mode),
        .cfg_lane_map   (cfg_lane_map[2]),
        .stat_state     (stat_state[2]),
        .stat_lane_lock (lane_lock_unused[2])
    );

    rx_section u_section3 (
        .core_clk       (clk),
        .rst_n          (rst_n),
        .scan_clk       (clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .lane_clk_0     (lane_clk_12),
        .lane_clk_1     (lane_clk_13),
        .lane_clk_2     (lane_clk_14),
        .lane_clk_3     (lane_clk_15),
        .lane_data_0    (lane_data_12),
        .lane_data_1    (lane_data_13),
        .lane_data_2    (lane_data_14),
        .lane_data_3    (lane_data_15),
        .lane_rst_n_0   (lane_rst_n_12),
        .lane_rst_n_1   (lane_rst_n_13),
        .lane_rst_n_2   (lane_rst_n_14),
        .lane_rst_n_3   (lane_rst_n_15),
        .sec_lock       (sec_lock[3]),
        .px_data        (px_data[3]),
        .px_valid       (px_valid[3]),
        .px_ready       (px_ready[3]),
        .px_line_start  (px_line_start[3]),
        .px_frame_start (px_frame_start[3]),
        .cfg_width      (cfg_width),
        .cfg_byte_mode  (cfg_byte_mode),
        .cfg_lane_map   (cfg_lane_map[3]),
        .stat_state     (stat_state[3]),
        .stat_lane_lock (lane_lock_unused[3])
    );

    // The top's own chains are stitched in layout.
    assign scan_out[18:16] = 3'b000;
    assign scan_in_unused  = scan_in[18:16];

    // SECTION STATE
    logic [3:0][2:0] section_state_q;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            section_state_q <= '0;
        end else begin
            section_state_q <= stat_state;
        end
    end

    // WRITE ARBITER
    logic [3:0]           start_valid;
    logic [3:0]           start_frame;
    logic [3:0]           line_done;
    logic [3:0]           start_write;
    logic [3:0][1:0]      start_slot;
    logic [3:0]           joined;
    logic [3:0]           joined_next;
    logic [3:0][8:0]      line_pairs;
    logic [2:0][3:0][2:0] rotation;
    logic [3:0][1:0]      err_pixels;
    logic [15:0]          bank_wr_en;
    logic [15:0][8:0]     bank_wr_addr;
    logic [15:0][31:0]    bank_wr_data;

    write_arbiter u_write_arbiter (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .px_data        (px_data),
        .px_valid       (px_valid),
        .px_line_start  (px_line_start),
        .px_frame_start (px_frame_start),
        .px_ready       (px_ready),
        .start_valid    (start_valid),
        .start_frame    (start_frame),
        .line_done      (line_done),
        .start_write    (start_write),
        .start_slot     (start_slot),
        .joined         (joined),
        .joined_next    (joined_next),
        .line_pairs     (line_pairs),
        .rotation       (rotation),
        .err_pixels     (err_pixels),
        .bank_wr_en     (bank_wr_en),
        .bank_wr_addr   (bank_wr_addr),
        .bank_wr_data   (bank_wr_data)
    );

    // LINE CONTROL
    logic                 restart;
    logic [2:0]           slot_ready;
    logic [2:0]           slot_first;
    logic [2:0][3:0]      region_blank;
    logic [2:0][6:0]      slot_last_octet;
    logic                 line_read;
    logic [1:0]           read_slot;
    logic                 freeze;
    logic [3:0]           cfg_enable;

    line_control u_line_control (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .start_valid     (start_valid),
        .start_frame     (start_frame),
        .line_done       (line_done),
        .section_state   (section_state_q),
        .enable          (cfg_enable),
        .width_octets    (cfg_width[9:3]),
        .start_write     (start_write),
        .start_slot      (start_slot),
        .joined          (joined),
        .joined_next     (joined_next),
        .line_pairs      (line_pairs),
        .restart         (restart),
        .slot_ready      (slot_ready),
        .slot_first      (slot_first),
        .region_blank    (region_blank),
        .slot_last_octet (slot_last_octet),
        .line_read       (line_read),
        .read_slot       (read_slot),
        .freeze          (freeze)
    );

    // READOUT
    logic [15:0]       bank_rd_en;
    logic [15:0][8:0]  bank_rd_addr;
    logic [15:0][31:0] bank_rd_data;
    logic              beat_valid;
    logic              beat_line;
    logic              beat_frame;
    logic              beat_blank;
    logic [2:0]        beat_select;

    readout u_readout (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .restart         (restart),
        .slot_ready      (slot_ready),
        .slot_first      (slot_first),
        .region_blank    (region_blank),
        .slot_last_octet (slot_last_octet),
        .rotation        (rotation),
        .line_read       (line_read),
        .read_slot       (read_slot),
        .bank_rd_en      (bank_rd_en),
        .bank_rd_addr    (bank_rd_addr),
        .beat_valid      (beat_valid),
        .beat_line       (beat_line),
        .beat_frame      (beat_frame),
        .beat_blank      (beat_blank),
        .beat_select     (beat_select)
    );

    // LINE BUFFER
    lb_bank u_bank0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[0]),
        .wr_addr   (bank_wr_addr[0]),
        .wr_data   (bank_wr_data[0]),
        .rd_en     (bank_rd_en[0]),
        .rd_addr   (bank_rd_addr[0]),
        .rd_data_q (bank_rd_data[0])
    );

    lb_bank u_bank1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[1]),
        .wr_addr   (bank_wr_addr[1]),
        .wr_data   (bank_wr_data[1]),
        .rd_en     (bank_rd_en[1]),
        .rd_addr   (bank_rd_addr[1]),
        .rd_data_q (bank_rd_data[1])
    );

    lb_bank u_bank2 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[2]),
        .wr_addr   (bank_wr_addr[2]),
        .wr_data   (bank_wr_data[2]),
        .rd_en     (bank_rd_en[2]),
        .rd_addr   (bank_rd_addr[2]),
        .rd_data_q (bank_rd_data[2])
    );

    lb_bank u_bank3 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[3]),
        .wr_addr   (bank_wr_addr[3]),
        .wr_data   (bank_wr_data[3]),
        .rd_en     (bank_rd_en[3]),
        .rd_addr   (bank_rd_addr[3]),
        .rd_data_q (bank_rd_data[3])
    );

    lb_bank u_bank4 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[4]),
        .wr_addr   (bank_wr_addr[4]),
        .wr_data   (bank_wr_data[4]),
        .rd_en     (bank_rd_en[4]),
        .rd_addr   (bank_rd_addr[4]),
        .rd_data_q (bank_rd_data[4])
    );

    lb_bank u_bank5 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[5]),
        .wr_addr   (bank_wr_addr[5]),
        .wr_data   (bank_wr_data[5]),
        .rd_en     (bank_rd_en[5]),
        .rd_addr   (bank_rd_addr[5]),
        .rd_data_q (bank_rd_data[5])
    );

    lb_bank u_bank6 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[6]),
        .wr_addr   (bank_wr_addr[6]),
        .wr_data   (bank_wr_data[6]),
        .rd_en     (bank_rd_en[6]),
        .rd_addr   (bank_rd_addr[6]),
        .rd_data_q (bank_rd_data[6])
    );

    lb_bank u_bank7 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[7]),
        .wr_addr   (bank_wr_addr[7]),
        .wr_data   (bank_wr_data[7]),
        .rd_en     (bank_rd_en[7]),
        .rd_addr   (bank_rd_addr[7]),
        .rd_data_q (bank_rd_data[7])
    );

    lb_bank u_bank8 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[8]),
        .wr_addr   (bank_wr_addr[8]),
        .wr_data   (bank_wr_data[8]),
        .rd_en     (bank_rd_en[8]),
        .rd_addr   (bank_rd_addr[8]),
        .rd_data_q (bank_rd_data[8])
    );

    lb_bank u_bank9 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[9]),
        .wr_addr   (bank_wr_addr[9]),
        .wr_data   (bank_wr_data[9]),
        .rd_en     (bank_rd_en[9]),
        .rd_addr   (bank_rd_addr[9]),
        .rd_data_q (bank_rd_data[9])
    );

    lb_bank u_bank10 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[10]),
        .wr_addr   (bank_wr_addr[10]),
        .wr_data   (bank_wr_data[10]),
        .rd_en     (bank_rd_en[10]),
        .rd_addr   (bank_rd_addr[10]),
        .rd_data_q (bank_rd_data[10])
    );

    lb_bank u_bank11 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[11]),
        .wr_addr   (bank_wr_addr[11]),
        .wr_data   (bank_wr_data[11]),
        .rd_en     (bank_rd_en[11]),
        .rd_addr   (bank_rd_addr[11]),
        .rd_data_q (bank_rd_data[11])
    );

    lb_bank u_bank12 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[12]),
        .wr_addr   (bank_wr_addr[12]),
        .wr_data   (bank_wr_data[12]),
        .rd_en     (bank_rd_en[12]),
        .rd_addr   (bank_rd_addr[12]),
        .rd_data_q (bank_rd_data[12])
    );

    lb_bank u_bank13 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[13]),
        .wr_addr   (bank_wr_addr[13]),
        .wr_data   (bank_wr_data[13]),
        .rd_en     (bank_rd_en[13]),
        .rd_addr   (bank_rd_addr[13]),
        .rd_data_q (bank_rd_data[13])
    );

    lb_bank u_bank14 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[14]),
        .wr_addr   (bank_wr_addr[14]),
        .wr_data   (bank_wr_data[14]),
        .rd_en     (bank_rd_en[14]),
        .rd_addr   (bank_rd_addr[14]),
        .rd_data_q (bank_rd_data[14])
    );

    lb_bank u_bank15 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (bank_wr_en[15]),
        .wr_addr   (bank_wr_addr[15]),
        .wr_data   (bank_wr_data[15]),
        .rd_en     (bank_rd_en[15]),
        .rd_addr   (bank_rd_addr[15]),
        .rd_data_q (bank_rd_data[15])
    );

    // CROSSBAR
    crossbar u_crossbar (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .beat_valid   (beat_valid),
        .beat_line    (beat_line),
        .beat_frame   (beat_frame),
        .beat_blank   (beat_blank),
        .beat_select  (beat_select),
        .bank_rd_data (bank_rd_data),
        .pix_data     (pix_data),
        .pix_valid    (pix_valid),
        .pix_line     (pix_line),
        .pix_frame    (pix_frame)
    );

    // CONFIGURATION
    cfg_decoder u_cfg_decoder (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .cfg_in_data   (cfg_in_data),
        .cfg_in_valid  (cfg_in_valid),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (cfg_out_ready),
        .section_state (section_state_q),
        .joined        (joined),
        .frame_beat    (pix_frame),
        .err_pixels    (err_pixels),
        .freeze        (freeze),
        .width         (cfg_width),
        .byte_mode     (cfg_byte_mode),
        .lane_map      (cfg_lane_map),
        .enable        (cfg_enable)
    );

endmodule
