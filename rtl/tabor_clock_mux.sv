// Scan clock multiplexer

module tabor_clock_mux (
    input  logic clk_func,
    input  logic clk_scan,
    input  logic select_scan,
    output logic clk_out
);

    logic select_func;

    // Invert the select for the functional leg
    INVx2_ASAP7_75t_L u_select_inv (
        .A(select_scan),
        .Y(select_func)
    );

    // Select with one AND-OR cell, which cannot glitch while the select holds still
    AO22x2_ASAP7_75t_L u_clock_ao (
        .A1(clk_func),
        .A2(select_func),
        .B1(clk_scan),
        .B2(select_scan),
        .Y (clk_out)
    );

endmodule
