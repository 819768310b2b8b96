// Section crossbar from the bank read registers to the pixel output register.
module crossbar (
    input  logic              clk,
    input  logic              rst_n,

    // beat controls at the read address
    input  logic              beat_valid,
    input  logic              beat_line,
    input  logic              beat_frame,
    input  logic              beat_blank,
    input  logic [2:0]        beat_select,

    input  logic [15:0][31:0] bank_rd_data,

    output logic [239:0]      pix_data,
    output logic              pix_valid,
    output logic              pix_line,
    output logic              pix_frame
);

    // CONTROL DELAY
    // Three stages line the controls up with the bank read registers: read
    // address register, SRAM access, read data register.
    logic [1:0]      valid_q;
    logic [1:0]      line_q;
    logic [1:0]      frame_q;
    logic [1:0]      blank_q;
    logic [1:0][2:0] select_q;
    logic            valid_last_q;
    logic            line_last_q;
    logic            frame_last_q;
    logic            blank_last_q;
    logic [3:0][7:0] onehot_q;        // per slot pair, one bank pair

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q      <= '0;
            line_q       <= '0;
            frame_q      <= '0;
            blank_q      <= '0;
            select_q     <= '0;
            valid_last_q <= 1'b0;
            line_last_q  <= 1'b0;
            frame_last_q <= 1'b0;
            blank_last_q <= 1'b0;
            onehot_q     <= '0;
        end else begin
            valid_q      <= {valid_q[0], beat_valid};
            line_q       <= {line_q[0], beat_line};
            frame_q      <= {frame_q[0], beat_frame};
            blank_q      <= {blank_q[0], beat_blank};
            select_q     <= {select_q[0], beat_select};
            valid_last_q <= valid_q[1];
            line_last_q  <= line_q[1];
            frame_last_q <= frame_q[1];
            blank_last_q <= blank_q[1];
            for (int p = 0; p < 4; p++) begin
                onehot_q[p] <= 8'd1 << (select_q[1] + 3'(p));
            end
        end
    end

    // SLOT MULTIPLEXERS
    // Slot j reads the banks of its own parity, bank pair (select + j/2) mod 8.
    logic [239:0] pix_data_d;

    always_comb begin
        logic [31:0] word;
        for (int j = 0; j < 8; j++) begin
            word = '0;
            for (int i = 0; i < 8; i++) begin
                word = word | (bank_rd_data[2 * i + j % 2] & {32{onehot_q[j / 2][i]}});
            end
            if (valid_last_q && !blank_last_q && word[31:30] == 2'b00) begin
                pix_data_d[30 * j +: 30] = word[29:0];
            end else begin
                pix_data_d[30 * j +: 30] = '0;
            end
        end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_data  <= '0;
            pix_valid <= 1'b0;
            pix_line  <= 1'b0;
            pix_frame <= 1'b0;
        end else begin
            pix_data  <= pix_data_d;
            pix_valid <= valid_last_q;
            pix_line  <= line_last_q;
            pix_frame <= frame_last_q;
        end
    end

endmodule
