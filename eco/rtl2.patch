--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -191,7 +191,7 @@
   end
 
   assign defer_bin = bin_space && !write && !error_now;
-  assign defer_half = half_change && swap_wait;
+  assign defer_half = half_change && swap_wait && !error_now;
   assign immediate = access && !defer_bin && !defer_half;
   assign write_now = immediate && write && !error_now;
   assign read_now = immediate && !write && !error_now;
