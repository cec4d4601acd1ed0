// Reset synchronizer

module tabor_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset
);

    logic reset_stage1;
    logic reset_stage2;

    // Shift the pin through two flops
    always_ff @(posedge clk) begin
        reset_stage1 <= reset_n;
        reset_stage2 <= reset_stage1;
    end

    assign reset = !reset_stage2;

endmodule
