--- a/tb/README.rst
+++ b/tb/README.rst
@@ -165,6 +165,24 @@
 ``+test=random +seed=N``  Random frames (bad ones included), masks, credits,
                           ready patterns, thresholds and enables, in episodes
                           that end with a counter check.
+``+test=boundary``        Each host in turn reads every copy of a frame of 9,
+                          10, 13 and 17 cells (560, 600, 800 and 1,040 bytes,
+                          then 13 cells with the writes a cycle later, or
+                          ``+length`` alone) while the writer holds the bank
+                          of the copy's late cell (below). No host may lose a
+                          beat. Prints ``FIGURE lost_cycles_hH`` for each
+                          host.
+``+test=copies``          Each host in turn reads every copy of a frame of
+                          ``+length`` bytes (560 by default) at the writer's
+                          heel, while the other hosts read a 1,536-byte frame
+                          four cells apart, in 16 phases. No host may lose a
+                          beat. Prints ``FIGURE lost_cycles_hH`` and
+                          ``FIGURE busy_header_latency_cycles``, the latest
+                          first header of those frames.
+``+test=capacity``        Runs of 200 frames of 1 to 32 bytes for every host,
+                          read at four places in the buffer. The hosts lose
+                          beats and may drop frames, so the run is made with
+                          ``+rate_at_end`` and its figures are only reported.
 ========================  ====================================================
 
 The bank contention case of ``+test=review`` takes each host in turn as the
@@ -207,6 +225,70 @@
 regional clock gate opens or closes, because the gate enables are not seen
 at the ports. The gate check below does that outside the sign-off's bench.
 
+Copy boundaries
+---------------
+
+These runs come with ECO 1 and are in the bench of its patched copy. In a
+frame of 9, 10, 13 or 17 cells the first cell of a copy lies in the bank of
+one of the copy's last four cells (the late cell), and with one request
+register per host and bank the reader can request the next copy's first
+cell only once the late cell has returned.
+
+``+test=boundary`` makes that wait long enough to show. The host under test
+reads its frame from an idle block, so every copy starts at a known cycle.
+When the late cell is requested, ingress sends frames whose tlast comes on
+the metadata beat, chosen by their declared length so that each one's only
+write falls in the late cell's bank. The writer then holds that bank for 7
+cycles (8 for 10 cells), writes elsewhere for two cycles, in which the late
+cell and a queued request for the next first cell can be granted, and holds
+the bank for 7 cycles more. Between the bursts it writes only other banks.
+Two other hosts take the steering frames with their ready low, so that they
+read few of them until the bursts are over. The waits are longer than the
+bank's bound of 5 cycles, because without skipped cells the writer reaches
+one bank at most once in four cycles. A wait of 5 cycles then ends with a
+write, and a request of the same host that reaches the head of that bank
+right after the grant cannot wait 5 cycles as well. The run depends on the reader's timing from an idle
+block, so a change there can make it miss the bank without failing. ``make
+eco-bench-directed`` catches that, because it expects release 1.2 to lose
+beats in this run.
+
+Without ``+length`` the run ends with the frame of 13 cells again, with
+every write one cycle later. The late cell is then granted before the
+first burst only if the reader requests it in the cycle in which the last
+beat of cell late - 8 leaves its slot, as the Tabor-BFU specification
+(section Host readers) lets a slot be reused; a request one cycle later
+meets the burst, and the host loses beats.
+
+``+test=review`` runs the boundary cases and ``+test=copies`` after its own
+cases, because the sign-off runs at most 12 bench entries. The bench cannot
+tell which of the review's frames took space in the buffer, so it resets
+the block with rst_core_n while idle before the boundary cases, which puts
+the write pointer at zero, and counts cells from there. Without that reset
+the writes missed the late cell's bank, and mutant 102 of the ECO's mutant
+draw (a queued address that follows the reader while it waits) survived
+the review run although ``+test=boundary`` alone catches it.
+
+``+test=copies`` keeps every wait within the bound, with the contention of
+other hosts alone. ``+test=capacity`` builds the case of bank capacity:
+a host fetches up to eight cells ahead, one a frame, and queues at most 16
+frames, so the hosts send 0, 5, 6 and 7 copies of a four-beat frame first,
+and then three of them fetch 10, 12 and 14 frames behind the writer. The
+Tabor-BFU specification (section Bank arbitration) describes both cases.
+
+Header-only writes after a disable
+----------------------------------
+
+In the ECO's copy the scoreboard also drops, as a candidate for a
+header-only write shown after a disable, a frame taken in the very cycle in
+which the disable's flush is noted (``accept_cycle <= flushed_before``,
+where release 1.2's bench has ``<``). A disable empties the host's queue
+(Tabor-BFU interface, section Cut-off and disable), so no copy of such a
+frame can leave after it. With ``<`` the random run with seed 12107 matched
+the write of a later frame to one taken in the disable's cycle and failed
+CREDIT_0_1 by one credit; the design had sent the right write.
+``make eco-bench-seeds`` runs that seed on release 1.2's bench, where it
+must fail, and on this copy, where it must pass.
+
 Gate check
 ----------
 
--- a/tb/tabor_bfu_scoreboard.sv
+++ b/tb/tabor_bfu_scoreboard.sv
@@ -410,7 +410,9 @@
       for (int j = cur_frame[host]; j < frames.size(); j++) begin
         if (!frames[j].accepted || frames[j].accept_cycle >= write_start[host]) break;
         if (frames[j].abandoned || frames[j].enable[host] == HOST_OFF) continue;
-        if (frames[j].accept_cycle < flushed_before[host]) continue;
+        // A frame taken in the cycle that the disable's flush is noted in
+        // is emptied with the queue as well
+        if (frames[j].accept_cycle <= flushed_before[host]) continue;
         if (!frames[j].mask[host][f] || frames[j].taken[host][f]) continue;
         if (!credit_seen[j][host][f]) continue;
         if (frames[j].delivered != write_length[host]) continue;
--- a/tb/tabor_bfu_tb.sv
+++ b/tb/tabor_bfu_tb.sv
@@ -1683,6 +1683,219 @@
     check_counters("review", 1'b1);
   endtask
 
+  // Copies of a long frame under bank contention
+  // The other three hosts read a 1,536-byte frame four cells apart, so that
+  // their reads reach each bank together once every eight cycles, while
+  // ingress writes at line rate. The host under test then reads a frame of
+  // +length bytes for every function at the writer's heel. The rounds take
+  // each host in turn and step the frame's arrival over the eight phases of
+  // the waves, with and without a one-cycle gap after it, which moves the
+  // writer's phase at each bank. Every wait stays within the bank's bound.
+  task automatic test_copies();
+    int length;
+    int worst_header;
+    length = 560;
+    void'($value$plusargs("length=%d", length));
+    if (length < 1 || length > L_MAX) fail($sformatf("copies: length %0d is out of range", length));
+    worst_header = 0;
+    set_enable(4'hF);
+    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 1200);
+    wait_credits_landed();
+    for (int host = 0; host < HOSTS; host++) begin
+      $display("bench: copies: host %0d reads %0d copies of %0d bytes under bank contention", host, F, length);
+      for (int round = 0; round < 16; round++) begin
+        host_mask_t mask;
+        int index;
+        int latency;
+        mask = '0;
+        for (int other = 1; other < HOSTS; other++) mask[(host + other) % HOSTS] = function_run(rand_main(F), other);
+        void'(add_frame(224, GOOD, mask, 0, 4'hF));
+        for (int other = 1; other < HOSTS; other++) mask[(host + other) % HOSTS] = function_run(rand_main(F), F);
+        void'(add_frame(1536, GOOD, mask, 0, 4'hF));
+        index = add_frame(length, GOOD, mask_of(host, sb.all_functions), round % 8, 4'hF);
+        for (int i = 0; i < 6; i++)
+          void'(add_frame(1536, GOOD, mask_of(host, one_function(rand_main(F))), (i == 0 && round >= 8) ? 1 : 0, 4'hF));
+        wait_ingress_idle(20000);
+        while (dma_quiet < 16) @(posedge clk_core);
+        latency = int'(sb.frames[index].first_header[host]) - int'(sb.frames[index].accept_cycle);
+        if (latency > worst_header) worst_header = latency;
+      end
+      drain(20000);
+      $display("bench: copies: host %0d made %0d writes, %0d cycles lost so far", host, sb.complete_writes[host],
+               sb.backlog_idle[host]);
+    end
+    for (int h = 0; h < HOSTS; h++) $display("FIGURE lost_cycles_h%0d %0d", h, sb.backlog_idle[h]);
+    $display("FIGURE busy_header_latency_cycles %0d", worst_header);
+    check_counters("copies", 1'b0);
+  endtask
+
+  // Runs of frames of one payload beat, read at four positions
+  // A host fetches up to eight cells ahead, one a frame, and queues up to 16
+  // frames, so only hosts 10, 12 and 14 frames behind the writer fetch cells
+  // of their own. Hosts first send 0, 5, 6 and 7 copies of a frame of four
+  // beats, which puts them there. Their payload cells all fall in two banks,
+  // which four hosts and the writer then ask for 1.25 times a cycle, so the
+  // hosts lose beats and can drop frames for a full queue.
+  task automatic test_capacity();
+    int copies [HOSTS] = '{0, 5, 6, 7};
+    set_enable(4'hF);
+    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 1200);
+    wait_credits_landed();
+    for (int round = 0; round < 8; round++) begin
+      host_mask_t mask;
+      $display("bench: capacity: round %0d, 200 frames of 1 to 32 bytes for every host", round);
+      for (int h = 0; h < HOSTS; h++) mask[h] = function_run(rand_main(F), copies[(h + round) % HOSTS]);
+      void'(add_frame(96, GOOD, mask, 0, 4'hF));
+      for (int i = 0; i < 200; i++) begin
+        for (int h = 0; h < HOSTS; h++) mask[h] = one_function(rand_main(F));
+        void'(add_frame(1 + rand_main(32), GOOD, mask, 0, '0));
+      end
+      drain(20000);
+    end
+    for (int h = 0; h < HOSTS; h++) $display("FIGURE lost_cycles_h%0d %0d", h, sb.backlog_idle[h]);
+    check_counters("capacity", 1'b0);
+  endtask
+
+  // First frame that the boundary cases count
+  int boundary_first = 0;
+
+  // Cells that the frames so far take in the buffer
+  // Every frame of the boundary cases is admitted, so from a reset or the
+  // start of the run this is the write pointer.
+  function automatic int stored_cells();
+    int cells;
+    cells = 0;
+    for (int i = boundary_first; i < sb.frames.size(); i++) cells += 1 + sb.frames[i].span;
+    return cells;
+  endfunction
+
+  // Start the boundary cases at a known write pointer
+  // After other traffic the bench cannot tell which frames took space, so
+  // the block is reset while idle, which puts the write pointer at zero,
+  // and the cells are counted from the first frame after the reset.
+  task automatic boundary_reset();
+    wait_ingress_idle(20000);
+    drain(20000);
+    @(posedge clk_core);
+    #0.29;
+    rst_core_n = 1'b0;
+    core_wait(100);
+    #0.13;
+    rst_core_n = 1'b1;
+    core_wait(20);
+    boundary_first = sb.frames.size();
+    $display("bench: boundary: block reset while idle, write pointer at 0");
+  endtask
+
+  // Add a frame of one beat that moves the write pointer by `span` cells
+  // Its tlast comes on the metadata beat, so the writer writes its metadata
+  // cell alone and the next write lands `span` cells further on.
+  function automatic void add_skip(int span, int host);
+    void'(add_frame(span == 1 ? 0 : 64 * (span - 2) + 1, -1, mask_of(host, one_function(rand_main(F))), 0, 4'hF));
+  endfunction
+
+  // Hold the bank of a copy's late cell across a copy boundary
+  // The host under test reads a long frame for every function from an idle
+  // block, so the reader releases its first header 7 cycles after the
+  // metadata beat, as the bench counts, and each later one a copy later.
+  // The copy's last cell in the bank of its first cell (the late cell) is
+  // requested when cell late - 8 frees its slot. From then on the writer
+  // writes that bank for `hold` cycles in a row, from frames whose tlast
+  // comes on the metadata beat, then elsewhere for two cycles, in which the
+  // late cell and a queued request for the next copy's first cell can be
+  // granted, then that bank for `again` cycles more. With one request
+  // register the next copy's first cell is issued only once the late cell
+  // is in, meets the second run of writes and comes late. The waits exceed
+  // the bank's bound of 5 cycles, because without skipped cells the writer
+  // cannot hold one bank twice in a row for that long. Two other hosts take
+  // the frames that steer the writer, with their ready low so that they
+  // read only a few of them before the bursts. A `later` of 1 starts the
+  // writes one cycle later: the late cell is then granted before them only
+  // if its request goes out in the cycle in which the last beat of cell
+  // late - 8 leaves its slot, as the reader may reuse a slot (section Host
+  // readers); a request a cycle later meets the writes and the host loses
+  // beats.
+  task automatic boundary_case(input int length, input int later = 0);
+    int cells;
+    int late;
+    int copy_cycles;
+    int hold;
+    int again;
+    cells = ceil_div(length, 64);
+    late = cells - (cells - 1) % 4;
+    copy_cycles = 2 * cells + ((length % 64 == 0 || length % 64 > 32) ? 1 : 0);
+    hold = (cells % 4 == 2) ? 8 : 7;
+    again = 7;
+    for (int host = 0; host < HOSTS; host++) begin
+      int parked [2];
+      int bank;
+      int start;
+      int next_write;
+      int earlier;
+      parked = '{(host + 1) % HOSTS, (host + 2) % HOSTS};
+      earlier = sb.backlog_idle[host];
+
+      // Pick the boundary
+      // In frames of 13 cells and more the late cell is requested after the
+      // frame is written, so the first boundary serves. In shorter ones the
+      // writer is still on the frame then, and the second boundary serves.
+      start = 7 + 2 * late - 15 + ((late >= 13) ? 0 : copy_cycles) + later;
+      bank = (stored_cells() + 1) % 4;
+      $display("bench: boundary: host %0d, %0d bytes, late cell %0d in bank %0d requested in cycle %0d, bank held %0d and %0d cycles from %0d cycles later",
+               host, length, late, bank, start - later, hold, again, later);
+      tready_mode[parked[0]] = TREADY_LOW;
+      tready_mode[parked[1]] = TREADY_LOW;
+      core_wait(4);
+      void'(add_frame(length, GOOD, mask_of(host, sb.all_functions), 0, 4'hF));
+
+      // Write outside the bank until the late cell's request
+      next_write = 3 + cells;
+      while (next_write < start - 1) begin
+        add_skip(((stored_cells() + 2) % 4 != bank) ? 2 : 1, parked[next_write % 2]);
+        next_write++;
+      end
+      add_skip((bank - stored_cells() % 4 + 4) % 4 == 0 ? 4 : (bank - stored_cells() % 4 + 4) % 4, parked[next_write % 2]);
+
+      // Hold the bank, free it for two cycles and hold it again
+      for (int i = 0; i < hold; i++) add_skip(i == hold - 1 ? 5 : 4, host);
+      add_skip(4, parked[0]);
+      add_skip(3, parked[1]);
+      for (int i = 0; i < again; i++) add_skip(4, host);
+      wait_ingress_idle(20000);
+      core_wait(200);
+      tready_mode[parked[0]] = TREADY_HIGH;
+      tready_mode[parked[1]] = TREADY_HIGH;
+      drain(20000);
+      $display("bench: boundary: host %0d lost %0d cycles at %0d bytes", host, sb.backlog_idle[host] - earlier, length);
+    end
+  endtask
+
+  // Late cells at copy boundaries
+  // Without +length the run takes a frame of each length whose late cell
+  // shares the bank of the first: 9, 10, 13 and 17 cells, and then the frame
+  // of 13 cells with the writes a cycle later.
+  task automatic test_boundary();
+    int lengths [$];
+    int length;
+    bit given;
+    given = $value$plusargs("length=%d", length);
+    if (given) lengths.push_back(length);
+    else lengths = '{560, 600, 800, 1040};
+    set_enable(4'hF);
+    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 1200);
+    wait_credits_landed();
+    foreach (lengths[i]) begin
+      if (lengths[i] <= 448 || lengths[i] > L_MAX) fail($sformatf("boundary: length %0d is not a long frame", lengths[i]));
+      boundary_case(lengths[i]);
+      check_counters("boundary", 1'b0);
+    end
+    if (!given) begin
+      boundary_case(800, 1);
+      check_counters("boundary", 1'b0);
+    end
+    for (int h = 0; h < HOSTS; h++) $display("FIGURE lost_cycles_h%0d %0d", h, sb.backlog_idle[h]);
+  endtask
+
   // Random frames, masks, credits, ready patterns and register writes
   task automatic test_random();
     set_enable(4'hF);
@@ -1769,8 +1982,8 @@
   // Each test runs in a process of its own, started by name once the block
   // is out of reset. Separate processes keep the simulator's generated code
   // in pieces that compile quickly.
-  string test_names [10] = '{"workload", "latency", "cutoff", "rotation", "disable", "resets", "badframes",
-                             "registers", "review", "random"};
+  string test_names [13] = '{"workload", "latency", "cutoff", "rotation", "disable", "resets", "badframes",
+                             "registers", "review", "random", "copies", "capacity", "boundary"};
   int running = -1;
   int selected = -1;
   bit test_done = 1'b0;
@@ -1790,7 +2003,8 @@
       "workload": watchdog_cycle = 60000;
       "rotation": watchdog_cycle = 60000;
       "random": watchdog_cycle = 200000;
-      "review": watchdog_cycle = 200000;
+      "review": watchdog_cycle = 300000;
+      "copies": watchdog_cycle = 200000;
       default: watchdog_cycle = 120000;
     endcase
     $display("bench: test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period_ns);
@@ -1818,7 +2032,12 @@
   initial begin wait (running == 5); test_resets(); test_done = 1'b1; end
   initial begin wait (running == 6); test_bad_frames(); test_done = 1'b1; end
   initial begin wait (running == 7); test_registers(); test_done = 1'b1; end
-  initial begin wait (running == 8); test_review(); test_done = 1'b1; end
+  // The review run also takes the boundary and copies cases, because the
+  // sign-off runs at most 12 bench entries.
+  initial begin wait (running == 8); test_review(); boundary_reset(); test_boundary(); test_copies(); test_done = 1'b1; end
   initial begin wait (running == 9); test_random(); test_done = 1'b1; end
+  initial begin wait (running == 10); test_copies(); test_done = 1'b1; end
+  initial begin wait (running == 11); test_capacity(); test_done = 1'b1; end
+  initial begin wait (running == 12); test_boundary(); test_done = 1'b1; end
 
 endmodule
