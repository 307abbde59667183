--- a/model/cfa_model_pkg.sv
+++ b/model/cfa_model_pkg.sv
@@ -7,6 +7,7 @@
   localparam logic [15:0]  DEFAULT_RISE   = 16'h4000;
   localparam logic [15:0]  DEFAULT_FALL   = 16'h4000;
   localparam logic [11:0]  DEFAULT_ACTIVE_LINES = 12'd2160;
+  localparam logic         DEFAULT_TABLE_HOLD = 1'b0;
 
   localparam longint unsigned REFERENCE_DURATION = 9362;
 
@@ -266,4 +267,64 @@
     endfunction
   endclass
 
+  // table hold, from release 1.2 on
+  class cfa_hold_model;
+    logic register_hold = DEFAULT_TABLE_HOLD;
+    logic commit_hold = DEFAULT_TABLE_HOLD;
+    logic core_hold = DEFAULT_TABLE_HOLD;
+    bit   requested = 1'b0;
+    int   presented = 0;
+    int   discarded = 0;
+
+    // the caller refuses a write while a commit is pending, as for every configuration register
+    function void write(input logic [31:0] data);
+      register_hold = data[0];
+    endfunction
+
+    function logic [31:0] read();
+      return {31'h0, register_hold};
+    endfunction
+
+    function void commit();
+      commit_hold = register_hold;
+      requested = 1'b1;
+    endfunction
+
+    // the core's copy loads from the commit set at a frame gap
+    function void take();
+      if (requested)
+        core_hold = commit_hold;
+      requested = 1'b0;
+    endfunction
+
+    function void withdraw();
+      requested = 1'b0;
+    endfunction
+
+    // The commit set is not reset, so a request still pending on the pclk side is taken again after
+    // a core reset. Whether an APB reset withdrew a request before the core took it is for the caller.
+    function void core_reset(input bit pending);
+      core_hold = DEFAULT_TABLE_HOLD;
+      requested = pending;
+    endfunction
+
+    function void apb_reset();
+      register_hold = DEFAULT_TABLE_HOLD;
+    endfunction
+
+    // a completed table at its swap point; under the hold the table in force stays, and with it the
+    // filter's previous table
+    function bit swap(input logic [111:0] completed_duration, input logic [20:0] completed_order,
+                      inout logic [111:0] duration, inout logic [20:0] order);
+      if (core_hold) begin
+        discarded++;
+        return 1'b0;
+      end
+      duration = completed_duration;
+      order = completed_order;
+      presented++;
+      return 1'b1;
+    endfunction
+  endclass
+
 endpackage
--- a/model/check_model.sv
+++ b/model/check_model.sv
@@ -62,9 +62,13 @@
   logic [83:0]  drives;
   longint       sum;
   cfa_analysis_model analysis;
+  cfa_hold_model hold;
+  logic [111:0] completed_duration;
+  logic [20:0]  completed_order;
 
   initial begin
     analysis = new();
+    hold = new();
 
     // seed table
     expect_equal("seed 0", seed(0), 32514);
@@ -213,6 +217,64 @@
     expect_equal("saturated count", analysis.hist[2][7], 32'hFFFF_FFFF);
     expect_equal("count beside it", analysis.hist[1][0], 2);
 
+    // table hold register, its commit and the core's copy
+    expect_equal("hold register at reset", hold.read(), 0);
+    hold.write(32'hFFFF_FFFE);
+    expect_equal("hold register bit 0 only", hold.read(), 0);
+    hold.write(32'h0000_0003);
+    expect_equal("hold register written", hold.read(), 1);
+    hold.take();
+    expect_equal("hold taken with no commit", hold.core_hold, 0);
+    hold.commit();
+    expect_equal("hold committed, not yet taken", hold.core_hold, 0);
+    hold.take();
+    expect_equal("hold taken at a frame gap", hold.core_hold, 1);
+
+    // a table discarded under the hold, the next filtered against the held reset table
+    duration = RESET_DURATION;
+    order = RESET_ORDER;
+    analysis.clear();
+    analysis.add_sample(seven_bins(511, 511, 511, 511, 511, 511, 0));
+    analysis.analyze(DEFAULT_PCT, 16'h8000, 16'h8000, duration, completed_duration, completed_order);
+    expect_equal("table under the hold", hold.swap(completed_duration, completed_order, duration, order), 0);
+    expect_table("held table", duration, order, RESET_DURATION, RESET_ORDER);
+    analysis.analyze(DEFAULT_PCT, DEFAULT_RISE, DEFAULT_FALL, duration, completed_duration, completed_order);
+    expect_table("filtered against the held table", completed_duration, completed_order,
+                 seven(10138, 10141, 10141, 10141, 10141, 10141, 4692), slots(1, 2, 3, 4, 5, 0, 6));
+    hold.write(32'h0);
+    hold.commit();
+    hold.take();
+    expect_equal("table after the hold", hold.swap(completed_duration, completed_order, duration, order), 1);
+    expect_table("table in force after the hold", duration, order,
+                 seven(10138, 10141, 10141, 10141, 10141, 10141, 4692), slots(1, 2, 3, 4, 5, 0, 6));
+    expect_equal("tables discarded", hold.discarded, 1);
+    expect_equal("tables presented", hold.presented, 1);
+
+    // each reset alone with the hold in force
+    hold.write(32'h1);
+    hold.commit();
+    hold.take();
+    hold.core_reset(1'b0);
+    expect_equal("hold register after a core reset", hold.read(), 1);
+    expect_equal("core's hold after a core reset", hold.core_hold, 0);
+    hold.commit();
+    hold.take();
+    hold.apb_reset();
+    expect_equal("hold register after an APB reset", hold.read(), 0);
+    expect_equal("core's hold after an APB reset", hold.core_hold, 1);
+    hold.write(32'h1);
+    hold.commit();
+    hold.core_reset(1'b1);
+    expect_equal("core's hold with a commit pending at a core reset", hold.core_hold, 0);
+    hold.take();
+    expect_equal("commit set taken again after a core reset", hold.core_hold, 1);
+    hold.write(32'h0);
+    hold.commit();
+    hold.apb_reset();
+    hold.withdraw();
+    hold.take();
+    expect_equal("commit withdrawn by an APB reset", hold.core_hold, 1);
+
     // the table never sums above 1.0
     void'($urandom(1));
     for (int trial = 0; trial < 2000; trial++) begin
