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
@@ -28,6 +28,11 @@
   input  logic        fifo_a_overflow_event,
   input  logic        fifo_b_overflow_event,
   input  logic        output_drop_event,
+  input  logic        gap_open,
+  input  logic [2:0]  gaps_closed,
+  input  logic        gap_inexact,
+  input  logic [31:0] gap_word,
+  input  logic [31:0] gap_missed,
 
   // engine controls
   output logic        host_restart,
@@ -99,7 +104,12 @@
   localparam logic [4:0] LAST_RESTART_N_HI = 5'd28;
   localparam logic [4:0] LAST_RESTART_COUNT_LO = 5'd29;
   localparam logic [4:0] LAST_RESTART_COUNT_HI = 5'd30;
-  localparam logic [4:0] LAST = 5'd30;
+  localparam logic [4:0] RESTART_GAP = 5'd31;
+
+  // register word indices from 0x080
+  localparam logic [4:0] GAP_WORD = 5'd0;
+  localparam logic [4:0] GAP_MISSED = 5'd1;
+  localparam logic [4:0] SECOND_LAST = 5'd1;
 
   localparam logic [31:0] BLOCK_ID = 32'h50434D50;
 
@@ -112,6 +122,7 @@
 
   logic [4:0]  index;
   logic        bin_space;
+  logic        second_page;
   logic        mapped;
   logic        writable;
   logic        n_locked;
@@ -151,11 +162,12 @@
   // Decode
   assign index = addr[6:2];
   assign bin_space = addr[11];
-  assign mapped = addr[1:0] == 2'd0 && (bin_space || (addr[10:7] == 4'd0 && index <= LAST));
+  assign second_page = !bin_space && addr[10:7] == 4'd1;
+  assign mapped = addr[1:0] == 2'd0 && (bin_space || addr[10:7] == 4'd0 || (second_page && index <= SECOND_LAST));
 
   always_comb begin
     case (index)
-      CONTROL, NCO_STEP, HALF, STATUS, OUTPUT_DROPS, QUEUE_DROPS, N_LO, N_HI: writable = !bin_space;
+      CONTROL, NCO_STEP, HALF, STATUS, OUTPUT_DROPS, QUEUE_DROPS, N_LO, N_HI: writable = !bin_space && !second_page;
       default: writable = 1'b0;
     endcase
   end
@@ -192,8 +204,8 @@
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
@@ -219,8 +231,16 @@
       LAST_RESTART_N_HI: read_value = {28'd0, last_restart_n[35:32]};
       LAST_RESTART_COUNT_LO: read_value = last_restart_count[31:0];
       LAST_RESTART_COUNT_HI: read_value = last_restart_count[63:32];
+      RESTART_GAP: read_value = {27'd0, gap_open, gap_inexact, gaps_closed};
       default: read_value = 32'd0;
     endcase
+    if (second_page) begin
+      case (index)
+        GAP_WORD: read_value = gap_word;
+        GAP_MISSED: read_value = gap_missed;
+        default: read_value = 32'd0;
+      endcase
+    end
   end
 
   // Deferred accesses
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
@@ -176,7 +180,36 @@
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
+  logic [2:0]  gaps_closed;
+  logic        gap_inexact;
+  logic [31:0] gap_word;
+  logic [31:0] gap_missed;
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
+    .gaps_closed   (gaps_closed),
+    .gap_inexact   (gap_inexact),
+    .gap_word      (gap_word),
+    .gap_missed    (gap_missed)
   );
 
   // NCO and mixers
@@ -199,7 +232,7 @@
     .scan_en   (scan_en),
     .clear     (datapath_clear),
     .step      (nco_step),
-    .in_valid  (pair_take),
+    .in_valid  (pair_pass),
     .in_a      (fifo_a_data),
     .in_b      (fifo_b_data),
     .out_valid (nco_valid),
@@ -290,7 +323,6 @@
   logic        phase_valid;
   logic [15:0] phase_a;
   logic [15:0] phase_b;
-  logic        sample_valid;
   logic [31:0] sample;
   logic        output_drop_event;
 
@@ -490,6 +522,11 @@
     .fifo_a_overflow_event (fifo_a_overflow_event),
     .fifo_b_overflow_event (fifo_b_overflow_event),
     .output_drop_event     (output_drop_event),
+    .gap_open              (gap_open),
+    .gaps_closed           (gaps_closed),
+    .gap_inexact           (gap_inexact),
+    .gap_word              (gap_word),
+    .gap_missed            (gap_missed),
     .host_restart          (host_restart),
     .engine_run            (engine_run),
     .keep_fill             (keep_fill),
--- a/rtl/restart_gap.sv
+++ b/rtl/restart_gap.sv
@@ -0,0 +1,142 @@
+// Slot grid on channel A and the gaps that data path restarts leave in the east stream.
+// Every sample that FIFO A pops or drops as full advances a sample count of 16-sample slots, and
+// after every stop the first pair goes to the NCO only at the start of a slot. Words that leave
+// the data path are numbered too, so a run's missed slots are its first slot minus the number of
+// its first word. The first word of a run after a stop closes the gap and latches both numbers.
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
+  output logic [2:0]  gaps_closed,
+  output logic        gap_inexact,
+  output logic [31:0] gap_word,
+  output logic [31:0] gap_missed
+);
+
+  logic [3:0]  sample_number;
+  logic [31:0] slot_number;
+  logic        grid_clock;
+  logic [31:0] word_number;
+  logic        word_clock;
+  logic        aligned;
+  logic        run_start;
+  logic [31:0] run_missed;
+  logic        run_clock;
+  logic        inexact;
+  logic        gap_close;
+  logic        gap_start;
+  logic        flag_clock;
+  logic        record_clock;
+
+  // Sample and slot numbers
+  // Every gate here also opens while rst_n is low. The reset holds the flops in hardware, but a
+  // simulation that starts with rst_n already low sees no falling edge and reaches the reset
+  // branch only through a clock edge.
+  pcmp_clock_gate u_grid_gate (
+    .clk     (clk),
+    .enable  (pop || overflow_step != 4'd0 || !rst_n),
+    .scan_en (scan_en),
+    .gclk    (grid_clock)
+  );
+
+  always_ff @(posedge grid_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      sample_number <= 4'd0;
+      slot_number <= 32'd0;
+    end else begin
+      {slot_number, sample_number} <= {slot_number, sample_number} + 36'(pop) + 36'(overflow_step);
+    end
+  end
+
+  // Word number
+  pcmp_clock_gate u_word_gate (
+    .clk     (clk),
+    .enable  (sample_valid || !rst_n),
+    .scan_en (scan_en),
+    .gclk    (word_clock)
+  );
+
+  always_ff @(posedge word_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      word_number <= 32'd0;
+    end else begin
+      word_number <= word_number + 32'd1;
+    end
+  end
+
+  // Start of a run at a slot
+  // The data path is empty when a run starts, so its first word will take the present word number.
+  assign pair_pass = pair_take && (aligned || sample_number == 4'd0);
+  assign run_start = pair_pass && !aligned;
+
+  pcmp_clock_gate u_run_gate (
+    .clk     (clk),
+    .enable  (run_start || !rst_n),
+    .scan_en (scan_en),
+    .gclk    (run_clock)
+  );
+
+  always_ff @(posedge run_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      run_missed <= 32'd0;
+    end else begin
+      run_missed <= slot_number - word_number;
+    end
+  end
+
+  // Gap flags
+  // A word that leaves in the cycle of a stop belongs to the run that the stop ends. It closes the
+  // gap that is open, and the stop opens a new one.
+  assign gap_close = gap_open && sample_valid;
+  assign gap_start = clear && (!gap_open || gap_close);
+
+  pcmp_clock_gate u_flag_gate (
+    .clk     (clk),
+    .enable  (clear || run_start || gap_close || (gap_open && !adc_a_alive) || !rst_n),
+    .scan_en (scan_en),
+    .gclk    (flag_clock)
+  );
+
+  always_ff @(posedge flag_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      aligned <= 1'b0;
+      gap_open <= 1'b1;
+      inexact <= 1'b0;
+    end else begin
+      aligned <= !clear && (aligned || pair_pass);
+      gap_open <= gap_start || (gap_open && !gap_close);
+      inexact <= gap_start ? !adc_a_alive : inexact || (gap_open && !adc_a_alive);
+    end
+  end
+
+  // Record of the last closed gap
+  pcmp_clock_gate u_record_gate (
+    .clk     (clk),
+    .enable  (gap_close || !rst_n),
+    .scan_en (scan_en),
+    .gclk    (record_clock)
+  );
+
+  always_ff @(posedge record_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      gaps_closed <= 3'd0;
+      gap_inexact <= 1'b0;
+      gap_word <= 32'd0;
+      gap_missed <= 32'd0;
+    end else begin
+      gaps_closed <= gaps_closed + 3'd1;
+      gap_inexact <= inexact;
+      gap_word <= word_number;
+      gap_missed <= run_missed;
+    end
+  end
+
+endmodule
