// Ring credit tracker

module tabor_credit #(
    parameter int F = 16
) (
    input  logic            pcie_clk,
    input  logic            pcie_reset,
    input  logic            core_reset_pcie,
    input  logic            crd_tvalid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]     crd_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic            crd_tready,
    input  logic            core_clk,
    input  logic            buffer_clk,
    input  logic            core_reset,
    input  logic            pcie_reset_core,
    input  logic            host_enable,
    input  logic [F-1:0]    reserve,
    input  logic [F*5-1:0]  refund,
    output logic [F-1:0]    credit_nonzero,
    output logic [F*12-1:0] credit_count,
    output logic            credit_wake
);

    localparam int DEPTH = 8;

    function automatic logic [3:0] to_gray(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    logic        fifo_reset_pcie;
    logic [1:0]  settle_pcie;
    logic        accept;
    logic [3:0]  write_pointer;
    logic [3:0]  write_pointer_next;
    logic [3:0]  write_gray;
    logic [3:0]  read_gray_pcie;
    logic        full_next;
    logic [4:0]  entry_ring  [DEPTH];
    logic [11:0] entry_count [DEPTH];

    logic        fifo_reset_core;
    logic [3:0]  write_gray_core;
    logic [3:0]  read_pointer;
    logic [3:0]  read_pointer_next;
    logic [3:0]  read_gray;
    logic        beat_waiting;
    logic        take;
    logic        popped_valid;
    logic [F-1:0] popped_returned;
    logic [11:0] popped_count;
    logic [11:0] counter [F];

    // Empty the write side on either reset
    assign fifo_reset_pcie = pcie_reset || core_reset_pcie;

    // Advance the write pointer
    assign accept             = crd_tvalid && crd_tready;
    assign write_pointer_next = write_pointer + {3'b000, accept};
    assign full_next          = to_gray(write_pointer_next) == {~read_gray_pcie[3:2], read_gray_pcie[1:0]};

    // Open tready only a few cycles after both resets end, so that no beat
    // is taken while a synchronized reset view may still change.
    always_ff @(posedge pcie_clk) begin
        if (fifo_reset_pcie) begin
            settle_pcie   <= 2'b00;
            write_pointer <= 4'd0;
            write_gray    <= 4'd0;
            crd_tready    <= 1'b0;
        end else begin
            settle_pcie   <= {settle_pcie[0], 1'b1};
            write_pointer <= write_pointer_next;
            write_gray    <= to_gray(write_pointer_next);
            crd_tready    <= settle_pcie[1] && !full_next;
        end
    end

    // Store the ring and count of each beat
    always_ff @(posedge pcie_clk) begin
        if (accept) begin
            entry_ring[write_pointer[2:0]]  <= crd_tdata[4:0];
            entry_count[write_pointer[2:0]] <= crd_tdata[27:16];
        end
    end

    // Synchronize the Gray pointers
    tabor_sync #(.WIDTH(4)) u_read_gray_sync (
        .clk  (pcie_clk),
        .reset(fifo_reset_pcie),
        .d    (read_gray),
        .q    (read_gray_pcie)
    );

    tabor_sync #(.WIDTH(4)) u_write_gray_sync (
        .clk  (core_clk),
        .reset(fifo_reset_core),
        .d    (write_gray),
        .q    (write_gray_core)
    );

    // Empty the read side on either reset
    assign fifo_reset_core = core_reset || pcie_reset_core;

    // Pop one beat per buffer edge
    // The pop and the counter update share buffer_clk, so a cycle in which
    // the buffer gate stays closed moves neither.
    assign beat_waiting      = write_gray_core != read_gray;
    assign take              = beat_waiting && !fifo_reset_core;
    assign read_pointer_next = read_pointer + {3'b000, take};

    always_ff @(posedge buffer_clk) begin
        if (fifo_reset_core) begin
            read_pointer <= 4'd0;
            read_gray    <= 4'd0;
            popped_valid <= 1'b0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray    <= to_gray(read_pointer_next);
            popped_valid <= take;
        end
    end

    // Decode the ring here to keep it off the counter path. A ring number
    // of F or more matches no counter.
    always_ff @(posedge buffer_clk) begin
        if (take) begin
            for (int ring = 0; ring < F; ring++) begin
                popped_returned[ring] <= entry_ring[read_pointer[2:0]] == 5'(ring);
            end
            popped_count <= entry_count[read_pointer[2:0]];
        end
    end

    // Count credits per ring
    for (genvar ring = 0; ring < F; ring++) begin : g_ring
        logic [11:0] addend;
        logic [14:0] total;
        logic [11:0] saturated;

        assign addend    = (popped_valid && popped_returned[ring]) ? popped_count : 12'd0;
        assign total     = {3'b000, counter[ring]} + {3'b000, addend} + {10'd0, refund[5*ring +: 5]} - {14'd0, reserve[ring]};

        // Clamp to 0 through 4095
        // A full counter, a full credit beat and a refund add up to more
        // than 8191, so the sign is bit 14.
        assign saturated = total[14] ? 12'd0 : (total[13:12] != 2'd0) ? 12'hfff : total[11:0];

        always_ff @(posedge buffer_clk) begin
            if (core_reset || !host_enable) begin
                counter[ring] <= 12'd0;
            end else begin
                counter[ring] <= saturated;
            end
        end

        assign credit_nonzero[ring]        = counter[ring] != 12'd0;
        assign credit_count[12*ring +: 12] = counter[ring];
    end

    // Keep the buffer clock running while a beat or a clear is owed
    assign credit_wake = beat_waiting || popped_valid || pcie_reset_core || (!host_enable && (credit_nonzero != '0));

    // Check that admission takes only credits that are held
    always_ff @(posedge buffer_clk) begin
        if (!core_reset && host_enable) begin
            assert ((reserve & ~credit_nonzero) == '0);
        end
    end

endmodule
