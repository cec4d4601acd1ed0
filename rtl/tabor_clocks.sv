// Clocks and resets

module tabor_clocks (
    input  logic       clk_core,
    input  logic       clk_pcie,
    input  logic       clk_reg,
    input  logic       scan_clk,
    input  logic       scan_mode,
    input  logic       rst_core_n,
    input  logic       rst_pcie_n,
    input  logic       rst_reg_n,
    input  logic       ingress_wake,
    input  logic       buffer_wake,
    input  logic [3:0] host_wake,
    output logic       core_clk,
    output logic       ingress_clk,
    output logic       buffer_clk,
    output logic [3:0] host_clk,
    output logic       pcie_clk,
    output logic       reg_clk,
    output logic       core_reset,
    output logic       pcie_reset,
    output logic       reg_reset,
    output logic       pcie_reset_core,
    output logic       core_reset_pcie,
    output logic       reg_reset_core,
    output logic       core_reset_reg,
    output logic       ingress_clock_on,
    output logic       buffer_clock_on,
    output logic [3:0] host_clock_on
);

    logic pcie_reset_n_core;
    logic core_reset_n_pcie;
    logic reg_reset_n_core;
    logic core_reset_n_reg;

    // Select the scan clock at each root
    tabor_clock_mux u_core_mux (
        .clk_func   (clk_core),
        .clk_scan   (scan_clk),
        .select_scan(scan_mode),
        .clk_out    (core_clk)
    );

    tabor_clock_mux u_pcie_mux (
        .clk_func   (clk_pcie),
        .clk_scan   (scan_clk),
        .select_scan(scan_mode),
        .clk_out    (pcie_clk)
    );

    tabor_clock_mux u_reg_mux (
        .clk_func   (clk_reg),
        .clk_scan   (scan_clk),
        .select_scan(scan_mode),
        .clk_out    (reg_clk)
    );

    // Synchronize each reset in its own domain
    tabor_reset_sync u_core_reset (
        .clk    (core_clk),
        .reset_n(rst_core_n),
        .reset  (core_reset)
    );

    tabor_reset_sync u_pcie_reset (
        .clk    (pcie_clk),
        .reset_n(rst_pcie_n),
        .reset  (pcie_reset)
    );

    tabor_reset_sync u_reg_reset (
        .clk    (reg_clk),
        .reset_n(rst_reg_n),
        .reset  (reg_reset)
    );

    // Bring each reset pin into the other domains
    // Each view is held asserted while its own domain is in reset, so that
    // it never reads as released before it has sampled the pin.
    tabor_sync #(.WIDTH(1)) u_pcie_reset_core (
        .clk  (core_clk),
        .reset(core_reset),
        .d    (rst_pcie_n),
        .q    (pcie_reset_n_core)
    );

    tabor_sync #(.WIDTH(1)) u_core_reset_pcie (
        .clk  (pcie_clk),
        .reset(pcie_reset),
        .d    (rst_core_n),
        .q    (core_reset_n_pcie)
    );

    tabor_sync #(.WIDTH(1)) u_reg_reset_core (
        .clk  (core_clk),
        .reset(core_reset),
        .d    (rst_reg_n),
        .q    (reg_reset_n_core)
    );

    tabor_sync #(.WIDTH(1)) u_core_reset_reg (
        .clk  (reg_clk),
        .reset(reg_reset),
        .d    (rst_core_n),
        .q    (core_reset_n_reg)
    );

    assign pcie_reset_core = !pcie_reset_n_core;
    assign core_reset_pcie = !core_reset_n_pcie;
    assign reg_reset_core  = !reg_reset_n_core;
    assign core_reset_reg  = !core_reset_n_reg;

    // Register the gate enables
    // Hold every gate open during a core reset so that synchronous resets
    // reach each region.
    always_ff @(posedge core_clk) begin
        ingress_clock_on <= ingress_wake || core_reset;
        buffer_clock_on  <= buffer_wake || core_reset;
        host_clock_on    <= host_wake | {4{core_reset}};
    end

    // Gate each region
    tabor_clock_gate u_ingress_gate (
        .clk        (core_clk),
        .enable     (ingress_clock_on),
        .test_enable(scan_mode),
        .gated_clk  (ingress_clk)
    );

    tabor_clock_gate u_buffer_gate (
        .clk        (core_clk),
        .enable     (buffer_clock_on),
        .test_enable(scan_mode),
        .gated_clk  (buffer_clk)
    );

    tabor_clock_gate u_host0_gate (
        .clk        (core_clk),
        .enable     (host_clock_on[0]),
        .test_enable(scan_mode),
        .gated_clk  (host_clk[0])
    );

    tabor_clock_gate u_host1_gate (
        .clk        (core_clk),
        .enable     (host_clock_on[1]),
        .test_enable(scan_mode),
        .gated_clk  (host_clk[1])
    );

    tabor_clock_gate u_host2_gate (
        .clk        (core_clk),
        .enable     (host_clock_on[2]),
        .test_enable(scan_mode),
        .gated_clk  (host_clk[2])
    );

    tabor_clock_gate u_host3_gate (
        .clk        (core_clk),
        .enable     (host_clock_on[3]),
        .test_enable(scan_mode),
        .gated_clk  (host_clk[3])
    );

endmodule
