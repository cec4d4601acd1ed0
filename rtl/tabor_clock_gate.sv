// Regional clock gate

module tabor_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // Use a strong cell, because each gate drives a whole regional tree
    ICGx4_ASAP7_75t_L u_icg (
        .CLK (clk),
        .ENA (enable),
        .SE  (test_enable),
        .GCLK(gated_clk)
    );

endmodule
