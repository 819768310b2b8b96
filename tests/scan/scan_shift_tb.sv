// Shifts a pseudo-random pattern through every scan chain of a stitched netlist.
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef TOP
    localparam int CHAINS = 19;
`else
    localparam int CHAINS = 4;
`endif

    logic              scan_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // The tester holds rst_n high, but the PHYs may hold their lane resets
    // low throughout a test, which must not clear any domain.
    logic              phy_lane_rst_n = 1'b0;

    int    cycles = 3000;
    string trace = "scan_trace.txt";

    // CLOCK
    always #20 scan_clk = ~scan_clk;

    // DEVICE
    // Only the scan pins and the resets are driven. Functional inputs float,
    // which the scan muxes must keep out of the chains.
`ifdef TOP
    rizhao_rx dut (
        .scan_clk      (scan_clk),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .rst_n         (1'b1),
        .lane_rst_n_0  (phy_lane_rst_n),
        .lane_rst_n_1  (phy_lane_rst_n),
        .lane_rst_n_2  (phy_lane_rst_n),
        .lane_rst_n_3  (phy_lane_rst_n),
        .lane_rst_n_4  (phy_lane_rst_n),
        .lane_rst_n_5  (phy_lane_rst_n),
        .lane_rst_n_6  (phy_lane_rst_n),
        .lane_rst_n_7  (phy_lane_rst_n),
        .lane_rst_n_8  (phy_lane_rst_n),
        .lane_rst_n_9  (phy_lane_rst_n),
        .lane_rst_n_10 (phy_lane_rst_n),
        .lane_rst_n_11 (phy_lane_rst_n),
        .lane_rst_n_12 (phy_lane_rst_n),
        .lane_rst_n_13 (phy_lane_rst_n),
        .lane_rst_n_14 (phy_lane_rst_n),
        .lane_rst_n_15 (phy_lane_rst_n)
    );
`else
    // The top's clock mux feeds scan_clk into the section's core_clk pin in
    // shift, so the bench drives both pins from one clock.
    rx_section dut (
        .core_clk     (scan_clk),
        .scan_clk     (scan_clk),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .rst_n        (1'b1),
        .lane_rst_n_0 (phy_lane_rst_n),
        .lane_rst_n_1 (phy_lane_rst_n),
        .lane_rst_n_2 (phy_lane_rst_n),
        .lane_rst_n_3 (phy_lane_rst_n)
    );
`endif

    // SHIFT
    // Each chain gets its own 32-bit LFSR. The output is sampled on the
    // falling edge, before the next bit goes in, so out(n) = in(n - length).
    logic [31:0] lfsr [CHAINS];
    int          fd;

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("trace=%s", trace));
        fd = $fopen(trace, "w");
        if (fd == 0) begin
            $fatal(1, "cannot write %s", trace);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
        end
        repeat (cycles) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
            end
            #1;
            $fwrite(fd, "%b %b\n", scan_in, scan_out);
        end
        $fclose(fd);
        $display("scan shift: %0d cycles on %0d chains", cycles, CHAINS);
        $finish;
    end

endmodule
