--- a/rtl/mtau.sv
+++ b/rtl/mtau.sv
@@ -337,6 +337,8 @@
 
   // History macros, each dout registered straight away
   pcmp_sram hist0 (
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
     .clk0   (clk),
     .csb0   (!history_enable0[0]),
     .web0   (!history_write0[0]),
@@ -351,6 +353,8 @@
   );
 
   pcmp_sram hist1 (
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
     .clk0   (clk),
     .csb0   (!history_enable0[1]),
     .web0   (!history_write0[1]),
@@ -365,6 +369,8 @@
   );
 
   pcmp_sram hist2 (
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
     .clk0   (clk),
     .csb0   (!history_enable0[2]),
     .web0   (!history_write0[2]),
@@ -379,6 +385,8 @@
   );
 
   pcmp_sram hist3 (
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
     .clk0   (clk),
     .csb0   (!history_enable0[3]),
     .web0   (!history_write0[3]),
@@ -439,6 +447,8 @@
   // Bin macros, low and high words of each bank; port 0 only writes
 
   pcmp_sram bin_even_lo (
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
     .clk0   (clk),
     .csb0   (!bin_write_enable[0]),
     .web0   (1'b0),
@@ -453,6 +463,8 @@
   );
 
   pcmp_sram bin_even_hi (
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
     .clk0   (clk),
     .csb0   (!bin_write_enable[0]),
     .web0   (1'b0),
@@ -467,6 +479,8 @@
   );
 
   pcmp_sram bin_odd_lo (
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
     .clk0   (clk),
     .csb0   (!bin_write_enable[1]),
     .web0   (1'b0),
@@ -481,6 +495,8 @@
   );
 
   pcmp_sram bin_odd_hi (
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
     .clk0   (clk),
     .csb0   (!bin_write_enable[1]),
     .web0   (1'b0),
--- a/rtl/pcmp_sram.sv
+++ b/rtl/pcmp_sram.sv
@@ -1,5 +1,12 @@
 // 256 x 32 SRAM, port 0 read/write, port 1 read only
+// Each port's clock is gated by its chip select, since the macro draws its full clock energy on a cycle without
+// access. A port's clock also passes the cycle after each access, so that the port stops in the state of a cycle
+// without access: the macro enables its word line while its clock is low and its registered chip select is on,
+// so a clock stopped after an access would hold the line on. The gates are open during the core reset, which
+// clears the ports in the same way.
 module pcmp_sram (
+  input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        clk0,
   input  logic        csb0,
   input  logic        web0,
@@ -13,15 +20,50 @@
   output logic [31:0] dout1
 );
 
+  logic accessed0;
+  logic accessed1;
+  logic port0_clock;
+  logic port1_clock;
+
+  always_ff @(posedge clk0 or negedge rst_n) begin
+    if (!rst_n) begin
+      accessed0 <= 1'b0;
+    end else begin
+      accessed0 <= !csb0;
+    end
+  end
+
+  always_ff @(posedge clk1 or negedge rst_n) begin
+    if (!rst_n) begin
+      accessed1 <= 1'b0;
+    end else begin
+      accessed1 <= !csb1;
+    end
+  end
+
+  pcmp_clock_gate u_clock0_gate (
+    .clk     (clk0),
+    .enable  (!csb0 || accessed0 || !rst_n),
+    .scan_en (scan_en),
+    .gclk    (port0_clock)
+  );
+
+  pcmp_clock_gate u_clock1_gate (
+    .clk     (clk1),
+    .enable  (!csb1 || accessed1 || !rst_n),
+    .scan_en (scan_en),
+    .gclk    (port1_clock)
+  );
+
   sky130_sram_1kbyte_1rw1r_32x256_8 macro (
-    .clk0   (clk0),
+    .clk0   (port0_clock),
     .csb0   (csb0),
     .web0   (web0),
     .wmask0 (wmask0),
     .addr0  (addr0),
     .din0   (din0),
     .dout0  (dout0),
-    .clk1   (clk1),
+    .clk1   (port1_clock),
     .csb1   (csb1),
     .addr1  (addr1),
     .dout1  (dout1)
