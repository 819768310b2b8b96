// Section lock state machine, from training to active video and back.
module sec_lock_ctrl (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0]       lane_lock,        // synchronized word lock
    input  logic [3:0]       word_valid,       // elastic buffer output
    input  logic [3:0][19:0] word,
    input  logic             deskew_overflow,
    input  logic             marker_leaves,    // a marker beat leaves the deskew
    input  logic             marker_frame,
    output logic [2:0]       state,
    output logic             sec_lock,
    output logic             take,             // the leaving marker starts a packed line
    output logic             flush
);

    localparam logic [2:0] TRAINING  = 3'd0;
    localparam logic [2:0] WORD_LOCK = 3'd1;
    localparam logic [2:0] DESKEW    = 3'd2;
    localparam logic [2:0] LOCKED    = 3'd3;
    localparam logic [2:0] ACTIVE    = 3'd4;
    localparam logic [2:0] LOST      = 3'd5;

    // TRAINING END
    logic [3:0] not_train;
    logic [3:0] seen;   // lane has delivered a word other than TRAIN

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            not_train[l] = word_valid[l]
                && !(word[l][8] && word[l][7:0] == 8'hBC && !word[l][18] && word[l][17:10] == 8'h4A);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)                                 seen <= '0;
        else if (state == TRAINING || state == LOST) seen <= '0;
        else                                        seen <= seen | not_train;
    end

    // STATE
    logic       loss;
    logic       searching;
    logic [3:0] lost_cycles;
    logic [2:0] state_next;

    // Until the first alignment a lane can join mid-line and miss the marker
    // that the others hold, so an overflow then only restarts the search.
    assign searching = state == WORD_LOCK || state == DESKEW;
    assign loss      = state != TRAINING && state != LOST
                     && (lane_lock != 4'hF || (deskew_overflow && !searching));

    always_comb begin
        state_next = state;
        if (loss) begin
            state_next = LOST;
        end else begin
            case (state)
                TRAINING:  if (lane_lock == 4'hF) state_next = WORD_LOCK;
                WORD_LOCK: if (seen == 4'hF) state_next = DESKEW;
                DESKEW:    if (marker_leaves) state_next = LOCKED;
                LOCKED:    if (marker_leaves && marker_frame) state_next = ACTIVE;
                ACTIVE:    state_next = ACTIVE;
                LOST:      if (lost_cycles == 4'd15) state_next = TRAINING;
                default:   state_next = TRAINING;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= TRAINING;
            sec_lock    <= 1'b0;
            lost_cycles <= '0;
        end else begin
            state       <= state_next;
            sec_lock    <= state_next == WORD_LOCK || state_next == DESKEW
                        || state_next == LOCKED || state_next == ACTIVE;
            lost_cycles <= (state == LOST) ? lost_cycles + 4'd1 : 4'd0;
        end
    end

    // CORE PATH CONTROL
    // Lines before the first FRAME marker, and the line that ends DESKEW, are dropped.
    assign take  = state == ACTIVE || (state == LOCKED && marker_frame);
    assign flush = state == TRAINING || state == LOST || (searching && deskew_overflow);

endmodule
