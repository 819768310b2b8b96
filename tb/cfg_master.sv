module cfg_master (
    input  logic        core_clk,
    input  logic        rst_n,
    output logic [15:0] cfg_in_data,
    output logic        cfg_in_valid,
    input  logic        cfg_in_ready,
    input  logic [15:0] cfg_out_data,
    input  logic        cfg_out_valid,
    output logic        cfg_out_ready
);

    import rizhao_tb_pkg::*;

    longint cycle;
    int     outstanding;
    int     stall_percent;
    int     gap_percent;
    bit     last_word_taken;
    logic   previous_out_valid;
    logic [15:0] previous_out_data;

    initial begin
        cfg_in_data   = 16'd0;
        cfg_in_valid  = 1'b0;
        cfg_out_ready = 1'b1;
        stall_percent = 0;
        gap_percent   = 0;
        cycle         = 0;
        outstanding   = 0;
    end

    // PROTOCOL CHECKS
    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            if (cfg_in_ready)
                mismatch("cfg_in_ready high while rst_n is low");
            if (cfg_out_valid)
                mismatch("cfg_out_valid high while rst_n is low");
            outstanding        <= 0;
            last_word_taken    <= 1'b0;
            previous_out_valid <= 1'b0;
        end else begin
            if (last_word_taken && !cfg_out_valid)
                mismatch("no response in the cycle after a request");
            if (cfg_out_valid && outstanding == 0)
                mismatch($sformatf("response %04h without a request", cfg_out_data));
            if (outstanding > 0 && cfg_in_ready)
                mismatch("cfg_in_ready high while a response is owed");
            if (previous_out_valid && !cfg_out_valid)
                mismatch("cfg_out_valid fell before the response was taken");
            if (previous_out_valid && cfg_out_valid && cfg_out_data != previous_out_data)
                mismatch("cfg_out_data changed while waiting");
            previous_out_valid <= cfg_out_valid && !cfg_out_ready;
            previous_out_data  <= cfg_out_data;
            if (cfg_out_valid && cfg_out_ready)
                outstanding <= outstanding - 1 + int'(last_request_word());
            else
                outstanding <= outstanding + int'(last_request_word());
            last_word_taken <= last_request_word();
        end
    end

    // The master marks the last word of each request here.
    bit last_word_flag;
    initial last_word_flag = 1'b0;

    function automatic bit last_request_word();
        return cfg_in_valid && cfg_in_ready && last_word_flag;
    endfunction

    // BACK-PRESSURE
    always @(posedge core_clk) begin
        if (stall_percent > 0)
            cfg_out_ready <= ($urandom_range(99) >= stall_percent);
        else
            cfg_out_ready <= 1'b1;
    end

    // ACCESS
    task automatic send_word(input logic [15:0] word, input bit last, output longint taken_cycle);
        while (gap_percent > 0 && $urandom_range(99) < gap_percent)
            @(posedge core_clk);
        #0.1;
        cfg_in_data    = word;
        cfg_in_valid   = 1'b1;
        last_word_flag = last;
        do
            @(posedge core_clk);
        while (!(cfg_in_ready && rst_n));
        taken_cycle = cycle;
        #0.1;
        cfg_in_valid   = 1'b0;
        last_word_flag = 1'b0;
        cfg_in_data    = 16'd0;
    endtask

    task automatic wait_response(output logic [15:0] response);
        do
            @(posedge core_clk);
        while (!(cfg_out_valid && cfg_out_ready));
        response = cfg_out_data;
    endtask

    // Several processes share the port: take it before a request.
    bit busy;
    initial busy = 1'b0;

    task automatic acquire();
        while (busy)
            @(posedge core_clk);
        busy = 1'b1;
    endtask

    task automatic read(input int address, output logic [15:0] value, output longint header_cycle);
        acquire();
        send_word({1'b0, 7'd0, address[7:0]}, 1'b1, header_cycle);
        wait_response(value);
        busy = 1'b0;
    endtask

    task automatic write(input int address, input int data, output logic [15:0] response);
        longint taken;
        acquire();
        send_word({1'b1, 7'd0, address[7:0]}, 1'b0, taken);
        send_word(data[15:0], 1'b1, taken);
        wait_response(response);
        busy = 1'b0;
    endtask

    task automatic read_check(input int address, input int value);
        logic [15:0] got;
        longint header;
        read(address, got, header);
        if (got != value[15:0])
            mismatch($sformatf("read %02h: expected %04h, got %04h", address, value[15:0], got));
    endtask

    task automatic write_check(input int address, input int data, input int response);
        logic [15:0] got;
        write(address, data, got);
        if (got != response[15:0])
            mismatch($sformatf("write %02h <= %04h: expected response %04h, got %04h",
                               address, data[15:0], response[15:0], got));
    endtask

endmodule
