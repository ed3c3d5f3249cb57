Only in a/rtl/top: pimc_output_align.sv
--- a/rtl/top/pimc_top.sv
+++ b/rtl/top/pimc_top.sv
@@ -52,6 +52,7 @@
   logic [RESET_STAGES-1:0] top_reset_pipe;
   logic [RESET_STAGES-1:0] part_reset_pipe [4];
   logic         rst_n;
+  logic         fifo_rst_n;
 
   logic         cfg_loaded;
   logic         cfg_enable;
@@ -203,10 +204,21 @@
   end
 
   // Basis path
+  // The transmit FIFOs leave reset on a synchronizer of their own, placed
+  // beside them on the west edge, because the restart is a one-cycle path
+  // and the core reset's synchronizer sits in the middle of the north edge.
+  pimc_reset_sync u_fifo_reset (
+    .clk       (core_clk),
+    .rst_n_in  (core_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (fifo_rst_n)
+  );
+
   pimc_tx_input u_tx_input (
     .clk       (core_clk),
-    .rst_n     (rst_n),
-    .tx_tdata  (tx_tdata),
+    .rst_n      (rst_n),
+    .fifo_rst_n (fifo_rst_n),
+    .tx_tdata   (tx_tdata),
     .tx_tvalid (tx_tvalid),
     .slot      (slot),
     .run       (run),
@@ -406,9 +418,11 @@
   );
 
   // East outputs
+  // The valid bits are cleared by the synchronizer's output, which falls as
+  // soon as the core reset is asserted, so they are low from the next edge.
   pimc_output_align u_output_align (
     .clk          (core_clk),
-    .rst_n        (rst_n),
+    .rst_n        (core_rst_sync_n),
     .clean_data   (clean_data),
     .clean_valid  (clean_valid),
     .clean_tdata  (clean_tdata),
--- a/rtl/top/pimc_tx_input.sv
+++ b/rtl/top/pimc_tx_input.sv
@@ -2,9 +2,13 @@
 // Until the release a FIFO keeps only the newest two beats. From the release
 // slot on, every slot takes the oldest beat as the stream's transmit sample,
 // an empty FIFO gives zero and a full one drops the arriving beat.
+// The FIFOs leave reset on a synchronizer's output (fifo_rst_n), two edges
+// before the rest of the top, so that the beat of the first core cycle after
+// the core reset is kept.
 module pimc_tx_input (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         fifo_rst_n,
   input  logic [127:0] tx_tdata,
   input  logic [3:0]   tx_tvalid,
   input  logic         slot,
@@ -20,16 +24,11 @@
   logic [3:0]   beat_valid;
 
   // Port registers
+  // The valid bits have no reset: a beat taken while the FIFOs are in reset
+  // is written and then discarded by the next restart.
   always_ff @(posedge clk) begin
     beat_data <= tx_tdata;
-  end
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      beat_valid <= '0;
-    end else begin
-      beat_valid <= tx_tvalid;
-    end
+    beat_valid <= tx_tvalid;
   end
 
   assign take = slot && run;
@@ -39,37 +38,42 @@
     logic [1:0]  read_pointer;
     logic [1:0]  write_pointer;
     logic [2:0]  count;
+    logic [1:0]  read_start;
+    logic [1:0]  write_start;
+    logic [2:0]  count_start;
     logic        empty;
     logic        pop;
     logic        full;
     logic        push;
     logic        drop_oldest;
 
-    assign empty = count == 3'd0;
+    // Restart
+    // In reset every edge starts from an empty FIFO and still writes the beat
+    // it sees. The last edge in reset therefore writes the beat of the first
+    // cycle after the release, and the FIFO runs on from there.
+    assign read_start = fifo_rst_n ? read_pointer : 2'd0;
+    assign write_start = fifo_rst_n ? write_pointer : 2'd0;
+    assign count_start = fifo_rst_n ? count : 3'd0;
+
+    assign empty = count_start == 3'd0;
     assign pop = take && !empty;
-    assign full = count == 3'd4 && !take;
+    assign full = count_start == 3'd4 && !take;
     assign push = beat_valid[stream] && (!run || !full);
-    assign drop_oldest = beat_valid[stream] && !run && count == 3'd2;
+    assign drop_oldest = beat_valid[stream] && !run && count_start == 3'd2;
 
     // The entries and the sample register hold the complement: the library
     // flop has only an inverted output, so neither the hold paths nor the
     // port need an inverter.
     always_ff @(posedge clk) begin
       if (push) begin
-        entry_complement[write_pointer] <= ~beat_data[32*stream +: 32];
+        entry_complement[write_start] <= ~beat_data[32*stream +: 32];
       end
     end
 
     always_ff @(posedge clk) begin
-      if (!rst_n) begin
-        read_pointer <= '0;
-        write_pointer <= '0;
-        count <= '0;
-      end else begin
-        write_pointer <= write_pointer + 2'(push);
-        read_pointer <= read_pointer + 2'(pop || drop_oldest);
-        count <= count + 3'(push) - 3'(pop || drop_oldest);
-      end
+      write_pointer <= write_start + 2'(push);
+      read_pointer <= read_start + 2'(pop || drop_oldest);
+      count <= count_start + 3'(push) - 3'(pop || drop_oldest);
     end
 
     // Sample of the slot
