`timescale 1ns/1fs

module handshake_tb;

  localparam realtime PCLK_PERIOD = 20.0;
  localparam realtime CORE_PERIOD = 1000.0 / 133.3125;
  localparam realtime RESET_MIN = 80.0;
  localparam realtime WINDOW_AFTER_FALL = 200.0;
  localparam realtime SETTLE_LIMIT = 3000.0;
  localparam int      MAX_TAKE_DELAY = 40;
  localparam int      MAX_ERRORS = 20;

  // pending falls after the take on the 4th core_clk edge, the request dropped on the 3rd pclk edge, the
  // acknowledge withdrawn on the 3rd core_clk edge and the 2nd pclk edge, where each of the four crossings
  // can add its path bound and the unsettled window of the first flop
  localparam realtime CROSSING = 7.5 + 0.1;
  localparam realtime FALL_BOUND = 4 * CROSSING + 7 * CORE_PERIOD + 5 * PCLK_PERIOD;

  localparam logic [143:0] IDENTITY_MATRIX = {16'h1000, 16'h0000, 16'h0000,
                                              16'h0000, 16'h1000, 16'h0000,
                                              16'h0000, 16'h0000, 16'h1000};
  localparam logic [300:0] RESET_SET = {1'b0, 12'd2160, 16'h4000, 16'h4000, {7{16'hFD71}}, IDENTITY_MATRIX};

  logic         pclk = 1'b0;
  logic         core_clk = 1'b0;
  logic         pclk_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         control_write = 1'b0;
  logic         commit;
  logic [300:0] next_set;
  logic [300:0] commit_set;
  logic         pending;
  logic         status_valid;
  logic [180:0] status_data_pclk;
  logic         cfg_request;
  logic         cfg_take;
  logic [143:0] matrix;
  logic [111:0] pct;
  logic [15:0]  rise;
  logic [15:0]  fall;
  logic [11:0]  active_lines;
  logic         table_hold;
  logic [143:0] lane_matrix;

  int           seed = 1;
  int           iterations = 1500;
  int           state;
  bit           started;
  int           errors;

  // reference: what the core must hold once the handshake has settled
  logic [300:0] expected = RESET_SET;
  logic [300:0] fallback = RESET_SET;
  logic [300:0] last_set;
  logic [300:0] earlier_set;
  bit           taken;
  bit           withdrawn_by_apb;
  int           deciding;

  // commit in transfer, for the bound on pending
  bit           transfer_open;
  bit           disturbed;
  realtime      commit_time;
  int           take_delay;
  int           used_delay;
  realtime      worst_fall = 0.0;

  bit           pending_seen;
  bit           commit_seen;
  bit           after_apb_reset;
  realtime      last_fall = -1.0e9;
  int           split_watch;
  bit           split_counted;

  int           commits;
  int           refused_writes;
  int           bounded_commits;
  int           takes;
  int           core_resets;
  int           window_resets;
  int           transfer_resets;
  int           complete_resets;
  int           split_resets;
  int           false_acknowledges;
  int           retakes;
  int           lost_resets;
  int           withdrawn_resets;
  int           withdrawn_retakes;
  int           reading_differs;
  int           apb_resets;
  int           apb_withdrawals;
  int           configurations_checked;

  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  cfa_config_sync dut (
    .pclk             (pclk),
    .pclk_rst_n       (pclk_rst_n),
    .commit           (commit),
    .commit_set       (commit_set),
    .pending          (pending),
    .status_valid     (status_valid),
    .status_data_pclk (status_data_pclk),
    .scan_en          (1'b0),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_request      (cfg_request),
    .cfg_take         (cfg_take),
    .matrix           (matrix),
    .pct              (pct),
    .rise             (rise),
    .fall             (fall),
    .active_lines     (active_lines),
    .table_hold       (table_hold),
    .status_capture   (1'b0),
    .status_data      ('0)
  );

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + $unsigned($random(state)) % (high - low + 1);
  endfunction

  function automatic realtime pick_time(realtime low, realtime high);
    return low + (high - low) * real'(pick(0, 1000000)) / 1000000.0;
  endfunction

  function automatic logic [300:0] random_set();
    logic [319:0] bits;
    for (int w = 0; w < 10; w++) begin
      bits[32*w +: 32] = $random(state);
    end
    return bits[300:0];
  endfunction

  function automatic void error(string check, string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("HANDSHAKE ERROR %s: %s (%.3f ns)", check, message, $realtime);
    end
  endfunction

  function automatic string set_name(logic [300:0] set);
    string differs = "";
    if ((^set) === 1'bx) return "an unknown set";
    if (set === RESET_SET) return "the reset values";
    if (set === last_set) return "the last commit set";
    if (set === earlier_set) return "the commit set before the last";
    if (set[143:0] !== last_set[143:0]) differs = {differs, " matrix"};
    if (set[255:144] !== last_set[255:144]) differs = {differs, " pct"};
    if (set[271:256] !== last_set[271:256]) differs = {differs, " rise"};
    if (set[287:272] !== last_set[287:272]) differs = {differs, " fall"};
    if (set[299:288] !== last_set[299:288]) differs = {differs, " active_lines"};
    if (set[300] !== last_set[300]) differs = {differs, " table_hold"};
    return {"a set that differs from the last commit set in", differs};
  endfunction

  // register file: a CONTROL write while pending is refused, and the commit set is written at the commit
  assign commit = control_write && !pending;

  always @(posedge pclk) begin
    if (commit) begin
      commit_set <= next_set;
    end
  end

  // core: takes after take_delay cycles of the request, and the lanes copy the matrix at the take
  logic [7:0] request_cycles;

  assign cfg_take = cfg_request && request_cycles == 8'(take_delay);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_cycles <= '0;
      lane_matrix    <= IDENTITY_MATRIX;
    end else if (cfg_take) begin
      request_cycles <= '0;
      lane_matrix    <= matrix;
      taken = 1'b1;
      takes++;
      used_delay = take_delay;
      if (commit_set !== last_set) begin
        error("take", "the core took a commit set other than the last one written");
      end
      // an update at the edge would race the unit's own sampling of cfg_take
      case (pick(0, 2))
        0:       take_delay <= 0;
        1:       take_delay <= pick(1, 3);
        default: take_delay <= pick(4, MAX_TAKE_DELAY);
      endcase
    end else if (cfg_request) begin
      request_cycles <= request_cycles + 8'd1;
    end else begin
      request_cycles <= '0;
    end
  end

  // pending and commit as they stood through the pclk cycle that ends at this edge
  always @(posedge pclk) begin
    if (started) begin
      if (pending !== 1'b0 && pending !== 1'b1) begin
        error("pending", "unknown");
      end else if (pending && after_apb_reset) begin
        error("APB reset", "pending high with no commit since the reset");
      end else if (pending && !pending_seen && !commit_seen) begin
        error("pending", "rose on the last pclk edge with no commit");
      end

      if (!pending && pending_seen && transfer_open && pclk_rst_n) begin
        transfer_open = 1'b0;
        if (!disturbed) begin
          automatic realtime elapsed = $realtime - PCLK_PERIOD - commit_time;
          automatic realtime limit = FALL_BOUND + used_delay * CORE_PERIOD;
          bounded_commits++;
          if (elapsed - used_delay * CORE_PERIOD > worst_fall) begin
            worst_fall = elapsed - used_delay * CORE_PERIOD;
          end
          if (elapsed > limit) begin
            error("pending bound", $sformatf("pending fell %.3f ns after the commit, bound %.3f ns (take delay %0d)",
                                             elapsed, limit, used_delay));
          end
        end
      end

      if (commit) begin
        commits++;
        earlier_set = last_set;
        last_set = next_set;
        fallback = expected;
        expected = next_set;
        taken = 1'b0;
        transfer_open = 1'b1;
        disturbed = !core_rst_n;
        commit_time = $realtime;
        after_apb_reset = 1'b0;
      end
    end
    pending_seen = pending;
    commit_seen = commit;
  end

  always @(negedge pending) begin
    if (started && pclk_rst_n) begin
      last_fall = $realtime;
    end
  end

  // core reset: the rule reads pending as the second pclk edge leaves it, the way the specification counts
  // the edge a signal changes on. A read that samples on that edge sees the value before it, which is high
  // when the withdrawal lands on that edge, and the configuration is then lost
  always @(negedge core_rst_n) begin
    if (started) begin
      automatic realtime fell = $realtime;
      automatic bit      was_pending = pending;
      automatic bit      after_withdrawal = dut.taken_q === 1'b1 && dut.withdrawn_q === 1'b1;

      core_resets++;
      if (!pending && fell - last_fall <= WINDOW_AFTER_FALL) begin
        window_resets++;
      end
      if (transfer_open) begin
        transfer_resets++;
        disturbed = 1'b1;
      end
      if (after_withdrawal) begin
        complete_resets++;
        split_watch = 4;
        split_counted = 1'b0;
        if (was_pending) begin
          withdrawn_resets++;
        end
      end
      expected = RESET_SET;
      fallback = RESET_SET;
      taken = 1'b0;
      deciding++;
      fork
        begin
          bit read_at_edge;

          repeat (2) @(posedge pclk);
          read_at_edge = pending;
          #(PCLK_PERIOD / 4);
          if (pending) begin
            expected = last_set;
            retakes++;
            if (was_pending && after_withdrawal) begin
              withdrawn_retakes++;
            end
          end else begin
            lost_resets++;
          end
          if (read_at_edge && !pending) begin
            reading_differs++;
          end
          deciding--;
        end
      join_none
    end
  end

  // answer bits seen apart by the first flops after a core reset from a completed transfer
  always @(negedge pclk) begin
    if (split_watch > 0) begin
      automatic logic [1:0] sampled = dut.u_acknowledge_sync.stage1_q;

      split_watch--;
      if (!split_counted && (sampled == 2'b10 || sampled == 2'b01)) begin
        split_counted = 1'b1;
        split_resets++;
        if (sampled == 2'b10) begin
          false_acknowledges++;
        end
      end
    end
  end

  always @(negedge pclk_rst_n) begin
    if (started) begin
      apb_resets++;
      after_apb_reset = 1'b1;
      if (pending) begin
        apb_withdrawals++;
        withdrawn_by_apb = 1'b1;
        disturbed = 1'b1;
      end
      #(0.001);
      if (pending !== 1'b0) begin
        error("APB reset", "pending not low in the reset");
      end
    end
  end

  function automatic void check_configuration(string when);
    logic [300:0] core = {table_hold, active_lines, fall, rise, pct, lane_matrix};

    configurations_checked++;
    if (core !== expected) begin
      error("configuration", $sformatf("%s: the core holds %s, expected %s", when, set_name(core),
                                       set_name(expected)));
    end
  endfunction

  task automatic finish_run();
    $display("handshake bench: seed %0d, %0d commits (%0d refused CONTROL writes), %0d takes, %0d core resets, %0d APB resets",
             seed, commits, refused_writes, takes, core_resets, apb_resets);
    $display("handshake bench: %0d core resets within %.0f ns after pending fell, %0d during a transfer",
             window_resets, WINDOW_AFTER_FALL, transfer_resets);
    $display("handshake bench: %0d core resets after a completed transfer, %0d with the answer bits sampled apart (%0d as taken alone), %0d unsettled first-flop samples",
             complete_resets, split_resets, false_acknowledges, dut.u_acknowledge_sync.unsettled);
    $display("handshake bench: %0d core resets with pending high after the second pclk edge (retaken), %0d with it low (reset values), %0d where it fell on that edge",
             retakes, lost_resets, reading_differs);
    $display("handshake bench: %0d core resets after the withdrawal with pending still high, %0d of them retaken",
             withdrawn_resets, withdrawn_retakes);
    $display("handshake bench: %0d APB resets with pending high; pending fell within %.3f ns of %0d undisturbed commits plus the take delay, bound %.3f ns",
             apb_withdrawals, worst_fall, bounded_commits, FALL_BOUND);
    $display("handshake bench: %0d configurations checked", configurations_checked);
    if (window_resets == 0 || split_resets == 0) begin
      error("coverage", "no core reset fell in the window after a completed commit with the answer bits sampled apart");
    end
    if (errors == 0) begin
      $display("HANDSHAKE PASS seed=%0d: %0d commits, %0d core resets (%0d in the window, %0d with split answer samples), %0d APB resets",
               seed, commits, core_resets, window_resets, split_resets, apb_resets);
    end else begin
      $display("HANDSHAKE FAIL seed=%0d: %0d errors, %0d commits, %0d core resets (%0d in the window, %0d with split answer samples), %0d APB resets",
               seed, errors, commits, core_resets, window_resets, split_resets, apb_resets);
      $error("handshake bench failed");
    end
    $finish;
  endtask

  // stimulus
  task automatic pclk_edges(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic write_control(output bit landed);
    @(posedge pclk);
    next_set <= random_set();
    control_write <= 1'b1;
    @(posedge pclk);
    landed = commit;
    if (!landed) begin
      refused_writes++;
    end
    control_write <= 1'b0;
    #(0.001);
  endtask

  task automatic commit_when_idle(output bit landed);
    while (pending !== 1'b0) begin
      @(posedge pclk);
    end
    #(pick_time(0.0, 300.0));
    write_control(landed);
  endtask

  task automatic wait_for_fall(output bit fell);
    realtime start = $realtime;

    fell = 1'b0;
    while (!fell) begin
      @(posedge pclk);
      #(0.001);
      if (!pending) begin
        fell = 1'b1;
      end else if ($realtime - start > SETTLE_LIMIT) begin
        error("pending", "stuck high after a commit");
        finish_run();
      end
    end
  endtask

  task automatic core_reset(realtime length);
    core_rst_n = 1'b0;
    #(length);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic apb_reset(realtime length);
    pclk_rst_n = 1'b0;
    #(length);
    @(posedge pclk);
    pclk_rst_n <= 1'b1;
  endtask

  function automatic realtime reset_length();
    return pick(0, 3) == 0 ? pick_time(RESET_MIN, RESET_MIN + 5.0) : pick_time(RESET_MIN, 400.0);
  endfunction

  task automatic settle(string when);
    realtime start = $realtime;
    int      quiet = 0;

    while (quiet < 4) begin
      @(posedge pclk);
      if (pending === 1'b0 && core_rst_n && pclk_rst_n && deciding == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if ($realtime - start > SETTLE_LIMIT) begin
        error("pending", $sformatf("%s: the handshake did not settle, pending %b", when, pending));
        finish_run();
      end
    end
    repeat (3) @(posedge core_clk);
    if (withdrawn_by_apb) begin
      expected = taken ? last_set : fallback;
      withdrawn_by_apb = 1'b0;
    end
    check_configuration(when);
  endtask

  initial begin
    bit landed;
    bit fell;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("iterations=%d", iterations));
    state = seed;
    take_delay = 0;
    fork
      begin
        #(pick_time(0.0, CORE_PERIOD));
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
      end
    join_none
    $display("handshake bench: seed %0d, %0d sequences, pending bound %.3f ns plus the take delay", seed, iterations,
             FALL_BOUND);

    // power-on
    fork
      apb_reset(pick_time(RESET_MIN, 200.0));
      core_reset(pick_time(RESET_MIN, 200.0));
    join
    pclk_edges(2);
    started = 1'b1;
    settle("after power-on");

    for (int n = 0; n < iterations; n++) begin
      automatic int kind = pick(0, 99);

      if (kind < 55) begin
        commit_when_idle(landed);
        if (landed) begin
          wait_for_fall(fell);
          check_configuration("commit");
          #((pick(0, 2) == 0 ? pick_time(0.001, 40.0) : pick_time(0.001, WINDOW_AFTER_FALL)) - 0.001);
        end
        core_reset(reset_length());
        settle("core reset after a commit");
      end else if (kind < 68) begin
        commit_when_idle(landed);
        #(pick_time(0.0, FALL_BOUND + take_delay * CORE_PERIOD));
        core_reset(reset_length());
        settle("core reset during a transfer");
      end else if (kind < 78) begin
        commit_when_idle(landed);
        if (landed) begin
          @(posedge dut.withdrawn_q);
          #(pick_time(0.0, 60.0));
        end
        core_reset(reset_length());
        settle("core reset near the withdrawal");
      end else if (kind < 88) begin
        commit_when_idle(landed);
        settle("commit");
      end else if (kind < 97) begin
        #(pick_time(0.0, 300.0));
        fork
          core_reset(reset_length());
          begin
            if (pick(0, 1)) begin
              #(pick_time(0.0, RESET_MIN));
              commit_when_idle(landed);
            end
          end
        join
        settle("core reset while idle");
      end else begin
        if (pick(0, 1)) begin
          commit_when_idle(landed);
          #(pick_time(0.0, FALL_BOUND + take_delay * CORE_PERIOD));
        end
        apb_reset(reset_length());
        settle("APB reset");
        pclk_edges(pick(0, 20));
      end
    end

    finish_run();
  end

  initial begin
    #(50ms);
    error("watchdog", "the run did not end");
    finish_run();
  end

endmodule
