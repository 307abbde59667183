--- a/tb/ellsworth_cfa_tb.sv
+++ b/tb/ellsworth_cfa_tb.sv
@@ -625,7 +625,7 @@
                                         input config_t other);
       if (b.user) begin
         if (frame_open) begin
-          length_error_count++;
+          length_error_count = next_error_count(length_error_count);
           if (frame_sampled)
             clear_edge = b.taken;
           snapshot_event(b.taken);
@@ -637,7 +637,7 @@
             note($sformatf("start of frame at edge %0d, sampled", b.taken));
         end else begin
           frame_sampled = 1'b0;
-          overrun_count++;
+          overrun_count = next_error_count(overrun_count);
           log_status(b.taken);
           if (trace)
             note($sformatf("start of frame at edge %0d, overrun", b.taken));
@@ -682,7 +682,7 @@
         tlast_count++;
         if (lines != 0 && tlast_count == lines) begin
           frame_open = 1'b0;
-          frame_count++;
+          frame_count = next_frame_count(frame_count);
           snapshot_event(b.taken);
           if (trace)
             note($sformatf("frame closes at edge %0d, %0d samples", b.taken,
@@ -2886,6 +2886,112 @@
       check_status("after the hold test");
     endtask
 
+    task send_single_beat_frames(input int count);
+      for (int i = 0; i < count; i++)
+        put_beat(scene_beat(0, i), 1'b1, 1'b1);
+      idle(1);
+    endtask
+
+    // The totals are the events driven since the last core reset, and the registers must show the
+    // frames modulo 2^16 and each error total capped at 0xFFFF.
+    task expect_counts(input string where, input int frames, input int overruns, input int length_errors,
+                       input int analyzed);
+      string       register_name[3] = '{"FRAME_COUNT", "OVERRUN_COUNT", "LENGTH_ERROR_COUNT"};
+      logic [15:0] count[3];
+      logic [31:0] value;
+
+      count[0] = 16'(frames);
+      count[1] = (overruns > 65535) ? 16'hFFFF : 16'(overruns);
+      count[2] = (length_errors > 65535) ? 16'hFFFF : 16'(length_errors);
+      settle(0);
+      wait_quiet();
+      if (frame_count != count[0] || overrun_count != count[1] || length_error_count != count[2] ||
+          sampled_frames - mark_sampled != analyzed)
+        fail($sformatf("bench: %s mirrors %0d frames, %0d overruns, %0d length errors, %0d analyzed, not %0d, %0d, %0d, %0d",
+                       where, frame_count, overrun_count, length_error_count, sampled_frames - mark_sampled,
+                       count[0], count[1], count[2], analyzed));
+
+      reg_read(12'h074, value);
+      if (value[1] !== 1'b1)
+        fail($sformatf("%s: no status snapshot has arrived", where));
+      for (int i = 0; i < 3; i++) begin
+        reg_read(12'(12'h080 + 4 * i), value);
+        if (value !== {16'h0, count[i]})
+          fail($sformatf("%s: %s reads %h, expected %h", where, register_name[i], value, {16'h0, count[i]}));
+      end
+    endtask
+
+    task test_count_saturation();
+      config_t c = default_config();
+      int frames = 0;
+      int overruns = 0;
+      int length_errors = 0;
+      int analyzed = 0;
+      int further = 256;
+
+      c.lines = 12'd1;
+      configure(c);
+      mark_outcomes();
+      scene = SCENE_RANDOM;
+
+      // Back-to-back frames of one beat keep the lanes busy, so the table of the first frame of a burst
+      // waits and every later start is an overrun. Each pause swaps the table in, and the first start
+      // after it is sampled.
+      send_single_beat_frames(65535);
+      frames += 65535;
+      overruns += 65534;
+      analyzed++;
+      expect_counts("overrun count at 0xfffe", frames, overruns, length_errors, analyzed);
+
+      send_single_beat_frames(2);
+      frames += 2;
+      overruns++;
+      analyzed++;
+      expect_counts("overrun count at 0xffff", frames, overruns, length_errors, analyzed);
+
+      send_single_beat_frames(further);
+      frames += further;
+      overruns += further - 1;
+      analyzed++;
+      expect_counts("overrun count after further overruns", frames, overruns, length_errors, analyzed);
+
+      // At two lines a frame of one beat stays open, so every start but the first closes it with a
+      // length error and is not sampled. The frame count stands still.
+      c.lines = 12'd2;
+      configure(c);
+      send_single_beat_frames(65535);
+      length_errors += 65534;
+      expect_counts("length error count at 0xfffe", frames, overruns, length_errors, analyzed);
+
+      send_single_beat_frames(1);
+      length_errors++;
+      expect_counts("length error count at 0xffff", frames, overruns, length_errors, analyzed);
+
+      send_single_beat_frames(further);
+      length_errors += further;
+      expect_counts("length error count after further length errors", frames, overruns, length_errors,
+                    analyzed);
+
+      // core reset
+      reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
+      wait_clean();
+      frames = 0;
+      overruns = 0;
+      length_errors = 0;
+      expect_counts("after a core reset", frames, overruns, length_errors, analyzed);
+
+      // counting again from zero: sampled, overrun, overrun left open, length error closed normally
+      c.lines = 12'd1;
+      configure(c);
+      put_beat(scene_beat(0, 0), 1'b1, 1'b1);
+      put_beat(scene_beat(0, 1), 1'b1, 1'b1);
+      put_beat(scene_beat(0, 2), 1'b1, 1'b0);
+      put_beat(scene_beat(0, 3), 1'b1, 1'b1);
+      idle(1);
+      expect_counts("counting after the core reset", 3, 2, 1, analyzed + 1);
+      $display("FIGURE saturation_cycles %0d", vif.cycle);
+    endtask
+
     function new(virtual cfa_bench_if bus, input real period, input string name, input int seed_value);
       logic [63:0] mixed;
       vif = bus;
@@ -2942,6 +3048,7 @@
         "reset_sweep": test_reset_sweep();
         "random":      test_random();
         "hold":        test_hold();
+        "count_saturation": test_count_saturation();
         default:       fail($sformatf("unknown test %s", test_name));
       endcase
       finish_test();
@@ -3071,6 +3178,9 @@
       core_period = 7.501;
     void'($value$plusargs("test=%s", name));
     void'($value$plusargs("seed=%d", seed));
+    // a hang in the count run ends at twice its length rather than at 20 ms, to spare the netlist and mutant runs
+    if (name == "count_saturation")
+      watchdog_ns = 2.0e6;
     bench = new(bus, core_period, name, seed);
 
     // the reset sweep changes both periods for a while
