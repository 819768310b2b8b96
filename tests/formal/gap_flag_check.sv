// Holds the lock controller's gap flag to the compare that it replaces.
module gap_flag_check (
    input logic        clk,
    input logic        rst_n,
    input logic [15:0] gap,
    input logic [15:0] last_gap,
    input logic        long_gap
);

    logic armed = 1'b0;    // a reset has been seen

    always_ff @(posedge clk) begin
        if (!rst_n) armed <= 1'b1;
    end

    always_comb begin
        if (armed && rst_n) assert (long_gap == ({1'b0, gap} >= {last_gap, 1'b0}));
    end

endmodule

bind sec_lock_ctrl gap_flag_check u_gap_flag_check (.*);
