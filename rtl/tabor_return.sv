// Read return register

module tabor_return (
    input  logic         clk,
    input  logic         reset,
    input  logic [3:0]   bank_grant,
    input  logic [511:0] bank_data,
    input  logic         bank_skip,
    input  logic         bank_bad,
    output logic [3:0]   read_grant,
    output logic [511:0] read_data,
    output logic         read_skip,
    output logic         read_bad
);

    // Register the grant and flags
    always_ff @(posedge clk) begin
        if (reset) begin
            read_grant <= 4'd0;
            read_skip  <= 1'b0;
            read_bad   <= 1'b0;
        end else begin
            read_grant <= bank_grant;
            read_skip  <= bank_skip;
            read_bad   <= bank_bad;
        end
    end

    // Register the cell
    // The data is read only under its grant, so it needs no reset.
    always_ff @(posedge clk) begin
        read_data <= bank_data;
    end

endmodule
