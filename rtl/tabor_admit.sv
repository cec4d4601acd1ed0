// Release and isolation control

module tabor_admit #(
    parameter int F = 16
) (
    input  logic              clk,
    input  logic              reset,
    input  logic              meta_valid,
    input  logic              meta_last,
    input  logic [4*F-1:0]    meta_mask,
    input  logic [10:0]       meta_length,
    input  logic [4:0]        meta_cells,
    input  logic              meta_length_bad,
    input  logic              payload_valid,
    input  logic              payload_early,
    input  logic              payload_complete,
    input  logic              payload_error,
    input  logic              bad_frame,
    output logic [4*F-1:0]    admitted_mask,
    output logic              write_valid,
    output logic [7:0]        write_cell,
    output logic              skip_valid,
    output logic [7:0]        skip_cell,
    output logic              bad_valid,
    output logic [7:0]        bad_cell,
    output logic              bad_value,
    output logic [8:0]        write_pointer,
    output logic [8:0]        committed_pointer,
    input  logic [3:0]        host_enable,
    input  logic [4*9-1:0]    threshold,
    input  logic [3:0]        clear_drops,
    input  logic              clear_bad,
    output logic [4*F*32-1:0] drop_counts,
    output logic [4*32-1:0]   cutoff_counts,
    output logic [31:0]       bad_frames,
    input  logic [4*F-1:0]    credit_nonzero,
    input  logic [4*F*12-1:0] credit_count,
    output logic [4*F-1:0]    reserve,
    output logic [4*F-1:0]    refund,
    input  logic [4*5-1:0]    copy_index,
    output logic [3:0]        copy_meta_odd,
    output logic [4*11-1:0]   copy_length,
    output logic [3:0]        copy_error,
    output logic [4*F-1:0]    copy_mask,
    input  logic [4*5-1:0]    fetch_index,
    output logic [4*9-1:0]    fetch_start,
    output logic [4*11-1:0]   fetch_length,
    output logic [4*F-1:0]    fetch_mask,
    output logic [4*5-1:0]    queue_tail,
    output logic [4*5-1:0]    push_count,
    input  logic [3:0]        frame_done,
    input  logic [3:0]        abort_valid,
    input  logic [3:0]        abort_held,
    input  logic [4*5-1:0]    abort_held_function,
    input  logic [3:0]        abort_rest_valid,
    input  logic [4*F-1:0]    abort_rest,
    input  logic [3:0]        abort_done,
    output logic [3:0]        drain,
    output logic [3:0]        host_wake,
    output logic              buffer_wake
);

    function automatic int width_for(int count);
        int bits;
        bits = 1;
        while ((1 << bits) < count) begin
            bits++;
        end
        return bits;
    endfunction

    localparam int          FUNCTION_BITS = width_for(F);
    localparam int          QUEUE_DEPTH = 16;
    localparam logic [8:0]  CUTOFF      = 9'd248;
    localparam logic [8:0]  LAG_LIMIT   = 9'd252;
    localparam logic [8:0]  LAG_SLACK   = 9'd32;

    typedef enum logic [2:0] {
        DRAIN_IDLE,
        DRAIN_REPORT,
        DRAIN_HELD,
        DRAIN_HEAD,
        DRAIN_QUEUE
    } drain_step_t;

    logic [8:0]   span_end;
    logic         frame_stored;
    logic [3:0]   host_admits;
    logic         store_meta;
    logic         store_payload;
    logic         meta_early;
    logic [8:0]   meta_span_end;
    logic         stage_busy;
    logic [3:0]   enable_seen;

    logic [4*F-1:0] admit;
    logic [4*F-1:0] drop;
    logic [4*F-1:0] drop_staged;
    logic [4*F-1:0] drain_staged;
    logic [4*F-1:0] drain_count;
    logic [3:0]     cutoff_staged;
    logic [3:0]     cutoff_event;
    logic           bad_staged;

    logic [8:0]   write_cell_full;
    logic [8:0]   written_end;

    // Size the span of a stored frame
    assign meta_early    = meta_last && meta_cells != 5'd0;
    assign meta_span_end = write_pointer + 9'd1 + {4'd0, meta_cells};
    assign store_meta    = meta_valid && host_admits != 4'd0;
    assign store_payload = payload_valid && frame_stored;

    // Admit and queue for each host
    for (genvar host = 0; host < 4; host++) begin : g_host
        logic [8:0]       queue_start  [QUEUE_DEPTH];
        logic [10:0]      queue_length [QUEUE_DEPTH];
        logic             queue_error  [QUEUE_DEPTH];
        logic [F-1:0]     queue_mask   [QUEUE_DEPTH];
        logic [4:0]       head;
        logic [4:0]       tail;
        logic [4:0]       count;
        logic [3:0]       copy_pointer;
        logic [3:0]       second;
        logic [3:0]       fetch_pointer;
        logic [8:0]       read_pointer;
        logic [8:0]       lag;
        logic             work;
        logic             lag_over;
        logic             host_open;
        logic             draining;
        logic [F-1:0]     credit_ok;
        logic             push;
        logic             pop;
        logic             cutoff;
        logic             disable_fall;
        drain_step_t      drain_step;
        logic             drain_cutoff;
        logic [F-1:0]     drain_vector;
        logic             drain_pop;
        logic [FUNCTION_BITS-1:0] first_function;
        logic [F-1:0]     held_onehot;

        assign count = tail - head;
        assign work  = count != 5'd0;
        assign lag   = write_pointer - read_pointer;

        // Compare the lag with the threshold and the cut-off
        assign lag_over = work && lag > threshold[9*host +: 9];
        assign host_open = host_enable[host] && !lag_over && !count[4] && !draining;
        assign cutoff    = work && !draining && lag >= CUTOFF;

        // Check ring credits
        // A reservation staged last cycle has not reached its ring counter
        // yet, so that ring needs two credits for one more copy.
        for (genvar ring = 0; ring < F; ring++) begin : g_ring
            assign credit_ok[ring] = reserve[host*F + ring]
                ? credit_count[12*(host*F + ring) +: 12] > 12'd1
                : credit_nonzero[host*F + ring];
        end

        // Admit or drop each subscribed function
        assign admit[host*F +: F] = {F{meta_valid && host_open}} & meta_mask[host*F +: F] & credit_ok;
        assign drop[host*F +: F]  = {F{meta_valid && host_enable[host]}} & meta_mask[host*F +: F] & ~admit[host*F +: F];
        assign host_admits[host]  = admit[host*F +: F] != '0;

        assign push = store_meta && host_admits[host];
        assign pop  = frame_done[host] || drain_pop;

        // Write the descriptor at the tail
        // Every metadata beat writes the free entry at the tail, and only the
        // tail waits for the admission result. A full queue has no free entry.
        always_ff @(posedge clk) begin
            if (meta_valid && !count[4]) begin
                queue_start[tail[3:0]]  <= write_pointer;
                queue_length[tail[3:0]] <= meta_length;
                queue_error[tail[3:0]]  <= meta_length_bad || meta_last;
                queue_mask[tail[3:0]]   <= admit[host*F +: F];
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                head           <= 5'd0;
                tail           <= 5'd0;
                first_function <= '0;
            end else begin
                head <= head + {4'd0, pop};
                tail <= tail + {4'd0, push};
                if (push) begin
                    first_function <= (first_function == FUNCTION_BITS'(F - 1)) ? '0 : first_function + 1'b1;
                end
            end
        end

        // Follow the oldest frame
        assign second = head[3:0] + 4'd1;

        always_ff @(posedge clk) begin
            if (reset) begin
                read_pointer <= 9'd0;
            end else if (pop && count > 5'd1) begin
                read_pointer <= queue_start[second];
            end else if (push && (count == 5'd0 || (count == 5'd1 && pop))) begin
                read_pointer <= write_pointer;
            end
        end

        // Read entries for the reader
        assign copy_pointer  = draining ? head[3:0] : copy_index[5*host +: 4];
        assign fetch_pointer = fetch_index[5*host +: 4];

        assign copy_meta_odd[host]        = queue_start[copy_pointer][0];
        assign copy_length[11*host +: 11] = queue_length[copy_pointer];
        assign copy_error[host]           = queue_error[copy_pointer];
        assign copy_mask[host*F +: F]     = queue_mask[copy_pointer];

        assign fetch_start[9*host +: 9]    = queue_start[fetch_pointer];
        assign fetch_length[11*host +: 11] = queue_length[fetch_pointer];
        assign fetch_mask[host*F +: F]     = queue_mask[fetch_pointer];

        assign queue_tail[5*host +: 5] = tail;
        assign push_count[5*host +: 5] = 5'(first_function);

        // Start a drain on a cut-off or a disable
        assign disable_fall = enable_seen[host] && !host_enable[host];

        always_comb begin
            for (int function_number = 0; function_number < F; function_number++) begin
                held_onehot[function_number] = abort_held[host] && abort_held_function[5*host +: 5] == 5'(function_number);
            end
        end

        // Count and drop one entry per cycle
        // The reader reports the copy held at its output and the copies of
        // its active frame not yet started. The active frame is the head
        // entry. The held copy can be of an earlier frame and of the same
        // function, so it is counted in a cycle of its own.
        always_comb begin
            drain_vector = '0;
            drain_pop    = 1'b0;
            case (drain_step)
                DRAIN_HELD: begin
                    drain_vector = held_onehot;
                end
                DRAIN_HEAD: begin
                    drain_vector = abort_rest_valid[host] ? abort_rest[host*F +: F] : copy_mask[host*F +: F];
                    drain_vector = work ? drain_vector : '0;
                    drain_pop    = work;
                end
                DRAIN_QUEUE: begin
                    drain_vector = work ? copy_mask[host*F +: F] : '0;
                    drain_pop    = work;
                end
                default: begin
                    drain_vector = '0;
                end
            endcase
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                drain_step   <= DRAIN_IDLE;
                draining     <= 1'b0;
                drain_cutoff <= 1'b0;
            end else begin
                case (drain_step)
                    DRAIN_IDLE: begin
                        if (cutoff || disable_fall) begin
                            drain_step   <= DRAIN_REPORT;
                            draining     <= 1'b1;
                            drain_cutoff <= !disable_fall;
                        end
                    end
                    DRAIN_REPORT: begin
                        if (abort_valid[host]) begin
                            drain_step <= DRAIN_HELD;
                        end
                    end
                    DRAIN_HELD: begin
                        drain_step <= DRAIN_HEAD;
                    end
                    DRAIN_HEAD: begin
                        drain_step <= DRAIN_QUEUE;
                    end
                    default: begin
                        if (!work && abort_done[host]) begin
                            drain_step <= DRAIN_IDLE;
                            draining   <= 1'b0;
                        end
                    end
                endcase
            end
        end

        assign drain_count[host*F +: F] = drain_vector;
        assign cutoff_event[host]       = drain_step == DRAIN_IDLE && cutoff && !disable_fall;
        assign drain[host]              = draining;
        assign host_wake[host]          = work || draining;

        // Return the credits of copies dropped by a cut-off
        // A disable clears the ring counters instead.
        always_ff @(posedge clk) begin
            if (reset) begin
                refund[host*F +: F] <= '0;
            end else begin
                refund[host*F +: F] <= drain_cutoff ? drain_vector : '0;
            end
        end

        // Check the queue and the lag bound
        // A host given work has its read pointer at W, a few cells past the
        // written end, so the lag is read with some slack below zero.
        always_ff @(posedge clk) begin
            if (!reset) begin
                assert (!(push && count[4]));
                assert (5'(copy_index[5*host +: 5] - head) <= count);
                assert (5'(fetch_index[5*host +: 5] - head) <= count);
                assert (!work || draining || 9'(written_end - read_pointer + LAG_SLACK) <= LAG_LIMIT + LAG_SLACK);
            end
        end
    end

    // Remember the enables to see one fall
    always_ff @(posedge clk) begin
        if (reset) begin
            enable_seen <= 4'd0;
        end else begin
            enable_seen <= host_enable;
        end
    end

    // Advance the write pointer
    // An early tlast moves it to the end of the span at once. The cells in
    // between are skipped, not written.
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 9'd0;
            span_end      <= 9'd0;
            frame_stored  <= 1'b0;
        end else begin
            if (meta_valid) begin
                span_end     <= meta_span_end;
                frame_stored <= host_admits != 4'd0;
            end
            if (store_meta) begin
                write_pointer <= meta_early ? meta_span_end : write_pointer + 9'd1;
            end else if (store_payload) begin
                write_pointer <= payload_early ? span_end : write_pointer + 9'd1;
            end
        end
    end

    // Stage the cell write and its flags
    always_ff @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
            skip_valid  <= 1'b0;
            bad_valid   <= 1'b0;
        end else begin
            write_valid <= store_meta || store_payload;
            skip_valid  <= (store_meta && meta_early) || (store_payload && payload_early);
            bad_valid   <= (store_meta && meta_early) || (store_payload && payload_complete);
        end
    end

    always_ff @(posedge clk) begin
        write_cell_full <= write_pointer;
        skip_cell  <= write_pointer[7:0] + 8'd1;
        bad_cell   <= meta_valid ? 8'(meta_span_end - 9'd1) : 8'(span_end - 9'd1);
        bad_value  <= meta_valid || payload_error;
        if (meta_valid) begin
            admitted_mask <= admit;
        end
    end

    // Stage credits and counter steps
    always_ff @(posedge clk) begin
        if (reset) begin
            reserve       <= '0;
            drop_staged   <= '0;
            drain_staged  <= '0;
            cutoff_staged <= 4'd0;
            bad_staged    <= 1'b0;
            stage_busy    <= 1'b0;
        end else begin
            reserve       <= admit;
            drop_staged   <= drop;
            drain_staged  <= drain_count;
            cutoff_staged <= cutoff_event;
            bad_staged    <= bad_frame;
            stage_busy    <= meta_valid || payload_valid;
        end
    end

    // Count drops, cut-offs and bad frames
    // A drop at admission and one in a drain can meet, so a drop counter may
    // step by two. The late clear pulse selects after the adder, and the
    // upper bits are incremented beside the low byte's sum.
    for (genvar counter = 0; counter < 4*F; counter++) begin : g_drop
        logic [31:0] value;
        logic [1:0]  step;
        logic [8:0]  low_sum;
        logic [23:0] high_next;

        assign step      = {1'b0, drop_staged[counter]} + {1'b0, drain_staged[counter]};
        assign low_sum   = {1'b0, value[7:0]} + {7'd0, step};
        assign high_next = low_sum[8] ? value[31:8] + 24'd1 : value[31:8];

        always_ff @(posedge clk) begin
            if (reset) begin
                value <= 32'd0;
            end else if (clear_drops[counter / F]) begin
                value <= {30'd0, step};
            end else begin
                value <= {high_next, low_sum[7:0]};
            end
        end

        assign drop_counts[32*counter +: 32] = value;
    end

    for (genvar host = 0; host < 4; host++) begin : g_cutoff
        logic [31:0] value;

        always_ff @(posedge clk) begin
            if (reset) begin
                value <= 32'd0;
            end else if (clear_drops[host]) begin
                value <= {31'd0, cutoff_staged[host]};
            end else begin
                value <= value + {31'd0, cutoff_staged[host]};
            end
        end

        assign cutoff_counts[32*host +: 32] = value;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            bad_frames <= 32'd0;
        end else if (clear_bad) begin
            bad_frames <= {31'd0, bad_staged};
        end else begin
            bad_frames <= bad_frames + {31'd0, bad_staged};
        end
    end

    assign write_cell = write_cell_full[7:0];

    // Publish the committed pointer
    // Cells below it are in their write registers, so a read granted from
    // the next cycle on finds them in the macro.
    always_ff @(posedge clk) begin
        if (reset) begin
            committed_pointer <= 9'd0;
        end else begin
            committed_pointer <= write_pointer;
        end
    end

    // Track the end of the cells written
    // The lag bound is checked against written cells, because the write
    // pointer itself runs up to a span ahead for one cycle after an early
    // tlast, over cells that are skipped.
    always_ff @(posedge clk) begin
        if (reset) begin
            written_end <= 9'd0;
        end else if (write_valid) begin
            written_end <= write_cell_full + 9'd1;
        end
    end

    assign buffer_wake = stage_busy || drain != 4'd0;

endmodule
