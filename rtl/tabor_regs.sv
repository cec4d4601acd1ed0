// Register block

module tabor_regs #(
    parameter int F = 16
) (
    input  logic              reg_clk,
    input  logic              reg_reset,
    input  logic              core_reset_reg,
    input  logic              core_clk,
    input  logic              core_reset,
    input  logic              reg_reset_core,
    input  logic              reg_req,
    input  logic              reg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]       reg_addr,
    input  logic [31:0]       reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic              reg_ack,
    output logic [31:0]       reg_rdata,
    output logic [3:0]        host_enable,
    output logic [4*9-1:0]    threshold,
    output logic [3:0]        clear_drops,
    output logic              clear_bad,
    input  logic              buffer_clock_on,
    output logic              buffer_wake,
    input  logic [4*F*12-1:0] credit_counts,
    input  logic [4*F*32-1:0] drop_counts,
    input  logic [4*32-1:0]   cutoff_counts,
    input  logic [31:0]       bad_frames
);

    localparam logic [8:0]  CUTOFF_CELLS = 9'd248;
    localparam logic [31:0] CONFIG_VALUE = {7'd0, 9'd256, 4'd0, 4'd4, 2'd0, 6'(F)};

    logic [1:0]  settle_reg;
    logic        reg_live;
    logic        request_level;
    logic        request_start;
    logic        ack_seen;
    logic [15:2] held_addr;
    logic        held_write;
    logic [8:0]  held_wdata;

    logic        request_seen;
    logic        access_start;
    logic        access_decode;
    logic        access_sample;
    logic        access_done;
    logic        ack_level;
    logic [15:2] core_addr;
    logic        core_write;
    logic [8:0]  core_wdata;
    logic [2:0]  linger_count;
    logic [7:0]  threshold_value [4];
    logic [31:0] read_hold;

    logic        in_system;
    logic        in_credit;
    logic        in_drop;
    logic [3:0]  system_word;
    logic        write_host_enable;
    logic        write_threshold;

    logic        select_config;
    logic        select_enable;
    logic        select_bad;
    logic        select_clear;
    logic        select_threshold;
    logic        select_cutoff;
    logic        select_credit;
    logic        select_drop;
    logic [3:0]  host_onehot;
    logic [F-1:0] ring_onehot;
    logic [31:0] read_value;

    // Run the request handshake on clk_reg
    // A new request starts only once the acknowledge of the last one has
    // been seen low, and only a few cycles after both resets have ended.
    assign reg_live      = settle_reg[1];
    assign request_start = reg_req && !request_level && reg_live && !ack_seen;

    always_ff @(posedge reg_clk) begin
        if (reg_reset) begin
            settle_reg    <= 2'b00;
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
            reg_rdata     <= 32'd0;
        end else begin
            settle_reg    <= core_reset_reg ? 2'b00 : {settle_reg[0], 1'b1};
            request_level <= reg_req && (request_level || request_start);
            reg_ack       <= reg_live && ack_seen && (request_level || reg_ack);
            if (reg_live && ack_seen && request_level && !reg_ack) begin
                reg_rdata <= read_hold;
            end
        end
    end

    // Hold the request fields for the core side
    always_ff @(posedge reg_clk) begin
        if (request_start) begin
            held_addr  <= reg_addr[15:2];
            held_write <= reg_write;
            held_wdata <= reg_wdata[8:0];
        end
    end

    // Synchronize the request and acknowledge
    tabor_sync #(.WIDTH(1)) u_request_sync (
        .clk  (core_clk),
        .reset(core_reset),
        .d    (request_level),
        .q    (request_seen)
    );

    tabor_sync #(.WIDTH(1)) u_ack_sync (
        .clk  (reg_clk),
        .reset(reg_reset),
        .d    (ack_level),
        .q    (ack_seen)
    );

    // Sequence the access on core_clk
    assign access_start = request_seen && !ack_level && !access_decode && !access_sample && !reg_reset_core;
    assign access_done  = access_sample && buffer_clock_on;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            access_decode <= 1'b0;
            access_sample <= 1'b0;
            ack_level     <= 1'b0;
            linger_count  <= 3'd0;
        end else begin
            access_decode <= access_start;
            access_sample <= access_decode || (access_sample && !buffer_clock_on);
            ack_level     <= access_done || (ack_level && request_seen);
            if (access_done && core_write) begin
                linger_count <= 3'd4;
            end else if (linger_count != 3'd0) begin
                linger_count <= linger_count - 3'd1;
            end
        end
    end

    // Capture the held fields once the request is seen
    always_ff @(posedge core_clk) begin
        if (access_start) begin
            core_addr  <= held_addr;
            core_write <= held_write;
            core_wdata <= held_wdata;
        end
    end

    // Keep the buffer clock running through an access and after a write
    assign buffer_wake = access_decode || access_sample || (linger_count != 3'd0);

    // Decode the address
    assign in_system   = core_addr[15:6] == 10'd0;
    assign in_credit   = core_addr[15:10] == 6'b000100;
    assign in_drop     = core_addr[15:10] == 6'b001000;
    assign system_word = core_addr[5:2];

    always_ff @(posedge core_clk) begin
        if (access_decode) begin
            select_config    <= in_system && system_word == 4'd0;
            select_enable    <= in_system && system_word == 4'd1;
            select_bad       <= in_system && system_word == 4'd2;
            select_clear     <= in_system && system_word == 4'd3;
            select_threshold <= in_system && system_word[3:2] == 2'd1;
            select_cutoff    <= in_system && system_word[3:2] == 2'd2;
            select_credit    <= in_credit;
            select_drop      <= in_drop;
            for (int host = 0; host < 4; host++) begin
                host_onehot[host] <= in_system ? core_addr[3:2] == 2'(host) : core_addr[9:8] == 2'(host);
            end
            for (int ring = 0; ring < F; ring++) begin
                ring_onehot[ring] <= core_addr[7:2] == 6'(ring);
            end
        end
    end

    // Decode the writes
    assign write_host_enable = access_decode && core_write && in_system && system_word == 4'd1;
    assign write_threshold   = access_decode && core_write && in_system && system_word[3:2] == 2'd1;

    // Store thresholds in 8 bits, because the clamp at 248 keeps bit 8 low
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            host_enable <= 4'd0;
            for (int host = 0; host < 4; host++) begin
                threshold_value[host] <= CUTOFF_CELLS[7:0];
            end
        end else begin
            if (write_host_enable) begin
                host_enable <= core_wdata[3:0];
            end
            for (int host = 0; host < 4; host++) begin
                if (write_threshold && core_addr[3:2] == 2'(host)) begin
                    threshold_value[host] <= (core_wdata > CUTOFF_CELLS) ? CUTOFF_CELLS[7:0] : core_wdata[7:0];
                end
            end
        end
    end

    for (genvar host = 0; host < 4; host++) begin : g_threshold
        assign threshold[9*host +: 9] = {1'b0, threshold_value[host]};
    end

    // Pulse the clears in a cycle where the buffer clock runs
    assign clear_drops = {4{access_done && core_write && select_clear}} & core_wdata[3:0];
    assign clear_bad   = access_done && core_write && select_clear && core_wdata[4];

    // Select the read value
    // Counters are sampled at the end of a cycle in which the buffer clock
    // runs, so a read returns the value before an increment of that cycle.
    always_comb begin
        read_value = select_config ? CONFIG_VALUE : 32'd0;
        read_value = read_value | ({32{select_enable}} & {28'd0, host_enable});
        read_value = read_value | ({32{select_bad}} & bad_frames);
        for (int host = 0; host < 4; host++) begin
            read_value = read_value | ({32{select_threshold && host_onehot[host]}} & {24'd0, threshold_value[host]});
            read_value = read_value | ({32{select_cutoff && host_onehot[host]}} & cutoff_counts[32*host +: 32]);
            for (int ring = 0; ring < F; ring++) begin
                read_value = read_value | ({32{select_credit && host_onehot[host] && ring_onehot[ring]}} & {20'd0, credit_counts[12*(host*F+ring) +: 12]});
                read_value = read_value | ({32{select_drop && host_onehot[host] && ring_onehot[ring]}} & drop_counts[32*(host*F+ring) +: 32]);
            end
        end
    end

    // Hold the read value for clk_reg
    always_ff @(posedge core_clk) begin
        if (access_done) begin
            read_hold <= read_value;
        end
    end

endmodule
