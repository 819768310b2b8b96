// Holds the lock controller's gap flag to the compare that it replaces.
module gap_flag_check (
    input logic        clk,
    input logic        rst_n,
    input logic        marker_leaves,
    input logic [15:0] gap,
    input logic [15:0] last_gap,
    input logic        long_gap
);

    logic        armed = 1'b0;      // a reset has been seen
    logic        started = 1'b0;    // one cycle has passed
    logic        held_reset;
    logic        held_marker;
    logic [15:0] held_gap;

    always_ff @(posedge clk) begin
        if (!rst_n) armed <= 1'b1;
        started     <= 1'b1;
        held_reset  <= !rst_n;
        held_marker <= marker_leaves;
        held_gap    <= gap;
    end

    // FLAG EQUALS COMPARE
    always_comb begin
        if (armed && rst_n) assert (long_gap == ({1'b0, gap} >= {last_gap, 1'b0}));
    end

    // Between markers the gap never falls, from any state, so it saturates
    // rather than wraps.
    always_comb begin
        if (started && rst_n && !held_reset && !held_marker) assert (gap >= held_gap);
    end

endmodule

bind sec_lock_ctrl gap_flag_check u_gap_flag_check (.*);
