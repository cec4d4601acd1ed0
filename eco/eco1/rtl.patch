--- a/rtl/tabor_bank.sv
+++ b/rtl/tabor_bank.sv
@@ -27,6 +27,8 @@
     logic [255:0] write_high;
     logic [3:0]   request_valid;
     logic [5:0]   request_address [4];
+    logic [3:0]   queued_valid;
+    logic [5:0]   queued_address [4];
     logic [1:0]   turn;
     logic [3:0]   winner;
     logic [3:0]   grant;
@@ -51,19 +53,29 @@
         write_high    <= write_data[511:256];
     end
 
-    // Hold each reader request until granted
-    // A reader issues here only while its request register is empty, so the
-    // address loads whenever it is empty and only the valid bit waits for
-    // the late issue signal.
+    // Hold two requests of each reader in order
+    // Only the older request takes part in the arbitration. The younger one
+    // moves up on the older one's grant, so the grant and steering logic
+    // sees the same registers as with one request. A reader issues only
+    // while it has a free register here, so the address registers load
+    // whenever they are free and only the valid bits wait for the late issue
+    // signal.
     always_ff @(posedge clk) begin
         for (int host = 0; host < 4; host++) begin
             if (reset) begin
                 request_valid[host] <= 1'b0;
+                queued_valid[host]  <= 1'b0;
+            end else if (request_valid[host] && !grant[host]) begin
+                queued_valid[host] <= queued_valid[host] || read_issue[host];
             end else begin
-                request_valid[host] <= (request_valid[host] && !grant[host]) || read_issue[host];
+                request_valid[host] <= queued_valid[host] || read_issue[host];
+                queued_valid[host]  <= queued_valid[host] && read_issue[host];
             end
-            if (!request_valid[host]) begin
-                request_address[host] <= read_address[6*host +: 6];
+            if (!request_valid[host] || grant[host]) begin
+                request_address[host] <= queued_valid[host] ? queued_address[host] : read_address[6*host +: 6];
+            end
+            if (!queued_valid[host] || grant[host]) begin
+                queued_address[host] <= read_address[6*host +: 6];
             end
         end
     end
@@ -174,7 +186,8 @@
             for (int host = 0; host < 4; host++) begin
                 assert (!grant[host] || request_address[host] == sram_address);
             end
-            assert ((read_issue & request_valid) == 4'd0);
+            assert ((read_issue & queued_valid) == 4'd0);
+            assert ((queued_valid & ~request_valid) == 4'd0);
         end
     end
 
--- a/rtl/tabor_host.sv
+++ b/rtl/tabor_host.sv
@@ -72,6 +72,8 @@
     logic [SLOTS-1:0] slot_capture;
     logic [SLOTS-1:0] slot_waiting;
     logic [SLOTS-1:0] slot_used;
+    logic         slot_behind    [SLOTS];
+    logic [SLOTS-1:0] slot_queued;
     logic [2:0]   slot_age       [SLOTS];
 
     logic         fetch_active;
@@ -88,6 +90,7 @@
     logic [8:0]   fetch_distance;
     logic         fetch_readable;
     logic [2:0]   fetch_slot;
+    logic         fetch_bank_pending;
     logic         fetch_bank_busy;
     logic         fetch_slot_free;
     logic         fetch_pass_end;
@@ -216,14 +219,21 @@
     // Reuse a slot and a bank as early as is safe
     // A slot whose last beat leaves this cycle can take a request now, since
     // its new data lands two edges later. A bank whose return is taken this
-    // cycle has already cleared the request, so it can take the next one.
+    // cycle has already cleared that request. The bank holds two requests
+    // of this reader, so it is busy only while a second one waits behind
+    // the first.
     assign fetch_slot_free = slot_state[fetch_slot] == SLOT_EMPTY || (send_payload && cell_free && beat_slot == fetch_slot);
 
     always_comb begin
-        fetch_bank_busy = 1'b0;
+        fetch_bank_pending = 1'b0;
+        fetch_bank_busy    = 1'b0;
         for (int slot = 0; slot < SLOTS; slot++) begin
             if (slot / PARITY_SLOTS == int'(fetch_cell[0]) && slot_waiting[slot] && !slot_capture[slot]
                 && slot_bank_high[slot] == fetch_cell[1]) begin
+                fetch_bank_pending = 1'b1;
+            end
+            if (slot / PARITY_SLOTS == int'(fetch_cell[0]) && slot_queued[slot]
+                && slot_bank_high[slot] == fetch_cell[1]) begin
                 fetch_bank_busy = 1'b1;
             end
         end
@@ -301,7 +311,9 @@
 
     // Take returned cells
     // Each slot waits on one bank of its parity, and a reader keeps at most
-    // one request at a bank, so every return has exactly one slot to go to.
+    // two requests at a bank, which the bank grants in order. A slot issued
+    // while another one waits on its bank is behind it and takes the second
+    // return, so every return has exactly one slot to go to.
     for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
         localparam int PARITY = slot / PARITY_SLOTS;
 
@@ -312,11 +324,14 @@
         assign bank               = {slot_bank_high[slot], 1'(PARITY)};
         assign slot_waiting[slot] = slot_state[slot] == SLOT_WAIT;
         assign slot_used[slot]    = slot_state[slot] != SLOT_EMPTY;
-        assign slot_capture[slot] = slot_waiting[slot] && read_grant[bank];
+        assign slot_capture[slot] = slot_waiting[slot] && read_grant[bank] && !slot_behind[slot];
+        assign slot_queued[slot]  = slot_waiting[slot] && slot_behind[slot] && !read_grant[bank];
 
         // Load the cell on a copy of the bank bit
         // The copy drives the 512-bit select and load enable, so that the
-        // header and fetch decisions see a lightly loaded bank bit.
+        // header and fetch decisions see a lightly loaded bank bit. A slot
+        // behind another one also loads that one's cell, which its own
+        // return then overwrites, so the load enable needs no order bit.
         assign data_bank = {slot_data_high[slot], 1'(PARITY)};
         assign data_load = slot_waiting[slot] && read_grant[data_bank];
 
@@ -351,11 +366,24 @@
             end
         end
 
-        // Count the cycles that a request has waited
+        // Mark a request issued behind another one at its bank
+        // The mark needs no reset, because it is read only while the slot
+        // waits, and every wait starts with an issue that sets it.
+        always_ff @(posedge clk) begin
+            if (issue && fetch_slot == 3'(slot)) begin
+                slot_behind[slot] <= fetch_bank_pending;
+            end else if (read_grant[bank]) begin
+                slot_behind[slot] <= 1'b0;
+            end
+        end
+
+        // Count the cycles that a request has waited at the head of its bank
+        // A request behind another one keeps the count of 1 until the
+        // other's return, which is the cycle in which it reaches the head.
         always_ff @(posedge clk) begin
             if (issue && fetch_slot == 3'(slot)) begin
                 slot_age[slot] <= 3'd1;
-            end else if (slot_waiting[slot] && slot_age[slot] != 3'd7) begin
+            end else if (slot_waiting[slot] && !slot_queued[slot] && slot_age[slot] != 3'd7) begin
                 slot_age[slot] <= slot_age[slot] + 3'd1;
             end
         end
