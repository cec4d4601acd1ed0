// Tabor-BFU testbench scoreboard
`timescale 1ns/1ps

package tabor_bfu_scoreboard_pkg;
  import tabor_bfu_tb_pkg::*;

  localparam int GOOD = -2;
  localparam int LATENCY_LIMIT = 10;
  localparam int BUSY_LATENCY_LIMIT = 12;

  typedef logic [HOSTS-1:0][MAX_FUNCTIONS-1:0] host_mask_t;

  class tabor_bfu_scoreboard;

    // Run state
    int functions = 16;
    logic [MAX_FUNCTIONS-1:0] all_functions = '1;
    longint cycle = 0;
    bit trace = 1'b0;
    bit trace_beats = 1'b0;
    bit defer_rate_failures = 1'b0;
    int rate_failures = 0;
    string first_rate_failure = "";

    // Frames in ingress order
    frame_t frames [$];

    // Rings that may have held a credit when each frame was taken
    host_mask_t credit_seen [$];
    int accepted_count = 0;

    // Register and counter models
    logic [HOSTS-1:0] enable_model = '0;
    logic [HOSTS-1:0] enable_window = '0;
    int threshold_model [HOSTS];
    int credit_model [HOSTS][MAX_FUNCTIONS];
    int credit_slack [HOSTS][MAX_FUNCTIONS];
    bit credit_saturated [HOSTS][MAX_FUNCTIONS];
    longint credit_clear_cycle [HOSTS];
    int sub_sure [HOSTS][MAX_FUNCTIONS];
    int sub_maybe [HOSTS][MAX_FUNCTIONS];
    int complete_count [HOSTS][MAX_FUNCTIONS];
    int complete_maybe [HOSTS][MAX_FUNCTIONS];
    longint cells_since_clear [HOSTS];
    int cut_unexplained [HOSTS];
    int cutoff_exact [HOSTS];
    int bad_model = 0;
    longint last_disable_cycle [HOSTS];
    longint disable_flush_cycle [HOSTS];
    logic [HOSTS-1:0] host_quiet = '0;
    longint quiet_from [HOSTS];

    // DMA writes in progress
    logic [HOSTS-1:0] in_write = '0;
    int write_length [HOSTS];
    int write_function [HOSTS];
    int write_beats [HOSTS];
    longint write_start [HOSTS];
    logic [255:0] write_data [HOSTS][64];
    longint idle_cycles [HOSTS][$];
    int cur_frame [HOSTS];
    int cur_copies [HOSTS];
    int first_function [HOSTS];
    int prev_function [HOSTS];
    longint flushed_before [HOSTS];

    // Rotation and rate figures
    int host_frame_count [HOSTS];
    bit check_rotation_step = 1'b0;
    logic [HOSTS-1:0] rotation_known = '0;
    int rotation_base [HOSTS];
    longint host_beats [HOSTS];
    longint backlog_idle [HOSTS];
    int complete_writes [HOSTS];
    int cut_writes [HOSTS];

    function new();
      for (int h = 0; h < HOSTS; h++) begin
        threshold_model[h] = CUTOFF;
        credit_clear_cycle[h] = 0;
        cells_since_clear[h] = 0;
        cut_unexplained[h] = 0;
        cutoff_exact[h] = -1;
        last_disable_cycle[h] = -1000000;
        disable_flush_cycle[h] = -1;
        quiet_from[h] = 0;
        write_length[h] = 0;
        write_function[h] = 0;
        write_beats[h] = 0;
        write_start[h] = 0;
        cur_frame[h] = 0;
        cur_copies[h] = 0;
        first_function[h] = 0;
        prev_function[h] = 0;
        flushed_before[h] = -1;
        host_frame_count[h] = 0;
        rotation_base[h] = 0;
        host_beats[h] = 0;
        backlog_idle[h] = 0;
        complete_writes[h] = 0;
        cut_writes[h] = 0;
        for (int k = 0; k < 64; k++) write_data[h][k] = '0;
        for (int f = 0; f < MAX_FUNCTIONS; f++) begin
          credit_model[h][f] = 0;
          credit_slack[h][f] = 0;
          credit_saturated[h][f] = 1'b0;
          sub_sure[h][f] = 0;
          sub_maybe[h][f] = 0;
          complete_count[h][f] = 0;
          complete_maybe[h][f] = 0;
        end
      end
    endfunction

    // Report a failure and stop
    function void fail(string reason);
      $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
      $fatal(1, "%s", reason);
    endfunction

    // Report a rate failure, at the end of the run where figures are taken
    function void rate_fail(string reason);
      if (!defer_rate_failures) fail(reason);
      $display("bench: rate failure at cycle %0d: %s", cycle, reason);
      if (rate_failures == 0) first_rate_failure = reason;
      rate_failures++;
    endfunction

    function void set_functions(int count);
      functions = count;
      all_functions = '0;
      for (int f = 0; f < count; f++) all_functions[f] = 1'b1;
    endfunction

    // ---------------------------------------------------------------------
    // Frames
    // ---------------------------------------------------------------------

    function host_mask_t mask_of(int host, logic [MAX_FUNCTIONS-1:0] selected);
      host_mask_t mask;
      mask = '0;
      mask[host] = selected & all_functions;
      return mask;
    endfunction

    function logic [MAX_FUNCTIONS-1:0] one_function(int function_number);
      logic [MAX_FUNCTIONS-1:0] selected;
      selected = '0;
      selected[function_number] = 1'b1;
      return selected;
    endfunction

    // Add a frame and return its index; a last beat of GOOD ends it on time
    function int add_frame(int length, int last_beat, host_mask_t mask, int gap, logic [HOSTS-1:0] must);
      frame_t frame;
      frame.id = frames.size();
      frame.length = length;
      frame.delivered = min_int(length, L_MAX);
      frame.span = ceil_div(frame.delivered, 64);
      frame.last_beat = (last_beat == GOOD) ? frame.span - 1 : last_beat;
      frame.filled = (frame.last_beat < 0) ? 0 : min_int(frame.last_beat + 1, frame.span);
      frame.bad = (length == 0) || (length > L_MAX) || (frame.last_beat != frame.span - 1);
      frame.gap = gap;
      for (int h = 0; h < HOSTS; h++) begin
        frame.mask[h] = mask[h] & all_functions;
        frame.enable[h] = HOST_OFF;
      end
      frame.must = must;
      frame.taken = '0;
      frame.complete = '0;
      frame.first_header = '0;
      frame.accepted = 1'b0;
      frame.ended = 1'b0;
      frame.abandoned = 1'b0;
      frame.accept_cycle = -1;
      frame.end_cycle = -1;
      frames.push_back(frame);
      credit_seen.push_back('1);
      return frame.id;
    endfunction

    function int beats_of(int index);
      return frames[index].last_beat + 2;
    endfunction

    function logic [511:0] ingress_data(int index, int beat);
      logic [511:0] data;
      if (beat == 0) begin
        for (int i = 0; i < 16; i++) data[32*i +: 32] = junk_word(frames[index].id, i);
        data[15:0] = frames[index].length[15:0];
        for (int h = 0; h < HOSTS; h++)
          for (int f = 0; f < functions; f++) data[64 + h * functions + f] = frames[index].mask[h][f];
      end else begin
        for (int i = 0; i < 64; i++) data[8*i +: 8] = payload_byte(frames[index].id, (beat - 1) * 64 + i);
      end
      return data;
    endfunction

    // Expected payload beat of a DMA write, zero past the filled cells
    function logic [255:0] expected_beat(int index, int beat);
      logic [255:0] data;
      int cell_index;
      cell_index = beat / 2;
      data = '0;
      if (cell_index < frames[index].filled)
        for (int i = 0; i < 32; i++) data[8*i +: 8] = payload_byte(frames[index].id, cell_index * 64 + (beat % 2) * 32 + i);
      return data;
    endfunction

    // Record a taken ingress beat; returns 1 on the frame's last beat
    function bit ingress_take(int index, int beat, bit in_reset);
      if (beat == 0) begin
        frames[index].accepted = 1'b1;
        frames[index].accept_cycle = cycle;
        accepted_count++;
        if (in_reset) frames[index].abandoned = 1'b1;
        if (trace)
          $display("trace: cycle %0d frame %0d taken, length %0d, tlast on beat %0d, mask %h", cycle, index,
                   frames[index].length, frames[index].last_beat, frames[index].mask);
        // Note which rings may have a credit. The model counts a credit when
        // its beat is taken and a copy when its write ends, so until it
        // saturates it never reads below the block's ring counter, and a ring
        // it holds at zero cannot have admitted this frame.
        for (int h = 0; h < HOSTS; h++) begin
          for (int f = 0; f < functions; f++) credit_seen[index][h][f] = credit_model[h][f] > 0 || credit_saturated[h][f];
          if (enable_window[h]) frames[index].enable[h] = HOST_EITHER;
          else frames[index].enable[h] = enable_model[h] ? HOST_ON : HOST_OFF;
          if (frames[index].abandoned) continue;
          cells_since_clear[h] += 1 + frames[index].span;
          for (int f = 0; f < functions; f++) begin
            if (!frames[index].mask[h][f]) continue;
            if (frames[index].enable[h] == HOST_ON) sub_sure[h][f]++;
            if (frames[index].enable[h] == HOST_EITHER) sub_maybe[h][f]++;
          end
        end
      end
      if (beat == frames[index].last_beat + 1) begin
        frames[index].ended = 1'b1;
        frames[index].end_cycle = cycle;
        if (frames[index].bad && !frames[index].abandoned) bad_model++;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function void abandon(int index);
      frames[index].abandoned = 1'b1;
    endfunction

    // ---------------------------------------------------------------------
    // Models
    // ---------------------------------------------------------------------

    // Clear everything that rst_core_n clears
    function void core_reset();
      for (int h = 0; h < HOSTS; h++) begin
        in_write[h] = 1'b0;
        cur_frame[h] = accepted_count;
        cur_copies[h] = 0;
        idle_cycles[h].delete();
        threshold_model[h] = CUTOFF;
        credit_clear_cycle[h] = cycle;
        cells_since_clear[h] = 0;
        cut_unexplained[h] = 0;
        if (cutoff_exact[h] >= 0) cutoff_exact[h] = 0;
        host_quiet[h] = 1'b0;
        for (int f = 0; f < MAX_FUNCTIONS; f++) begin
          credit_model[h][f] = 0;
          credit_slack[h][f] = 0;
          credit_saturated[h][f] = 1'b0;
          sub_sure[h][f] = 0;
          sub_maybe[h][f] = 0;
          complete_count[h][f] = 0;
          complete_maybe[h][f] = 0;
        end
      end
      enable_model = '0;
      bad_model = 0;
      for (int i = 0; i < frames.size(); i++) if (frames[i].accepted && !frames[i].ended) frames[i].abandoned = 1'b1;
    endfunction

    // A credit beat was taken
    function void credit_taken(int host, logic [63:0] data);
      int ring;
      ring = int'(data[4:0]);
      if (ring < functions && enable_model[host] && !enable_window[host]) begin
        if (credit_model[host][ring] + int'(data[27:16]) > CREDIT_MAX) credit_saturated[host][ring] = 1'b1;
        credit_model[host][ring] = min_int(CREDIT_MAX, credit_model[host][ring] + int'(data[27:16]));
      end
    endfunction

    // The ENABLE write that took effect by `cycle` changed the hosts in `changed`
    function void enable_written(logic [HOSTS-1:0] value, logic [HOSTS-1:0] changed);
      for (int h = 0; h < HOSTS; h++) begin
        if (!changed[h]) continue;
        if (!value[h]) begin
          for (int f = 0; f < MAX_FUNCTIONS; f++) begin
            credit_model[h][f] = 0;
            credit_slack[h][f] = 0;
            credit_saturated[h][f] = 1'b0;
          end
          credit_clear_cycle[h] = cycle;
          disable_flush_cycle[h] = cycle;
          host_quiet[h] = 1'b1;
          quiet_from[h] = cycle + 2;
        end else begin
          host_quiet[h] = 1'b0;
        end
      end
      enable_model = value;
      enable_window &= ~changed;
    endfunction

    function void counters_cleared(logic [31:0] bits);
      for (int h = 0; h < HOSTS; h++) begin
        if (!bits[h]) continue;
        cells_since_clear[h] = 0;
        cut_unexplained[h] = 0;
        if (cutoff_exact[h] >= 0) cutoff_exact[h] = 0;
        for (int f = 0; f < MAX_FUNCTIONS; f++) begin
          sub_sure[h][f] = 0;
          sub_maybe[h][f] = 0;
          complete_count[h][f] = 0;
          complete_maybe[h][f] = 0;
        end
      end
      if (bits[4]) bad_model = 0;
    endfunction

    // A drop counter holds the subscribed copies less the complete ones
    function longint drops_low(int host, int f);
      return sub_sure[host][f] + complete_maybe[host][f] - complete_count[host][f];
    endfunction

    function longint drops_high(int host, int f);
      return sub_sure[host][f] + sub_maybe[host][f] - complete_count[host][f];
    endfunction

    function longint credit_low(int host, int f);
      return max_int(0, credit_model[host][f] - credit_slack[host][f]);
    endfunction

    function longint credit_high(int host, int f);
      return max_int(0, credit_model[host][f]);
    endfunction

    function longint cutoffs_low(int host);
      return (cutoff_exact[host] >= 0) ? cutoff_exact[host] : cut_unexplained[host];
    endfunction

    // Each cut-off needs the write pointer to move C cells
    function longint cutoffs_high(int host);
      return (cutoff_exact[host] >= 0) ? cutoff_exact[host] : cells_since_clear[host] / CUTOFF;
    endfunction

    function bit ring_active(int host, int f);
      return sub_sure[host][f] != 0 || sub_maybe[host][f] != 0 || credit_model[host][f] != 0;
    endfunction

    // ---------------------------------------------------------------------
    // DMA writes
    // ---------------------------------------------------------------------

    // Every copy that a must host skipped before frame `upto` is lost
    function void close_frames(int host, int upto);
      for (int j = cur_frame[host]; j < upto; j++) begin
        if (!frames[j].accepted || frames[j].abandoned || !frames[j].must[host]) continue;
        if ((frames[j].mask[host] & ~frames[j].complete[host]) != '0)
          fail($sformatf("host %0d lost copies %h of frame %0d (length %0d)", host,
                         frames[j].mask[host] & ~frames[j].complete[host], j, frames[j].length));
      end
    endfunction

    // Close every frame once all hosts are quiet
    function void close_all();
      for (int h = 0; h < HOSTS; h++) begin
        close_frames(h, accepted_count);
        cur_frame[h] = accepted_count;
        cur_copies[h] = 0;
        idle_cycles[h].delete();
      end
    endfunction

    function bit payload_matches(int host, int index, int beats);
      int count;
      logic [255:0] mask;
      count = ceil_div(write_length[host], 32);
      for (int k = 0; k < beats; k++) begin
        mask = (k == count - 1) ? byte_mask(write_length[host] - 32 * (count - 1)) : '1;
        if (((write_data[host][k] ^ expected_beat(index, k)) & mask) != '0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Find the frame of a finished write, in frame order. A write without
    // payload beats fits every such copy, so the latest one that fits is kept
    // too, and the rate check judges against it.
    int latest_fit = -1;
    bit fit_on = 1'b0;

    function int match_write(int host);
      int f;
      int first_fit;
      int out_of_order;
      f = write_function[host];
      first_fit = -1;
      latest_fit = -1;
      fit_on = 1'b0;
      out_of_order = -1;
      for (int j = cur_frame[host]; j < frames.size(); j++) begin
        if (!frames[j].accepted || frames[j].accept_cycle >= write_start[host]) break;
        if (frames[j].abandoned || frames[j].enable[host] == HOST_OFF) continue;
        // A frame taken in the cycle that the disable's flush is noted in
        // is emptied with the queue as well
        if (frames[j].accept_cycle <= flushed_before[host]) continue;
        if (!frames[j].mask[host][f] || frames[j].taken[host][f]) continue;
        if (!credit_seen[j][host][f]) continue;
        if (frames[j].delivered != write_length[host]) continue;
        if (!payload_matches(host, j, write_beats[host])) continue;
        if (frames[j].enable[host] == HOST_ON) fit_on = 1'b1;

        // A write without payload that cannot be the next copy of the
        // current frame in rotated order starts a later frame where one
        // fits. Only when none does is it judged against the current frame.
        if (write_beats[host] == 0 && j == cur_frame[host] && cur_copies[host] > 0 &&
            rotated(f, first_function[host]) <= rotated(prev_function[host], first_function[host])) begin
          out_of_order = j;
          continue;
        end
        if (first_fit < 0) first_fit = j;
        latest_fit = j;
        if (write_beats[host] > 0) break;
      end
      if (first_fit < 0) begin
        first_fit = out_of_order;
        latest_fit = out_of_order;
      end
      return first_fit;
    endfunction

    function int rotated(int function_number, int start);
      return (function_number - start + functions) % functions;
    endfunction

    // A cycle with tready high and no beat
    function void dma_idle(int host);
      if (trace_beats) $display("trace: cycle %0d host %0d idle", cycle, host);
      idle_cycles[host].push_back(cycle);
      if (idle_cycles[host].size() > 4096) void'(idle_cycles[host].pop_front());
    endfunction

    // Judge the cycles without a beat since the last write ended
    function void resolve_idle(int host, int index, int latest, bit cut);
      int count;
      longint first;
      bit late;
      count = 0;
      first = -1;
      late = frames[index].last_beat > frames[index].span - 1;
      foreach (idle_cycles[host][i]) begin
        longint t;
        bit owed;
        t = idle_cycles[host][i];
        // Judge a late tlast by the busy bound too, because the last cell is
        // read only after that tlast and the read can wait at its bank.
        if (t < write_start[host]) owed = t >= frames[latest].accept_cycle + BUSY_LATENCY_LIMIT;
        else owed = !cut && !(late && t < frames[index].end_cycle + BUSY_LATENCY_LIMIT);
        if (owed) begin
          count++;
          if (first < 0) first = t;
        end
      end
      idle_cycles[host].delete();
      backlog_idle[host] += count;
      if (count > 0)
        rate_fail($sformatf("host %0d sent no beat in %0d cycles from cycle %0d while backlogged with tready high",
                            host, count, first));
    endfunction

    function void finish_write(int host, bit cut, logic user);
      int j;
      int f;
      f = write_function[host];
      j = match_write(host);
      if (j < 0)
        fail($sformatf("host %0d %s write for function %0d, length %0d, %0d payload beats, started cycle %0d, matches no admitted copy",
                       host, cut ? "cut" : "complete", f, write_length[host], write_beats[host], write_start[host]));
      if (trace)
        $display("trace: cycle %0d host %0d %s write frame %0d function %0d length %0d from cycle %0d", cycle, host,
                 cut ? "cut" : "complete", j, f, write_length[host], write_start[host]);

      // Frame order and function rotation
      if (j != cur_frame[host] || cur_copies[host] == 0) begin
        close_frames(host, j);
        cur_frame[host] = j;
        cur_copies[host] = 0;
        first_function[host] = f;
        prev_function[host] = f;
        host_frame_count[host]++;
        frames[j].first_header[host] = 32'(write_start[host]);
        if (check_rotation_step && frames[j].mask[host] == all_functions) begin
          if (rotation_known[host] && f != (rotation_base[host] + host_frame_count[host]) % functions)
            fail($sformatf("host %0d frame %0d starts at function %0d, expected %0d from the rotation",
                           host, j, f, (rotation_base[host] + host_frame_count[host]) % functions));
          rotation_base[host] = (f - host_frame_count[host] % functions + functions) % functions;
          rotation_known[host] = 1'b1;
        end
      end else begin
        if (rotated(f, first_function[host]) <= rotated(prev_function[host], first_function[host]))
          fail($sformatf("host %0d frame %0d sent function %0d after %0d out of rotated order (first %0d)",
                         host, j, f, prev_function[host], first_function[host]));
        prev_function[host] = f;
      end
      cur_copies[host]++;
      frames[j].taken[host][f] = 1'b1;
      resolve_idle(host, j, latest_fit, cut);

      // Outcome of the copy
      if (cut) begin
        // The cut came no earlier than the cycle before this write's header
        // was shown, and it emptied the queue of every frame admitted before
        // its own cycle. A frame taken two cycles before the header is
        // admitted in that cycle at the earliest, so it may be kept.
        flushed_before[host] = write_start[host] - 3;
        cut_writes[host]++;
        if (frames[j].must[host])
          fail($sformatf("host %0d cut short its copy for function %0d of frame %0d", host, f, j));
        if (last_disable_cycle[host] < write_start[host] - 150) cut_unexplained[host]++;
      end else begin
        if (user !== frames[j].bad)
          fail($sformatf("host %0d frame %0d function %0d ends with tuser %b, frame is %s",
                         host, j, f, user, frames[j].bad ? "bad" : "good"));
        complete_writes[host]++;
        frames[j].complete[host][f] = 1'b1;
        complete_count[host][f]++;
        // A write without payload that also fits a frame taken with the host
        // enabled may be that frame's, so it does not show that the host saw
        // the ENABLE write in flight.
        if (frames[j].enable[host] == HOST_EITHER && !fit_on) complete_maybe[host][f]++;
        if (frames[j].accept_cycle > credit_clear_cycle[host]) begin
          credit_model[host][f]--;
          if (credit_model[host][f] + credit_slack[host][f] < 0)
            fail($sformatf("host %0d ring %0d delivered more copies than it had credits", host, f));
        end
      end
      in_write[host] = 1'b0;
    endfunction

    // A DMA beat shown for the first time; a new write may not start on a disabled host
    function void dma_shown(int host);
      if (!in_write[host] && host_quiet[host] && cycle >= quiet_from[host])
        fail($sformatf("host %0d started a write while disabled", host));

      // A disable empties the queue, so a write shown after it belongs to a
      // frame taken after it. Header-only writes carry no payload to tell
      // their frame, and without this they match older dropped frames.
      if (!in_write[host] && disable_flush_cycle[host] > flushed_before[host])
        flushed_before[host] = disable_flush_cycle[host];
    endfunction

    // Check one DMA beat as it is taken
    function void dma_take(int host, logic [255:0] data, logic [31:0] keep, logic last, logic user, longint shown);
      int count;
      int k;
      host_beats[host]++;
      if (trace_beats)
        $display("trace: cycle %0d host %0d beat tkeep %h tlast %b tuser %b data %h..%h", cycle, host, keep, last, user,
                 data[255:224], data[31:0]);
      if ($isunknown({data, keep, last, user})) fail($sformatf("host %0d beat has unknown bits", host));

      // Header beat
      if (!in_write[host]) begin
        if (keep == '0 && last)
          fail($sformatf("host %0d sent a terminating beat after a finished write", host));
        if (keep != '1) fail($sformatf("host %0d header tkeep is %h", host, keep));
        if (data[255:21] != '0 || data[15:14] != '0)
          fail($sformatf("host %0d header has nonzero reserved bits: %h", host, data));
        write_length[host] = int'(data[13:0]);
        write_function[host] = int'(data[20:16]);
        write_beats[host] = 0;
        write_start[host] = shown;
        if (write_function[host] >= functions)
          fail($sformatf("host %0d header names function %0d", host, write_function[host]));
        if (write_length[host] > L_MAX) fail($sformatf("host %0d header states length %0d", host, write_length[host]));
        if (write_length[host] == 0) begin
          if (!last || !user) fail($sformatf("host %0d write of length 0 lacks tlast or tuser on its header", host));
          finish_write(host, 1'b0, user);
        end else begin
          if (last) fail($sformatf("host %0d header of length %0d has tlast", host, write_length[host]));
          if (user) fail($sformatf("host %0d header has tuser without tlast", host));
          in_write[host] = 1'b1;
        end
        return;
      end

      // Terminating beat
      k = write_beats[host];
      count = ceil_div(write_length[host], 32);
      if (keep == '0) begin
        if (!last || !user || data != '0)
          fail($sformatf("host %0d terminating beat has tlast %b tuser %b data %h", host, last, user, data));
        finish_write(host, 1'b1, user);
        return;
      end

      // Payload beat
      if (k < count - 1) begin
        if (keep != '1 || last || user)
          fail($sformatf("host %0d payload beat %0d of %0d has tkeep %h tlast %b tuser %b", host, k, count, keep, last, user));
      end else begin
        if (keep != 32'((64'd1 << (write_length[host] - 32 * (count - 1))) - 1) || !last)
          fail($sformatf("host %0d last beat of length %0d has tkeep %h tlast %b", host, write_length[host], keep, last));
      end
      write_data[host][k] = data;
      write_beats[host] = k + 1;
      if (k == count - 1) finish_write(host, 1'b0, user);
    endfunction

    function real host_rate(int host);
      return real'(host_beats[host]) / real'(host_beats[host] + backlog_idle[host]);
    endfunction

    // Whole copies of frame `index` on host `host`, as a bit per function
    function logic [MAX_FUNCTIONS-1:0] delivered(int index, int host);
      return frames[index].complete[host];
    endfunction

  endclass

endpackage
