// Comma search and word alignment for one lane.
module comma_align (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [19:0] word,           // capture register
    input  logic        word_error,     // decoded word with a code or disparity error
    input  logic        overflow,       // elastic buffer overflow
    output logic [19:0] aligned,
    output logic        aligned_valid,  // taken while locked
    output logic        locked
);

    localparam logic [9:0] COMMA_NEG = 10'b0101111100;  // K28.5 RD-, a in bit 0
    localparam logic [9:0] COMMA_POS = 10'b1010000011;  // K28.5 RD+

    // WINDOW
    logic [19:0] previous;
    logic [39:0] window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) previous <= '0;
        else        previous <= word;
    end

    assign window = {word, previous};

    // COMMA HITS
    logic [19:0] hits;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hits <= '0;
        end else begin
            for (int k = 0; k < 20; k++) begin
                hits[k] <= (window[k +: 10] == COMMA_NEG) || (window[k +: 10] == COMMA_POS);
            end
        end
    end

    // LOWEST HIT
    logic [4:0] lowest;
    logic       any_hit;

    always_comb begin
        lowest = '0;
        for (int k = 19; k >= 0; k--) begin
            if (hits[k]) lowest = 5'(k);
        end
    end

    assign any_hit = |hits;

    // LOCK STATE
    logic [4:0] candidate;
    logic [4:0] offset;
    logic [1:0] comma_count;
    logic [1:0] error_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked      <= 1'b0;
            candidate   <= '0;
            offset      <= '0;
            comma_count <= '0;
            error_count <= '0;
        end else if (!locked) begin
            error_count <= '0;
            if (!any_hit) begin
                comma_count <= '0;
            end else if (lowest == candidate && comma_count != 2'd0) begin
                comma_count <= comma_count + 2'd1;
                if (comma_count == 2'd3) begin
                    locked <= 1'b1;
                    offset <= candidate;
                end
            end else begin
                candidate   <= lowest;
                comma_count <= 2'd1;
            end
        end else if (overflow) begin
            locked      <= 1'b0;
            comma_count <= '0;
        end else if (word_error) begin
            error_count <= error_count + 2'd1;
            if (error_count == 2'd3) begin
                locked      <= 1'b0;
                comma_count <= '0;
            end
        end else begin
            error_count <= '0;
        end
    end

    // ALIGNED WORD
    logic [19:0] selected;

    always_comb begin
        selected = window[19:0];
        for (int k = 1; k < 20; k++) begin
            if (offset == 5'(k)) selected = window[k +: 20];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned       <= '0;
            aligned_valid <= 1'b0;
        end else begin
            aligned       <= selected;
            aligned_valid <= locked;
        end
    end

endmodule
