// Ingress writer

module tabor_ingress #(
    parameter int F = 16
) (
    input  logic           core_clk,
    input  logic           ingress_clk,
    input  logic           core_reset,
    input  logic           ing_tvalid,
    output logic           ing_tready,
    input  logic [511:0]   ing_tdata,
    input  logic           ing_tlast,
    output logic           ingress_wake,
    output logic           meta_valid,
    output logic           meta_last,
    output logic [4*F-1:0] meta_mask,
    output logic [10:0]    meta_length,
    output logic [4:0]     meta_cells,
    output logic           meta_length_bad,
    output logic           payload_valid,
    output logic           payload_early,
    output logic           payload_complete,
    output logic           payload_error,
    output logic           bad_frame,
    input  logic [4*F-1:0] admitted_mask,
    output logic [511:0]   write_data
);

    localparam int LENGTH_MAX = 1536;
    localparam int MASK_LOW   = 64;

    logic         tvalid_seen;
    logic         accept;
    logic         capture_valid;
    logic [511:0] capture_data;
    logic         capture_last;
    logic         in_frame;
    logic [4:0]   cells_left;
    logic         frame_length_bad;
    logic [15:0]  length_field;
    logic         length_over;
    logic         span_last;
    logic [511:0] stage_data;
    logic         stage_meta;

    // Register valid beside the pin
    // The ingress and buffer gates open on this ungated copy. Ready rises
    // only while it is high, so every taken beat meets a clocked edge.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            tvalid_seen <= 1'b0;
        end else begin
            tvalid_seen <= ing_tvalid;
        end
    end

    assign ingress_wake = tvalid_seen;

    // Raise ready once valid has been seen
    always_ff @(posedge ingress_clk) begin
        if (core_reset) begin
            ing_tready <= 1'b0;
        end else begin
            ing_tready <= ing_tvalid && tvalid_seen;
        end
    end

    assign accept = ing_tvalid && ing_tready;

    // Capture beats beside the pins
    always_ff @(posedge ingress_clk) begin
        if (core_reset) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= accept;
        end
    end

    always_ff @(posedge ingress_clk) begin
        capture_data <= ing_tdata;
        capture_last <= ing_tlast;
    end

    // Check the metadata beat
    assign length_field    = capture_data[15:0];
    assign length_over     = length_field > 16'(LENGTH_MAX);
    assign meta_valid      = capture_valid && !in_frame;
    assign meta_last       = capture_last;
    assign meta_mask       = capture_data[MASK_LOW +: 4*F];
    assign meta_length     = length_over ? 11'(LENGTH_MAX) : length_field[10:0];
    assign meta_cells      = meta_length[10:6] + {4'd0, meta_length[5:0] != 6'd0};
    assign meta_length_bad = length_over || length_field == 16'd0;

    // Place payload beats in the span
    assign payload_valid    = capture_valid && in_frame && cells_left != 5'd0;
    assign span_last        = cells_left == 5'd1;
    assign payload_early    = payload_valid && capture_last && !span_last;
    assign payload_complete = payload_valid && (capture_last || span_last);
    assign payload_error    = frame_length_bad || (capture_last != span_last);

    // Count a bad frame once
    // A bad length is known at the metadata beat. A good length with tlast
    // in the wrong place shows at the end of the span.
    assign bad_frame = (meta_valid && (meta_length_bad || capture_last))
                    || (payload_complete && !frame_length_bad && (capture_last != span_last));

    // Track the frame
    always_ff @(posedge ingress_clk) begin
        if (core_reset) begin
            in_frame         <= 1'b0;
            cells_left       <= 5'd0;
            frame_length_bad <= 1'b0;
        end else if (meta_valid) begin
            in_frame         <= !capture_last;
            cells_left       <= meta_cells;
            frame_length_bad <= meta_length_bad;
        end else if (capture_valid) begin
            in_frame <= !capture_last;
            if (payload_valid) begin
                cells_left <= cells_left - 5'd1;
            end
        end
    end

    // Hold the beat for the write bus
    always_ff @(posedge ingress_clk) begin
        stage_data <= capture_data;
    end

    always_ff @(posedge ingress_clk) begin
        if (core_reset) begin
            stage_meta <= 1'b0;
        end else begin
            stage_meta <= meta_valid;
        end
    end

    // Write the admitted masks into the metadata cell
    always_comb begin
        write_data = stage_data;
        if (stage_meta) begin
            write_data[MASK_LOW +: 4*F] = admitted_mask;
        end
    end

endmodule
