// Raster readout: walks each ready line region by region and drives the bank read ports.
module readout (
    input  logic                 clk,
    input  logic                 rst_n,

    // line control
    input  logic                 restart,
    input  logic [2:0]           slot_ready,
    input  logic [2:0]           slot_first,
    input  logic [2:0][3:0]      region_blank,
    input  logic [2:0][6:0]      slot_last_octet,
    input  logic [2:0][3:0][2:0] rotation,
    output logic                 line_read,
    output logic [1:0]           read_slot,

    // bank read ports
    output logic [15:0]          bank_rd_en,
    output logic [15:0][8:0]     bank_rd_addr,

    // beat controls, aligned with the read address
    output logic                 beat_valid,
    output logic                 beat_line,
    output logic                 beat_frame,
    output logic                 beat_blank,
    output logic [2:0]           beat_select
);

    // STATE
    logic       busy_q;
    logic [1:0] slot_q;
    logic [1:0] region_q;
    logic [6:0] octet_left_q;
    logic [3:0] start_bank_q;       // bank of slot 0, (8k + r) mod 16
    logic [8:0] word_lo_q;
    logic [8:0] word_hi_q;
    logic       blank_q;
    logic       first_q;
    logic       frame_q;
    logic       stop_q;             // restart seen while a line was out

    // NEXT LINE OR REGION
    logic       end_region;
    logic       end_line;
    logic [1:0] slot_inc;
    logic       load;
    logic [1:0] load_slot;
    logic [1:0] load_region;
    logic       busy_d;
    logic [1:0] slot_d;
    logic       stopping;

    assign end_region = (octet_left_q == 7'd0);
    assign end_line   = busy_q & end_region & (region_q == 2'd3);
    assign stopping   = stop_q | restart;
    assign slot_inc   = (slot_q == 2'd2) ? 2'd0 : slot_q + 2'd1;
    assign line_read  = end_line & ~stopping;
    assign read_slot  = slot_q;

    // A line already on the pins is finished when no section is left
    // joined. The readout then goes back to index 0 and the unread lines are
    // dropped.
    always_comb begin
        load        = 1'b0;
        load_slot   = slot_q;
        load_region = 2'd0;
        busy_d      = busy_q;
        slot_d      = slot_q;
        if (busy_q) begin
            if (end_line) begin
                slot_d    = stopping ? 2'd0 : slot_inc;
                load_slot = slot_d;
                load      = slot_ready[slot_d] & ~restart;
                busy_d    = load;
            end else if (end_region) begin
                load        = 1'b1;
                load_region = region_q + 2'd1;
            end
        end else if (restart) begin
            slot_d = 2'd0;
        end else if (slot_ready[slot_q]) begin
            load   = 1'b1;
            busy_d = 1'b1;
        end
    end

    // REGION BASE
    // Region s of slot j starts at word 41 * (4j + s).
    logic [8:0] base;

    always_comb begin
        case ({load_slot, load_region})
            4'b00_00: base = 9'd0;
            4'b00_01: base = 9'd41;
            4'b00_10: base = 9'd82;
            4'b00_11: base = 9'd123;
            4'b01_00: base = 9'd164;
            4'b01_01: base = 9'd205;
            4'b01_10: base = 9'd246;
            4'b01_11: base = 9'd287;
            4'b10_00: base = 9'd328;
            4'b10_01: base = 9'd369;
            4'b10_10: base = 9'd410;
            4'b10_11: base = 9'd451;
            default:  base = 9'd0;
        endcase
    end

    // SEQUENCER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q       <= 1'b0;
            slot_q       <= '0;
            region_q     <= '0;
            octet_left_q <= '0;
            start_bank_q <= '0;
            word_lo_q    <= '0;
            word_hi_q    <= '0;
            blank_q      <= 1'b0;
            first_q      <= 1'b0;
            frame_q      <= 1'b0;
            stop_q       <= 1'b0;
        end else begin
            busy_q <= busy_d;
            slot_q <= slot_d;
            stop_q <= busy_q & ~end_line & stopping;
            if (load) begin
                region_q     <= load_region;
                octet_left_q <= slot_last_octet[load_slot];
                start_bank_q <= {rotation[load_slot][load_region], 1'b0};
                word_lo_q    <= base;
                word_hi_q    <= base + 9'd1;
                blank_q      <= region_blank[load_slot][load_region];
                first_q      <= (load_region == 2'd0);
                frame_q      <= slot_first[load_slot];
            end else if (busy_q) begin
                octet_left_q    <= octet_left_q - 7'd1;
                start_bank_q[3] <= ~start_bank_q[3];
                first_q         <= 1'b0;
                if (start_bank_q[3]) begin
                    word_lo_q <= word_lo_q + 9'd1;
                    word_hi_q <= word_hi_q + 9'd1;
                end
            end
        end
    end

    // BANK READ PORTS
    // The octet covers banks start_bank to start_bank + 7, and the banks
    // below start_bank hold the wrapped part one word further on.
    for (genvar b = 0; b < 16; b++) begin : g_bank
        logic [3:0] offset;
        logic       wrapped;

        assign offset = 4'(b) - start_bank_q;

        if (b == 15) begin : g_top
            assign wrapped = 1'b0;
        end else begin : g_lower
            assign wrapped = (start_bank_q > 4'(b));
        end

        assign bank_rd_en[b]   = busy_q & ~blank_q & ((offset & 4'h8) == 4'h0);
        assign bank_rd_addr[b] = wrapped ? word_hi_q : word_lo_q;
    end

    assign beat_valid  = busy_q;
    assign beat_line   = busy_q & first_q;
    assign beat_frame  = busy_q & first_q & frame_q;
    assign beat_blank  = blank_q;
    assign beat_select = start_bank_q[3:1];

endmodule
