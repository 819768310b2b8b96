// Four-state reset check: no control output of rizhao_rx is unknown once reset has acted.
`timescale 1ns/1ps
module rizhao_xprop_tb;

    logic        core_clk = 1'b0;
    logic        scan_clk = 1'b0;
    logic        rst_n;
    logic [15:0] lane_clk = '0;
    logic [15:0] lane_rst_n;

    logic [18:0]  scan_out;
    logic [3:0]   sec_lock;
    logic [239:0] pix_data;
    logic         pix_valid;
    logic         pix_line;
    logic         pix_frame;
    logic         cfg_in_ready;
    logic [15:0]  cfg_out_data;
    logic         cfg_out_valid;

    // CLOCKS
    always #4.1665 core_clk = ~core_clk;
    always #20 scan_clk = ~scan_clk;

    for (genvar n = 0; n < 16; n++) begin : g_lane_clk
        initial begin
            #(0.37 * n);
            forever #(4.1665 + 0.001 * n) lane_clk[n] = ~lane_clk[n];
        end
    end

    rizhao_rx dut (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .scan_clk      (scan_clk),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       ('0),
        .scan_out      (scan_out),
        .lane_clk_0    (lane_clk[0]),
        .lane_clk_1    (lane_clk[1]),
        .lane_clk_2    (lane_clk[2]),
        .lane_clk_3    (lane_clk[3]),
        .lane_clk_4    (lane_clk[4]),
        .lane_clk_5    (lane_clk[5]),
        .lane_clk_6    (lane_clk[6]),
        .lane_clk_7    (lane_clk[7]),
        .lane_clk_8    (lane_clk[8]),
        .lane_clk_9    (lane_clk[9]),
        .lane_clk_10   (lane_clk[10]),
        .lane_clk_11   (lane_clk[11]),
        .lane_clk_12   (lane_clk[12]),
        .lane_clk_13   (lane_clk[13]),
        .lane_clk_14   (lane_clk[14]),
        .lane_clk_15   (lane_clk[15]),
        .lane_data_0   (20'h0),
        .lane_data_1   (20'h0),
        .lane_data_2   (20'h0),
        .lane_data_3   (20'h0),
        .lane_data_4   (20'h0),
        .lane_data_5   (20'h0),
        .lane_data_6   (20'h0),
        .lane_data_7   (20'h0),
        .lane_data_8   (20'h0),
        .lane_data_9   (20'h0),
        .lane_data_10  (20'h0),
        .lane_data_11  (20'h0),
        .lane_data_12  (20'h0),
        .lane_data_13  (20'h0),
        .lane_data_14  (20'h0),
        .lane_data_15  (20'h0),
        .lane_rst_n_0  (lane_rst_n[0]),
        .lane_rst_n_1  (lane_rst_n[1]),
        .lane_rst_n_2  (lane_rst_n[2]),
        .lane_rst_n_3  (lane_rst_n[3]),
        .lane_rst_n_4  (lane_rst_n[4]),
        .lane_rst_n_5  (lane_rst_n[5]),
        .lane_rst_n_6  (lane_rst_n[6]),
        .lane_rst_n_7  (lane_rst_n[7]),
        .lane_rst_n_8  (lane_rst_n[8]),
        .lane_rst_n_9  (lane_rst_n[9]),
        .lane_rst_n_10 (lane_rst_n[10]),
        .lane_rst_n_11 (lane_rst_n[11]),
        .lane_rst_n_12 (lane_rst_n[12]),
        .lane_rst_n_13 (lane_rst_n[13]),
        .lane_rst_n_14 (lane_rst_n[14]),
        .lane_rst_n_15 (lane_rst_n[15]),
        .sec_lock      (sec_lock),
        .pix_data      (pix_data),
        .pix_valid     (pix_valid),
        .pix_line      (pix_line),
        .pix_frame     (pix_frame),
        .cfg_in_data   (16'h0),
        .cfg_in_valid  (1'b0),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (1'b1)
    );

    // CONTROL OUTPUTS
    task automatic check_known(input string phase);
        if ($isunknown({sec_lock, pix_valid, pix_line, pix_frame, cfg_in_ready, cfg_out_valid})) begin
            $error("XPROP FAIL %s: control output unknown (sec_lock %b pix_valid %b pix_line %b pix_frame %b cfg_in_ready %b cfg_out_valid %b)",
                   phase, sec_lock, pix_valid, pix_line, pix_frame, cfg_in_ready, cfg_out_valid);
        end
        if ($isunknown({pix_data, cfg_out_data, scan_out})) begin
            $error("XPROP FAIL %s: data output unknown", phase);
        end
    endtask

    // Reset is asserted at power-up with every flop unknown. The outputs must
    // be known within the reset, and stay known once every domain has left it.
    initial begin
        rst_n = 1'b0;
        lane_rst_n = '0;
        #80;
        check_known("during reset");
        rst_n = 1'b1;
        lane_rst_n = '1;
        repeat (400) begin
            @(posedge core_clk);
            #1;
            check_known("after reset");
        end
        $display("XPROP PASS");
        $finish;
    end

endmodule
