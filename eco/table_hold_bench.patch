--- a/tb/ellsworth_cfa_tb.sv
+++ b/tb/ellsworth_cfa_tb.sv
@@ -52,6 +52,8 @@
   // lowest duration that the filter and scaling arithmetic allow, so the gain step never sees zero
   localparam longint DURATION_FLOOR = 10;
   localparam real RESET_MIN_NS = 80.0;
+  // cycles past the last sure swap point and the emptying of the lanes before a held table counts as discarded
+  localparam int DISCARD_MARGIN = 2;
 
   // Lowest duration that one analysis can leave a field that held at least floor. The other six
   // fields are taken at the largest filtered sum that the table and the rise constant allow.
@@ -126,7 +128,7 @@
   // given edge on, for good (final).
   typedef enum int {TAKE_OPEN, TAKE_FORCED, TAKE_FINAL} take_t;
   typedef enum int {PENDING_IDLE, PENDING_SURE, PENDING_MAYBE} pending_t;
-  typedef enum int {REG_MATRIX, REG_PCT, REG_RISE, REG_FALL, REG_LINES, REG_CONTROL, REG_STATUS,
+  typedef enum int {REG_MATRIX, REG_PCT, REG_RISE, REG_FALL, REG_LINES, REG_HOLD, REG_CONTROL, REG_STATUS,
                     REG_FRAMES, REG_OVERRUNS, REG_LENGTH_ERRORS, REG_DURATION, REG_ORDER,
                     REG_NONE} register_t;
   typedef enum int {SCENE_RANDOM, SCENE_TINT, SCENE_BLACK, SCENE_PALETTE, SCENE_COLUMNS} scene_t;
@@ -213,6 +215,9 @@
     logic [35:0] analysis_samples[$];
     cfa_analysis_model analysis_model;
     cfa_analysis_model planning_model;
+    cfa_hold_model     hold_model;
+    int                tables_mark = 0;
+    int                discarded_mark = 0;
 
     status_entry_t status_log[$];
     int            snapshot_last = -1000000;
@@ -372,6 +377,7 @@
         24: return REG_RISE;
         25: return REG_FALL;
         26: return REG_LINES;
+        27: return REG_HOLD;
         28: return REG_CONTROL;
         29: return REG_STATUS;
         32: return REG_FRAMES;
@@ -384,7 +390,23 @@
 
     function bit is_config_register(input register_t kind);
       return kind == REG_MATRIX || kind == REG_PCT || kind == REG_RISE || kind == REG_FALL ||
-             kind == REG_LINES;
+             kind == REG_LINES || kind == REG_HOLD;
+    endfunction
+
+    // TABLE_HOLD lives in the hold model, the other configuration registers in apb_regs
+    function logic [31:0] apb_read(input logic [11:0] address);
+      int index;
+      if (register_at(address, index) == REG_HOLD)
+        return hold_model.read();
+      return config_read(apb_regs, address);
+    endfunction
+
+    function void apb_store(input logic [11:0] address, input logic [31:0] data);
+      int index;
+      if (register_at(address, index) == REG_HOLD)
+        hold_model.write(data);
+      else
+        apb_regs = config_store(apb_regs, address, data);
     endfunction
 
     function logic [31:0] config_read(input config_t c, input logic [11:0] address);
@@ -502,6 +524,7 @@
       if (last_old_edge > taken - LATENCY)
         fail($sformatf("configuration changed between the beats taken at edges %0d and %0d, with the lanes not empty",
                        last_old_edge, taken));
+      take_hold();
       core_config = candidate_config;
       candidate_valid = 1'b0;
       config_switches++;
@@ -554,8 +577,10 @@
         other = core_config;
       end else if (match_old && !match_new) begin
         last_old_edge = b.taken;
-        if (candidate_mode == TAKE_FINAL && b.taken >= candidate_edge)
+        if (candidate_mode == TAKE_FINAL && b.taken >= candidate_edge) begin
           candidate_valid = 1'b0;
+          hold_model.withdraw();
+        end
       end else if (match_old && match_new) begin
         ambiguous = 1'b1;
         other = candidate_config;
@@ -717,6 +742,7 @@
             if (candidate_valid && candidate_config == analysis_alternative) begin
               core_config = candidate_config;
               candidate_valid = 1'b0;
+              hold_model.take();
             end
           end
         end
@@ -733,8 +759,9 @@
           if (delay > max_table_cycles)
             max_table_cycles = delay;
         end
-        table_duration = duration;
-        table_order = order;
+        if (!hold_model.swap(duration, order, table_duration, table_order))
+          fail($sformatf("tbl_valid with the hold in force, for the table of the frame closed at edge %0d",
+                         analysis_close_edge));
         analysis_valid = 1'b0;
         analysis_samples.delete();
       end
@@ -750,6 +777,40 @@
       log_status(c);
     endfunction
 
+    function void discard_table();
+      logic [111:0] duration;
+      logic [20:0]  order;
+      expected_table(analysis_config, duration, order);
+      if (hold_model.swap(duration, order, table_duration, table_order))
+        fail("bench: a table taken as discarded with the hold off");
+      analysis_valid = 1'b0;
+      analysis_samples.delete();
+      last_swap_edge = vif.cycle;
+    endfunction
+
+    // A table discarded under the hold leaves no trace at the ports. It is taken as discarded once it
+    // is surely complete with the lanes empty and no frame open, and the start-of-frame guard keeps
+    // every start of frame out of the window before that.
+    function void check_discard();
+      int c = vif.cycle;
+      if (analysis_valid && hold_model.core_hold && !frame_open &&
+          c >= analysis_close_edge + TABLE_MAX + DISCARD_MARGIN && c >= last_beat + LATENCY + DISCARD_MARGIN)
+        discard_table();
+    endfunction
+
+    // The core takes a commit only with the engine idle, so a table that waited when the hold changed
+    // is gone by then, discarded if the hold was in force and presented otherwise.
+    function void take_hold();
+      if (analysis_valid && hold_model.requested && hold_model.commit_hold != hold_model.core_hold) begin
+        if (hold_model.core_hold)
+          discard_table();
+        else
+          fail($sformatf("commit that sets the hold taken ahead of the table of the frame closed at edge %0d",
+                         analysis_close_edge));
+      end
+      hold_model.take();
+    endfunction
+
     // core reset
     function void enter_core_reset();
       core_in_reset = 1'b1;
@@ -783,6 +844,7 @@
       last_swap_edge = -1000000;
       last_old_edge = -1000000;
       core_config = default_config();
+      hold_model.core_reset(commit_outstanding);
       reset_overlap = !vif.presetn;
       if (commit_outstanding) begin
         candidate_valid = 1'b1;
@@ -796,8 +858,10 @@
 
     function void leave_core_reset();
       core_in_reset = 1'b0;
-      if (reset_overlap)
+      if (reset_overlap) begin
         candidate_valid = 1'b0;
+        hold_model.withdraw();
+      end
       clear_edge = core_release_edge;
       table_edge = core_release_edge + 2;
       snapshot_event(core_release_edge + 2);
@@ -915,6 +979,7 @@
       check_output();
       check_forced_take();
       check_table();
+      check_discard();
       record_input();
     endfunction
 
@@ -924,6 +989,8 @@
       // a reset asserted at the sampling instant is judged from the next sample
       if ($realtime == apb_assert_time)
         return;
+      if (!(vif.psel && vif.penable && vif.pwrite) && vif.pslverr !== 1'b0)
+        fail($sformatf("pslverr %b outside the access phase of a write", vif.pslverr));
       if (vif.presetn !== 1'b1 || upcoming <= apb_release_edge + 2) begin
         if (vif.pready !== 1'b0)
           fail("pready not low while the APB domain is in reset");
@@ -1082,6 +1149,7 @@
       drive.presetn = 1'b0;
       ->driven;
       apb_regs = default_config();
+      hold_model.apb_reset();
       commit_outstanding = 1'b0;
       apb_reset_cycle = vif.cycle;
       if (vif.core_rst_n !== 1'b1)
@@ -1166,7 +1234,8 @@
         return PENDING_SURE;
       if (frame_open && frame_start_edge < commit_core_cycle)
         return PENDING_SURE;
-      if (analysis_valid && analysis_close_edge < commit_core_cycle)
+      // a discard under the hold shows at no port, so that analysis may already have ended
+      if (analysis_valid && analysis_close_edge < commit_core_cycle && !hold_model.core_hold)
         return PENDING_SURE;
       return PENDING_MAYBE;
     endfunction
@@ -1181,6 +1250,7 @@
 
     function void start_commit();
       if (candidate_valid && candidate_mode == TAKE_FORCED && expected.size() == 0) begin
+        take_hold();
         core_config = candidate_config;
         candidate_valid = 1'b0;
         config_switches++;
@@ -1188,6 +1258,7 @@
       if (candidate_valid)
         fail("bench: a new commit before the configuration of the last one was seen");
       commit_set = apb_regs;
+      hold_model.commit();
       commit_outstanding = 1'b1;
       commit_edge = access_edge;
       commit_core_cycle = access_core_cycle;
@@ -1221,13 +1292,13 @@
           if (error)
             fail($sformatf("write of %h to %h refused with nothing pending", data, address));
           else
-            apb_regs = config_store(apb_regs, address, data);
+            apb_store(address, data);
         end else if (pending == PENDING_SURE) begin
           if (!error)
             fail($sformatf("write to %h accepted while a commit was pending", address));
         end else if (!error) begin
           pending_dropped();
-          apb_regs = config_store(apb_regs, address, data);
+          apb_store(address, data);
         end
       end else if (kind == REG_CONTROL) begin
         if (data[0]) begin
@@ -1276,9 +1347,8 @@
       if (error)
         fail($sformatf("read of %h ended with pslverr", address));
       if (is_config_register(kind)) begin
-        if (value !== config_read(apb_regs, address))
-          fail($sformatf("read of %h: expected %h, got %h", address, config_read(apb_regs, address),
-                         value));
+        if (value !== apb_read(address))
+          fail($sformatf("read of %h: expected %h, got %h", address, apb_read(address), value));
       end else if (kind == REG_CONTROL || kind == REG_NONE) begin
         if (value !== 32'h0)
           fail($sformatf("read of %h: expected zero, got %h", address, value));
@@ -1296,6 +1366,7 @@
       reg_read(12'h060, value);
       reg_read(12'h064, value);
       reg_read(12'h068, value);
+      reg_read(12'h06C, value);
     endtask
 
     task write_config(input config_t c, input bit every = 1'b0);
@@ -1982,9 +2053,8 @@
 
     task test_registers();
       logic [31:0] value;
-      logic [11:0] unmapped[$] = '{12'h024, 12'h028, 12'h03C, 12'h05C, 12'h06C, 12'h078, 12'h07C,
-                                   12'h08C, 12'h0B0, 12'h0B4, 12'h0FC, 12'h100, 12'h400, 12'h800,
-                                   12'hFFC};
+      logic [11:0] unmapped[$] = '{12'h024, 12'h028, 12'h03C, 12'h05C, 12'h078, 12'h07C, 12'h08C,
+                                   12'h0B0, 12'h0B4, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
       logic [11:0] read_only[$] = '{12'h074, 12'h080, 12'h084, 12'h088, 12'h090, 12'h0A8, 12'h0AC};
       logic [15:0] filter_probe[7] = '{16'h0000, 16'h0001, 16'h7FFF, 16'h8000, 16'h8001, 16'hC000,
                                        16'hFFFF};
@@ -2003,7 +2073,10 @@
       for (int f = 0; f < 7; f++)
         reg_write(12'(12'h040 + 4 * f), random32());
       reg_write(12'h068, random32());
+      reg_write(12'h06C, 32'hFFFF_FFFF);
       read_config_registers();
+      reg_write(12'h06C, 32'hFFFF_FFFE);
+      reg_read(12'h06C, value);
       for (int k = 0; k < 7; k++) begin
         reg_write(12'h060, {16'h0, filter_probe[k]});
         reg_write(12'h064, {16'h0, filter_probe[6 - k]});
@@ -2036,6 +2109,7 @@
       reg_read(12'h074, value, 1'b1);
       reg_write(12'h000, 32'h0000_7777);
       reg_write(12'h068, 32'h0000_0003);
+      reg_write(12'h06C, 32'h0000_0001);
       read_config_registers();
       wait_commit_taken();
       reg_write(12'h000, 32'h0000_2000);
@@ -2209,10 +2283,38 @@
       check_status("after committing again");
     endtask
 
+    // an access whose setup phase ends on the third rising edge of pclk after the release of presetn
+    task first_access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                      output logic [31:0] read_data, output bit done);
+      @(posedge vif.pclk);
+      @(posedge vif.pclk);
+      #1;
+      drive.psel = 1'b1;
+      drive.penable = 1'b0;
+      drive.pwrite = write;
+      drive.paddr = address;
+      drive.pwdata = data;
+      ->driven;
+      @(posedge vif.pclk);
+      #1;
+      drive.penable = 1'b1;
+      ->driven;
+      @(negedge vif.pclk);
+      done = vif.pready === 1'b1 && vif.pslverr === 1'b0;
+      read_data = vif.prdata;
+      @(posedge vif.pclk);
+      #1;
+      drive.psel = 1'b0;
+      drive.penable = 1'b0;
+      drive.pwrite = 1'b0;
+      ->driven;
+    endtask
+
     task test_apb_reset();
       config_t a = default_config();
       config_t b;
       logic [31:0] value;
+      bit done;
       a.matrix = matrix_of('{4400, -300, 0, -200, 4300, -100, 0, -100, 4200});
       a.pct = {16'hF000, 16'hFD71, 16'hE000, 16'hFD71, 16'hFD71, 16'hC000, 16'hFD71};
       a.lines = 12'd8;
@@ -2252,30 +2354,11 @@
       drive.presetn = 1'b1;
       ->driven;
       apb_release_edge = vif.pclk_cycle + 1;
-      @(posedge vif.pclk);
-      @(posedge vif.pclk);
-      #1;
-      drive.psel = 1'b1;
-      drive.penable = 1'b0;
-      drive.pwrite = 1'b1;
-      drive.paddr = 12'h00C;
-      drive.pwdata = 32'h0000_0ABC;
-      ->driven;
-      @(posedge vif.pclk);
-      #1;
-      drive.penable = 1'b1;
-      ->driven;
-      @(negedge vif.pclk);
-      if (vif.pready !== 1'b1 || vif.pslverr !== 1'b0)
+      first_access(1'b1, 12'h00C, 32'h0000_0ABC, value, done);
+      if (!done)
         fail("access in the first accepted APB cycle not completed");
       else
         apb_regs = config_store(apb_regs, 12'h00C, 32'h0000_0ABC);
-      @(posedge vif.pclk);
-      #1;
-      drive.psel = 1'b0;
-      drive.penable = 1'b0;
-      drive.pwrite = 1'b0;
-      ->driven;
       reg_read(12'h00C, value);
       check_status("right after the APB reset");
       plan_frame(8, 32, 1, 8);
@@ -2467,6 +2550,211 @@
       check_status("end of the random test");
     endtask
 
+    function void mark_tables();
+      tables_mark = tables_seen;
+      discarded_mark = hold_model.discarded;
+    endfunction
+
+    task expect_tables(input string where, input int presented, input int discarded);
+      if (tables_seen - tables_mark != presented || hold_model.discarded - discarded_mark != discarded)
+        fail($sformatf("%s: %0d tables presented and %0d discarded, not %0d and %0d", where,
+                       tables_seen - tables_mark, hold_model.discarded - discarded_mark, presented,
+                       discarded));
+      mark_tables();
+    endtask
+
+    function void random_palette(input int colors);
+      palette.delete();
+      for (int k = 0; k < colors; k++)
+        palette.push_back(random_pixel());
+    endfunction
+
+    task commit_hold(input bit hold);
+      if (commit_outstanding)
+        wait_commit_taken();
+      reg_write(12'h06C, {31'h0, hold});
+      commit();
+      wait_commit_taken();
+    endtask
+
+    // one analyzed frame, then a long one that overruns, so the first frame's table waits for the
+    // long frame's blanking; a write of TABLE_HOLD and a commit land inside the long frame
+    task hold_change_while_waiting(input bit hold);
+      random_palette(3);
+      plan_frame(8, 16, 1, 8);
+      send_plan();
+      idle(100);
+      random_palette(3);
+      plan_frame(8, 220, 1, 0);
+      fork
+        send_plan();
+        begin
+          wait_cycles(300);
+          reg_write(12'h06C, {31'h0, hold});
+          commit();
+        end
+      join
+      wait_commit_taken();
+      settle(4);
+    endtask
+
+    task test_hold();
+      config_t c = default_config();
+      logic [31:0] value;
+      bit done;
+      c.matrix = matrix_of('{4505, -205, -205, -410, 4710, -205, 0, -205, 4300});
+      c.lines = 12'd8;
+      c.rise = 16'h5000;
+      c.fall = 16'h2000;
+      configure(c);
+      scene = SCENE_PALETTE;
+      mark_outcomes();
+      mark_tables();
+
+      // a table of its own to hold
+      random_palette(4);
+      plan_frame(8, 16, 1, 8);
+      send_plan();
+      settle(4);
+      expect_outcomes("frame before the hold", 1, 0, 0, 1);
+      expect_tables("frame before the hold", 1, 0);
+
+      // several frames under the hold
+      commit_hold(1'b1);
+      reg_read(12'h06C, value);
+      for (int frame = 0; frame < 4; frame++) begin
+        random_palette(2 + frame);
+        plan_frame(8, 16, 1, 8);
+        send_plan();
+        settle(4);
+      end
+      expect_outcomes("frames under the hold", 4, 0, 0, 4);
+      expect_tables("frames under the hold", 0, 4);
+      check_status("under the hold");
+
+      // overrun under the hold
+      random_palette(3);
+      plan_frame(8, 16, 1, 8);
+      send_plan();
+      idle(100);
+      plan_frame(8, 220, 1, 0);
+      send_plan();
+      settle(4);
+      plan_frame(8, 16, 1, 8);
+      send_plan();
+      expect_outcomes("overrun under the hold", 3, 1, 0, 2);
+      expect_tables("overrun under the hold", 0, 2);
+      check_status("after an overrun under the hold");
+
+      // length errors under the hold, one closing a sampled frame and one an unsampled frame
+      random_palette(5);
+      plan_frame(8, 16, 1, 8);
+      plan[16 * 3 + 5].user = 1'b1;
+      send_plan();
+      idle(620);
+      plan_frame(8, 16, 1, 0);
+      send_plan();
+      plan_frame(8, 16, 1, 8);
+      send_plan();
+      expect_outcomes("length errors under the hold", 2, 0, 2, 1);
+      expect_tables("length errors under the hold", 0, 1);
+      check_status("after length errors under the hold");
+
+      // writes refused while a commit is pending
+      random_palette(4);
+      plan_frame(8, 64, 2, 8);
+      fork
+        send_plan();
+        begin
+          wait_cycles(40);
+          commit();
+          reg_write(12'h06C, 32'h0);
+          reg_write(12'h000, 32'h0000_0800);
+          reg_write(12'h060, 32'h0000_1000);
+          reg_read(12'h06C, value);
+          read_config_registers();
+        end
+      join
+      wait_commit_taken();
+      settle(4);
+      expect_core_config(c, "after writes refused under the hold");
+      expect_outcomes("writes refused under the hold", 1, 0, 0, 1);
+      expect_tables("writes refused under the hold", 0, 1);
+
+      // a commit that clears the hold while a table waits: that table is still discarded, and the
+      // next one is filtered against the held table
+      hold_change_while_waiting(1'b0);
+      expect_tables("commit that clears the hold while a table waits", 0, 1);
+      random_palette(4);
+      plan_frame(8, 16, 1, 8);
+      send_plan();
+      settle(4);
+      expect_outcomes("hold cleared", 3, 1, 0, 2);
+      expect_tables("hold cleared", 1, 0);
+      check_status("after the hold is cleared");
+
+      // a commit that sets the hold while a table waits: that table is still presented
+      hold_change_while_waiting(1'b1);
+      expect_tables("commit that sets the hold while a table waits", 1, 0);
+      random_palette(4);
+      plan_frame(8, 16, 1, 8);
+      send_plan();
+      settle(4);
+      expect_outcomes("hold set while a table waits", 3, 1, 0, 2);
+      expect_tables("hold set while a table waits", 0, 1);
+
+      // core reset alone under the hold: TABLE_HOLD stays, the core's copy is off until a commit
+      reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
+      reg_read(12'h06C, value);
+      mark_outcomes();
+      wait_clean();
+      plan_frame(int'(DEFAULT_ACTIVE_LINES), 1, 0, 8);
+      send_plan();
+      settle(4);
+      expect_core_config(default_config(), "after a core reset under the hold");
+      expect_outcomes("core reset under the hold", 1, 0, 0, 1);
+      expect_tables("core reset under the hold", 1, 0);
+      check_status("after a core reset under the hold");
+      configure(c);
+      random_palette(4);
+      plan_frame(8, 16, 1, 8);
+      send_plan();
+      settle(4);
+      expect_outcomes("commit after the core reset", 1, 0, 0, 1);
+      expect_tables("commit after the core reset", 0, 1);
+
+      // APB reset alone under the hold: TABLE_HOLD reads 0 at once, the core keeps holding
+      @(posedge vif.pclk);
+      #5;
+      assert_apb_reset();
+      #(RESET_MIN_NS);
+      release_apb_reset();
+      first_access(1'b0, 12'h06C, 32'h0, value, done);
+      if (!done)
+        fail("read in the first accepted APB cycle not completed");
+      else if (value !== hold_model.read())
+        fail($sformatf("TABLE_HOLD reads %h in the first accepted APB cycle", value));
+      check_register_defaults("after an APB reset under the hold");
+      random_palette(4);
+      plan_frame(8, 16, 1, 8);
+      send_plan();
+      settle(4);
+      expect_core_config(c, "after an APB reset under the hold");
+      expect_outcomes("APB reset under the hold", 1, 0, 0, 1);
+      expect_tables("APB reset under the hold", 0, 1);
+      check_status("after an APB reset under the hold");
+
+      // the hold ends with the next commit
+      configure(c);
+      random_palette(4);
+      plan_frame(8, 16, 1, 8);
+      send_plan();
+      settle(4);
+      expect_outcomes("commit after the APB reset", 1, 0, 0, 1);
+      expect_tables("commit after the APB reset", 1, 0);
+      check_status("after the hold test");
+    endtask
+
     function new(virtual cfa_bench_if bus, input real period, input string name, input int seed_value);
       logic [63:0] mixed;
       vif = bus;
@@ -2480,6 +2768,7 @@
       random_state = (mixed == 0) ? 64'h1 : mixed;
       analysis_model = new();
       planning_model = new();
+      hold_model = new();
       core_config = default_config();
       apb_regs = default_config();
       commit_set = default_config();
@@ -2512,11 +2801,16 @@
         "columns":     test_columns();
         "saturation":  test_saturation();
         "registers":   test_registers();
-        "commit":      test_commit();
+        // the sign-off takes twelve runs at most, so the commit run also takes the table hold cases
+        "commit": begin
+          test_commit();
+          test_hold();
+        end
         "core_reset":  test_core_reset();
         "apb_reset":   test_apb_reset();
         "reset_sweep": test_reset_sweep();
         "random":      test_random();
+        "hold":        test_hold();
         default:       fail($sformatf("unknown test %s", test_name));
       endcase
       finish_test();
