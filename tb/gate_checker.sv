// Regional clock gate checker

module tabor_gate_checker (
    input logic       clk_core,
    input logic       scan_mode,
    input logic       core_reset,
    input logic       pcie_reset_core,
    input logic       reg_reset_core,
    input logic       ing_tvalid,
    input logic [5:0] gate_enable,
    input logic [5:0] gate_test,
    input logic [3:0] queued,
    input logic [3:0] draining,
    input logic [3:0] dma_tvalid,
    input logic [3:0] reader_request,
    input logic [3:0] reader_cell,
    input logic [3:0] reader_copy,
    input logic [3:0] reader_terminating,
    input logic [3:0] reader_aborting,
    input logic       beat_in_flight,
    input logic [3:0] credit_update,
    input logic       register_access
);

    localparam int REGIONS = 6;
    localparam int REPORT_LIMIT = 5;
    localparam string NAMES [REGIONS] = '{"ingress", "buffer", "host0", "host1", "host2", "host3"};

    logic [3:0] host_needed;
    logic       buffer_needed;
    logic       any_reset;

    logic       started = 1'b0;
    logic [1:0] history = 2'd0;
    logic       reset_before;
    logic       tvalid_before;
    logic       tvalid_two_before;
    logic       buffer_before;
    logic [3:0] host_before;

    logic [REGIONS-1:0] clocked;
    logic [REGIONS-1:0] allowed;

    longint cycle = 0;
    longint edges_checked = 0;
    longint clocked_edges [REGIONS] = '{default: 0};
    longint idle_edges [REGIONS] = '{default: 0};
    longint region_failures [REGIONS] = '{default: 0};
    longint test_failures [REGIONS] = '{default: 0};

    // State the rule of each region
    assign host_needed = queued | draining | dma_tvalid | reader_request | reader_cell | reader_copy
                       | reader_terminating | reader_aborting;
    assign buffer_needed = beat_in_flight || host_needed != 4'd0 || credit_update != 4'd0 || register_access;
    assign any_reset = core_reset || pcie_reset_core || reg_reset_core;

    // Keep the conditions of the last two edges
    // An enable register samples its condition at one edge and its gate
    // passes the next, so a region clocked at edge e needs its condition
    // before edge e - 1, and ingress needs ing_tvalid before edge e - 2.
    always @(posedge clk_core) begin
        if (core_reset === 1'b1) begin
            started <= 1'b1;
        end
        if (started) begin
            history <= {history[0], 1'b1};
        end
        reset_before      <= any_reset !== 1'b0;
        tvalid_before     <= ing_tvalid;
        tvalid_two_before <= tvalid_before;
        buffer_before     <= buffer_needed;
        host_before       <= host_needed;
    end

    // Judge every edge in functional mode
    always @(posedge clk_core) begin
        cycle++;
        if (history == 2'b11 && scan_mode === 1'b0) begin
            edges_checked++;
            allowed[0] = tvalid_two_before || reset_before;
            allowed[1] = tvalid_two_before || buffer_before || reset_before;
            for (int host = 0; host < 4; host++) begin
                allowed[2 + host] = host_before[host] || reset_before;
            end
            for (int region = 0; region < REGIONS; region++) begin
                clocked[region] = gate_enable[region] || gate_test[region];
                if (clocked[region] !== 1'b0) begin
                    clocked_edges[region]++;
                end else begin
                    idle_edges[region]++;
                end
                if (clocked[region] !== 1'b0 && allowed[region] !== 1'b1) begin
                    region_failures[region]++;
                    if (region_failures[region] <= REPORT_LIMIT) begin
                        $display("gate check: FAIL %s region clocked at cycle %0d while it must idle (enable %b, test pin %b)",
                                 NAMES[region], cycle, gate_enable[region], gate_test[region]);
                    end
                end
                if (gate_test[region] !== 1'b0) begin
                    test_failures[region]++;
                    if (test_failures[region] <= REPORT_LIMIT) begin
                        $display("gate check: FAIL %s gate test pin %b in functional mode at cycle %0d",
                                 NAMES[region], gate_test[region], cycle);
                    end
                end
            end
        end
    end

    // Report each region
    final begin
        longint failures;
        failures = 0;
        for (int region = 0; region < REGIONS; region++) begin
            $display("gate check: %s clocked at %0d and idle at %0d of %0d edges, %0d clocked while idle, %0d with the test pin high",
                     NAMES[region], clocked_edges[region], idle_edges[region], edges_checked,
                     region_failures[region], test_failures[region]);
            failures += region_failures[region] + test_failures[region];
        end
        if (edges_checked == 0) begin
            $display("gate check: FAIL no edge checked");
        end else if (failures != 0) begin
            $display("gate check: FAIL %0d edges", failures);
        end else begin
            $display("gate check: PASS %0d edges", edges_checked);
        end
    end

endmodule

// Attach to the gates and to the state that needs each region
bind tabor_bfu tabor_gate_checker u_gate_checker (
    .clk_core          (clk_core),
    .scan_mode         (scan_mode),
    .core_reset        (u_clocks.core_reset),
    .pcie_reset_core   (u_clocks.pcie_reset_core),
    .reg_reset_core    (u_clocks.reg_reset_core),
    .ing_tvalid        (ing_tvalid),
    .gate_enable       ({u_clocks.u_host3_gate.u_icg.ENA, u_clocks.u_host2_gate.u_icg.ENA,
                         u_clocks.u_host1_gate.u_icg.ENA, u_clocks.u_host0_gate.u_icg.ENA,
                         u_clocks.u_buffer_gate.u_icg.ENA, u_clocks.u_ingress_gate.u_icg.ENA}),
    .gate_test         ({u_clocks.u_host3_gate.u_icg.SE, u_clocks.u_host2_gate.u_icg.SE,
                         u_clocks.u_host1_gate.u_icg.SE, u_clocks.u_host0_gate.u_icg.SE,
                         u_clocks.u_buffer_gate.u_icg.SE, u_clocks.u_ingress_gate.u_icg.SE}),
    .queued            ({u_admit.g_host[3].work, u_admit.g_host[2].work,
                         u_admit.g_host[1].work, u_admit.g_host[0].work}),
    .draining          ({u_admit.g_host[3].draining, u_admit.g_host[2].draining,
                         u_admit.g_host[1].draining, u_admit.g_host[0].draining}),
    .dma_tvalid        ({dma3_tvalid, dma2_tvalid, dma1_tvalid, dma0_tvalid}),
    .reader_request    ({u_host3.fetch_active, u_host2.fetch_active, u_host1.fetch_active, u_host0.fetch_active}),
    .reader_cell       ({u_host3.slot_used != '0, u_host2.slot_used != '0,
                         u_host1.slot_used != '0, u_host0.slot_used != '0}),
    .reader_copy       ({u_host3.active_valid || u_host3.next_valid || u_host3.hold_valid,
                         u_host2.active_valid || u_host2.next_valid || u_host2.hold_valid,
                         u_host1.active_valid || u_host1.next_valid || u_host1.hold_valid,
                         u_host0.active_valid || u_host0.next_valid || u_host0.hold_valid}),
    .reader_terminating({u_host3.term_pending, u_host2.term_pending, u_host1.term_pending, u_host0.term_pending}),
    .reader_aborting   ({u_host3.aborting, u_host2.aborting, u_host1.aborting, u_host0.aborting}),
    .beat_in_flight    (u_admit.stage_busy),
    .credit_update     ({u_credit3.credit_wake, u_credit2.credit_wake, u_credit1.credit_wake, u_credit0.credit_wake}),
    .register_access   (u_regs.buffer_wake)
);
