--- a/rtl/mtau.sv
+++ b/rtl/mtau.sv
@@ -265,6 +265,7 @@
     ) u_scheduler (
       .clk           (clk),
       .rst_n         (rst_n),
+      .scan_en       (scan_en),
       .write_pointer (write_pointer),
       .read_pointer  (read_pointer[bank]),
       .n_load        (n_load),
--- a/rtl/mtau_scheduler.sv
+++ b/rtl/mtau_scheduler.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // queue
   input  logic [4:0]  write_pointer,
@@ -57,6 +58,8 @@
   logic [4:0]  next_sample_slot;
   logic [4:0]  next_octave_slot;
   logic [5:0]  next_low;
+  logic        sample_clock;
+  logic        fill_clock;
 
   // Current step
   assign k = {octave, PARITY};
@@ -97,16 +100,13 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_pointer <= 5'd0;
-      sample_n <= 36'd0;
       slot <= 5'd0;
       octave <= 4'd0;
       lag <= 3'd0;
     end else if (n_load) begin
-      sample_n <= n_load_value;
       slot <= n_load_value[PARITY +: 5];
     end else if (sample_done) begin
       read_pointer <= read_pointer + 5'd1;
-      sample_n <= next_n;
       slot <= next_sample_slot;
       octave <= 4'd0;
       lag <= 3'd0;
@@ -119,9 +119,34 @@
     end
   end
 
+  // Sample counter
+  pcmp_clock_gate u_sample_gate (
+    .clk     (clk),
+    .enable  (n_load || sample_done || !rst_n),
+    .scan_en (scan_en),
+    .gclk    (sample_clock)
+  );
+
+  always_ff @(posedge sample_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      sample_n <= 36'd0;
+    end else if (n_load) begin
+      sample_n <= n_load_value;
+    end else if (sample_done) begin
+      sample_n <= next_n;
+    end
+  end
+
   // Fill counts, one per octave of the bank, saturating at 30
+  pcmp_clock_gate u_fill_gate (
+    .clk     (clk),
+    .enable  (fill_clear || octave_done || !rst_n),
+    .scan_en (scan_en),
+    .gclk    (fill_clock)
+  );
+
   for (genvar index = 0; index < 16; index++) begin : g_fill
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge fill_clock or negedge rst_n) begin
       if (!rst_n) begin
         fill[index] <= 5'd0;
       end else if (fill_clear) begin
