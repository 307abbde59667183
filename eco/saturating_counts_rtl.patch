diff -ru a/rtl/cfa_table.sv b/rtl/cfa_table.sv
--- a/rtl/cfa_table.sv
+++ b/rtl/cfa_table.sv
@@ -116,9 +116,16 @@
     end
   end
 
+  // from release 2.1 on the error counts stop at 0xffff
+  logic overrun_counted;
+  logic length_error_counted;
+
+  assign overrun_counted      = overrun && !(&overrun_count_q);
+  assign length_error_counted = length_error && !(&length_error_count_q);
+
   cfa_clock_gate u_overrun_gate (
     .clk         (clk),
-    .enable      (overrun),
+    .enable      (overrun_counted),
     .test_enable (scan_en),
     .gated_clk   (overrun_clk)
   );
@@ -133,7 +140,7 @@
 
   cfa_clock_gate u_length_error_gate (
     .clk         (clk),
-    .enable      (length_error),
+    .enable      (length_error_counted),
     .test_enable (scan_en),
     .gated_clk   (length_error_clk)
   );
