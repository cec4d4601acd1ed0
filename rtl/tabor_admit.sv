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
    output logic [4*F*5-1:0]  refund,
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
    output logic [4*5-1:0]    queue_base,
    output logic [4*5-1:0]    base_functions,
    input  logic [3:0]        frame_done,
    input  logic [3:0]        abort_held,
    input  logic [4*5-1:0]    abort_held_function,
    input  logic [3:0]        abort_rest_valid,
    input  logic [4*F-1:0]    abort_rest,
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
    logic [4*F*5-1:0] drain_staged;
    logic [4*F*5-1:0] drain_count;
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
        logic [3:0]       second;
        logic [3:0]       copy_pointer;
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
        logic             drain_event;
        logic             drain_start;
        logic [F-1:0]     head_mask;
        logic [F-1:0]     second_mask;
        logic [QUEUE_DEPTH-1:0] dropped_entry;
        logic [4:0]       dropped_count [F];
        logic [4:0]       flushed       [F];
        logic             flushed_refund;
        logic             saved_valid;
        logic [F-1:0]     saved_mask;
        logic             refund_ok;
        logic             report_pending;
        logic             report_now;
        logic [F-1:0]     report_vector;
        logic [F-1:0]     held_onehot;
        logic [FUNCTION_BITS-1:0] first_function;
        logic [FUNCTION_BITS-1:0] base_function;

        assign count = tail - head;
        assign work  = count != 5'd0;
        assign lag   = write_pointer - read_pointer;

        // Compare the lag with the threshold and the cut-off
        // A cut-off empties the queue at the end of its own cycle, so the
        // frame admitted in that cycle is judged as if the queue were empty.
        assign lag_over     = work && lag > threshold[9*host +: 9];
        assign cutoff       = work && lag >= CUTOFF;
        assign disable_fall = enable_seen[host] && !host_enable[host];
        assign drain_event  = cutoff || disable_fall;
        assign drain_start  = drain_event && !draining;
        assign host_open    = host_enable[host] && (cutoff || (!lag_over && !count[4]));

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
        assign pop  = frame_done[host];

        // Write the descriptor at the tail
        // Every metadata beat writes the free entry at the tail, and only the
        // tail waits for the admission result. A full queue has a free entry
        // only in the cycle of a cut-off, which empties it.
        always_ff @(posedge clk) begin
            if (meta_valid && (!count[4] || drain_event)) begin
                queue_start[tail[3:0]]  <= write_pointer;
                queue_length[tail[3:0]] <= meta_length;
                queue_error[tail[3:0]]  <= meta_length_bad || meta_last;
                queue_mask[tail[3:0]]   <= admit[host*F +: F];
            end
        end

        // Empty the queue on a cut-off or a disable
        // Entries pushed in the same cycle stay, and the copy order goes on
        // from them.
        always_ff @(posedge clk) begin
            if (reset) begin
                head           <= 5'd0;
                tail           <= 5'd0;
                first_function <= '0;
                base_function  <= '0;
            end else begin
                head <= drain_event ? tail : head + {4'd0, pop};
                tail <= tail + {4'd0, push};
                if (push) begin
                    first_function <= (first_function == FUNCTION_BITS'(F - 1)) ? '0 : first_function + 1'b1;
                end
                if (drain_event) begin
                    base_function <= first_function;
                end
            end
        end

        // Follow the oldest frame
        assign second = head[3:0] + 4'd1;

        always_ff @(posedge clk) begin
            if (reset) begin
                read_pointer <= 9'd0;
            end else if (drain_event) begin
                if (push) begin
                    read_pointer <= write_pointer;
                end
            end else if (pop && count > 5'd1) begin
                read_pointer <= queue_start[second];
            end else if (push && (count == 5'd0 || (count == 5'd1 && pop))) begin
                read_pointer <= write_pointer;
            end
        end

        // Read entries for the reader
        // A drain cycle shows the head, so that the reader can restart from
        // it as it aborts.
        assign copy_pointer  = draining ? head[3:0] : copy_index[5*host +: 4];
        assign fetch_pointer = draining ? head[3:0] : fetch_index[5*host +: 4];

        assign copy_meta_odd[host]        = queue_start[copy_pointer][0];
        assign copy_length[11*host +: 11] = queue_length[copy_pointer];
        assign copy_error[host]           = queue_error[copy_pointer];
        assign copy_mask[host*F +: F]     = queue_mask[copy_pointer];

        assign fetch_start[9*host +: 9]    = queue_start[fetch_pointer];
        assign fetch_length[11*host +: 11] = queue_length[fetch_pointer];
        assign fetch_mask[host*F +: F]     = queue_mask[fetch_pointer];

        assign queue_tail[5*host +: 5]     = tail;
        assign queue_base[5*host +: 5]     = head;
        assign base_functions[5*host +: 5] = 5'(base_function);

        // Count the entries that the event drops
        // The head entry is the reader's active frame, or the next entry when
        // the reader finishes the head in the same cycle. Its copies are
        // counted from the reader's report, and every other entry is counted
        // from its mask. Within a drain the reader starts nothing, so a second
        // event drops every entry.
        assign head_mask   = queue_mask[head[3:0]];
        assign second_mask = queue_mask[second];

        always_comb begin
            for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
                automatic logic [3:0] offset = 4'(slot) - head[3:0];
                dropped_entry[slot] = {1'b0, offset} < count && (draining || offset >= 4'd2);
            end
            for (int function_number = 0; function_number < F; function_number++) begin
                dropped_count[function_number] = 5'd0;
                for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
                    dropped_count[function_number] += {4'd0, dropped_entry[slot] && queue_mask[slot][function_number]};
                end
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                flushed_refund <= 1'b0;
                for (int function_number = 0; function_number < F; function_number++) begin
                    flushed[function_number] <= 5'd0;
                end
            end else begin
                flushed_refund <= cutoff && !disable_fall && (refund_ok || drain_start);
                for (int function_number = 0; function_number < F; function_number++) begin
                    flushed[function_number] <= !drain_event ? 5'd0
                        : dropped_count[function_number]
                          + {4'd0, drain_start && count > 5'd1 && !frame_done[host] && second_mask[function_number]};
                end
            end
        end

        // Hold the reader's active frame until its report
        always_ff @(posedge clk) begin
            if (drain_start) begin
                saved_valid <= count > {4'd0, frame_done[host]};
                saved_mask  <= frame_done[host] ? second_mask : head_mask;
            end
        end

        always_comb begin
            for (int function_number = 0; function_number < F; function_number++) begin
                held_onehot[function_number] = abort_held[host] && abort_held_function[5*host +: 5] == 5'(function_number);
            end
        end

        // Count the reader's report in the drain's first cycle
        // The reader reports in the cycle in which it aborts. The held copy
        // can be of an earlier frame and of the same function as a copy not
        // yet started, so both count.
        assign report_now    = draining && report_pending;
        assign report_vector = abort_rest_valid[host] ? abort_rest[host*F +: F] : saved_valid ? saved_mask : '0;

        // Drain for one cycle after each event
        // The flag stops the reader's requests and makes it abort. A second
        // event in that cycle drops every entry, because the reader has
        // started none of them.
        always_ff @(posedge clk) begin
            if (reset) begin
                draining       <= 1'b0;
                report_pending <= 1'b0;
                refund_ok      <= 1'b0;
            end else begin
                draining <= drain_event;
                if (drain_start) begin
                    report_pending <= 1'b1;
                    refund_ok      <= !disable_fall;
                end else if (report_now) begin
                    report_pending <= 1'b0;
                end
            end
        end

        for (genvar function_number = 0; function_number < F; function_number++) begin : g_drain
            logic [1:0] reported;
            logic [4:0] total;

            assign reported = report_now ? {1'b0, held_onehot[function_number]} + {1'b0, report_vector[function_number]} : 2'd0;
            assign total    = flushed[function_number] + {3'd0, reported};

            assign drain_count[5*(host*F + function_number) +: 5] = total;

            // Return the credits of copies dropped by a cut-off
            // A disable clears the ring counters instead.
            always_ff @(posedge clk) begin
                if (reset) begin
                    refund[5*(host*F + function_number) +: 5] <= 5'd0;
                end else begin
                    refund[5*(host*F + function_number) +: 5] <= (flushed_refund ? flushed[function_number] : 5'd0)
                        + ((refund_ok && !disable_fall) ? {3'd0, reported} : 5'd0);
                end
            end
        end

        assign cutoff_event[host] = cutoff && !disable_fall;
        assign drain[host]        = draining;
        assign host_wake[host]    = work || draining;

        // Check the queue and the lag bound
        // A host given work has its read pointer at W, a few cells past the
        // written end, so the lag is read with some slack below zero.
        always_ff @(posedge clk) begin
            if (!reset) begin
                assert (!(push && count[4] && !drain_event));
                assert (draining || 5'(copy_index[5*host +: 5] - head) <= count);
                assert (draining || 5'(fetch_index[5*host +: 5] - head) <= count);
                assert (!(draining && cutoff && !refund_ok));
                assert (!work || 9'(written_end - read_pointer + LAG_SLACK) <= LAG_LIMIT + LAG_SLACK);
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
    // A drop at admission and the drops of a cut-off can meet, so a drop
    // counter may step by up to 18. The late clear pulse selects after the
    // adder, and the upper bits are incremented beside the low byte's sum.
    for (genvar counter = 0; counter < 4*F; counter++) begin : g_drop
        logic [31:0] value;
        logic [4:0]  step;
        logic [8:0]  low_sum;
        logic [23:0] high_next;

        assign step      = {4'd0, drop_staged[counter]} + drain_staged[5*counter +: 5];
        assign low_sum   = {1'b0, value[7:0]} + {4'd0, step};
        assign high_next = low_sum[8] ? value[31:8] + 24'd1 : value[31:8];

        always_ff @(posedge clk) begin
            if (reset) begin
                value <= 32'd0;
            end else if (clear_drops[counter / F]) begin
                value <= {27'd0, step};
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
