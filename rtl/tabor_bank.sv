// Buffer bank

module tabor_bank #(
    parameter int BANK = 0
) (
    input  logic           clk,
    input  logic           reset,
    input  logic           write_valid,
    input  logic [7:0]     write_cell,
    input  logic [511:0]   write_data,
    input  logic           skip_valid,
    input  logic [7:0]     skip_cell,
    input  logic           bad_valid,
    input  logic [7:0]     bad_cell,
    input  logic           bad_value,
    input  logic [3:0]     read_issue,
    input  logic [4*6-1:0] read_address,
    output logic [3:0]     read_grant,
    output logic [511:0]   read_data,
    output logic           read_skip,
    output logic           read_bad
);

    logic         write_pending;
    logic [5:0]   write_address;
    logic [255:0] write_low;
    logic [255:0] write_high;
    logic [3:0]   request_valid;
    logic [5:0]   request_address [4];
    logic [3:0]   queued_valid;
    logic [5:0]   queued_address [4];
    logic [1:0]   turn;
    logic [3:0]   winner;
    logic [3:0]   grant;
    logic [5:0]   read_address_granted;
    logic         sram_enable;
    logic [5:0]   sram_address;
    logic [63:0]  skip_flag;
    logic [63:0]  bad_flag;

    // Load the write registers at both macro faces
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= write_valid && write_cell[1:0] == 2'(BANK);
        end
    end

    always_ff @(posedge clk) begin
        write_address <= write_cell[7:2];
        write_low     <= write_data[255:0];
        write_high    <= write_data[511:256];
    end

    // Hold two requests of each reader in order
    // Only the older request takes part in the arbitration. The younger one
    // moves up on the older one's grant, so the grant and steering logic
    // sees the same registers as with one request. A reader issues only
    // while it has a free register here, so the address registers load
    // whenever they are free and only the valid bits wait for the late issue
    // signal.
    always_ff @(posedge clk) begin
        for (int host = 0; host < 4; host++) begin
            if (reset) begin
                request_valid[host] <= 1'b0;
                queued_valid[host]  <= 1'b0;
            end else if (request_valid[host] && !grant[host]) begin
                queued_valid[host] <= queued_valid[host] || read_issue[host];
            end else begin
                request_valid[host] <= queued_valid[host] || read_issue[host];
                queued_valid[host]  <= queued_valid[host] && read_issue[host];
            end
            if (!request_valid[host] || grant[host]) begin
                request_address[host] <= queued_valid[host] ? queued_address[host] : read_address[6*host +: 6];
            end
            if (!queued_valid[host] || grant[host]) begin
                queued_address[host] <= read_address[6*host +: 6];
            end
        end
    end

    // Pick one reader round robin
    always_comb begin
        winner = 4'd0;
        for (int step = 3; step >= 0; step--) begin
            if (request_valid[2'(turn + 2'(step))]) begin
                winner = 4'd0;
                winner[2'(turn + 2'(step))] = 1'b1;
            end
        end
    end

    // Grant every reader of the same cell
    // The write wins the macro, and the readers wait.
    always_comb begin
        read_address_granted = 6'd0;
        for (int host = 0; host < 4; host++) begin
            read_address_granted = read_address_granted | ({6{winner[host]}} & request_address[host]);
        end
        for (int host = 0; host < 4; host++) begin
            grant[host] = 1'b0;
            for (int other = 0; other < 4; other++) begin
                if (winner[other] && request_address[host] == request_address[other]) begin
                    grant[host] = 1'b1;
                end
            end
            grant[host] = grant[host] && request_valid[host] && !write_pending;
        end
    end

    // Move the turn past the winner
    always_ff @(posedge clk) begin
        if (reset) begin
            turn <= 2'd0;
        end else if (grant != 4'd0) begin
            for (int host = 0; host < 4; host++) begin
                if (winner[host]) begin
                    turn <= 2'(host + 1);
                end
            end
        end
    end

    // Steer the macro pins
    assign sram_enable  = write_pending || request_valid != 4'd0;
    assign sram_address = write_pending ? write_address : read_address_granted;

    tabor_sram u_sram_lo (
        .clk  (clk),
        .ce   (sram_enable),
        .we   (write_pending),
        .addr (sram_address),
        .wdata(write_low),
        .rdata(read_data[255:0])
    );

    tabor_sram u_sram_hi (
        .clk  (clk),
        .ce   (sram_enable),
        .we   (write_pending),
        .addr (sram_address),
        .wdata(write_high),
        .rdata(read_data[511:256])
    );

    // Keep the cell flags beside the macros
    // A skip flag marks the first cell that an early tlast left unwritten.
    // Readers zero that cell and the rest of the copy, so later skipped cells
    // need no flag of their own.
    always_ff @(posedge clk) begin
        for (int address = 0; address < 64; address++) begin
            if (reset) begin
                skip_flag[address] <= 1'b0;
                bad_flag[address]  <= 1'b0;
            end else begin
                if (skip_valid && skip_cell == {6'(address), 2'(BANK)}) begin
                    skip_flag[address] <= 1'b1;
                end else if (write_pending && write_address == 6'(address)) begin
                    skip_flag[address] <= 1'b0;
                end
                if (bad_valid && bad_cell == {6'(address), 2'(BANK)}) begin
                    bad_flag[address] <= bad_value;
                end
            end
        end
    end

    // Return the flags with the read
    always_ff @(posedge clk) begin
        if (reset) begin
            read_grant <= 4'd0;
            read_skip  <= 1'b0;
            read_bad   <= 1'b0;
        end else begin
            read_grant <= grant;
            read_skip  <= skip_flag[read_address_granted];
            read_bad   <= bad_flag[read_address_granted];
        end
    end

    // Check the access rules
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(write_pending && grant != 4'd0));
            for (int host = 0; host < 4; host++) begin
                assert (!grant[host] || request_address[host] == sram_address);
            end
            assert ((read_issue & queued_valid) == 4'd0);
            assert ((queued_valid & ~request_valid) == 4'd0);
        end
    end

endmodule
