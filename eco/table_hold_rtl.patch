--- a/rtl/cfa_config_sync.sv
+++ b/rtl/cfa_config_sync.sv
@@ -2,7 +2,7 @@
   input  logic         pclk,
   input  logic         pclk_rst_n,
   input  logic         commit,
-  input  logic [299:0] commit_set,
+  input  logic [300:0] commit_set,
   output logic         pending,
   output logic         status_valid,
   output logic [180:0] status_data_pclk,
@@ -16,6 +16,7 @@
   output logic [15:0]  rise,
   output logic [15:0]  fall,
   output logic [11:0]  active_lines,
+  output logic         table_hold,
   input  logic         status_capture,
   input  logic [180:0] status_data
 );
@@ -37,6 +38,7 @@
   logic [15:0]  rise_q;
   logic [15:0]  fall_q;
   logic [11:0]  active_lines_q;
+  logic         table_hold_q;
   logic         status_acknowledge_core;
   logic         status_request_q;
   logic         status_wanted_q;
@@ -123,11 +125,13 @@
       rise_q         <= 16'h4000;
       fall_q         <= 16'h4000;
       active_lines_q <= 12'd2160;
+      table_hold_q   <= 1'b0;
     end else begin
       pct_q          <= commit_set[255:144];
       rise_q         <= commit_set[271:256];
       fall_q         <= commit_set[287:272];
       active_lines_q <= commit_set[299:288];
+      table_hold_q   <= commit_set[300];
     end
   end
 
@@ -135,6 +139,7 @@
   assign rise         = rise_q;
   assign fall         = fall_q;
   assign active_lines = active_lines_q;
+  assign table_hold   = table_hold_q;
 
   // status request, core side
   cfa_sync u_status_acknowledge_sync (
--- a/rtl/cfa_regs.sv
+++ b/rtl/cfa_regs.sv
@@ -14,7 +14,7 @@
   input  logic         status_valid,
   input  logic [180:0] status_data,
   output logic         commit,
-  output logic [299:0] commit_set
+  output logic [300:0] commit_set
 );
 
   localparam logic [9:0] MATRIX_WORD             = 10'h000;
@@ -22,6 +22,7 @@
   localparam logic [9:0] RISE_WORD               = 10'h018;
   localparam logic [9:0] FALL_WORD               = 10'h019;
   localparam logic [9:0] ACTIVE_LINES_WORD       = 10'h01A;
+  localparam logic [9:0] TABLE_HOLD_WORD         = 10'h01B;
   localparam logic [9:0] CONTROL_WORD            = 10'h01C;
   localparam logic [9:0] STATUS_WORD             = 10'h01D;
   localparam logic [9:0] FRAME_COUNT_WORD        = 10'h020;
@@ -37,6 +38,7 @@
   logic         rise_select;
   logic         fall_select;
   logic         active_lines_select;
+  logic         table_hold_select;
   logic         control_select;
   logic         config_select;
   logic         write_refused;
@@ -54,9 +56,10 @@
   logic [15:0]  rise_q;
   logic [15:0]  fall_q;
   logic [11:0]  active_lines_q;
+  logic         table_hold_q;
   logic [15:0]  filter_limited;
   logic         commit_clk;
-  logic [299:0] commit_set_q;
+  logic [300:0] commit_set_q;
 
   // address decode
   assign word = paddr[11:2];
@@ -73,8 +76,10 @@
   assign rise_select         = word == RISE_WORD;
   assign fall_select         = word == FALL_WORD;
   assign active_lines_select = word == ACTIVE_LINES_WORD;
+  assign table_hold_select   = word == TABLE_HOLD_WORD;
   assign control_select      = word == CONTROL_WORD;
-  assign config_select       = |matrix_select || |pct_select || rise_select || fall_select || active_lines_select;
+  assign config_select       = |matrix_select || |pct_select || rise_select || fall_select || active_lines_select ||
+                               table_hold_select;
   assign write_refused       = pending || !(config_select || control_select);
 
   // read data
@@ -97,6 +102,7 @@
       RISE_WORD:               read_value[15:0] = rise_q;
       FALL_WORD:               read_value[15:0] = fall_q;
       ACTIVE_LINES_WORD:       read_value[11:0] = active_lines_q;
+      TABLE_HOLD_WORD:         read_value[0]    = table_hold_q;
       STATUS_WORD:             read_value[1:0]  = {status_valid, pending};
       FRAME_COUNT_WORD:        read_value[15:0] = status_data[15:0];
       OVERRUN_COUNT_WORD:      read_value[15:0] = status_data[31:16];
@@ -222,6 +228,15 @@
     end
   end
 
+  // a single bit takes a load enable rather than a clock gate of its own
+  always_ff @(posedge pclk or negedge rst_n) begin
+    if (!rst_n) begin
+      table_hold_q <= 1'b0;
+    end else if (write_enable && table_hold_select) begin
+      table_hold_q <= pwdata[0];
+    end
+  end
+
   // commit set
   // no reset, so an APB reset during a transfer leaves the core a complete
   // set to capture
@@ -235,7 +250,7 @@
   );
 
   always_ff @(posedge commit_clk) begin
-    commit_set_q <= {active_lines_q, fall_q, rise_q, pct_value, matrix_value};
+    commit_set_q <= {table_hold_q, active_lines_q, fall_q, rise_q, pct_value, matrix_value};
   end
 
   assign commit_set = commit_set_q;
--- a/rtl/cfa_table.sv
+++ b/rtl/cfa_table.sv
@@ -11,8 +11,10 @@
   input  logic         lanes_busy,
   input  logic         engine_idle,
   input  logic         cfg_request,
+  input  logic         table_hold,
   output logic         table_taken,
   output logic         cfg_take,
+  output logic         table_load,
   output logic [111:0] gain,
   output logic [63:0]  cap,
   output logic [111:0] prev_duration,
@@ -50,6 +52,10 @@
   assign table_taken = table_ready && frame_gap;
   assign cfg_take    = cfg_request && engine_idle && !table_ready && frame_gap;
 
+  // under the hold the engine is still released, but the table in force,
+  // the lanes' constants and tbl_valid stay as they are
+  assign table_load  = table_taken && !table_hold;
+
   // lane constants
   // the engine holds its results while table_ready is high, and the lanes
   // copy them straight from it in the swap cycle
@@ -59,7 +65,7 @@
   // table in force
   cfa_clock_gate u_table_gate (
     .clk         (clk),
-    .enable      (table_taken),
+    .enable      (table_load),
     .test_enable (scan_en),
     .gated_clk   (table_clk)
   );
@@ -86,7 +92,7 @@
       status_capture_q <= 1'b0;
     end else begin
       started_q        <= 1'b1;
-      tbl_valid_q      <= table_taken || !started_q;
+      tbl_valid_q      <= table_load || !started_q;
       status_capture_q <= close_normal || length_error || !started_q;
     end
   end
--- a/rtl/ellsworth_cfa.sv
+++ b/rtl/ellsworth_cfa.sv
@@ -61,6 +61,8 @@
   logic [63:0]         new_cap;
   logic                table_taken;
   logic                cfg_take;
+  logic                table_load;
+  logic                table_hold;
   logic                cfg_request;
   logic [111:0]        gain;
   logic [63:0]         cap;
@@ -73,7 +75,7 @@
   logic [15:0]         fall;
   logic [11:0]         active_lines;
   logic                commit;
-  logic [299:0]        commit_set;
+  logic [300:0]        commit_set;
   logic                pending;
   logic                status_valid;
   logic [180:0]        status_data_pclk;
@@ -107,7 +109,7 @@
       .in_pixel    (s_axis_tdata[36*lane +: 36]),
       .matrix_load (cfg_take),
       .matrix      (matrix),
-      .table_load  (table_taken),
+      .table_load  (table_load),
       .gain        (gain),
       .cap         (cap),
       .tap_valid   (tap_valid[lane]),
@@ -196,8 +198,10 @@
     .lanes_busy     (lanes_busy),
     .engine_idle    (engine_idle),
     .cfg_request    (cfg_request),
+    .table_hold     (table_hold),
     .table_taken    (table_taken),
     .cfg_take       (cfg_take),
+    .table_load     (table_load),
     .gain           (gain),
     .cap            (cap),
     .prev_duration  (prev_duration),
@@ -249,6 +253,7 @@
     .rise             (rise),
     .fall             (fall),
     .active_lines     (active_lines),
+    .table_hold       (table_hold),
     .status_capture   (status_capture),
     .status_data      (status_data)
   );
