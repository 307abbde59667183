--- a/model/cfa_model_pkg.sv
+++ b/model/cfa_model_pkg.sv
@@ -185,6 +185,15 @@
     return order;
   endfunction
 
+  // the error counts stop at 0xFFFF from release 2.1 on, and the frame count still wraps
+  function automatic logic [15:0] next_frame_count(input logic [15:0] count);
+    return count + 16'd1;
+  endfunction
+
+  function automatic logic [15:0] next_error_count(input logic [15:0] count);
+    return (count == 16'hFFFF) ? count : count + 16'd1;
+  endfunction
+
   class cfa_analysis_model;
     int unsigned hist[7][512];
     int unsigned samples;
--- a/model/check_model.sv
+++ b/model/check_model.sv
@@ -217,6 +217,13 @@
     expect_equal("saturated count", analysis.hist[2][7], 32'hFFFF_FFFF);
     expect_equal("count beside it", analysis.hist[1][0], 2);
 
+    // status counts at the top of their range
+    expect_equal("frame count", next_frame_count(16'h0000), 1);
+    expect_equal("frame count wraps", next_frame_count(16'hFFFF), 0);
+    expect_equal("error count", next_error_count(16'h0000), 1);
+    expect_equal("error count reaches 0xffff", next_error_count(16'hFFFE), 16'hFFFF);
+    expect_equal("error count stays at 0xffff", next_error_count(16'hFFFF), 16'hFFFF);
+
     // table hold register, its commit and the core's copy
     expect_equal("hold register at reset", hold.read(), 0);
     hold.write(32'hFFFF_FFFE);
