--- a/tb/pimc_tb.sv
+++ b/tb/pimc_tb.sv
@@ -733,6 +733,10 @@
 
   // Transmit beats and SYSREF, driven for the next core edge
   int     tx_next = 0;
+  longint tx_driven = NO_SLOT;
+  bit     first_cycle_beat = 1'b0;
+  longint tx_quiet_first = NO_SLOT;
+  longint tx_quiet_last = NO_SLOT;
   int     sysref_grid_count;
   longint sysref_extra = NO_SLOT;
 
@@ -749,10 +753,15 @@
   endfunction
 
   task automatic drive_core();
+    if (cycle == tx_driven) begin
+      return;
+    end
+    tx_driven = cycle;
     while (tx_next < tx_count && tx_cycle[tx_next] < cycle) begin
       tx_next++;
     end
-    if (tx_next < tx_count && tx_cycle[tx_next] == cycle) begin
+    if (tx_next < tx_count && tx_cycle[tx_next] == cycle
+        && (cycle < tx_quiet_first || cycle > tx_quiet_last)) begin
       tx_tdata = tx_word[tx_next];
       tx_tvalid = 4'hf;
       tx_next++;
@@ -837,10 +846,11 @@
     c = cycle;
     valid = clean_tvalid;
 
-    // Reset window: nothing may leave once the reset has had time to act.
-    if (core_in_reset || c < core_reset_cycle + 16) begin
-      if (core_in_reset && c >= core_reset_cycle + 16 && valid != 8'h00) begin
-        fail($sformatf("clean_tvalid %b while the core is in reset", valid));
+    // Low from the first edge after the reset is asserted
+    if (core_in_reset) begin
+      if (c > core_reset_cycle && valid !== 8'h00) begin
+        fail($sformatf("clean_tvalid %b while the core is in reset, asserted before edge %0d",
+                       valid, core_reset_cycle));
       end
       return;
     end
@@ -1419,6 +1429,7 @@
   // Scenarios
   task automatic run_plain();
     longint last;
+    expect_status(0, 32'hff0, 32'h000, "after the release");
     change_masks();
     last = 0;
     for (int b = 0; b < 8; b++) begin
@@ -1443,6 +1454,7 @@
     int id;
     longint next_grid;
     longint release_cycle;
+    longint aim_slot;
     logic [31:0] value;
     bit acked;
 
@@ -1517,6 +1529,14 @@
     ring_write(3'd0, 8'h02, 32'(release_index));
     ring_write(3'd0, 8'h03, 32'(release_delay + 1));
     ring_send(1'b1, 1'b0, 3'd0, 8'h03, 32'(release_delay), 1, 1'b0, id);
+
+    // Assert the reset in the cycle before a slot's output cycle. A valid bit
+    // registered after the assertion then reaches the east port.
+    aim_slot = floor_div((cycle + 3 - sysref_cycle - K_SYSREF - k_out) * SLOT_SAMPLES, SLOT_CYCLES);
+    while (slot_output(aim_slot) < cycle + 3) begin
+      aim_slot++;
+    end
+    wait_cycle(slot_output(aim_slot) - 2);
     @(posedge core_clk);
     #(random_real(0.0, core_period));
     core_rst_n = 1'b0;
@@ -1539,6 +1559,11 @@
         break;
       end
     end
+
+    // Hold back the beats after the first cycle up to the release. The FIFO
+    // must give the beat of the first cycle as transmit sample 0.
+    tx_quiet_first = release_cycle + 1;
+    tx_quiet_last = slot_strobe(release_slot) - 1;
     wait_cycle(release_cycle);
     core_rst_n = 1'b1;
     core_in_reset = 1'b0;
@@ -1556,6 +1581,7 @@
       fail("no release after the core reset");
     end
     wait_sample(100);
+    expect_status(0, 32'hfff, 32'h00d, "after the core reset");
     expect_lanes_clean("after the core reset");
   endtask
 
@@ -1935,8 +1961,28 @@
     @(negedge ring_clk);
     ring_rst_n = 1'b1;
     ring_in_reset = 1'b0;
+
+    // A case with a beat in cycle 0 first releases the core for 20 cycles
+    // and sends three beats, which leave every FIFO pointer away from zero.
+    // The reset that follows must empty the FIFOs, and the beats of its last
+    // two cycles must be ignored.
+    first_cycle_beat = tx_count > 0 && tx_cycle[0] == 0;
     while (edges_seen < ORIGIN_EDGE) begin
       @(negedge core_clk);
+      tx_tvalid = 4'h0;
+      if (first_cycle_beat) begin
+        if (edges_seen == ORIGIN_EDGE - 30) begin
+          core_rst_n = 1'b1;
+        end
+        if (edges_seen == ORIGIN_EDGE - 10) begin
+          core_rst_n = 1'b0;
+        end
+        if ((edges_seen >= ORIGIN_EDGE - 24 && edges_seen < ORIGIN_EDGE - 21)
+            || (edges_seen >= ORIGIN_EDGE - 2 && edges_seen < ORIGIN_EDGE)) begin
+          tx_tdata = {next_random(), next_random()};
+          tx_tvalid = 4'hf;
+        end
+      end
     end
     core_rst_n = 1'b1;
     origin_edge = ORIGIN_EDGE;
@@ -1944,6 +1990,12 @@
     origin_set = 1'b1;
     checking = 1'b1;
 
+    // Drive a beat due in cycle 0 here as well, because the drive block may
+    // have passed this falling edge before the origin was set.
+    if (first_cycle_beat) begin
+      drive_core();
+    end
+
     load_registers();
     note("register writes done");
     if (cycle >= sysref_cycle) begin
