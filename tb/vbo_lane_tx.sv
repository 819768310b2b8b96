module vbo_lane_tx #(
    parameter int LANE = 0
) (
    output logic        lane_clk,
    output logic [19:0] lane_data,
    input  logic        sec_lock,
    input  logic        scan_clk
);

    import rizhao_tb_pkg::*;

    real         period;
    real         first_edge;
    int          index;
    logic        rd;
    logic [19:0] pending;
    logic [19:0] link_data;
    logic        scan_rd;
    logic [19:0] scan_pending;
    logic [19:0] scan_data;

    assign lane_data = scan_train ? scan_data : link_data;

    function automatic logic [19:0] encode_word(logic [19:0] word);
        logic [9:0] low;
        logic [9:0] high;
        low  = encode_symbol(word[9:0], rd);
        high = encode_symbol(word[19:10], rd);
        return {high, low};
    endfunction

    // Word sent at edge `number`, which the receiver captures one edge later
    // when the lane sits at a bit offset.
    function automatic logic [19:0] next_word(int number, real time_ns);
        if (inside_span(bursts[LANE], time_ns))
            return WORD_ERROR;
        if (!sec_lock || number < late_train_words[LANE])
            return WORD_TRAIN;
        return source_word(LANE / 4, LANE % 4, number - lane_skew[LANE]);
    endfunction

    function automatic logic [19:0] capture(logic [19:0] word);
        logic [19:0] encoded;
        logic [39:0] stream;
        logic [19:0] previous;
        encoded  = encode_word(word);
        previous = pending;
        pending  = encoded;
        stream   = {encoded, previous};
        return stream[lane_offset[LANE] +: 20];
    endfunction

    // EDGE LOOP
    initial begin
        real rise;
        real fall;
        bit  stopped;
        lane_clk  = 1'b0;
        link_data = 20'd0;
        rd        = 1'b0;
        pending   = 20'd0;
        wait (loaded);
        period     = lane_period_ns[LANE];
        first_edge = lane_first_edge_ns[LANE];
        index      = 0;
        while (first_edge + (index - 1) * period - period / 2.0 >= 0.0)
            index--;
        void'(capture(WORD_TRAIN));
        forever begin
            rise = first_edge + index * period;
            fall = rise - period / 2.0;
            if (fall > $realtime)
                #(fall - $realtime);
            stopped   = inside_span(clock_stops[LANE], rise);
            lane_clk  = 1'b0;
            link_data = capture(next_word(index + 1, rise));
            if (rise > $realtime)
                #(rise - $realtime);
            if (!stopped)
                lane_clk = 1'b1;
            index++;
        end
    end

    // TEST MODE
    // The lane domains run on scan_clk in test mode, so TRAIN follows its
    // falling edges there, at the lane's own bit offset.
    initial begin
        scan_rd      = 1'b0;
        scan_pending = 20'd0;
        scan_data    = 20'd0;
    end

    always @(negedge scan_clk) begin
        if (scan_train) begin
            logic [9:0]  low;
            logic [9:0]  high;
            logic [39:0] stream;
            low          = encode_symbol(WORD_TRAIN[9:0], scan_rd);
            high         = encode_symbol(WORD_TRAIN[19:10], scan_rd);
            stream       = {high, low, scan_pending};
            scan_pending = {high, low};
            scan_data    = stream[lane_offset[LANE] +: 20];
        end
    end

endmodule
