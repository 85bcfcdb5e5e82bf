--- a/rtl/adc_fifo.sv
+++ b/rtl/adc_fifo.sv
@@ -21,7 +21,9 @@
   input  logic        flush,
   output logic        pair_take,
   output logic [15:0] overflow_count,
-  output logic        overflow_event
+  output logic        overflow_event,
+  output logic        rd_pop,
+  output logic [3:0]  overflow_step
 );
 
   localparam int DEPTH = 16;
@@ -143,6 +145,7 @@
   assign rd_data = entry[rd_address];
   assign pair_take = run && rd_valid && other_valid;
   assign pop = stale || (rd_valid && (other_valid || !run));
+  assign rd_pop = pop;
 
   always_ff @(posedge rd_clk or negedge rd_rst_n) begin
     if (!rd_rst_n) begin
@@ -173,6 +176,7 @@
   );
 
   assign overflow_event = overflow_gray_at_rd != (overflow_count ^ (overflow_count >> 1));
+  assign overflow_step = 4'(count_binary(overflow_gray_at_rd)) - overflow_count[3:0];
 
   always_ff @(posedge rd_clk or negedge rd_rst_n) begin
     if (!rd_rst_n) begin
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -28,6 +28,10 @@
   input  logic        fifo_a_overflow_event,
   input  logic        fifo_b_overflow_event,
   input  logic        output_drop_event,
+  input  logic        gap_open,
+  input  logic [27:0] gap_slots,
+  input  logic [2:0]  gaps_closed,
+  input  logic        gap_inexact,
 
   // engine controls
   output logic        host_restart,
@@ -99,7 +103,8 @@
   localparam logic [4:0] LAST_RESTART_N_HI = 5'd28;
   localparam logic [4:0] LAST_RESTART_COUNT_LO = 5'd29;
   localparam logic [4:0] LAST_RESTART_COUNT_HI = 5'd30;
-  localparam logic [4:0] LAST = 5'd30;
+  localparam logic [4:0] RESTART_GAP = 5'd31;
+  localparam logic [4:0] LAST = 5'd31;
 
   localparam logic [31:0] BLOCK_ID = 32'h50434D50;
 
@@ -192,8 +197,8 @@
       NCO_STEP: read_value = nco_step;
       HALF: read_value = {22'd0, shadow_half, swap_wait, 7'd0, half_active};
       STATUS: read_value = {25'd0, sticky};
-      STATE: read_value = {25'd0, fill_kept, shadow_restart_flag, !adc_b_alive, !adc_a_alive, restarting,
-                           engine_busy, engine_running};
+      STATE: read_value = {24'd0, gap_open, fill_kept, shadow_restart_flag, !adc_b_alive, !adc_a_alive,
+                           restarting, engine_busy, engine_running};
       FIFO_A_OVERFLOWS: read_value = {16'd0, fifo_a_overflow_count};
       FIFO_B_OVERFLOWS: read_value = {16'd0, fifo_b_overflow_count};
       OUTPUT_DROPS: read_value = output_drops;
@@ -219,6 +224,7 @@
       LAST_RESTART_N_HI: read_value = {28'd0, last_restart_n[35:32]};
       LAST_RESTART_COUNT_LO: read_value = last_restart_count[31:0];
       LAST_RESTART_COUNT_HI: read_value = last_restart_count[63:32];
+      RESTART_GAP: read_value = {gap_inexact, gaps_closed, gap_slots};
       default: read_value = 32'd0;
     endcase
   end
--- a/rtl/pcmp.sv
+++ b/rtl/pcmp.sv
@@ -126,6 +126,8 @@
   logic [15:0] fifo_b_overflow_count;
   logic        fifo_a_overflow_event;
   logic        fifo_b_overflow_event;
+  logic        fifo_a_pop;
+  logic [3:0]  fifo_a_overflow_step;
   logic        datapath_run;
   logic        datapath_clear;
   logic        datapath_ran;
@@ -158,7 +160,9 @@
     .flush          (fifo_flush),
     .pair_take      (pair_take),
     .overflow_count (fifo_a_overflow_count),
-    .overflow_event (fifo_a_overflow_event)
+    .overflow_event (fifo_a_overflow_event),
+    .rd_pop         (fifo_a_pop),
+    .overflow_step  (fifo_a_overflow_step)
   );
 
   adc_fifo u_fifo_b (
@@ -176,7 +180,34 @@
     .flush          (fifo_flush),
     .pair_take      (),
     .overflow_count (fifo_b_overflow_count),
-    .overflow_event (fifo_b_overflow_event)
+    .overflow_event (fifo_b_overflow_event),
+    .rd_pop         (),
+    .overflow_step  ()
+  );
+
+  // Slot grid and restart gaps
+  logic        pair_pass;
+  logic        gap_open;
+  logic [27:0] gap_slots;
+  logic [2:0]  gaps_closed;
+  logic        gap_inexact;
+  logic        sample_valid;
+
+  restart_gap u_restart_gap (
+    .clk           (core_clock),
+    .rst_n         (core_reset_n),
+    .scan_en       (scan_en),
+    .adc_a_alive   (adc_a_alive),
+    .pop           (fifo_a_pop),
+    .overflow_step (fifo_a_overflow_step),
+    .pair_take     (pair_take),
+    .clear         (datapath_clear),
+    .sample_valid  (sample_valid),
+    .pair_pass     (pair_pass),
+    .gap_open      (gap_open),
+    .gap_slots     (gap_slots),
+    .gaps_closed   (gaps_closed),
+    .gap_inexact   (gap_inexact)
   );
 
   // NCO and mixers
@@ -199,7 +230,7 @@
     .scan_en   (scan_en),
     .clear     (datapath_clear),
     .step      (nco_step),
-    .in_valid  (pair_take),
+    .in_valid  (pair_pass),
     .in_a      (fifo_a_data),
     .in_b      (fifo_b_data),
     .out_valid (nco_valid),
@@ -290,7 +321,6 @@
   logic        phase_valid;
   logic [15:0] phase_a;
   logic [15:0] phase_b;
-  logic        sample_valid;
   logic [31:0] sample;
   logic        output_drop_event;
 
@@ -490,6 +520,10 @@
     .fifo_a_overflow_event (fifo_a_overflow_event),
     .fifo_b_overflow_event (fifo_b_overflow_event),
     .output_drop_event     (output_drop_event),
+    .gap_open              (gap_open),
+    .gap_slots             (gap_slots),
+    .gaps_closed           (gaps_closed),
+    .gap_inexact           (gap_inexact),
     .host_restart          (host_restart),
     .engine_run            (engine_run),
     .keep_fill             (keep_fill),
--- a/rtl/restart_gap.sv
+++ b/rtl/restart_gap.sv
@@ -0,0 +1,126 @@
+// Slot grid on channel A and the gaps that data path restarts leave in the east stream.
+// Every sample that FIFO A pops or drops as full moves a sample number within the 16-sample
+// slot, and after every stop the first pair goes to the NCO only at the start of a slot. A gap
+// opens at the core reset and at every stop. It counts the words that the stop discards and then
+// every slot boundary until the data path is aligned again, and the next word that leaves closes it.
+module restart_gap (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic        adc_a_alive,
+  input  logic        pop,
+  input  logic [3:0]  overflow_step,
+  input  logic        pair_take,
+  input  logic        clear,
+  input  logic        sample_valid,
+  output logic        pair_pass,
+  output logic        gap_open,
+  output logic [27:0] gap_slots,
+  output logic [2:0]  gaps_closed,
+  output logic        gap_inexact
+);
+
+  localparam logic [27:0] SLOTS_MAX = '1;
+
+  logic [3:0]  sample_number;
+  logic [4:0]  sample_sum;
+  logic        slot_wrap;
+  logic        aligned;
+  logic [3:0]  pair_number;
+  logic        word_enters;
+  logic [1:0]  words_inside;
+  logic [1:0]  words_discarded;
+  logic        adc_a_was_alive;
+  logic        adc_a_fall;
+  logic        grid_clock;
+  logic        gap_close;
+  logic        gap_start;
+  logic        slot_counted;
+  logic [1:0]  slots_added;
+  logic [28:0] slots_sum;
+  logic        gap_clock;
+
+  // Sample number and alignment
+  // An overflow step and a pop together move the number by at most 16, so it wraps at most once.
+  assign sample_sum = {1'b0, sample_number} + 5'(pop) + 5'(overflow_step);
+  assign slot_wrap = sample_sum[4];
+  assign pair_pass = pair_take && (aligned || sample_number == 4'd0);
+
+  // Words inside the data path
+  // A word is inside from its 16th pair at the NCO until it leaves as sample_valid, 26 cycles
+  // later. Sixteen pairs take at least 16 cycles, so at most two words are inside at once.
+  assign word_enters = pair_pass && pair_number == 4'd15;
+  assign words_discarded = words_inside - 2'(sample_valid);
+  assign adc_a_fall = adc_a_was_alive && !adc_a_alive;
+
+  // Both gates also open while rst_n is low. The reset holds the flops in hardware, but a
+  // simulation that starts with rst_n already low sees no falling edge and reaches the reset
+  // branch only through a clock edge.
+  pcmp_clock_gate u_grid_gate (
+    .clk     (clk),
+    .enable  (pop || overflow_step != 4'd0 || clear || sample_valid || adc_a_alive != adc_a_was_alive || !rst_n),
+    .scan_en (scan_en),
+    .gclk    (grid_clock)
+  );
+
+  always_ff @(posedge grid_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      sample_number <= 4'd0;
+      aligned <= 1'b0;
+      pair_number <= 4'd0;
+      words_inside <= 2'd0;
+      adc_a_was_alive <= 1'b0;
+    end else begin
+      sample_number <= sample_sum[3:0];
+      adc_a_was_alive <= adc_a_alive;
+      if (clear) begin
+        aligned <= 1'b0;
+        pair_number <= 4'd0;
+        words_inside <= 2'd0;
+      end else begin
+        aligned <= aligned || pair_pass;
+        pair_number <= pair_number + 4'(pair_pass);
+        words_inside <= words_inside + 2'(word_enters) - 2'(sample_valid);
+      end
+    end
+  end
+
+  // Gap length, count and flags
+  // A word that leaves in the cycle of a stop closes the gap that is open and lies before the
+  // new one, so that stop opens a gap rather than adding to the old.
+  assign gap_close = gap_open && sample_valid;
+  assign gap_start = clear && (!gap_open || gap_close);
+  assign slot_counted = slot_wrap && (clear || (gap_open && !aligned));
+  assign slots_added = (clear ? words_discarded : 2'd0) + 2'(slot_counted);
+  assign slots_sum = {1'b0, gap_start ? 28'd0 : gap_slots} + 29'(slots_added);
+
+  pcmp_clock_gate u_gap_gate (
+    .clk     (clk),
+    .enable  (clear || gap_close || slot_counted || (gap_open && adc_a_fall) || !rst_n),
+    .scan_en (scan_en),
+    .gclk    (gap_clock)
+  );
+
+  always_ff @(posedge gap_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      gap_open <= 1'b1;
+      gap_slots <= 28'd0;
+      gaps_closed <= 3'd0;
+      gap_inexact <= 1'b0;
+    end else begin
+      gap_open <= gap_start || (gap_open && !gap_close);
+      gap_slots <= slots_sum[28] ? SLOTS_MAX : slots_sum[27:0];
+      gaps_closed <= gaps_closed + 3'(gap_close);
+      gap_inexact <= gap_start ? adc_a_fall : gap_inexact || (gap_open && adc_a_fall);
+    end
+  end
+
+  // The sizing of words_inside rests on these
+  always @(posedge clk) begin
+    if (rst_n && !clear) begin
+      assert (!(word_enters && words_inside == 2'd2 && !sample_valid));
+      assert (!(sample_valid && words_inside == 2'd0));
+    end
+  end
+
+endmodule
