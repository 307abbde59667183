`timescale 1ns/1ps

module stats_tb;
  parameter int LANES = 3;

  localparam real HALF_PERIOD = 3.75;
  localparam int  BEAT_BITS = LANES * 63;

  typedef enum logic [3:0] {
    IDLE,
    CLEAR_WAIT,
    CLEAR,
    CLEAR_DRAIN,
    THRESHOLD,
    SWEEP_WAIT,
    SWEEP,
    SWEEP_DRAIN,
    COMPUTE
  } engine_state_t;

  typedef struct {
    bit                   valid;
    bit                   user;
    bit                   last;
    logic [BEAT_BITS-1:0] bin_set;
  } beat_t;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 in_valid = 1'b0;
  logic                 in_user = 1'b0;
  logic                 in_last = 1'b0;
  logic [11:0]          active_lines = 12'd1;
  logic [BEAT_BITS-1:0] beat_bins = '0;
  logic [LANES-1:0]     tap_valid;
  logic [BEAT_BITS-1:0] tap_bins;
  logic                 frame_open;
  logic                 close_normal;
  logic                 length_error;
  logic                 overrun;
  logic                 engine_idle;
  logic                 mem_clean;
  logic                 sampled_close;
  logic                 sampled_error;
  logic [31:0]          sample_count;
  logic                 stats_empty;
  logic                 mem_read;
  logic                 mem_clear;
  logic [8:0]           mem_address;
  logic                 sweep_valid;
  logic [223:0]         sweep_data;

  always #(HALF_PERIOD) clk = ~clk;

  cfa_stats #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_user       (in_user),
    .in_last       (in_last),
    .active_lines  (active_lines),
    .tap_valid     (tap_valid),
    .tap_bins      (tap_bins),
    .frame_open    (frame_open),
    .close_normal  (close_normal),
    .length_error  (length_error),
    .overrun       (overrun),
    .engine_idle   (engine_idle),
    .mem_clean     (mem_clean),
    .sampled_close (sampled_close),
    .sampled_error (sampled_error),
    .sample_count  (sample_count),
    .stats_empty   (stats_empty),
    .mem_read      (mem_read),
    .mem_clear     (mem_clear),
    .mem_address   (mem_address),
    .sweep_valid   (sweep_valid),
    .sweep_data    (sweep_data)
  );

  // lanes S0 to S4, reduced to the valid bit and the demand bin_set of each lane
  logic                 lane_valid_q [0:4];
  logic [BEAT_BITS-1:0] lane_bins_q [0:4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= 4; s++)
        lane_valid_q[s] <= 1'b0;
    end else begin
      lane_valid_q[0] <= in_valid;
      for (int s = 1; s <= 4; s++)
        lane_valid_q[s] <= lane_valid_q[s - 1];
    end
  end

  always @(posedge clk) begin
    lane_bins_q[0] <= beat_bins;
    for (int s = 1; s <= 4; s++)
      lane_bins_q[s] <= lane_bins_q[s - 1];
  end

  assign tap_valid = {LANES{lane_valid_q[4]}};
  assign tap_bins  = lane_bins_q[4];

  // analysis engine's side of the memory protocol
  engine_state_t engine_state;
  int            engine_wait;
  int            threshold_cycles = 28;
  int            compute_cycles = 200;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= CLEAR_WAIT;
      engine_wait  <= 0;
      mem_read     <= 1'b0;
      mem_clear    <= 1'b0;
      mem_address  <= 9'd0;
    end else begin
      case (engine_state)
        IDLE: begin
          engine_wait <= 0;
          if (sampled_close)
            engine_state <= THRESHOLD;
          else if (sampled_error)
            engine_state <= CLEAR_WAIT;
        end
        THRESHOLD: begin
          engine_wait <= engine_wait + 1;
          if (engine_wait == threshold_cycles)
            engine_state <= SWEEP_WAIT;
        end
        CLEAR_WAIT, SWEEP_WAIT: begin
          if (stats_empty) begin
            mem_read     <= (engine_state == SWEEP_WAIT);
            mem_clear    <= 1'b1;
            mem_address  <= 9'd0;
            engine_state <= (engine_state == SWEEP_WAIT) ? SWEEP : CLEAR;
          end
        end
        CLEAR, SWEEP: begin
          mem_address <= mem_address + 9'd1;
          if (mem_address == 9'd511) begin
            mem_read     <= 1'b0;
            mem_clear    <= 1'b0;
            engine_state <= (engine_state == SWEEP) ? SWEEP_DRAIN : CLEAR_DRAIN;
          end
        end
        CLEAR_DRAIN: begin
          if (stats_empty)
            engine_state <= IDLE;
        end
        SWEEP_DRAIN: begin
          engine_wait <= 0;
          if (stats_empty)
            engine_state <= COMPUTE;
        end
        COMPUTE: begin
          engine_wait <= engine_wait + 1;
          if (engine_wait == compute_cycles)
            engine_state <= IDLE;
        end
        default: engine_state <= IDLE;
      endcase
    end
  end

  assign engine_idle = (engine_state == IDLE) || (engine_state == CLEAR_WAIT) || (engine_state == CLEAR) ||
                       (engine_state == CLEAR_DRAIN);
  assign mem_clean   = (engine_state == IDLE) || (engine_state == COMPUTE);

  // memory ports and bin-0 counts of every field
  logic [6:0]   read_enable;
  logic [62:0]  read_address;
  logic [6:0]   write_enable;
  logic [62:0]  write_address;
  logic [223:0] write_data;
  logic [223:0] bin0_count;

  for (genvar f = 0; f < 7; f++) begin : gen_probe
    assign read_enable[f]            = dut.gen_field[f].u_ram.u_macro.A_MEN;
    assign read_address[9 * f +: 9]  = dut.gen_field[f].u_ram.u_macro.A_ADDR;
    assign write_enable[f]           = dut.gen_field[f].u_ram.u_macro.B_MEN;
    assign write_address[9 * f +: 9] = dut.gen_field[f].u_ram.u_macro.B_ADDR;
    assign write_data[32 * f +: 32]  = dut.gen_field[f].u_ram.u_macro.B_DIN;
`ifdef NO_BIN0_COUNT
    assign bin0_count[32 * f +: 32]  = 32'd0;
`else
    assign bin0_count[32 * f +: 32]  = dut.gen_field[f].bin0_count_q;
`endif
  end

`ifdef EVERY_ACCESS
  localparam bit EVERY_ACCESS = 1'b1;
`else
  localparam bit EVERY_ACCESS = 1'b0;
`endif

  cfa_stats_checker #(
    .LANES        (LANES),
    .EVERY_ACCESS (EVERY_ACCESS)
  ) u_checker (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_user       (in_user),
    .in_last       (in_last),
    .active_lines  (active_lines),
    .tap_bins      (tap_bins),
    .engine_idle   (engine_idle),
    .mem_clean     (mem_clean),
    .mem_read      (mem_read),
    .mem_clear     (mem_clear),
    .mem_address   (mem_address),
    .sweep_valid   (sweep_valid),
    .sweep_data    (sweep_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .bin0_count    (bin0_count)
  );

  // NO_BIN0_COUNT reads zero for an RTL without the bin-0 count, and the checker then fails on it

  // deposits for the saturation case
  // A bin is preloaded through the kit model's array and the bin-0 count is written directly, because 2^32
  // samples can't be simulated. Each field is named on its own line since a generate index must be constant.
  task automatic deposit_memory(input int field, input logic [8:0] bin, input logic [31:0] value);
    case (field)
      0: dut.gen_field[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin] = value;
      1: dut.gen_field[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin] = value;
      2: dut.gen_field[2].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin] = value;
      3: dut.gen_field[3].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin] = value;
      4: dut.gen_field[4].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin] = value;
      5: dut.gen_field[5].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin] = value;
      6: dut.gen_field[6].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin] = value;
      default: ;
    endcase
    u_checker.preload(field, bin, value);
  endtask

  task automatic deposit_bin0(input int field, input logic [31:0] value);
`ifndef NO_BIN0_COUNT
    case (field)
      0: dut.gen_field[0].bin0_count_q = value;
      1: dut.gen_field[1].bin0_count_q = value;
      2: dut.gen_field[2].bin0_count_q = value;
      3: dut.gen_field[3].bin0_count_q = value;
      4: dut.gen_field[4].bin0_count_q = value;
      5: dut.gen_field[5].bin0_count_q = value;
      6: dut.gen_field[6].bin0_count_q = value;
      default: ;
    endcase
    u_checker.preload(field, 0, value);
`endif
  endtask

  // frame outcomes, so that a case can tell that its event happened
  int overruns = 0;
  int length_errors = 0;

  always @(posedge clk) begin
    if (overrun === 1'b1)
      overruns++;
    if (length_error === 1'b1)
      length_errors++;
  end

  // stimulus
  beat_t stream[$];
  bit    next_user = 1'b0;
  int    case_errors = 0;
  int    case_sweeps = 0;
  int    failed_cases = 0;
  int    seed = 1;
  string test = "all";

  // A nonzero pattern p gives field f the bin ((p - 1 + 37 f) mod 511) + 1, so that runs and hazards keep their
  // shape in every field while the fields address different bin_set. Fields in zero_mask take bin 0.
  function automatic logic [8:0] field_bin(input int pattern, input int field);
    if (pattern == 0)
      return 9'd0;
    return 9'((pattern - 1 + 37 * field) % 511 + 1);
  endfunction

  function automatic logic [62:0] pixel(input int pattern, input logic [6:0] zero_mask = '0);
    logic [62:0] bin_set;
    for (int f = 0; f < 7; f++)
      bin_set[9 * f +: 9] = zero_mask[f] ? 9'd0 : field_bin(pattern, f);
    return bin_set;
  endfunction

  function automatic logic [BEAT_BITS-1:0] solid(input int pattern, input logic [6:0] zero_mask = '0);
    return {LANES{pixel(pattern, zero_mask)}};
  endfunction

  function automatic void start_frame();
    next_user = 1'b1;
  endfunction

  function automatic void add_beat(input logic [BEAT_BITS-1:0] bin_set);
    beat_t b;
    b.valid = 1'b1;
    b.user = next_user;
    b.last = 1'b0;
    b.bin_set = bin_set;
    next_user = 1'b0;
    stream.push_back(b);
  endfunction

  function automatic void add_pattern(input int pattern, input int count = 1, input logic [6:0] zero_mask = '0);
    for (int i = 0; i < count; i++)
      add_beat(solid(pattern, zero_mask));
  endfunction

  function automatic void add_pause(input int cycles);
    beat_t b;
    b.valid = 1'b0;
    b.user = 1'b0;
    b.last = 1'b0;
    b.bin_set = '0;
    for (int i = 0; i < cycles; i++)
      stream.push_back(b);
  endfunction

  // tlast on the latest beat
  function automatic void end_line();
    for (int i = stream.size() - 1; i >= 0; i--) begin
      if (stream[i].valid) begin
        stream[i].last = 1'b1;
        return;
      end
    end
  endfunction

  task automatic send();
    while (stream.size() > 0) begin
      beat_t b = stream.pop_front();
      @(negedge clk);
      in_valid  = b.valid;
      in_user   = b.user;
      in_last   = b.last;
      beat_bins = b.valid ? b.bin_set : beat_bins;
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_user  = 1'b0;
    in_last  = 1'b0;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // the engine leaves idle two cycles after a closing beat, so the wait starts later than that
  task automatic wait_ready();
    int waited = 0;
    cycles(4);
    do begin
      @(negedge clk);
      waited++;
    end while (engine_state != IDLE && waited < 20000);
    if (engine_state != IDLE)
      u_checker.report("bench", "the engine did not return to idle");
    cycles(4);
  endtask

  // core reset from the negative edge, long enough for a reset of the top's synchronizer
  task automatic core_reset(input int length = 4);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  // frame of lines, each given as a run of patterns
  task automatic frame_of(input int lines, input int beats, input int pattern_base);
    active_lines = 12'(lines);
    start_frame();
    for (int l = 0; l < lines; l++) begin
      for (int b = 0; b < beats; b++)
        add_pattern((pattern_base + 3 * l + b) % 512);
      end_line();
    end
    send();
  endtask

  // cases
  task automatic case_runs();
    int line_count = 0;
    active_lines = 12'd40;
    start_frame();
    for (int run = 1; run <= 5; run++) begin
      for (int gap = 0; gap <= 3; gap++) begin
        int a = 40 + 8 * run + gap;
        // gap of empty cycles
        add_pattern(a, run);
        add_pause(gap);
        add_pattern(a, run);
        add_pause(gap);
        add_pattern(a + 100);
        add_pattern(0, 2);
        end_line();
        add_pause(3);
        line_count++;
        // gap of samples in other bin_set, bin 0 and another
        add_pattern(a + 200, run);
        for (int g = 0; g < gap; g++)
          add_pattern((g % 2 == 0) ? 0 : a + 300);
        add_pattern(a + 200, run);
        end_line();
        add_pause(2);
        line_count++;
      end
    end
    if (line_count != int'(active_lines))
      u_checker.report("bench", "runs case: line count differs from ACTIVE_LINES");
    send();
    wait_ready();
  endtask

  task automatic case_abcd();
    active_lines = 12'd4;
    start_frame();
    add_pattern(37);
    add_pattern(5);
    add_pattern(9);
    add_pattern(37);
    end_line();
    add_pause(4);
    add_pattern(37);
    add_pattern(5);
    add_pattern(37);
    add_pattern(9);
    add_pattern(5);
    end_line();
    add_pattern(37);
    add_pause(1);
    add_pattern(5);
    add_pattern(37);
    add_pattern(37);
    add_pattern(5);
    end_line();
    add_pattern(37);
    add_pattern(5);
    add_pause(1);
    add_pattern(37);
    add_pattern(5);
    add_pause(2);
    add_pattern(5);
    end_line();
    send();
    wait_ready();
  endtask

  task automatic case_lines();
    active_lines = 12'd7;
    start_frame();
    // no pause at the line end
    add_pattern(77, 3);
    end_line();
    add_pattern(77, 3);
    add_pattern(78);
    end_line();
    // one and two empty cycles after tlast
    add_pattern(78, 2);
    end_line();
    add_pause(1);
    add_pattern(78, 2);
    end_line();
    add_pause(2);
    add_pattern(78);
    add_pattern(90);
    end_line();
    // a line of one beat inside a run, then a two-cycle gap through a one-beat line
    add_pattern(90);
    end_line();
    add_pattern(90);
    add_pattern(0);
    end_line();
    send();
    wait_ready();
  endtask

  task automatic case_sweep();
    active_lines = 12'd24;
    start_frame();
    for (int l = 0; l < 24; l++) begin
      for (int b = 0; b < 64; b++) begin
        int p = (l * 64 + b) * 7 % 512;
        add_beat({LANES{pixel(p, 7'(1 << (b % 7)))}});
      end
      end_line();
    end
    send();
    wait_ready();
  endtask

  // a sampled frame cut by the next start of frame, whose clear pass must clear the bin_set and bin-0 counts
  task automatic case_length_error();
    active_lines = 12'd4;
    start_frame();
    add_pattern(0, 5);
    add_pattern(60, 3);
    end_line();
    add_pattern(61, 2);
    add_pattern(0, 2, 7'h55);
    end_line();
    start_frame();
    add_pattern(62, 2);
    end_line();
    for (int l = 1; l < 4; l++) begin
      add_pattern(63, 2);
      end_line();
    end
    send();
    wait_ready();
    frame_of(2, 6, 64);
    wait_ready();
  endtask

  task automatic case_core_reset();
    active_lines = 12'd3;
    start_frame();
    add_pattern(0, 4);
    add_pattern(120, 4);
    end_line();
    add_pattern(121, 10);
    add_pattern(0, 3);
    end_line();
    add_pattern(122, 5);
    end_line();
    fork
      send();
      begin
        cycles(14);
        core_reset(3);
      end
    join
    wait_ready();
    frame_of(2, 8, 125);
    wait_ready();
  endtask

  // starts of frame while the engine is busy and while the clear pass runs
  task automatic case_overrun();
    frame_of(2, 5, 140);
    cycles(1);
    frame_of(2, 5, 150);
    cycles(40);
    frame_of(1, 4, 160);
    wait_ready();
    core_reset();
    cycles(6);
    frame_of(1, 4, 170);
    wait_ready();
    frame_of(1, 6, 180);
    wait_ready();
  endtask

  task automatic case_bin0();
    active_lines = 12'd3;
    start_frame();
    add_pattern(0, 20);
    add_pattern(210);
    add_pattern(0, 3);
    add_pattern(210);
    add_pattern(0);
    add_pattern(210);
    end_line();
    for (int i = 0; i < 12; i++)
      add_pattern(211, 1, 7'(1 << (i % 7)));
    end_line();
    for (int i = 0; i < 12; i++)
      add_pattern(212 + i % 2, 1, (i % 3 == 0) ? 7'h7F : 7'h00);
    end_line();
    send();
    wait_ready();
  endtask

  task automatic case_saturation();
    @(negedge clk);
    for (int f = 0; f < 7; f++) begin
      for (int p = 300; p < 305; p++)
        deposit_memory(f, field_bin(p, f), 32'hFFFF_FFFC);
      deposit_bin0(f, 32'hFFFF_FFFB);
    end
    active_lines = 12'd2;
    start_frame();
    add_pattern(0, 3);
    add_pattern(300);
    add_pause(1);
    add_pattern(300);
    add_pattern(0, 3);
    add_pattern(300, 4);
    add_pattern(301, 2);
    add_pause(2);
    add_pattern(301, 3);
    add_pattern(302, 5);
    end_line();
    add_pattern(303);
    add_pattern(304);
    add_pattern(303);
    add_pattern(304);
    add_pattern(303);
    add_pattern(304);
    add_pattern(0, 5);
    end_line();
    send();
    wait_ready();
  endtask

  // random frames with a seed: biased bin_set, runs, pauses, short frames, early starts and resets
  task automatic case_random();
    int frames = 40;
    for (int n = 0; n < frames; n++) begin
      int lines = 1 + $urandom_range(3);
      int kind = $urandom_range(9);
      logic [BEAT_BITS-1:0] bin_set = '0;
      active_lines = 12'(lines);
      start_frame();
      for (int l = 0; l < ((kind == 0) ? lines - 1 : lines); l++) begin
        int beats = 4 + $urandom_range(40);
        for (int b = 0; b < beats; b++) begin
          if ($urandom_range(99) < 12)
            add_pause(1 + $urandom_range(2));
          if ($urandom_range(99) >= 45) begin
            for (int lane = 0; lane < LANES; lane++)
              for (int f = 0; f < 7; f++) begin
                int draw = $urandom_range(99);
                bin_set[63 * lane + 9 * f +: 9] = (draw < 50) ? 9'd0 :
                                               (draw < 80) ? 9'(1 + $urandom_range(3)) :
                                               9'($urandom_range(511));
              end
          end
          add_beat(bin_set);
        end
        end_line();
      end
      if (kind == 1) begin
        send();
        fork
          begin
            start_frame();
            for (int b = 0; b < 30; b++)
              add_beat(bin_set);
            end_line();
            send();
          end
          begin
            cycles(5 + $urandom_range(20));
            core_reset(2 + $urandom_range(3));
          end
        join
        wait_ready();
      end else begin
        send();
        if ($urandom_range(2) == 0)
          cycles($urandom_range(60));
        else
          wait_ready();
      end
    end
    // a frame left open ends in a length error, so two more frames make sure of a sweep
    wait_ready();
    frame_of(1, 8, 33);
    wait_ready();
    frame_of(1, 8, 34);
    wait_ready();
  endtask

  task automatic expect_events(input string name, input int overrun_count, input int error_count);
    if (overruns < overrun_count || length_errors < error_count)
      u_checker.report("bench", $sformatf("case %s: %0d overruns and %0d length errors, expected %0d and %0d", name,
                                          overruns, length_errors, overrun_count, error_count));
  endtask

  task automatic run_case(input string name);
    int errors_before = u_checker.errors;
    int sweeps_before = u_checker.sweeps;
    core_reset();
    wait_ready();
    overruns = 0;
    length_errors = 0;
    case (name)
      "runs":         case_runs();
      "abcd":         case_abcd();
      "lines":        case_lines();
      "sweep":        case_sweep();
      "length_error": case_length_error();
      "core_reset":   case_core_reset();
      "overrun":      case_overrun();
      "bin0":         case_bin0();
      "saturation":   case_saturation();
      "random":       case_random();
      default:        u_checker.report("bench", {"no case named ", name});
    endcase
    cycles(20);
    if (name == "overrun")
      expect_events(name, 2, 0);
    if (name == "length_error")
      expect_events(name, 0, 1);
    case_sweeps = u_checker.sweeps - sweeps_before;
    if (case_sweeps == 0)
      u_checker.report("bench", {"case ", name, " ended without a sweep"});
    case_errors = u_checker.errors - errors_before;
    if (case_errors != 0)
      failed_cases++;
    $display("case %s: %0d errors, %0d sweeps", name, case_errors, case_sweeps);
  endtask

  string names[$] = '{"runs", "abcd", "lines", "sweep", "length_error", "core_reset", "overrun", "bin0",
                      "saturation", "random"};

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("stats bench: LANES %0d, test %s, seed %0d", LANES, test, seed);
    // a reset edge after time 0, so that every asynchronous reset acts
    #1 rst_n = 1'b0;
    cycles(2);
    rst_n = 1'b1;
    if (test == "all") begin
      foreach (names[i])
        run_case(names[i]);
    end else begin
      run_case(test);
    end
    u_checker.summary();
    if (u_checker.errors == 0) begin
      $display("STATS PASS LANES=%0d test=%s seed=%0d", LANES, test, seed);
    end else begin
      $display("STATS FAIL LANES=%0d test=%s seed=%0d: %0d errors, %0d failed cases", LANES, test, seed,
               u_checker.errors, failed_cases);
      $error("stats bench failed");
    end
    $finish;
  end

  initial begin
    #(50ms);
    $display("STATS FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
