// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module rst_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic meta;
    logic held;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            meta <= 1'b0;
            held <= 1'b0;
        end else begin
            meta <= 1'b1;
            held <= meta;
        end
    end

    // In test mode the raw reset goes straight through, so a shifted zero
    // in the synchronizer can never clear the domain.
    assign rst_n = test_mode ? arst_n : held;

endmodule
