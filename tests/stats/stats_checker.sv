module cfa_stats_checker #(
  parameter int LANES = 3,
  parameter bit EVERY_ACCESS = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_user,
  input  logic                in_last,
  input  logic [11:0]         active_lines,
  input  logic [LANES*63-1:0] tap_bins,
  input  logic                engine_idle,
  input  logic                mem_clean,
  input  logic                mem_read,
  input  logic                mem_clear,
  input  logic [8:0]          mem_address,
  input  logic                sweep_valid,
  input  logic [223:0]        sweep_data,
  input  logic [6:0]          read_enable,
  input  logic [62:0]         read_address,
  input  logic [6:0]          write_enable,
  input  logic [62:0]         write_address,
  input  logic [223:0]        write_data,
  input  logic [223:0]        bin0_count
);

  // stage offsets from the input register (S0): the tap at S4, two transport registers, then port A's
  // registered address, and port B two clocks after port A
  localparam int TAP_STAGE   = 4;
  localparam int READ_STAGE  = 7;
  localparam int WRITE_STAGE = READ_STAGE + 2;
  localparam int QUIET       = WRITE_STAGE + 3;
  localparam int PRINT_LIMIT = 12;
  localparam logic [31:0] FULL = 32'hFFFF_FFFF;

  // EVERY_ACCESS holds the unit to the accesses before release 2.0, where every sample reads and writes its
  // memory, bin 0 included, and no bin-0 count exists.

  typedef struct packed {
    logic       valid;
    logic [8:0] bin;
  } slot_t;

  typedef struct packed {
    logic        valid;
    logic [8:0]  bin;
    logic [31:0] count;
  } pending_t;

  // reference histograms, bin 0 included
  logic [31:0] histogram [7][512];
  logic [31:0] sweep_copy [7][512];

  // results
  longint cycle = 0;
  int errors = 0;
  int rule_errors [string];
  longint samples = 0;
  longint bin0_samples = 0;
  longint reads_expected = 0;
  longint writes_expected = 0;
  longint reads_skipped = 0;
  longint writes_merged = 0;
  longint reads_seen = 0;
  longint writes_seen = 0;
  int sweeps = 0;
  int sweep_bins = 0;
  int clear_passes = 0;
  int bin0_clears_checked = 0;
  int quiet_checks = 0;

  function automatic void report(input string rule, input string message);
    errors++;
    if (!rule_errors.exists(rule))
      rule_errors[rule] = 0;
    rule_errors[rule]++;
    if (rule_errors[rule] <= PRINT_LIMIT)
      $display("STATS ERROR %s: %s (cycle %0d)", rule, message, cycle);
  endfunction

  function automatic logic [31:0] saturate_increment(input logic [31:0] count);
    return (count == FULL) ? FULL : count + 32'd1;
  endfunction

  // deposits made by the bench into the memory model or the bin-0 count
  function automatic void preload(input int field, input int bin, input logic [31:0] count);
    histogram[field][bin] = count;
  endfunction

  function automatic void clear_counts();
    for (int f = 0; f < 7; f++)
      for (int b = 0; b < 512; b++)
        histogram[f][b] = '0;
  endfunction

  initial clear_counts();

  // frame reference
  logic        s0_valid = 1'b0;
  logic        s0_user = 1'b0;
  logic        s0_last = 1'b0;
  logic        previous_last = 1'b0;
  int          beat = 0;
  int          line = 0;
  logic        frame_open = 1'b0;
  logic        frame_sampled = 1'b0;
  logic        analysis_pending = 1'b0;
  logic        clear_pending = 1'b0;
  longint      frame_samples = 0;

  // sample delay line from S0, the lane chosen at S0 and the bins taken at the tap
  logic        lane_valid [1:TAP_STAGE];
  int          lane_of [1:TAP_STAGE];
  slot_t       slots [7][TAP_STAGE:WRITE_STAGE + 1];
  logic        engine_read [1:4];
  logic        engine_clear [1:4];
  logic [8:0]  engine_address [1:4];
  pending_t    writes [7][READ_STAGE:WRITE_STAGE];
  int          quiet_cycles = 0;
  logic [6:0]  bin0_cleared = '0;
  logic        sweep_open = 1'b0;
  int          sweep_index = 0;
  logic        clear_open = 1'b0;

  function automatic void flush();
    for (int s = 1; s <= TAP_STAGE; s++)
      lane_valid[s] = 1'b0;
    for (int f = 0; f < 7; f++) begin
      for (int s = TAP_STAGE; s <= WRITE_STAGE + 1; s++)
        slots[f][s] = '0;
      for (int s = READ_STAGE; s <= WRITE_STAGE; s++)
        writes[f][s] = '0;
    end
    for (int s = 1; s <= 4; s++) begin
      engine_read[s] = 1'b0;
      engine_clear[s] = 1'b0;
      engine_address[s] = '0;
    end
  endfunction

  initial flush();

  function automatic string describe_ahead(input logic one, input logic two);
    if (one && two)
      return "one and two cycles";
    return one ? "one cycle" : "two cycles";
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush();
      s0_valid = 1'b0;
      s0_user = 1'b0;
      s0_last = 1'b0;
      previous_last = 1'b0;
      beat = 0;
      line = 0;
      frame_open = 1'b0;
      frame_sampled = 1'b0;
      analysis_pending = 1'b0;
      clear_pending = 1'b0;
      quiet_cycles = 0;
      bin0_cleared = '0;
      sweep_open = 1'b0;
      sweep_index = 0;
      clear_open = 1'b0;
      for (int f = 0; f < 7; f++)
        histogram[f][0] = '0;
    end else begin
      logic sample_now;
      int   lane_now;

      cycle++;

      // bin-0 counts against the reference once nothing is in flight
      if (!EVERY_ACCESS && quiet_cycles >= QUIET) begin
        quiet_checks++;
        for (int f = 0; f < 7; f++)
          if (bin0_count[32 * f +: 32] !== histogram[f][0])
            report("bin-0 count", $sformatf("field %0d holds %0d, expected %0d", f, bin0_count[32 * f +: 32],
                                            histogram[f][0]));
      end

      // the clear of bin 0 by a sweep or clear pass takes the bin-0 count with it
      for (int f = 0; f < 7; f++) begin
        if (!EVERY_ACCESS && bin0_cleared[f]) begin
          bin0_clears_checked++;
          if (bin0_count[32 * f +: 32] !== 32'd0)
            report("bin-0 count not cleared", $sformatf("field %0d holds %0d after bin 0 was cleared", f,
                                                        bin0_count[32 * f +: 32]));
        end
      end
      bin0_cleared = '0;

      // engine state as the frame logic sees it
      if (!engine_idle)
        analysis_pending = 1'b0;
      if (!mem_clean)
        clear_pending = 1'b0;

      // beat at S0: line and beat counts, frame state, sampled lane
      sample_now = 1'b0;
      lane_now = 0;
      if (s0_valid) begin
        logic start;
        logic ready;
        logic close;
        if (s0_user) begin
          beat = 0;
          line = 0;
        end else if (previous_last) begin
          beat = 0;
          line = (line + 1) % 4096;
        end else begin
          beat++;
        end
        previous_last = s0_last;
        lane_now = (beat + line) % LANES;

        start = s0_user;
        ready = engine_idle && mem_clean && !analysis_pending && !clear_pending;
        if (start) begin
          if (frame_open) begin
            if (frame_sampled)
              clear_pending = 1'b1;
            frame_sampled = 1'b0;
          end else begin
            frame_sampled = ready;
          end
          frame_open = 1'b1;
          frame_samples = 0;
        end
        sample_now = frame_open && frame_sampled;
        close = frame_open && s0_last && active_lines != 12'd0 && line == int'(active_lines) - 1;
        if (sample_now)
          frame_samples++;
        if (close) begin
          if (frame_sampled)
            analysis_pending = 1'b1;
          frame_open = 1'b0;
          frame_sampled = 1'b0;
        end
      end

      // pipeline advance
      for (int f = 0; f < 7; f++) begin
        for (int s = WRITE_STAGE + 1; s > TAP_STAGE; s--)
          slots[f][s] = slots[f][s - 1];
        for (int s = WRITE_STAGE; s > READ_STAGE; s--)
          writes[f][s] = writes[f][s - 1];
        writes[f][READ_STAGE] = '0;
      end
      if (lane_valid[TAP_STAGE]) begin
        for (int f = 0; f < 7; f++)
          slots[f][TAP_STAGE] = '{valid: 1'b1, bin: tap_bins[63 * lane_of[TAP_STAGE] + 9 * f +: 9]};
      end else begin
        for (int f = 0; f < 7; f++)
          slots[f][TAP_STAGE] = '0;
      end
      for (int s = TAP_STAGE; s > 1; s--) begin
        lane_valid[s] = lane_valid[s - 1];
        lane_of[s] = lane_of[s - 1];
      end
      lane_valid[1] = sample_now;
      lane_of[1] = lane_now;
      for (int s = 4; s > 1; s--) begin
        engine_read[s] = engine_read[s - 1];
        engine_clear[s] = engine_clear[s - 1];
        engine_address[s] = engine_address[s - 1];
      end
      engine_read[1] = mem_read;
      engine_clear[1] = mem_clear;
      engine_address[1] = mem_address;

      // sweep snapshot: no sample arrives during a sweep, so the reference is fixed for its length
      if (mem_read && !sweep_open) begin
        if (sweep_open || sweep_index != 0)
          report("sweep", "a sweep started before the last one ended");
        sweep_open = 1'b1;
        sweep_index = 0;
        for (int f = 0; f < 7; f++)
          for (int b = 0; b < 512; b++)
            sweep_copy[f][b] = histogram[f][b];
      end
      if (mem_clear && !mem_read && !clear_open) begin
        clear_open = 1'b1;
        clear_passes++;
      end
      if (!mem_clear)
        clear_open = 1'b0;
      if (sweep_valid) begin
        if (!sweep_open) begin
          report("sweep", "sweep data outside a sweep");
        end else begin
          for (int f = 0; f < 7; f++)
            if (sweep_data[32 * f +: 32] !== sweep_copy[f][sweep_index])
              report("sweep", $sformatf("field %0d bin %0d reads %0d, expected %0d", f, sweep_index,
                                        sweep_data[32 * f +: 32], sweep_copy[f][sweep_index]));
          sweep_bins++;
          sweep_index++;
          if (sweep_index == 512) begin
            sweeps++;
            sweep_open = 1'b0;
            sweep_index = 0;
          end
        end
      end

      // port A, field by field
      for (int f = 0; f < 7; f++) begin
        slot_t      now;
        slot_t      one;
        slot_t      two;
        logic [8:0] address;
        logic [8:0] engine_bin;
        logic       engine;
        logic       ahead_one;
        logic       ahead_two;
        logic       expect_read;
        now = slots[f][READ_STAGE];
        one = slots[f][READ_STAGE + 1];
        two = slots[f][READ_STAGE + 2];
        address = read_address[9 * f +: 9];
        engine = engine_read[2];
        engine_bin = engine_address[2];
        ahead_one = now.valid && one.valid && one.bin == now.bin;
        ahead_two = now.valid && two.valid && two.bin == now.bin;
        expect_read = EVERY_ACCESS ? now.valid : now.valid && now.bin != 0 && !ahead_one && !ahead_two;
        if (read_enable[f] === 1'b1)
          reads_seen++;

        if (engine) begin
          if (now.valid)
            report("sample in a pass", $sformatf("field %0d: a sample reached port A during a sweep", f));
          // the engine takes bin 0 from the bin-0 count, so the sweep's read of bin 0 may be left out
          if ((EVERY_ACCESS || engine_bin != 0) && read_enable[f] !== 1'b1)
            report("sweep read", $sformatf("field %0d: sweep read of bin %0d not made", f, engine_bin));
          if (read_enable[f] === 1'b1 && address !== engine_bin)
            report("read address", $sformatf("field %0d: sweep read of bin %0d at address %0d", f, engine_bin,
                                             address));
        end else if (!EVERY_ACCESS && now.valid && now.bin == 0) begin
          if (read_enable[f] !== 1'b0)
            report("bin-0 read", $sformatf("field %0d: a bin-0 sample read its memory", f));
        end else if (expect_read) begin
          reads_expected++;
          if (read_enable[f] !== 1'b1)
            report("read skipped", $sformatf("field %0d: read of bin %0d skipped with no sample of the bin one or two cycles ahead",
                                             f, now.bin));
          else if (address !== now.bin)
            report("read address", $sformatf("field %0d: read of bin %0d at address %0d", f, now.bin, address));
        end else if (now.valid) begin
          reads_skipped++;
          if (read_enable[f] !== 1'b0)
            report("read made", $sformatf("field %0d: read of bin %0d made with the bin %s ahead", f, now.bin,
                                          describe_ahead(ahead_one, ahead_two)));
        end else if (read_enable[f] !== 1'b0) begin
          report("stray read", $sformatf("field %0d: read of address %0d with no sample or sweep", f, address));
        end

        // reference count after this sample, kept for its write
        if (now.valid) begin
          histogram[f][now.bin] = saturate_increment(histogram[f][now.bin]);
          writes[f][READ_STAGE] = '{valid: 1'b1, bin: now.bin, count: histogram[f][now.bin]};
        end
      end

      // port B, field by field
      for (int f = 0; f < 7; f++) begin
        pending_t    last;
        pending_t    next;
        logic [8:0]  address;
        logic [8:0]  engine_bin;
        logic [31:0] data;
        logic        engine;
        logic        merged;
        last = writes[f][WRITE_STAGE];
        next = writes[f][WRITE_STAGE - 1];
        address = write_address[9 * f +: 9];
        data = write_data[32 * f +: 32];
        engine = engine_clear[4];
        engine_bin = engine_address[4];
        merged = !EVERY_ACCESS && last.valid && next.valid && next.bin == last.bin;
        if (write_enable[f] === 1'b1)
          writes_seen++;

        if (engine) begin
          if (last.valid)
            report("sample in a pass", $sformatf("field %0d: a sample reached port B during a pass", f));
          if (write_enable[f] !== 1'b1)
            report("pass write", $sformatf("field %0d: zero not written to bin %0d", f, engine_bin));
          else if (address !== engine_bin || data !== 32'd0)
            report("pass write", $sformatf("field %0d: %0d written to bin %0d in the pass for bin %0d", f, data,
                                           address, engine_bin));
          histogram[f][engine_bin] = '0;
          if (engine_bin == 0)
            bin0_cleared[f] = 1'b1;
        end else if (!EVERY_ACCESS && last.valid && last.bin == 0) begin
          bin0_samples++;
          if (write_enable[f] !== 1'b0)
            report("bin-0 write", $sformatf("field %0d: a bin-0 sample wrote its memory", f));
        end else if (last.valid && !merged) begin
          writes_expected++;
          if (write_enable[f] !== 1'b1)
            report("write skipped", $sformatf("field %0d: write of bin %0d skipped with no sample of the bin in the next cycle",
                                              f, last.bin));
          else if (address !== last.bin || data !== last.count)
            report("count", $sformatf("field %0d: %0d written to bin %0d, expected %0d in bin %0d", f, data, address,
                                      last.count, last.bin));
        end else if (last.valid) begin
          writes_merged++;
          if (write_enable[f] !== 1'b0)
            report("write made", $sformatf("field %0d: write of bin %0d made with the bin in the next cycle", f,
                                           last.bin));
        end else if (write_enable[f] !== 1'b0) begin
          report("stray write", $sformatf("field %0d: write of address %0d with no sample or pass", f, address));
        end
        if (last.valid)
          samples++;
      end

      // quiet once nothing has entered for the length of the pipeline
      quiet_cycles = sample_now ? 0 : quiet_cycles + 1;
      for (int s = 1; s <= TAP_STAGE; s++)
        if (lane_valid[s])
          quiet_cycles = 0;

      s0_valid = in_valid;
      s0_user = in_user;
      s0_last = in_last;
    end
  end

  // a core reset clears every bin-0 count at once
  always @(posedge clk) begin
    if (!EVERY_ACCESS && !rst_n) begin
      for (int f = 0; f < 7; f++)
        if (bin0_count[32 * f +: 32] !== 32'd0)
          report("bin-0 count not reset", $sformatf("field %0d holds %0d in core reset", f, bin0_count[32 * f +: 32]));
    end
  end

  function automatic void summary();
    $display("stats checker: %0d samples (%0d in bin 0), %0d reads and %0d writes expected, %0d reads skipped, %0d writes merged",
             samples / 7, bin0_samples, reads_expected, writes_expected, reads_skipped, writes_merged);
    $display("stats checker: %0d reads and %0d writes seen, %0d sweeps (%0d bins), %0d clear passes, %0d bin-0 clears, %0d quiet checks",
             reads_seen, writes_seen, sweeps, sweep_bins, clear_passes, bin0_clears_checked, quiet_checks);
    foreach (rule_errors[rule])
      $display("stats checker: %0d errors of rule '%s'", rule_errors[rule], rule);
  endfunction

endmodule
