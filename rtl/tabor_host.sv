// Host reader

module tabor_host #(
    parameter int F = 16
) (
    input  logic             clk,
    input  logic             reset,
    output logic             dma_tvalid,
    input  logic             dma_tready,
    output logic [255:0]     dma_tdata,
    output logic [31:0]      dma_tkeep,
    output logic             dma_tlast,
    output logic             dma_tuser,
    input  logic [8:0]       write_pointer,
    input  logic [8:0]       committed_pointer,
    input  logic [4:0]       queue_tail,
    input  logic [4:0]       queue_base,
    input  logic [4:0]       base_function,
    input  logic             drain,
    output logic [4:0]       copy_index,
    input  logic             copy_meta_odd,
    input  logic [10:0]      copy_length,
    input  logic             copy_error,
    input  logic [F-1:0]     copy_mask,
    output logic [4:0]       fetch_index,
    input  logic [8:0]       fetch_start,
    input  logic [10:0]      fetch_length,
    input  logic [F-1:0]     fetch_mask,
    output logic             frame_done,
    output logic             abort_held,
    output logic [4:0]       abort_held_function,
    output logic             abort_rest_valid,
    output logic [F-1:0]     abort_rest,
    output logic             busy,
    output logic [3:0]       read_issue,
    output logic [5:0]       read_address,
    input  logic [3:0]       read_taken,
    input  logic [3:0]       read_grant,
    input  logic [4*512-1:0] read_data,
    input  logic [3:0]       read_skip,
    input  logic [3:0]       read_bad
);

    function automatic int width_for(int count);
        int bits;
        bits = 1;
        while ((1 << bits) < count) begin
            bits++;
        end
        return bits;
    endfunction

    localparam int KEEP_CELLS    = 6;
    localparam int WAIT_BOUND    = 5;
    localparam int FUNCTION_BITS = width_for(F);
    localparam int PARITY_SLOTS  = 4;
    localparam int SLOTS         = 2 * PARITY_SLOTS;

    typedef enum logic [1:0] {
        SLOT_EMPTY,
        SLOT_WAIT,
        SLOT_FULL
    } slot_state_t;

    // Hold four slots for even cells and four for odd cells
    slot_state_t  slot_state     [SLOTS];
    logic         slot_bank_high [SLOTS];
    logic         slot_data_high [SLOTS];
    logic [511:0] slot_data      [SLOTS];
    logic         slot_skip      [SLOTS];
    logic         slot_bad       [SLOTS];
    logic [SLOTS-1:0] slot_taken;
    logic [SLOTS-1:0] slot_granted;
    logic [SLOTS-1:0] slot_capture;
    logic [SLOTS-1:0] slot_waiting;
    logic [SLOTS-1:0] slot_stale;
    logic [SLOTS-1:0] slot_live;
    logic             aborting;
    logic [SLOTS-1:0] slot_used;
    logic         slot_behind    [SLOTS];
    logic [SLOTS-1:0] slot_queued;
    logic [2:0]   slot_age       [SLOTS];

    logic         fetch_active;
    logic [8:0]   fetch_first;
    logic [8:0]   fetch_cell;
    logic [4:0]   fetch_cells;
    logic [4:0]   fetch_left;
    logic         fetch_cells_left;
    logic         fetch_kept;
    logic [F-1:0] fetch_copies;
    logic [F-1:0] fetch_copies_after;
    logic [1:0]   fetch_turn [2];
    logic [8:0]   write_seen;
    logic [8:0]   fetch_distance;
    logic         fetch_readable;
    logic [2:0]   fetch_slot;
    logic         fetch_bank_pending;
    logic         fetch_bank_busy;
    logic         fetch_slot_free;
    logic         fetch_pass_end;
    logic         fetch_last_issue;
    logic         fetch_reload;
    logic         fetch_more;
    logic         fetch_load;
    logic [4:0]   fetch_entry_cells;
    logic         issue;
    logic [8:0]   issue_margin;

    logic         active_valid;
    logic [10:0]  active_length;
    logic         active_bad;
    logic         active_empty;
    logic         active_kept;
    logic         active_odd;
    logic [F-1:0] active_left;
    logic [F-1:0] left_after_header;
    logic         active_single;
    logic [F-2:0] active_from;
    logic [5:0]   active_last_beat;
    logic [31:1]  active_last_keep;
    logic         writing;
    logic [FUNCTION_BITS-1:0] write_function;
    logic [5:0]   write_beat;
    logic         zero_fill;
    logic [1:0]   take_turn      [2];
    logic [1:0]   take_turn_next [2];
    logic [1:0]   frame_turn     [2];
    logic [FUNCTION_BITS-1:0] first_function;
    logic         next_valid;
    logic         next_odd;
    logic [10:0]  next_length;
    logic         next_bad;
    logic [F-1:0] next_mask;
    logic [4:0]   next_cells;
    logic [5:0]   next_beats;
    logic         next_take;
    logic         next_fill;

    logic [F-1:0] pick_source;
    logic [F-1:0] pick_onehot;
    logic [FUNCTION_BITS-1:0] pick_function;
    logic [2:0]   header_slot;
    logic [2:0]   second_slot;
    logic [2:0]   third_slot;
    logic [2:0]   fourth_slot;
    logic         first_ready;
    logic         second_ready;
    logic         third_ready;
    logic         fourth_ready;
    logic         active_two_cells;
    logic         active_three_cells;
    logic         active_four_cells;
    logic         header_ready;
    logic         beat_parity;
    logic [2:0]   beat_slot;
    logic         last_beat;
    logic         cell_end;
    logic         cell_free;
    logic         zero_now;
    logic [1:0]   beat_bank;
    logic         beat_full;
    logic         space;
    logic         blocked;
    logic         send_header;
    logic         send_payload;
    logic         push;
    logic         copy_end;
    logic         frame_end;

    logic [255:0] beat_data;
    logic [255:0] payload_half;
    logic [31:0]  beat_keep;
    logic         beat_last;
    logic         beat_user;
    logic [FUNCTION_BITS-1:0] beat_function;

    logic         output_free;
    logic         output_from_hold;
    logic         output_valid;
    logic [255:0] output_data;
    logic [31:0]  output_keep;
    logic         output_last;
    logic         output_user;
    logic [FUNCTION_BITS-1:0] output_next;
    logic         output_open;
    logic [FUNCTION_BITS-1:0] output_function;
    logic         hold_valid;
    logic [255:0] hold_data;
    logic [31:1]  hold_keep;
    logic         hold_last;
    logic         hold_user;
    logic [FUNCTION_BITS-1:0] hold_function;
    logic [FUNCTION_BITS-1:0] held_function;
    logic         hold_header;
    logic         term_pending;
    logic         term_due;

    logic         base_ready;

    function automatic logic [2:0] slot_number(logic parity, logic [1:0] turn);
        return parity ? 3'(PARITY_SLOTS) + {1'b0, turn} : {1'b0, turn};
    endfunction

    function automatic logic [1:0] turn_after(logic [1:0] turn);
        return (turn == 2'(PARITY_SLOTS - 1)) ? 2'd0 : turn + 2'd1;
    endfunction

    // See the write pointer one cycle late
    // This equals the committed pointer, below which every cell is in its
    // write register when the request reaches the bank.
    always_ff @(posedge clk) begin
        if (reset) begin
            write_seen <= 9'd0;
        end else begin
            write_seen <= write_pointer;
        end
    end

    // Decide the next request
    assign fetch_distance  = write_seen - fetch_cell;
    assign fetch_readable  = fetch_distance != 9'd0 && !fetch_distance[8];
    assign fetch_slot      = slot_number(fetch_cell[0], fetch_turn[fetch_cell[0]]);

    // Reuse a slot and a bank as early as is safe
    // A slot whose last beat leaves this cycle can take a request now, since
    // its new data lands three edges later. A bank whose grant is taken this
    // cycle has already cleared that request. The bank holds two requests
    // of this reader, so it is busy only while a second one waits behind
    // the first.
    assign fetch_slot_free = slot_state[fetch_slot] == SLOT_EMPTY || (send_payload && cell_free && beat_slot == fetch_slot);

    always_comb begin
        fetch_bank_pending = 1'b0;
        fetch_bank_busy    = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (slot / PARITY_SLOTS == int'(fetch_cell[0]) && slot_waiting[slot] && !slot_granted[slot]
                && !slot_taken[slot] && slot_bank_high[slot] == fetch_cell[1]) begin
                fetch_bank_pending = 1'b1;
            end
            if (slot / PARITY_SLOTS == int'(fetch_cell[0]) && slot_queued[slot]
                && slot_bank_high[slot] == fetch_cell[1]) begin
                fetch_bank_busy = 1'b1;
            end
        end
    end

    assign issue = fetch_active && fetch_cells_left && fetch_readable && fetch_slot_free && !fetch_bank_busy
                && !drain;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            read_issue[bank] = issue && fetch_cell[1:0] == 2'(bank);
        end
    end

    assign read_address = fetch_cell[7:2];

    // Move to the next pass or frame
    // A frame of up to six cells is fetched once and kept for all of its
    // copies. A longer one is fetched again for each copy. The last request
    // of a pass loads the next pass at once, so a boundary costs no request
    // cycle.
    assign fetch_copies_after = fetch_copies & (fetch_copies - F'(1));
    assign fetch_pass_end     = fetch_active && !fetch_cells_left;
    assign fetch_last_issue   = issue && fetch_left == 5'd1;
    assign fetch_more         = !fetch_kept && fetch_copies_after != '0;
    assign fetch_reload       = fetch_last_issue && fetch_more;
    assign fetch_load         = (!fetch_active || ((fetch_pass_end || fetch_last_issue) && !fetch_more))
                             && fetch_index != queue_tail && !drain;
    assign fetch_entry_cells  = fetch_length[10:6] + {4'd0, fetch_length[5:0] != 6'd0};

    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_active  <= 1'b0;
            fetch_index   <= 5'd0;
            fetch_turn[0] <= 2'd0;
            fetch_turn[1] <= 2'd0;
        end else if (drain) begin
            fetch_active <= base_ready;
            fetch_index  <= queue_base + {4'd0, base_ready};
        end else begin
            if (issue) begin
                fetch_turn[fetch_cell[0]] <= turn_after(fetch_turn[fetch_cell[0]]);
            end
            if (fetch_load) begin
                fetch_active <= 1'b1;
                fetch_index  <= fetch_index + 5'd1;
            end else if ((fetch_pass_end || fetch_last_issue) && !fetch_more) begin
                fetch_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_load || drain) begin
            fetch_first      <= fetch_start + 9'd1;
            fetch_cell       <= fetch_start + 9'd1;
            fetch_cells      <= fetch_entry_cells;
            fetch_left       <= fetch_entry_cells;
            fetch_cells_left <= fetch_entry_cells != 5'd0;
            fetch_kept       <= fetch_entry_cells <= 5'(KEEP_CELLS);
            fetch_copies     <= fetch_mask;
        end else if (fetch_reload) begin
            fetch_cell       <= fetch_first;
            fetch_left       <= fetch_cells;
            fetch_cells_left <= 1'b1;
            fetch_copies     <= fetch_copies_after;
        end else if (issue) begin
            fetch_cell       <= fetch_cell + 9'd1;
            fetch_left       <= fetch_left - 5'd1;
            fetch_cells_left <= fetch_left != 5'd1;
        end
    end

    // Take returned cells
    // Each slot waits on one bank of its parity, and a reader keeps at most
    // two requests at a bank, which the bank grants in order. A slot issued
    // while another one waits on its bank is behind it and takes the second
    // grant. The bank's grant reaches the reader a cycle ahead of the cell,
    // which the return register holds, so the slot that took the grant is
    // the only one of that bank to take the next return.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        localparam int PARITY = slot / PARITY_SLOTS;

        logic [1:0] bank;
        logic [1:0] data_bank;
        logic       data_load;

        assign bank               = {slot_bank_high[slot], 1'(PARITY)};
        assign slot_waiting[slot] = slot_state[slot] == SLOT_WAIT;
        assign slot_live[slot]    = !slot_stale[slot];
        assign slot_used[slot]    = slot_state[slot] != SLOT_EMPTY;
        assign slot_taken[slot]   = slot_waiting[slot] && !slot_granted[slot] && read_taken[bank] && !slot_behind[slot];
        assign slot_capture[slot] = slot_granted[slot] && read_grant[bank];
        assign slot_queued[slot]  = slot_waiting[slot] && slot_behind[slot] && !read_taken[bank];

        // Load the cell on a copy of the bank bit
        // The copy drives the 512-bit select and load enable, so that the
        // header and fetch decisions see a lightly loaded bank bit. A slot
        // behind another one also loads that one's cell, which its own
        // return then overwrites, so the load enable needs no order bit.
        assign data_bank = {slot_data_high[slot], 1'(PARITY)};
        assign data_load = slot_waiting[slot] && read_grant[data_bank];

        always_ff @(posedge clk) begin
            if (data_load) begin
                slot_data[slot] <= read_data[512*data_bank +: 512];
                slot_skip[slot] <= read_skip[data_bank];
                slot_bad[slot]  <= read_bad[data_bank];
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                slot_state[slot] <= SLOT_EMPTY;
            end else if (drain) begin
                if (slot_state[slot] == SLOT_FULL || slot_capture[slot]) begin
                    slot_state[slot] <= SLOT_EMPTY;
                end
            end else if (issue && fetch_slot == 3'(slot)) begin
                slot_state[slot] <= SLOT_WAIT;
            end else if (send_payload && cell_free && beat_slot == 3'(slot)) begin
                slot_state[slot] <= SLOT_EMPTY;
            end else if (slot_capture[slot]) begin
                slot_state[slot] <= slot_stale[slot] ? SLOT_EMPTY : SLOT_FULL;
            end
        end

        // Mark the requests left waiting by an abort
        // Their cells return to this slot and are discarded, while the
        // reader goes on with the next frame in its other slots.
        always_ff @(posedge clk) begin
            if (reset) begin
                slot_stale[slot] <= 1'b0;
            end else if (drain && slot_waiting[slot] && !slot_capture[slot]) begin
                slot_stale[slot] <= 1'b1;
            end else if (slot_capture[slot]) begin
                slot_stale[slot] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (issue && fetch_slot == 3'(slot)) begin
                slot_bank_high[slot] <= fetch_cell[1];
                slot_data_high[slot] <= fetch_cell[1];
            end
        end

        // Mark a request issued behind another one at its bank
        // The mark needs no reset, because it is read only while the slot
        // waits, and every wait starts with an issue that sets it.
        always_ff @(posedge clk) begin
            if (issue && fetch_slot == 3'(slot)) begin
                slot_behind[slot] <= fetch_bank_pending;
            end else if (read_taken[bank]) begin
                slot_behind[slot] <= 1'b0;
            end
        end

        // Mark a granted request until its cell returns
        always_ff @(posedge clk) begin
            if (reset) begin
                slot_granted[slot] <= 1'b0;
            end else if (slot_taken[slot]) begin
                slot_granted[slot] <= 1'b1;
            end else if (slot_capture[slot]) begin
                slot_granted[slot] <= 1'b0;
            end
        end

        // Count the cycles that a request has waited at the head of its bank
        // A request behind another one keeps the count of 1 until the
        // other's return, which is the cycle in which it reaches the head.
        always_ff @(posedge clk) begin
            if (issue && fetch_slot == 3'(slot)) begin
                slot_age[slot] <= 3'd1;
            end else if (slot_waiting[slot] && !slot_queued[slot] && slot_age[slot] != 3'd7) begin
                slot_age[slot] <= slot_age[slot] + 3'd1;
            end
        end
    end

    // Pick the next function
    // The loop starts at the descriptor's first function and wraps at F.
    always_comb begin
        pick_source   = (active_left & {1'b1, active_from}) != '0 ? (active_left & {1'b1, active_from}) : active_left;
        pick_onehot   = '0;
        pick_function = '0;
        for (int function_number = F - 1; function_number >= 0; function_number--) begin
            if (pick_source[function_number]) begin
                pick_onehot                  = '0;
                pick_onehot[function_number] = 1'b1;
                pick_function                = FUNCTION_BITS'(function_number);
            end
        end
    end

    // Decide the next beat
    // A header waits until no cell of its copy can arrive late. Cell i
    // leaves 2i - 1 cycles after the header, and a request waits at most
    // WAIT_BOUND cycles at its bank, so cell 1 must be granted, cells 2 and
    // 3 granted or waiting for WAIT_BOUND and WAIT_BOUND - 2 cycles, and
    // cell 4 requested. A cell's first beat can leave in the cycle in which
    // its slot takes it from the return register.
    assign header_slot  = slot_number(active_odd, take_turn[active_odd]);
    assign second_slot  = slot_number(!active_odd, take_turn[!active_odd]);
    assign third_slot   = slot_number(active_odd, turn_after(take_turn[active_odd]));
    assign fourth_slot  = slot_number(!active_odd, turn_after(take_turn[!active_odd]));
    assign first_ready  = slot_state[header_slot] == SLOT_FULL
                       || (slot_live[header_slot] && (slot_granted[header_slot] || slot_taken[header_slot]));
    assign second_ready = !active_two_cells || slot_state[second_slot] == SLOT_FULL
                       || (slot_live[second_slot] && (slot_granted[second_slot] || slot_taken[second_slot]
                           || (slot_waiting[second_slot] && slot_age[second_slot] >= 3'(WAIT_BOUND))));
    assign third_ready  = !active_three_cells || slot_state[third_slot] == SLOT_FULL
                       || (slot_live[third_slot] && (slot_granted[third_slot] || slot_taken[third_slot]
                           || (slot_waiting[third_slot] && slot_age[third_slot] >= 3'(WAIT_BOUND - 2))));
    assign fourth_ready = !active_four_cells || (slot_used[fourth_slot] && slot_live[fourth_slot]);
    assign header_ready = active_empty || (first_ready && second_ready && third_ready && fourth_ready);
    assign beat_parity  = active_odd ^ write_beat[1];
    assign beat_slot    = slot_number(beat_parity, take_turn[beat_parity]);
    assign last_beat    = write_beat == active_last_beat;
    assign cell_end     = write_beat[0] || last_beat;
    assign cell_free    = cell_end && (!active_kept || active_left == '0);
    assign beat_bank    = {slot_data_high[beat_slot], beat_parity};
    assign beat_full    = slot_state[beat_slot] == SLOT_FULL;
    assign zero_now     = zero_fill || (!write_beat[0] && (beat_full ? slot_skip[beat_slot] : read_skip[beat_bank]));
    assign space        = !hold_valid;
    assign blocked      = drain || term_pending;
    assign send_header  = active_valid && !writing && space && !blocked && header_ready;
    assign send_payload = active_valid && writing && space && !blocked && (beat_full || (slot_capture[beat_slot] && slot_live[beat_slot]));
    assign push         = send_header || send_payload;
    assign copy_end     = (send_header && active_empty) || (send_payload && last_beat);
    assign frame_end    = copy_end && (send_header ? active_single : active_left == '0);
    assign frame_done   = frame_end;

    // Build the beat
    // The beat is used only when it is pushed, and a header is pushed only
    // outside a write, so the registered writing bit picks its kind. This
    // keeps the header's late ready off the select of the 256 data bits.
    // Only a cell's first beat can leave in its capture cycle, so the return
    // register's bypass carries the low half alone.
    assign payload_half = write_beat[0] ? slot_data[beat_slot][511:256]
                        : beat_full ? slot_data[beat_slot][255:0] : read_data[512*beat_bank +: 256];

    always_comb begin
        if (!writing) begin
            beat_data        = 256'd0;
            beat_data[13:0]  = {3'd0, active_length};
            beat_data[16 +: FUNCTION_BITS] = pick_function;
            beat_keep        = 32'hffff_ffff;
            beat_last        = active_empty;
            beat_user        = active_empty;
            beat_function    = pick_function;
        end else begin
            beat_data     = zero_now ? 256'd0 : payload_half;
            beat_keep     = last_beat ? {active_last_keep, 1'b1} : 32'hffff_ffff;
            beat_last     = last_beat;
            beat_user     = last_beat && (active_bad || (beat_full ? slot_bad[beat_slot] : read_bad[beat_bank]));
            beat_function = write_function;
        end
    end

    // Step the copy loop
    // Keep a flag for one function left, so that a header-only write can end
    // the frame without waiting for the pick.
    assign left_after_header = active_left & ~pick_onehot;

    always_ff @(posedge clk) begin
        if (reset) begin
            writing       <= 1'b0;
            active_left   <= '0;
            active_single <= 1'b0;
        end else if (drain) begin
            writing <= 1'b0;
        end else if (next_take) begin
            writing       <= 1'b0;
            active_left   <= next_mask;
            active_single <= (next_mask & (next_mask - F'(1))) == '0;
        end else if (send_header) begin
            writing       <= !active_empty;
            active_left   <= left_after_header;
            active_single <= (left_after_header & (left_after_header - F'(1))) == '0;
        end else if (send_payload && last_beat) begin
            writing <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (send_header) begin
            write_function <= pick_function;
            write_beat     <= 6'd0;
            zero_fill      <= 1'b0;
        end else if (send_payload) begin
            write_beat <= write_beat + 6'd1;
            zero_fill  <= zero_now;
        end
    end

    // Follow the cells in the order they were fetched
    // A kept frame returns to its first cells for each copy but the last.
    always_comb begin
        take_turn_next = take_turn;
        if (send_payload && cell_end) begin
            take_turn_next[beat_parity] = turn_after(take_turn[beat_parity]);
        end
        if (send_payload && last_beat && active_kept && active_left != '0) begin
            take_turn_next = frame_turn;
        end
    end

    // Restart the copy side at the fetch side's turn
    // The slots behind that turn may still wait for cells of the frames
    // dropped, and the next frame's cells go to the slots after them.
    always_ff @(posedge clk) begin
        if (reset) begin
            take_turn[0] <= 2'd0;
            take_turn[1] <= 2'd0;
        end else if (drain) begin
            take_turn <= fetch_turn;
        end else begin
            take_turn <= take_turn_next;
        end
    end

    // Prefetch the next descriptor
    // The queue read only feeds this register, and the frame is decoded on
    // its way to the active registers. In a drain cycle the queue shows its
    // new head, so the reader takes the first frame kept by a cut-off or
    // disable in the same cycle as it aborts.
    assign base_ready = queue_base != queue_tail;
    assign next_take = (!active_valid || frame_end) && next_valid && !drain;
    assign next_fill = (!next_valid || next_take) && copy_index != queue_tail && !drain;

    always_ff @(posedge clk) begin
        if (reset) begin
            next_valid <= 1'b0;
            copy_index <= 5'd0;
        end else if (drain) begin
            next_valid <= base_ready;
            copy_index <= queue_base + {4'd0, base_ready};
        end else if (next_fill) begin
            next_valid <= 1'b1;
            copy_index <= copy_index + 5'd1;
        end else if (next_take) begin
            next_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (next_fill || drain) begin
            next_odd    <= !copy_meta_odd;
            next_length <= copy_length;
            next_bad    <= copy_error;
            next_mask   <= copy_mask;
        end
    end

    assign next_cells = next_length[10:6] + {4'd0, next_length[5:0] != 6'd0};
    assign next_beats = next_length[10:5] + {5'd0, next_length[4:0] != 5'd0};

    // Start the next frame
    always_ff @(posedge clk) begin
        if (reset) begin
            active_valid   <= 1'b0;
            first_function <= '0;
        end else if (drain) begin
            active_valid   <= 1'b0;
            first_function <= base_function[FUNCTION_BITS-1:0];
        end else if (next_take) begin
            active_valid   <= 1'b1;
            first_function <= (first_function == FUNCTION_BITS'(F - 1)) ? '0 : first_function + 1'b1;
        end else if (frame_end) begin
            active_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (next_take) begin
            active_length      <= next_length;
            active_bad         <= next_bad;
            active_empty       <= next_length == 11'd0;
            active_two_cells   <= next_cells >= 5'd2;
            active_three_cells <= next_cells >= 5'd3;
            active_four_cells  <= next_cells >= 5'd4;
            active_kept        <= next_cells <= 5'(KEEP_CELLS);
            active_odd         <= next_odd;
            active_last_beat   <= next_beats - 6'd1;
            frame_turn         <= take_turn_next;
            for (int function_number = 0; function_number < F - 1; function_number++) begin
                active_from[function_number] <= FUNCTION_BITS'(function_number) >= first_function;
            end
            for (int byte_number = 1; byte_number < 32; byte_number++) begin
                active_last_keep[byte_number] <= next_length[4:0] == 5'd0 || 5'(byte_number) < next_length[4:0];
            end
        end
    end

    // Drive the output register beside the pins
    // Only the load enables of the output and hold valid bits see
    // dmaH_tready. Everything else pushes on the registered hold state, so a
    // beat is never taken twice.
    assign output_free = !dma_tvalid || dma_tready;
    assign term_due    = term_pending || (drain && output_open);

    always_comb begin
        output_from_hold = hold_valid && !drain;
        output_valid     = output_from_hold || push || term_due;
        if (output_from_hold) begin
            output_last     = hold_last;
            output_user     = hold_user;
        end else if (push) begin
            output_last     = beat_last;
            output_user     = beat_user;
        end else begin
            output_last     = term_due;
            output_user     = term_due;
        end
    end

    // Select data, keep and function without the push
    // Data and keep matter only under a valid beat, so a cycle without a
    // push may load the waiting beat. A terminating beat and an idle reader
    // load zeros. The function matters only while a write is open, and then
    // the waiting beat belongs to that write.
    always_comb begin
        output_next = output_from_hold ? hold_function : beat_function;
        if (output_from_hold) begin
            output_data = hold_data;
            output_keep = {hold_keep, 1'b1};
        end else if (term_due || !active_valid) begin
            output_data = 256'd0;
            output_keep = 32'd0;
        end else begin
            output_data = beat_data;
            output_keep = beat_keep;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            dma_tvalid   <= 1'b0;
            output_open  <= 1'b0;
            hold_valid   <= 1'b0;
            term_pending <= 1'b0;
        end else begin
            if (output_free) begin
                dma_tvalid <= output_valid;
            end
            if (drain) begin
                output_open <= 1'b0;
            end else if (output_free && output_valid) begin
                output_open <= !output_last;
            end
            hold_valid   <= !drain && !output_free && (hold_valid || push);
            term_pending <= term_due && !output_free;
        end
    end

    // Load the beat on the same enable
    // These bits need no reset of their own. Once reset has cleared the
    // valid bit, the next edge loads the idle source, which is all zeros.
    always_ff @(posedge clk) begin
        if (output_free) begin
            dma_tdata       <= output_data;
            dma_tkeep       <= output_keep;
            dma_tlast       <= output_last;
            dma_tuser       <= output_user;
            output_function <= output_next;
        end
    end

    // Load the hold register on every push
    // It is only marked valid when the output register is busy, so its load
    // needs no dmaH_tready.
    always_ff @(posedge clk) begin
        if (push) begin
            hold_data     <= beat_data;
            hold_keep     <= beat_keep[31:1];
            hold_last     <= beat_last;
            hold_user     <= beat_user;
            hold_function <= beat_function;
            hold_header   <= send_header;
        end
    end

    // Report what a cut-off or disable drops
    // The report is read in the cycle of the abort. The held copy is either
    // the write cut short in the output register or a header still behind
    // it, never both. The rest are the active frame's functions not started.
    assign abort_held          = output_open || (hold_valid && hold_header);
    assign held_function       = output_open ? output_function : hold_function;
    assign abort_held_function = 5'(held_function);
    assign abort_rest_valid    = active_valid;
    assign abort_rest          = active_left;

    // Flag the requests left waiting by an abort
    assign aborting = (slot_stale & slot_waiting) != '0;

    assign busy       = active_valid || next_valid || fetch_active || slot_used != '0 || dma_tvalid || hold_valid
                     || term_pending || aborting;

    // Check requests against the committed pointer
    assign issue_margin = committed_pointer - fetch_cell;

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!issue || (issue_margin != 9'd0 && !issue_margin[8]));
            assert ({1'b0, base_function} < 6'(F));
        end
    end

    // Check that every return has its granted slot
    always_ff @(posedge clk) begin
        if (!reset) begin
            for (int bank = 0; bank < 4; bank++) begin
                automatic int granted = 0;
                for (int slot = 0; slot < SLOTS; slot++) begin
                    if (slot_granted[slot] && slot / PARITY_SLOTS == bank % 2 && int'(slot_bank_high[slot]) == bank / 2) begin
                        granted++;
                    end
                end
                assert (granted == (read_grant[bank] ? 1 : 0));
            end
        end
    end

endmodule
