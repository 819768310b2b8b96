// One line buffer bank: a two-port SRAM with registered inputs and read data.
module lb_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,

    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data_q
);

    // INPUT REGISTERS
    logic        wr_en_q;
    logic [8:0]  wr_addr_q;
    logic [31:0] wr_data_q;
    logic        rd_en_q;
    logic        rd_en_qq;       // read data due at the next edge
    logic [8:0]  rd_addr_q;
    logic [31:0] rd_dout;
    logic [31:0] a_dout_unused;
    logic        wr_clk;
    logic        rd_clk;
    logic        data_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en_q  <= 1'b0;
            rd_en_q  <= 1'b0;
            rd_en_qq <= 1'b0;
        end else begin
            wr_en_q  <= wr_en;
            rd_en_q  <= rd_en;
            rd_en_qq <= rd_en_q;
        end
    end

    clk_gate u_wr_gate (
        .clk         (clk),
        .enable      (wr_en),
        .test_enable (scan_en),
        .gated_clk   (wr_clk)
    );

    always_ff @(posedge wr_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_addr_q <= '0;
            wr_data_q <= '0;
        end else begin
            wr_addr_q <= wr_addr;
            wr_data_q <= wr_data;
        end
    end

    clk_gate u_rd_gate (
        .clk         (clk),
        .enable      (rd_en),
        .test_enable (scan_en),
        .gated_clk   (rd_clk)
    );

    always_ff @(posedge rd_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_addr_q <= '0;
        end else begin
            rd_addr_q <= rd_addr;
        end
    end

    // SRAM
    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (wr_en_q),
        .A_WEN       (wr_en_q),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr_q),
        .A_DIN       (wr_data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout_unused),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (rd_en_q),
        .B_WEN       (1'b0),
        .B_REN       (rd_en_q),
        .B_ADDR      (rd_addr_q),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (rd_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // READ REGISTER
    // The SRAM output goes straight into this register, because the read
    // access leaves under 1 ns of the cycle at the slow corner.
    clk_gate u_data_gate (
        .clk         (clk),
        .enable      (rd_en_qq),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data_q <= '0;
        end else begin
            rd_data_q <= rd_dout;
        end
    end

endmodule
