// Configuration packet decoder with the pending and committed register sets.
module cfg_decoder (
    input  logic            clk,
    input  logic            rst_n,

    // configuration port
    input  logic [15:0]     cfg_in_data,
    input  logic            cfg_in_valid,
    output logic            cfg_in_ready,
    output logic [15:0]     cfg_out_data,
    output logic            cfg_out_valid,
    input  logic            cfg_out_ready,

    // status and events
    input  logic [3:0][2:0] section_state,
    input  logic [3:0]      joined,
    input  logic            frame_beat,
    input  logic [3:0][1:0] err_pixels,
    input  logic            freeze,

    // committed set
    output logic [9:0]      width,
    output logic            byte_mode,
    output logic [3:0][7:0] lane_map,
    output logic [3:0]      enable
);

    localparam logic [2:0] LOCKED = 3'd3;
    localparam logic [2:0] ACTIVE = 3'd4;

    localparam logic [7:0] ADDR_ID          = 8'h00;
    localparam logic [7:0] ADDR_CTRL        = 8'h01;
    localparam logic [7:0] ADDR_WIDTH       = 8'h02;
    localparam logic [7:0] ADDR_LANE_MAP_LO = 8'h03;
    localparam logic [7:0] ADDR_LANE_MAP_HI = 8'h04;
    localparam logic [7:0] ADDR_STATUS      = 8'h08;
    localparam logic [7:0] ADDR_JOINED      = 8'h09;
    localparam logic [7:0] ADDR_FRAMES      = 8'h0A;

    typedef enum logic [1:0] {
        IDLE,
        DATA,
        RESPOND
    } state_t;

    // PENDING REGISTERS
    logic             byte_mode_q;
    logic [3:0]       enable_q;
    logic [9:0]       width_q;
    logic [15:0]      map_lo_q;
    logic [15:0]      map_hi_q;
    logic [15:0]      frames_q;
    logic [3:0][15:0] errors_q;

    // PACKET DECODER
    state_t     state_q;
    logic [7:0] addr_q;
    logic       header_take;
    logic       data_take;
    logic       write_ok;
    logic [15:0] read_value;

    assign header_take = cfg_in_valid & cfg_in_ready & (state_q == IDLE);
    assign data_take   = cfg_in_valid & cfg_in_ready & (state_q == DATA);

    always_comb begin
        case (cfg_in_data[7:0])
            ADDR_ID:          read_value = 16'h5258;
            ADDR_CTRL:        read_value = {8'd0, enable_q, 3'd0, byte_mode_q};
            ADDR_WIDTH:       read_value = {6'd0, width_q};
            ADDR_LANE_MAP_LO: read_value = map_lo_q;
            ADDR_LANE_MAP_HI: read_value = map_hi_q;
            ADDR_STATUS:      read_value = {4'd0, section_state[3], section_state[2],
                                            section_state[1], section_state[0]};
            ADDR_JOINED:      read_value = {12'd0, joined};
            ADDR_FRAMES:      read_value = frames_q;
            8'h0C:            read_value = errors_q[0];
            8'h0D:            read_value = errors_q[1];
            8'h0E:            read_value = errors_q[2];
            8'h0F:            read_value = errors_q[3];
            default:          read_value = 16'h0000;
        endcase
    end

    always_comb begin
        case (addr_q)
            ADDR_CTRL, ADDR_LANE_MAP_LO, ADDR_LANE_MAP_HI,
            8'h0C, 8'h0D, 8'h0E, 8'h0F: write_ok = 1'b1;
            ADDR_WIDTH: write_ok = (cfg_in_data[2:0] == 3'd0)
                                 && (cfg_in_data >= 16'd64) && (cfg_in_data <= 16'd640);
            default:    write_ok = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q       <= IDLE;
            addr_q        <= '0;
            cfg_in_ready  <= 1'b0;
            cfg_out_valid <= 1'b0;
            cfg_out_data  <= '0;
        end else begin
            case (state_q)
                IDLE: begin
                    cfg_in_ready <= 1'b1;
                    if (header_take) begin
                        addr_q <= cfg_in_data[7:0];
                        if (cfg_in_data[15]) begin
                            state_q <= DATA;
                        end else begin
                            state_q       <= RESPOND;
                            cfg_in_ready  <= 1'b0;
                            cfg_out_valid <= 1'b1;
                            cfg_out_data  <= read_value;
                        end
                    end
                end
                DATA: begin
                    if (data_take) begin
                        state_q       <= RESPOND;
                        cfg_in_ready  <= 1'b0;
                        cfg_out_valid <= 1'b1;
                        cfg_out_data  <= write_ok ? 16'h0000 : 16'h0001;
                    end
                end
                default: begin
                    if (cfg_out_ready) begin
                        state_q       <= IDLE;
                        cfg_in_ready  <= 1'b1;
                        cfg_out_valid <= 1'b0;
                    end
                end
            endcase
        end
    end

    // REGISTER WRITES
    logic write_take;

    assign write_take = data_take & write_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_mode_q <= 1'b0;
            enable_q    <= 4'hF;
            width_q     <= 10'd640;
            map_lo_q    <= 16'hE4E4;
            map_hi_q    <= 16'hE4E4;
        end else if (write_take) begin
            case (addr_q)
                ADDR_CTRL: begin
                    byte_mode_q <= cfg_in_data[0];
                    enable_q    <= cfg_in_data[7:4];
                end
                ADDR_WIDTH:       width_q  <= cfg_in_data[9:0];
                ADDR_LANE_MAP_LO: map_lo_q <= cfg_in_data;
                ADDR_LANE_MAP_HI: map_hi_q <= cfg_in_data;
                default: ;
            endcase
        end
    end

    // COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_q <= '0;
        end else if (frame_beat) begin
            frames_q <= frames_q + 16'd1;
        end
    end

    // A clear in the same cycle as an error pixel leaves that pixel counted.
    for (genvar s = 0; s < 4; s++) begin : g_errors
        logic        clear;
        logic [16:0] sum;

        assign clear = write_take & (addr_q == 8'(8'h0C + s));
        assign sum   = {1'b0, errors_q[s]} + {15'd0, err_pixels[s]};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                errors_q[s] <= '0;
            end else if (clear) begin
                errors_q[s] <= {14'd0, err_pixels[s]};
            end else if (err_pixels[s] != 2'd0) begin
                errors_q[s] <= sum[16] ? 16'hFFFF : sum[15:0];
            end
        end
    end

    // COMMITTED SET
    // While no section is in LOCKED or ACTIVE the committed set follows the
    // pending one. Otherwise it is frozen at the line 2 start of a frame.
    logic any_live;
    logic take;

    always_comb begin
        any_live = 1'b0;
        for (int s = 0; s < 4; s++) begin
            any_live = any_live | (enable[s] & ((section_state[s] == LOCKED) | (section_state[s] == ACTIVE)));
        end
    end

    assign take = freeze | ~any_live;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            width     <= 10'd640;
            byte_mode <= 1'b0;
            lane_map  <= {8'hE4, 8'hE4, 8'hE4, 8'hE4};
            enable    <= 4'hF;
        end else if (take) begin
            width     <= width_q;
            byte_mode <= byte_mode_q;
            lane_map  <= {map_hi_q, map_lo_q};
            enable    <= enable_q;
        end
    end

endmodule
