// 8b/10b symbol decoder that checks the symbol against both disparity tables.
module dec_8b10b (
    input  logic [9:0] symbol,     // bit 0 is a, the first bit sent
    output logic [7:0] data,       // 0x00 for a code error
    output logic       k,
    output logic       valid_neg,  // listed in the RD- column
    output logic       valid_pos,  // listed in the RD+ column
    output logic       rd_sets,    // symbol decides the next running disparity
    output logic       rd_value    // that disparity, 1 for RD+
);

    // The tables below are written abcdei and fghj, a leftmost as in the
    // usual code tables, which is the reverse of the bit order on the wire.

    // SUB-BLOCK TABLES
    function automatic logic [5:0] six_code(input logic [4:0] x, input logic rd);
        logic [5:0] neg;
        logic [5:0] pos;
        case (x)
            5'd0:  begin neg = 6'b100111; pos = 6'b011000; end
            5'd1:  begin neg = 6'b011101; pos = 6'b100010; end
            5'd2:  begin neg = 6'b101101; pos = 6'b010010; end
            5'd3:  begin neg = 6'b110001; pos = 6'b110001; end
            5'd4:  begin neg = 6'b110101; pos = 6'b001010; end
            5'd5:  begin neg = 6'b101001; pos = 6'b101001; end
            5'd6:  begin neg = 6'b011001; pos = 6'b011001; end
            5'd7:  begin neg = 6'b111000; pos = 6'b000111; end
            5'd8:  begin neg = 6'b111001; pos = 6'b000110; end
            5'd9:  begin neg = 6'b100101; pos = 6'b100101; end
            5'd10: begin neg = 6'b010101; pos = 6'b010101; end
            5'd11: begin neg = 6'b110100; pos = 6'b110100; end
            5'd12: begin neg = 6'b001101; pos = 6'b001101; end
            5'd13: begin neg = 6'b101100; pos = 6'b101100; end
            5'd14: begin neg = 6'b011100; pos = 6'b011100; end
            5'd15: begin neg = 6'b010111; pos = 6'b101000; end
            5'd16: begin neg = 6'b011011; pos = 6'b100100; end
            5'd17: begin neg = 6'b100011; pos = 6'b100011; end
            5'd18: begin neg = 6'b010011; pos = 6'b010011; end
            5'd19: begin neg = 6'b110010; pos = 6'b110010; end
            5'd20: begin neg = 6'b001011; pos = 6'b001011; end
            5'd21: begin neg = 6'b101010; pos = 6'b101010; end
            5'd22: begin neg = 6'b011010; pos = 6'b011010; end
            5'd23: begin neg = 6'b111010; pos = 6'b000101; end
            5'd24: begin neg = 6'b110011; pos = 6'b001100; end
            5'd25: begin neg = 6'b100110; pos = 6'b100110; end
            5'd26: begin neg = 6'b010110; pos = 6'b010110; end
            5'd27: begin neg = 6'b110110; pos = 6'b001001; end
            5'd28: begin neg = 6'b001110; pos = 6'b001110; end
            5'd29: begin neg = 6'b101110; pos = 6'b010001; end
            5'd30: begin neg = 6'b011110; pos = 6'b100001; end
            default: begin neg = 6'b101011; pos = 6'b010100; end
        endcase
        return rd ? pos : neg;
    endfunction

    function automatic logic [3:0] four_code(input logic [2:0] y, input logic rd);
        case (y)
            3'd0:    return rd ? 4'b0100 : 4'b1011;
            3'd1:    return 4'b1001;
            3'd2:    return 4'b0101;
            3'd3:    return rd ? 4'b0011 : 4'b1100;
            3'd4:    return rd ? 4'b0010 : 4'b1101;
            3'd5:    return 4'b1010;
            3'd6:    return 4'b0110;
            default: return rd ? 4'b0001 : 4'b1110;
        endcase
    endfunction

    // ENCODER FOR THE CHECK
    // A symbol is in a column exactly when encoding its decoded value in
    // that column gives the symbol back.
    function automatic logic [9:0] encode(input logic [4:0] x, input logic [2:0] y,
                                          input logic is_k, input logic rd);
        logic       k28;
        logic       unbalanced;
        logic       rd_mid;
        logic       alternate;
        logic [5:0] six;
        logic [3:0] four;

        k28 = is_k && (x == 5'd28);
        six = k28 ? (rd ? 6'b110000 : 6'b001111) : six_code(x, rd);
        unbalanced = k28 || (six_code(x, 1'b0) != six_code(x, 1'b1) && x != 5'd7);
        rd_mid = rd ^ unbalanced;

        alternate = is_k
                 || (!rd_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20))
                 || ( rd_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14));

        if (k28) begin
            four = (y == 3'd7) ? 4'b1000 : four_code(y, 1'b1);
            four = rd ? ~four : four;
        end else if (y == 3'd7 && alternate) begin
            four = rd_mid ? 4'b1000 : 4'b0111;
        end else begin
            four = four_code(y, rd_mid);
        end

        return {six, four};
    endfunction

    // SUB-BLOCK DECODE
    logic [5:0] abcdei;
    logic [3:0] fghj;
    logic [3:0] fghj_k28;
    logic [4:0] x;
    logic [2:0] y;
    logic       k28;
    logic       k_alt;
    logic       code_ok;

    assign abcdei = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
    assign fghj   = {symbol[6], symbol[7], symbol[8], symbol[9]};

    always_comb begin
        case (abcdei)
            6'b100111, 6'b011000: x = 5'd0;
            6'b011101, 6'b100010: x = 5'd1;
            6'b101101, 6'b010010: x = 5'd2;
            6'b110001:            x = 5'd3;
            6'b110101, 6'b001010: x = 5'd4;
            6'b101001:            x = 5'd5;
            6'b011001:            x = 5'd6;
            6'b111000, 6'b000111: x = 5'd7;
            6'b111001, 6'b000110: x = 5'd8;
            6'b100101:            x = 5'd9;
            6'b010101:            x = 5'd10;
            6'b110100:            x = 5'd11;
            6'b001101:            x = 5'd12;
            6'b101100:            x = 5'd13;
            6'b011100:            x = 5'd14;
            6'b010111, 6'b101000: x = 5'd15;
            6'b011011, 6'b100100: x = 5'd16;
            6'b100011:            x = 5'd17;
            6'b010011:            x = 5'd18;
            6'b110010:            x = 5'd19;
            6'b001011:            x = 5'd20;
            6'b101010:            x = 5'd21;
            6'b011010:            x = 5'd22;
            6'b111010, 6'b000101: x = 5'd23;
            6'b110011, 6'b001100: x = 5'd24;
            6'b100110:            x = 5'd25;
            6'b010110:            x = 5'd26;
            6'b110110, 6'b001001: x = 5'd27;
            6'b001110:            x = 5'd28;
            6'b101110, 6'b010001: x = 5'd29;
            6'b011110, 6'b100001: x = 5'd30;
            6'b101011, 6'b010100: x = 5'd31;
            6'b001111, 6'b110000: x = 5'd28;
            default:              x = 5'd0;
        endcase
    end

    // K28 sent at RD+ carries the complement of its RD- fghj
    assign k28 = (abcdei == 6'b001111) || (abcdei == 6'b110000);
    assign fghj_k28 = (abcdei == 6'b110000) ? ~fghj : fghj;

    always_comb begin
        case (fghj_k28)
            4'b1011, 4'b0100:                   y = 3'd0;
            4'b1001:                            y = 3'd1;
            4'b0101:                            y = 3'd2;
            4'b1100, 4'b0011:                   y = 3'd3;
            4'b1101, 4'b0010:                   y = 3'd4;
            4'b1010:                            y = 3'd5;
            4'b0110:                            y = 3'd6;
            4'b1110, 4'b0001, 4'b0111, 4'b1000: y = 3'd7;
            default:                            y = 3'd0;
        endcase
    end

    assign k_alt = (fghj == 4'b0111 || fghj == 4'b1000)
                && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30);

    // TABLE CHECK
    assign valid_neg = encode(x, y, k28 || k_alt, 1'b0) == {abcdei, fghj};
    assign valid_pos = encode(x, y, k28 || k_alt, 1'b1) == {abcdei, fghj};
    assign code_ok   = valid_neg || valid_pos;

    assign data = code_ok ? {y, x} : 8'h00;
    assign k    = code_ok && (k28 || k_alt);

    // RUNNING DISPARITY
    logic [2:0] ones_six;
    logic [2:0] ones_four;

    always_comb begin
        ones_six = '0;
        for (int i = 0; i < 6; i++) ones_six += {2'b00, abcdei[i]};
        ones_four = '0;
        for (int i = 0; i < 4; i++) ones_four += {2'b00, fghj[i]};
    end

    always_comb begin
        if (ones_four != 3'd2) begin
            rd_sets  = 1'b1;
            rd_value = ones_four > 3'd2;
        end else if (ones_six != 3'd3) begin
            rd_sets  = 1'b1;
            rd_value = ones_six > 3'd3;
        end else begin
            rd_sets  = 1'b0;
            rd_value = 1'b0;
        end
    end

endmodule
