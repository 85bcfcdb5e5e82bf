--- a/rtl/adc_fifo.sv
+++ b/rtl/adc_fifo.sv
@@ -5,15 +5,20 @@
 // drops every sample while it is stopped. A flush at the end of a restart drops what the
 // read side holds at that moment, so that pairing starts afresh. Samples that find the
 // FIFO full are counted on the write side in Gray code, and the count is synchronized
-// into the core.
+// into the core. Only the core reset acts asynchronously here: the ADC reset enters each
+// side as a level through a two-stage synchronizer, so the pointers and the count never
+// jump and every core-side output changes on a core clock edge.
 module adc_fifo (
   input  logic        wr_clk,
-  input  logic        reset_n,
+  input  logic        adc_rst_n,
+  input  logic        core_rst_n,
   input  logic        scan_mode,
   input  logic        scan_en,
   input  logic [13:0] wr_data,
   input  logic        rd_clk,
+  input  logic        rd_rst_n,
   output logic        rd_alive,
+  output logic        rd_drained,
   output logic        rd_valid,
   output logic [13:0] rd_data,
   input  logic        other_valid,
@@ -53,7 +58,7 @@
   endfunction
 
   logic        wr_rst_n;
-  logic        rd_rst_n;
+  logic        wr_alive;
   logic [4:0]  wr_gray;
   logic [4:0]  rd_gray;
   logic [4:0]  rd_gray_at_wr;
@@ -68,21 +73,24 @@
   logic        pop;
   logic [15:0] overflow_gray;
   logic [15:0] overflow_gray_at_rd;
+  logic [15:0] overflow_seen;
+  logic [15:0] overflow_difference;
+  logic [4:0]  held_count;
   logic [DEPTH-1:0][13:0] entry;
 
-  // Resets of both sides
+  // Write side reset and ADC reset level
   pcmp_reset_sync u_wr_reset_sync (
     .clk       (wr_clk),
-    .rst_n_in  (reset_n),
+    .rst_n_in  (core_rst_n),
     .scan_mode (scan_mode),
     .rst_n_out (wr_rst_n)
   );
 
-  pcmp_reset_sync u_rd_reset_sync (
-    .clk       (rd_clk),
-    .rst_n_in  (reset_n),
-    .scan_mode (scan_mode),
-    .rst_n_out (rd_rst_n)
+  pcmp_sync u_wr_alive_sync (
+    .clk   (wr_clk),
+    .rst_n (wr_rst_n),
+    .d     (adc_rst_n),
+    .q     (wr_alive)
   );
 
   // Write side
@@ -96,13 +104,14 @@
   assign wr_address = 4'(pointer_binary(wr_gray));
   assign full = wr_gray == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]};
 
+  // The ADC writes nothing while its reset level is low.
   always_ff @(posedge wr_clk or negedge wr_rst_n) begin
     if (!wr_rst_n) begin
       wr_gray <= '0;
       overflow_gray <= '0;
-    end else if (full) begin
+    end else if (wr_alive && full) begin
       overflow_gray <= count_increment(overflow_gray);
-    end else begin
+    end else if (wr_alive) begin
       wr_gray <= pointer_increment(wr_gray);
     end
   end
@@ -114,7 +123,7 @@
 
     pcmp_clock_gate u_gate (
       .clk     (wr_clk),
-      .enable  (!full && wr_address == slot),
+      .enable  (wr_alive && !full && wr_address == slot),
       .scan_en (scan_en),
       .gclk    (entry_clock)
     );
@@ -127,6 +136,14 @@
   end
 
   // Read side and pairing
+  // The core's view of the ADC reset has no reset of its own: it samples the port throughout the core
+  // reset, so that it is true from the first cycle after it.
+  pcmp_level_sync u_rd_alive_sync (
+    .clk   (rd_clk),
+    .d     (adc_rst_n),
+    .q     (rd_alive)
+  );
+
   pcmp_sync #(.WIDTH(5)) u_wr_pointer_sync (
     .clk   (rd_clk),
     .rst_n (rd_rst_n),
@@ -137,7 +154,6 @@
   // A flush marks the synchronized write pointer as the end of the stale samples. They are
   // dropped one a cycle rather than by loading the read pointer, because the read pointer
   // crosses into the write domain and must keep to one Gray step at a time.
-  assign rd_alive = rd_rst_n;
   assign rd_address = 4'(pointer_binary(rd_gray));
   assign held = rd_gray != wr_gray_at_rd;
   assign stale = flushing && rd_gray != flush_end;
@@ -145,7 +161,12 @@
   assign rd_data = entry[rd_address];
   assign pair_take = run && rd_valid && other_valid;
   assign pop = stale || (rd_valid && (other_valid || !run));
-  assign rd_pop = pop;
+  // What the read side holds while its ADC is in reset is lost with the reset, and is not counted.
+  assign rd_pop = pop && rd_alive;
+
+  // A restart waits for this, so that pairing starts again with both FIFOs nearly empty.
+  assign held_count = pointer_binary(wr_gray_at_rd) - pointer_binary(rd_gray);
+  assign rd_drained = held_count <= 5'd2;
 
   always_ff @(posedge rd_clk or negedge rd_rst_n) begin
     if (!rd_rst_n) begin
@@ -175,14 +196,18 @@
     .q     (overflow_gray_at_rd)
   );
 
-  assign overflow_event = overflow_gray_at_rd != (overflow_count ^ (overflow_count >> 1));
-  assign overflow_step = 4'(count_binary(overflow_gray_at_rd)) - overflow_count[3:0];
+  // The ADC reset clears the core's count and adds no step, since the write side's count runs on.
+  assign overflow_difference = count_binary(overflow_gray_at_rd) - overflow_seen;
+  assign overflow_event = rd_alive && overflow_difference != 16'd0;
+  assign overflow_step = rd_alive ? overflow_difference[3:0] : 4'd0;
 
   always_ff @(posedge rd_clk or negedge rd_rst_n) begin
     if (!rd_rst_n) begin
+      overflow_seen <= '0;
       overflow_count <= '0;
     end else begin
-      overflow_count <= count_binary(overflow_gray_at_rd);
+      overflow_seen <= count_binary(overflow_gray_at_rd);
+      overflow_count <= rd_alive ? overflow_count + overflow_difference : 16'd0;
     end
   end
 
--- a/rtl/mtau.sv
+++ b/rtl/mtau.sv
@@ -15,6 +15,7 @@
   // restarts and controls
   input  logic        adc_a_alive,
   input  logic        adc_b_alive,
+  input  logic        fifos_drained,
   input  logic        host_restart,
   input  logic        engine_run,
   input  logic        keep_fill,
@@ -125,6 +126,7 @@
     .rst_n          (rst_n),
     .adc_a_alive    (adc_a_alive),
     .adc_b_alive    (adc_b_alive),
+    .fifos_drained  (fifos_drained),
     .host_restart   (host_restart),
     .engine_run     (engine_run),
     .keep_fill      (keep_fill),
--- a/rtl/mtau_restart.sv
+++ b/rtl/mtau_restart.sv
@@ -11,6 +11,7 @@
 
   input  logic adc_a_alive,
   input  logic adc_b_alive,
+  input  logic fifos_drained,
   input  logic host_restart,
   input  logic engine_run,
   input  logic keep_fill,
@@ -39,9 +40,6 @@
   logic stopped_long;
   logic keep;
 
-  // The alive levels leave reset synchronously but fall at once with an ADC reset. Every use below
-  // is a level that holds for many cycles, so a cycle in which two registers disagree about a fall
-  // is corrected in the next.
   assign alive = adc_a_alive && adc_b_alive;
 
   // Triggers
@@ -52,11 +50,14 @@
   assign restarting = datapath_stopped || engine_restart;
 
   // The restart ends once nothing is left in the engine
-  assign restart_done = restarting && !engine_busy && (!datapath_stopped || (alive && stopped_long));
+  assign restart_done = restarting && !engine_busy
+                        && (!datapath_stopped || (alive && stopped_long && fifos_drained));
 
   // A data path restart keeps the data path stopped for at least 8 cycles from its start. A FIFO
   // that overflowed sees the space freed by its read side only through the pointer synchronizer,
-  // and its write side drops samples until then, so the flush must come after those drops.
+  // and its write side drops samples until then, so the flush must come after those drops. The
+  // restart also waits until both FIFOs hold at most two samples. A full FIFO drains only by the
+  // core's 3% margin over the ADC rate, and pairs made with that much in the FIFOs overflow one.
   assign stopped_long = stopped_cycles == 3'd7;
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/pcmp.sv
+++ b/rtl/pcmp.sv
@@ -83,8 +83,6 @@
   logic core_reset_n;
   logic preset_n;
   logic core_alive;
-  logic adc_a_reset_n;
-  logic adc_b_reset_n;
 
   pcmp_reset_sync u_core_reset_sync (
     .clk       (core_clock),
@@ -110,13 +108,12 @@
     .q     (core_alive)
   );
 
-  // A core reset also flushes both FIFOs; each FIFO synchronizes this on both sides.
-  assign adc_a_reset_n = adc_a_rst_n & core_rst_n;
-  assign adc_b_reset_n = adc_b_rst_n & core_rst_n;
-
   // ADC FIFOs and pairing
   logic        adc_a_alive;
   logic        adc_b_alive;
+  logic        fifo_a_drained;
+  logic        fifo_b_drained;
+  logic        fifos_drained;
   logic        fifo_a_valid;
   logic        fifo_b_valid;
   logic [13:0] fifo_a_data;
@@ -147,12 +144,15 @@
 
   adc_fifo u_fifo_a (
     .wr_clk         (adc_a_clock),
-    .reset_n        (adc_a_reset_n),
+    .adc_rst_n      (adc_a_rst_n),
+    .core_rst_n     (core_rst_n),
     .scan_mode      (scan_mode),
     .scan_en        (scan_en),
     .wr_data        (adc_a_data),
     .rd_clk         (core_clock),
+    .rd_rst_n       (core_reset_n),
     .rd_alive       (adc_a_alive),
+    .rd_drained     (fifo_a_drained),
     .rd_valid       (fifo_a_valid),
     .rd_data        (fifo_a_data),
     .other_valid    (fifo_b_valid),
@@ -167,12 +167,15 @@
 
   adc_fifo u_fifo_b (
     .wr_clk         (adc_b_clock),
-    .reset_n        (adc_b_reset_n),
+    .adc_rst_n      (adc_b_rst_n),
+    .core_rst_n     (core_rst_n),
     .scan_mode      (scan_mode),
     .scan_en        (scan_en),
     .wr_data        (adc_b_data),
     .rd_clk         (core_clock),
+    .rd_rst_n       (core_reset_n),
     .rd_alive       (adc_b_alive),
+    .rd_drained     (fifo_b_drained),
     .rd_valid       (fifo_b_valid),
     .rd_data        (fifo_b_data),
     .other_valid    (fifo_a_valid),
@@ -185,6 +188,8 @@
     .overflow_step  ()
   );
 
+  assign fifos_drained = fifo_a_drained && fifo_b_drained;
+
   // Slot grid and restart gaps
   logic        pair_pass;
   logic        gap_open;
@@ -400,6 +405,7 @@
     .sample               (sample),
     .adc_a_alive          (adc_a_alive),
     .adc_b_alive          (adc_b_alive),
+    .fifos_drained        (fifos_drained),
     .host_restart         (host_restart),
     .engine_run           (engine_run),
     .keep_fill            (keep_fill),
--- a/rtl/pcmp_reset_sync.sv
+++ b/rtl/pcmp_reset_sync.sv
@@ -6,11 +6,15 @@
   output logic rst_n_out
 );
 
+  logic clear_n;
   logic stage1;
   logic stage2;
 
-  always_ff @(posedge clk or negedge rst_n_in) begin
-    if (!rst_n_in) begin
+  // A reset port has no effect in scan mode, so the chains shift through these flops too.
+  assign clear_n = rst_n_in | scan_mode;
+
+  always_ff @(posedge clk or negedge clear_n) begin
+    if (!clear_n) begin
       stage1 <= 1'b0;
       stage2 <= 1'b0;
     end else begin
--- /dev/null
+++ b/rtl/pcmp_level_sync.sv
@@ -0,0 +1,19 @@
+// Two-stage synchronizer of a level without a reset: it samples its input during the reset of its
+// own domain too, so that its output is true from the first cycle after that reset.
+module pcmp_level_sync (
+  input  logic clk,
+  input  logic d,
+  output logic q
+);
+
+  logic stage1;
+  logic stage2;
+
+  always_ff @(posedge clk) begin
+    stage1 <= d;
+    stage2 <= stage1;
+  end
+
+  assign q = stage2;
+
+endmodule
