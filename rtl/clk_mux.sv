// Clock multiplexer between a functional clock and the scan clock.
module clk_mux (
    input  logic func_clk,
    input  logic scan_clk,
    input  logic test_mode,
    output logic clk
);

    sg13g2_mux2_2 u_mux (
        .X  (clk),
        .A0 (func_clk),
        .A1 (scan_clk),
        .S  (test_mode)
    );

endmodule
