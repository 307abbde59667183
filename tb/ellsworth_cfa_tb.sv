interface cfa_bench_if #(parameter int LANES = 3);
  logic         core_clk;
  logic         core_rst_n;
  logic [36*LANES-1:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic [84*LANES-1:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic [111:0] tbl_duration;
  logic [20:0]  tbl_order;
  logic         tbl_valid;
  logic         pclk;
  logic         presetn;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  int           cycle = 0;
  int           pclk_cycle = 0;
  real          core_rise_time = 0.0;
  real          pclk_rise_time = 0.0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_rise_time <= $realtime;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
    pclk_rise_time <= $realtime;
  end
endinterface

package cfa_bench_pkg;
  import cfa_model_pkg::*;

  localparam int LANES = 3;
  localparam int LATENCY = 16;
  localparam int TABLE_MIN = 530;
  localparam int TABLE_MAX = 4000;
  localparam int BUSY_SURE = 500;
  localparam int CLEAN_SURE = 560;
  localparam int SNAPSHOT_WINDOW = 150;
  localparam int ERROR_LIMIT = 100;
  // lowest duration that the filter and scaling arithmetic allow, so the gain step never sees zero
  localparam longint DURATION_FLOOR = 10;
  localparam real RESET_MIN_NS = 80.0;
  // cycles past the last sure swap point and the emptying of the lanes before a held table counts as discarded
  localparam int DISCARD_MARGIN = 2;

  // Lowest duration that one analysis can leave a field that held at least floor. The other six
  // fields are taken at the largest filtered sum that the table and the rise constant allow.
  // Levels of 8 to 4096 keep every normalized duration at or above the shortest, so a field below
  // it can only rise, and a field at or above it keeps the shortest before scaling.
  function automatic longint floor_after_analysis(input longint floor);
    longint shortest = longint'(div_round(8 * 65536, 8 + 6 * 4096));
    longint others = 65536 + 3 - shortest;
    longint lowest = longint'(div_round(65535 * shortest, 65535 + others + 3));
    for (longint held = floor; held < shortest; held++)
      for (longint rise = 0; rise <= 32768; rise++) begin
        longint filtered = held + ((rise * (shortest - held) + 16384) >>> 15);
        longint sum = filtered + 65535 - held + (rise * others) / 32768 + 3;
        longint scaled = (sum > 65535) ? longint'(div_round(65535 * filtered, sum)) : filtered;
        if (scaled < lowest)
          lowest = scaled;
      end
    return lowest;
  endfunction

  typedef struct packed {
    logic [143:0] matrix;
    logic [111:0] pct;
    logic [15:0]  rise;
    logic [15:0]  fall;
    logic [11:0]  lines;
  } config_t;

  typedef struct packed {
    logic [15:0]  frames;
    logic [15:0]  overruns;
    logic [15:0]  length_errors;
    logic [111:0] duration;
    logic [20:0]  order;
  } status_t;

  typedef struct {
    int           taken;
    logic [36*LANES-1:0] data;
    logic         user;
    logic         last;
  } beat_t;

  typedef struct {
    int      at;
    status_t state;
  } status_entry_t;

  typedef struct packed {
    logic [36*LANES-1:0] data;
    logic         user;
    logic         last;
    logic [15:0]  gap;
  } plan_beat_t;

  typedef struct packed {
    logic         core_rst_n;
    logic [36*LANES-1:0] s_axis_tdata;
    logic         s_axis_tvalid;
    logic         s_axis_tuser;
    logic         s_axis_tlast;
    logic         presetn;
    logic [11:0]  paddr;
    logic         psel;
    logic         penable;
    logic         pwrite;
    logic [31:0]  pwdata;
  } inputs_t;

  // The drives tell which configuration the core has taken. A committed one may show at any frame
  // gap (open), must show from a given edge on (forced), or shows or not at the first beat from a
  // given edge on, for good (final).
  typedef enum int {TAKE_OPEN, TAKE_FORCED, TAKE_FINAL} take_t;
  typedef enum int {PENDING_IDLE, PENDING_SURE, PENDING_MAYBE} pending_t;
  typedef enum int {REG_MATRIX, REG_PCT, REG_RISE, REG_FALL, REG_LINES, REG_HOLD, REG_CONTROL, REG_STATUS,
                    REG_FRAMES, REG_OVERRUNS, REG_LENGTH_ERRORS, REG_DURATION, REG_ORDER,
                    REG_NONE} register_t;
  typedef enum int {SCENE_RANDOM, SCENE_TINT, SCENE_BLACK, SCENE_PALETTE, SCENE_COLUMNS} scene_t;
  typedef enum int {TIGHT_LOST, TIGHT_EXTRA, TIGHT_ABOVE} tight_t;

  class cfa_bench;
    virtual cfa_bench_if vif;
    real core_period = 7.501;
    real pclk_period = 20.0;
    inputs_t drive = '0;
    event driven;

    // run state
    string test_name = "workload";
    int    run_seed = 1;
    int    error_count = 0;
    bit    trace = 1'b0;
    bit    finished = 1'b0;
    bit    monitor_on = 1'b0;
    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    // core side
    bit      core_in_reset = 1'b0;
    real     core_assert_time = -1.0;
    int      core_assert_pclk_cycle = 1000000;
    bit      pending_after_core_reset = 1'b0;
    int      core_release_edge = -1000000;
    int      core_resets = 0;
    beat_t   expected[$];
    int      last_beat = -1000000;
    int      previous_beat = -1000000;
    logic [84*LANES-1:0] held_tdata = '0;
    logic    held_tuser = 1'b0;
    logic    held_tlast = 1'b0;
    bit      reset_outputs_reported = 1'b0;

    logic [111:0] table_duration = RESET_DURATION;
    logic [20:0]  table_order = RESET_ORDER;
    logic [111:0] port_duration = RESET_DURATION;
    logic [20:0]  port_order = RESET_ORDER;
    logic [111:0] lane_gain = '0;
    logic [63:0]  lane_cap = '0;
    logic [111:0] previous_gain = '0;
    logic [63:0]  previous_cap = '0;
    int           table_edge = 0;
    int           last_swap_edge = -1000000;
    int           tables_seen = 0;

    config_t core_config;
    config_t candidate_config;
    bit      candidate_valid = 1'b0;
    take_t   candidate_mode = TAKE_OPEN;
    int      candidate_edge = 0;
    bit      candidate_after_core_reset = 1'b0;
    bit      reset_overlap = 1'b0;
    int      last_old_edge = -1000000;
    int      config_switches = 0;

    bit          frame_open = 1'b0;
    bit          frame_sampled = 1'b0;
    bit          frame_resolved = 1'b1;
    bit          frame_has_alternative = 1'b0;
    config_t     frame_config;
    config_t     frame_alternative;
    int          beat_count = 0;
    int          line_count = 0;
    int          tlast_count = 0;
    bit          previous_last = 1'b0;
    int          frame_start_edge = 0;
    logic [35:0] frame_samples[$];
    logic [15:0] frame_count = '0;
    logic [15:0] overrun_count = '0;
    logic [15:0] length_error_count = '0;
    int          clear_edge = -1000000;
    int          sampled_frames = 0;
    logic [15:0] mark_frames = '0;
    logic [15:0] mark_overruns = '0;
    logic [15:0] mark_length_errors = '0;
    int          mark_sampled = 0;

    bit          analysis_valid = 1'b0;
    int          analysis_close_edge = 0;
    bit          analysis_overlapped = 1'b0;
    bit          analysis_has_alternative = 1'b0;
    config_t     analysis_config;
    config_t     analysis_alternative;
    logic [35:0] analysis_samples[$];
    cfa_analysis_model analysis_model;
    cfa_analysis_model planning_model;
    cfa_hold_model     hold_model;
    int                tables_mark = 0;
    int                discarded_mark = 0;

    status_entry_t status_log[$];
    int            snapshot_last = -1000000;
    int            snapshot_previous = -1000000;

    // figures
    longint input_beats = 0;
    longint output_beats = 0;
    int     max_latency = 0;
    int     max_table_cycles = 0;
    longint shortest_duration = 65536;

    // APB side
    real      apb_assert_time = -1.0;
    int       apb_release_edge = -1000;
    int       apb_reset_cycle = 0;
    bit       apb_chained = 1'b0;
    int       access_edge = 0;
    int       access_core_cycle = 0;
    config_t  apb_regs;
    config_t  commit_set;
    bit       commit_outstanding = 1'b0;
    int       commit_edge = 0;
    int       commit_core_cycle = 0;

    // stimulus
    plan_beat_t  plan[$];
    scene_t      scene = SCENE_RANDOM;
    logic [11:0] tint_max[3] = '{12'd4095, 12'd4095, 12'd4095};
    logic [35:0] palette[$];
    logic [35:0] column_pixel[16];
    logic [35:0] planned_samples[$];

    // reporting
    function void finish_run();
      finished = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors in test %s", error_count, test_name);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    function void fail(input string message);
      error_count++;
      if (error_count <= 30)
        $display("ERROR %s cycle %0d (%0t ps): %s", test_name, vif.cycle, $time, message);
      if (error_count >= ERROR_LIMIT && !finished)
        finish_run();
    endfunction

    function void note(input string message);
      $display("%s cycle %0d: %s", test_name, vif.cycle, message);
    endfunction

    // pseudo-random numbers, independent of the simulator's own generator
    function logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    function int random_range(input int low, input int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(input int percent);
      return random_range(0, 99) < percent;
    endfunction

    // configuration and registers
    function config_t default_config();
      config_t c;
      c.matrix = DEFAULT_MATRIX;
      c.pct = DEFAULT_PCT;
      c.rise = DEFAULT_RISE;
      c.fall = DEFAULT_FALL;
      c.lines = DEFAULT_ACTIVE_LINES;
      return c;
    endfunction

    function logic [143:0] matrix_of(input int coefficient[9]);
      logic [143:0] m;
      for (int i = 0; i < 9; i++)
        m[16*i +: 16] = 16'(coefficient[i]);
      return m;
    endfunction

    function logic [143:0] random_matrix();
      logic [143:0] m;
      for (int i = 0; i < 9; i++) begin
        int pick = random_range(0, 99);
        int value;
        if (pick < 10)
          value = 0;
        else if (pick < 30)
          value = random_range(-32768, 32767);
        else if (pick < 60)
          value = random_range(-4096, 2048);
        else
          value = random_range(0, 8191);
        if (i % 4 == 0 && pick >= 60)
          value = random_range(2048, 6144);
        m[16*i +: 16] = 16'(value);
      end
      return m;
    endfunction

    function logic [15:0] random_percentile();
      case (random_range(0, 5))
        0: return 16'(random_range(0, 255));
        1: return 16'(random_range(65280, 65535));
        2: return 16'hFD71;
        default: return 16'(random_range(0, 65535));
      endcase
    endfunction

    function logic [15:0] random_filter();
      case (random_range(0, 5))
        0: return 16'h8000;
        1: return 16'h0000;
        2: return 16'(random_range(1, 16));
        default: return 16'(random_range(0, 32768));
      endcase
    endfunction

    function config_t random_config(input int lines_low, input int lines_high);
      config_t c;
      c.matrix = random_matrix();
      for (int f = 0; f < 7; f++)
        c.pct[16*f +: 16] = random_percentile();
      c.rise = random_filter();
      c.fall = random_filter();
      c.lines = 12'(random_range(lines_low, lines_high));
      return c;
    endfunction

    function register_t register_at(input logic [11:0] address, output int index);
      int word = int'(address[11:2]);
      index = 0;
      if (word <= 8) begin
        index = word;
        return REG_MATRIX;
      end
      if (word >= 16 && word <= 22) begin
        index = word - 16;
        return REG_PCT;
      end
      if (word >= 36 && word <= 42) begin
        index = word - 36;
        return REG_DURATION;
      end
      case (word)
        24: return REG_RISE;
        25: return REG_FALL;
        26: return REG_LINES;
        27: return REG_HOLD;
        28: return REG_CONTROL;
        29: return REG_STATUS;
        32: return REG_FRAMES;
        33: return REG_OVERRUNS;
        34: return REG_LENGTH_ERRORS;
        43: return REG_ORDER;
        default: return REG_NONE;
      endcase
    endfunction

    function bit is_config_register(input register_t kind);
      return kind == REG_MATRIX || kind == REG_PCT || kind == REG_RISE || kind == REG_FALL ||
             kind == REG_LINES || kind == REG_HOLD;
    endfunction

    // TABLE_HOLD lives in the hold model, the other configuration registers in apb_regs
    function logic [31:0] apb_read(input logic [11:0] address);
      int index;
      if (register_at(address, index) == REG_HOLD)
        return hold_model.read();
      return config_read(apb_regs, address);
    endfunction

    function void apb_store(input logic [11:0] address, input logic [31:0] data);
      int index;
      if (register_at(address, index) == REG_HOLD)
        hold_model.write(data);
      else
        apb_regs = config_store(apb_regs, address, data);
    endfunction

    function logic [31:0] config_read(input config_t c, input logic [11:0] address);
      int index;
      case (register_at(address, index))
        REG_MATRIX: return {16'h0, c.matrix[16*index +: 16]};
        REG_PCT:    return {16'h0, c.pct[16*index +: 16]};
        REG_RISE:   return {16'h0, c.rise};
        REG_FALL:   return {16'h0, c.fall};
        REG_LINES:  return {20'h0, c.lines};
        default:    return 32'h0;
      endcase
    endfunction

    function config_t config_store(input config_t c, input logic [11:0] address,
                                             input logic [31:0] data);
      int index;
      config_t result = c;
      case (register_at(address, index))
        REG_MATRIX: result.matrix[16*index +: 16] = data[15:0];
        REG_PCT:    result.pct[16*index +: 16] = data[15:0];
        REG_RISE:   result.rise = (data[15:0] > 16'h8000) ? 16'h8000 : data[15:0];
        REG_FALL:   result.fall = (data[15:0] > 16'h8000) ? 16'h8000 : data[15:0];
        REG_LINES:  result.lines = data[11:0];
        default:    ;
      endcase
      return result;
    endfunction

    function string config_text(input config_t c);
      return $sformatf("matrix %h pct %h rise %h fall %h lines %0d", c.matrix, c.pct, c.rise, c.fall,
                       c.lines);
    endfunction

    function string table_text(input logic [111:0] duration, input logic [20:0] order);
      string text = "";
      for (int f = 0; f < 7; f++)
        text = {text, $sformatf("%0d ", duration[16*f +: 16])};
      return {text, $sformatf("order %o", order)};
    endfunction

    function int duration_sum(input logic [111:0] duration);
      int sum = 0;
      for (int f = 0; f < 7; f++)
        sum += int'(duration[16*f +: 16]);
      return sum;
    endfunction

    // expected drives of one beat
    function logic [84*LANES-1:0] beat_drives(input logic [36*LANES-1:0] data,
                                                        input logic [143:0] matrix,
                                                        input logic [111:0] gain,
                                                        input logic [63:0] cap);
      logic [84*LANES-1:0] drives;
      for (int p = 0; p < LANES; p++)
        drives[84*p +: 84] = lane_drives(data[36*p +: 36], matrix, gain, cap);
      return drives;
    endfunction

    function void report_drives(input beat_t b, input logic [84*LANES-1:0] drives,
                                          input string which);
      for (int p = 0; p < LANES; p++)
        for (int f = 0; f < 7; f++)
          if (vif.m_axis_tdata[84*p + 12*f +: 12] !== drives[84*p + 12*f +: 12]) begin
            fail($sformatf("drive of the beat taken at edge %0d, lane %0d, field %0d: expected %0d (%s configuration), got %0d, pixel %h",
                           b.taken, p, f, drives[84*p + 12*f +: 12], which,
                           vif.m_axis_tdata[84*p + 12*f +: 12], b.data[36*p +: 36]));
            return;
          end
    endfunction

    // status history
    function status_t current_status();
      status_t s;
      s.frames = frame_count;
      s.overruns = overrun_count;
      s.length_errors = length_error_count;
      s.duration = table_duration;
      s.order = table_order;
      return s;
    endfunction

    function void log_status(input int at);
      status_entry_t entry;
      entry.at = at;
      entry.state = current_status();
      status_log.push_back(entry);
      if (status_log.size() > 256)
        void'(status_log.pop_front());
    endfunction

    function void snapshot_event(input int at);
      log_status(at);
      snapshot_previous = snapshot_last;
      snapshot_last = at;
    endfunction

    function bit status_acceptable(input status_t seen);
      int window = (snapshot_last - snapshot_previous < SNAPSHOT_WINDOW) ? SNAPSHOT_WINDOW : 8;
      status_t base;
      bit have_base = 1'b0;
      foreach (status_log[i]) begin
        if (status_log[i].at <= snapshot_last) begin
          base = status_log[i].state;
          have_base = 1'b1;
        end else if (status_log[i].at <= snapshot_last + window && status_log[i].state == seen) begin
          return 1'b1;
        end
      end
      return have_base && base == seen;
    endfunction

    // configuration taken by the core
    function void switch_config(input int taken);
      if (last_old_edge > taken - LATENCY)
        fail($sformatf("configuration changed between the beats taken at edges %0d and %0d, with the lanes not empty",
                       last_old_edge, taken));
      take_hold();
      core_config = candidate_config;
      candidate_valid = 1'b0;
      config_switches++;
      if (frame_open && !frame_resolved) begin
        frame_resolved = 1'b1;
        frame_config = core_config;
      end else if (frame_open && frame_config != core_config) begin
        fail($sformatf("configuration changed inside a frame at edge %0d", taken));
      end
    endfunction

    function void resolve_beat(input beat_t b, output config_t used, output bit ambiguous,
                                         output config_t other);
      logic [111:0] gain;
      logic [63:0]  cap;
      logic [84*LANES-1:0] drives_old;
      logic [84*LANES-1:0] drives_new;
      bit match_old;
      bit match_new;

      if (b.taken >= table_edge) begin
        gain = lane_gain;
        cap = lane_cap;
      end else begin
        gain = previous_gain;
        cap = previous_cap;
      end
      used = core_config;
      other = core_config;
      ambiguous = 1'b0;
      drives_old = beat_drives(b.data, core_config.matrix, gain, cap);
      match_old = (vif.m_axis_tdata === drives_old);
      if (!candidate_valid) begin
        if (!match_old)
          report_drives(b, drives_old, "current");
        return;
      end

      drives_new = beat_drives(b.data, candidate_config.matrix, gain, cap);
      match_new = (vif.m_axis_tdata === drives_new);
      if (candidate_mode == TAKE_FORCED && b.taken >= candidate_edge) begin
        if (!match_new)
          report_drives(b, drives_new, "committed");
        switch_config(b.taken);
        used = core_config;
        other = core_config;
      end else if (match_new && !match_old) begin
        switch_config(b.taken);
        used = core_config;
        other = core_config;
      end else if (match_old && !match_new) begin
        last_old_edge = b.taken;
        if (candidate_mode == TAKE_FINAL && b.taken >= candidate_edge) begin
          candidate_valid = 1'b0;
          hold_model.withdraw();
        end
      end else if (match_old && match_new) begin
        ambiguous = 1'b1;
        other = candidate_config;
      end else begin
        report_drives(b, drives_old, "current");
      end
    endfunction

    // frame rules
    function bit memories_clean(input int taken);
      if (taken < clear_edge + BUSY_SURE)
        return 1'b0;
      if (taken >= clear_edge + CLEAN_SURE)
        return 1'b1;
      fail($sformatf("bench timing: start of frame at edge %0d falls where the clear pass from edge %0d may or may not have ended",
                     taken, clear_edge));
      return 1'b1;
    endfunction

    function int frame_lines();
      if (frame_resolved || !frame_has_alternative || frame_config.lines == frame_alternative.lines)
        return int'(frame_config.lines);
      fail("bench: the frame's configuration is still unknown at an end of line");
      return int'(frame_config.lines);
    endfunction

    function void start_analysis(input int taken);
      analysis_valid = 1'b1;
      analysis_close_edge = taken;
      analysis_overlapped = 1'b0;
      analysis_samples = frame_samples;
      analysis_config = frame_config;
      analysis_has_alternative = !frame_resolved && frame_has_alternative;
      analysis_alternative = frame_alternative;
      sampled_frames++;
    endfunction

    function void mirror_beat(input beat_t b, input config_t used, input bit ambiguous,
                                        input config_t other);
      if (b.user) begin
        if (frame_open) begin
          length_error_count++;
          if (frame_sampled)
            clear_edge = b.taken;
          snapshot_event(b.taken);
          if (trace)
            note($sformatf("start of frame at edge %0d closes a frame with a length error", b.taken));
        end else if (memories_clean(b.taken) && !analysis_valid && last_swap_edge < b.taken) begin
          frame_sampled = 1'b1;
          if (trace)
            note($sformatf("start of frame at edge %0d, sampled", b.taken));
        end else begin
          frame_sampled = 1'b0;
          overrun_count++;
          log_status(b.taken);
          if (trace)
            note($sformatf("start of frame at edge %0d, overrun", b.taken));
        end
        if (frame_open)
          frame_sampled = 1'b0;
        if (analysis_valid)
          analysis_overlapped = 1'b1;
        frame_open = 1'b1;
        frame_start_edge = b.taken;
        frame_samples.delete();
        beat_count = 0;
        line_count = 0;
        tlast_count = 0;
        frame_resolved = !ambiguous;
        frame_config = used;
        frame_alternative = other;
        frame_has_alternative = ambiguous;
      end else begin
        if (previous_last) begin
          beat_count = 0;
          line_count = (line_count + 1) % 4096;
        end else begin
          beat_count++;
        end
        if (frame_open && !ambiguous) begin
          if (!frame_resolved) begin
            frame_resolved = 1'b1;
            frame_config = used;
          end else if (frame_config != used) begin
            fail($sformatf("frame sees two configurations at the beat taken at edge %0d", b.taken));
          end
        end
      end
      previous_last = b.last;

      if (frame_open && frame_sampled)
        frame_samples.push_back(b.data[36*((beat_count + line_count) % LANES) +: 36]);

      if (frame_open && b.last) begin
        int lines = frame_lines();
        tlast_count++;
        if (lines != 0 && tlast_count == lines) begin
          frame_open = 1'b0;
          frame_count++;
          snapshot_event(b.taken);
          if (trace)
            note($sformatf("frame closes at edge %0d, %0d samples", b.taken,
                           frame_sampled ? frame_samples.size() : 0));
          if (frame_sampled)
            start_analysis(b.taken);
          frame_sampled = 1'b0;
        end
      end
    endfunction

    // table check
    function void expected_table(input config_t c, output logic [111:0] duration,
                                           output logic [20:0] order);
      analysis_model.clear();
      foreach (analysis_samples[i])
        analysis_model.add_sample(pixel_bins(analysis_samples[i], c.matrix));
      analysis_model.analyze(c.pct, c.rise, c.fall, table_duration, duration, order);
    endfunction

    function void table_swap();
      int c = vif.cycle;
      int recent = (last_beat <= c - 1) ? last_beat : previous_beat;
      logic [111:0] duration;
      logic [20:0]  order;
      bit matched;

      if (recent > c - LATENCY)
        fail($sformatf("table swapped with the beat taken at edge %0d still in the lanes", recent));
      if (frame_open)
        fail("table swapped while a frame is open");
      if (duration_sum(vif.tbl_duration) > 65535)
        fail($sformatf("durations sum to %0d", duration_sum(vif.tbl_duration)));
      if (order_of(vif.tbl_duration) !== vif.tbl_order)
        fail($sformatf("tbl_order %o does not order the durations (%o expected)", vif.tbl_order,
                       order_of(vif.tbl_duration)));
      for (int f = 0; f < 7; f++) begin
        longint field_duration = longint'(vif.tbl_duration[16*f +: 16]);
        if (field_duration < DURATION_FLOOR)
          fail($sformatf("duration of field %0d is %0d, below the floor of %0d", f, field_duration,
                         DURATION_FLOOR));
        if (field_duration < shortest_duration)
          shortest_duration = field_duration;
      end

      if (!analysis_valid) begin
        fail("tbl_valid with no analyzed frame");
      end else begin
        int delay = c - analysis_close_edge;
        expected_table(analysis_config, duration, order);
        matched = (duration === vif.tbl_duration && order === vif.tbl_order);
        if (!matched && analysis_has_alternative) begin
          logic [111:0] other_duration;
          logic [20:0]  other_order;
          expected_table(analysis_alternative, other_duration, other_order);
          if (other_duration === vif.tbl_duration && other_order === vif.tbl_order) begin
            matched = 1'b1;
            duration = other_duration;
            order = other_order;
            if (candidate_valid && candidate_config == analysis_alternative) begin
              core_config = candidate_config;
              candidate_valid = 1'b0;
              hold_model.take();
            end
          end
        end
        if (!matched)
          fail($sformatf("table of the frame closed at edge %0d (%0d samples): expected %s, got %s",
                         analysis_close_edge, analysis_samples.size(), table_text(duration, order),
                         table_text(vif.tbl_duration, vif.tbl_order)));
        if (delay < TABLE_MIN)
          fail($sformatf("table came %0d cycles after its frame closed, sooner than %0d", delay,
                         TABLE_MIN));
        if (!analysis_overlapped) begin
          if (delay > TABLE_MAX)
            fail($sformatf("table came %0d cycles after its frame closed", delay));
          if (delay > max_table_cycles)
            max_table_cycles = delay;
        end
        if (!hold_model.swap(duration, order, table_duration, table_order))
          fail($sformatf("tbl_valid with the hold in force, for the table of the frame closed at edge %0d",
                         analysis_close_edge));
        analysis_valid = 1'b0;
        analysis_samples.delete();
      end

      previous_gain = lane_gain;
      previous_cap = lane_cap;
      derive_constants(vif.tbl_duration, lane_gain, lane_cap);
      table_edge = c;
      last_swap_edge = c;
      port_duration = vif.tbl_duration;
      port_order = vif.tbl_order;
      tables_seen++;
      log_status(c);
    endfunction

    function void discard_table();
      logic [111:0] duration;
      logic [20:0]  order;
      expected_table(analysis_config, duration, order);
      if (hold_model.swap(duration, order, table_duration, table_order))
        fail("bench: a table taken as discarded with the hold off");
      analysis_valid = 1'b0;
      analysis_samples.delete();
      last_swap_edge = vif.cycle;
    endfunction

    // A table discarded under the hold leaves no trace at the ports. It is taken as discarded once it
    // is surely complete with the lanes empty and no frame open, and the start-of-frame guard keeps
    // every start of frame out of the window before that.
    function void check_discard();
      int c = vif.cycle;
      if (analysis_valid && hold_model.core_hold && !frame_open &&
          c >= analysis_close_edge + TABLE_MAX + DISCARD_MARGIN && c >= last_beat + LATENCY + DISCARD_MARGIN)
        discard_table();
    endfunction

    // The core takes a commit only with the engine idle, so a table that waited when the hold changed
    // is gone by then, discarded if the hold was in force and presented otherwise.
    function void take_hold();
      if (analysis_valid && hold_model.requested && hold_model.commit_hold != hold_model.core_hold) begin
        if (hold_model.core_hold)
          discard_table();
        else
          fail($sformatf("commit that sets the hold taken ahead of the table of the frame closed at edge %0d",
                         analysis_close_edge));
      end
      hold_model.take();
    endfunction

    // core reset
    function void enter_core_reset();
      core_in_reset = 1'b1;
      core_resets++;
      expected.delete();
      last_beat = -1000000;
      previous_beat = -1000000;
      held_tdata = '0;
      held_tuser = 1'b0;
      held_tlast = 1'b0;
      reset_outputs_reported = 1'b0;
      frame_open = 1'b0;
      frame_sampled = 1'b0;
      frame_samples.delete();
      previous_last = 1'b0;
      beat_count = 0;
      line_count = 0;
      tlast_count = 0;
      frame_count = '0;
      overrun_count = '0;
      length_error_count = '0;
      analysis_valid = 1'b0;
      analysis_samples.delete();
      table_duration = RESET_DURATION;
      table_order = RESET_ORDER;
      port_duration = RESET_DURATION;
      port_order = RESET_ORDER;
      derive_constants(RESET_DURATION, lane_gain, lane_cap);
      previous_gain = lane_gain;
      previous_cap = lane_cap;
      last_swap_edge = -1000000;
      last_old_edge = -1000000;
      core_config = default_config();
      hold_model.core_reset(commit_outstanding);
      reset_overlap = !vif.presetn;
      if (commit_outstanding) begin
        candidate_valid = 1'b1;
        candidate_config = commit_set;
        candidate_mode = TAKE_OPEN;
        candidate_after_core_reset = 1'b1;
      end else begin
        candidate_valid = 1'b0;
      end
    endfunction

    function void leave_core_reset();
      core_in_reset = 1'b0;
      if (reset_overlap) begin
        candidate_valid = 1'b0;
        hold_model.withdraw();
      end
      clear_edge = core_release_edge;
      table_edge = core_release_edge + 2;
      snapshot_event(core_release_edge + 2);
    endfunction

    function void check_reset_outputs();
      if (reset_outputs_reported)
        return;
      if (vif.m_axis_tvalid !== 1'b0 || vif.m_axis_tuser !== 1'b0 || vif.m_axis_tlast !== 1'b0 ||
          vif.m_axis_tdata !== '0) begin
        fail("stream outputs not zero during core reset");
        reset_outputs_reported = 1'b1;
      end else if (vif.tbl_valid !== 1'b0 || vif.tbl_duration !== RESET_DURATION || vif.tbl_order !== RESET_ORDER) begin
        fail("table outputs not the reset table during core reset");
        reset_outputs_reported = 1'b1;
      end
    endfunction

    // core monitor, sampled mid-cycle
    function void check_output();
      int due = vif.cycle - (LATENCY - 1);
      while (expected.size() > 0 && expected[0].taken < due) begin
        fail($sformatf("bench: beat taken at edge %0d was never checked", expected[0].taken));
        void'(expected.pop_front());
      end
      if (expected.size() > 0 && expected[0].taken == due) begin
        beat_t   b = expected.pop_front();
        config_t used;
        config_t other;
        bit      ambiguous;
        if (vif.m_axis_tvalid !== 1'b1) begin
          fail($sformatf("no output beat %0d cycles after the beat taken at edge %0d", LATENCY,
                         b.taken));
          used = core_config;
          other = core_config;
          ambiguous = 1'b0;
        end else begin
          if (vif.m_axis_tuser !== b.user || vif.m_axis_tlast !== b.last)
            fail($sformatf("tuser/tlast of the beat taken at edge %0d: expected %b%b, got %b%b",
                           b.taken, b.user, b.last, vif.m_axis_tuser, vif.m_axis_tlast));
          resolve_beat(b, used, ambiguous, other);
          output_beats++;
          if (vif.cycle + 1 - b.taken > max_latency)
            max_latency = vif.cycle + 1 - b.taken;
        end
        mirror_beat(b, used, ambiguous, other);
        held_tdata = vif.m_axis_tdata;
        held_tuser = vif.m_axis_tuser;
        held_tlast = vif.m_axis_tlast;
      end else if (vif.m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid high with no beat due");
      end else if (vif.m_axis_tdata !== held_tdata || vif.m_axis_tuser !== held_tuser ||
                   vif.m_axis_tlast !== held_tlast) begin
        fail("stream outputs changed while m_axis_tvalid was low");
        held_tdata = vif.m_axis_tdata;
        held_tuser = vif.m_axis_tuser;
        held_tlast = vif.m_axis_tlast;
      end
    endfunction

    function void check_forced_take();
      if (candidate_valid && candidate_mode == TAKE_FORCED && vif.cycle - (LATENCY - 1) >= candidate_edge)
        switch_config(candidate_edge);
    endfunction

    function void check_table();
      if (vif.cycle == core_release_edge + 2) begin
        if (vif.tbl_valid !== 1'b1)
          fail("no tbl_valid in the cycle after the third edge after core reset");
        else if (vif.tbl_duration !== RESET_DURATION || vif.tbl_order !== RESET_ORDER)
          fail($sformatf("table after core reset: %s", table_text(vif.tbl_duration, vif.tbl_order)));
        port_duration = vif.tbl_duration;
        port_order = vif.tbl_order;
        return;
      end
      if (vif.tbl_valid === 1'b1)
        table_swap();
      else if (vif.tbl_valid !== 1'b0)
        fail("tbl_valid unknown");
      else if (vif.tbl_duration !== port_duration || vif.tbl_order !== port_order) begin
        fail("table outputs changed without tbl_valid");
        port_duration = vif.tbl_duration;
        port_order = vif.tbl_order;
      end
    endfunction

    function void record_input();
      int taken = vif.cycle + 1;
      if (vif.s_axis_tvalid === 1'b1 && taken >= core_release_edge + 2) begin
        beat_t b;
        b.taken = taken;
        b.data = vif.s_axis_tdata;
        b.user = vif.s_axis_tuser;
        b.last = vif.s_axis_tlast;
        expected.push_back(b);
        previous_beat = last_beat;
        last_beat = taken;
        input_beats++;
      end
    endfunction

    function void core_monitor();
      bit asserted_now = $realtime == core_assert_time;
      // a reset asserted at the sampling instant may not have reached the outputs yet, so that
      // sample counts as in reset and the outputs are checked from the next one on
      if (vif.core_rst_n !== 1'b1 || asserted_now) begin
        if (!core_in_reset)
          enter_core_reset();
        if (!asserted_now)
          check_reset_outputs();
        return;
      end
      if (core_in_reset)
        leave_core_reset();
      check_output();
      check_forced_take();
      check_table();
      check_discard();
      record_input();
    endfunction

    // APB monitor, sampled mid-cycle
    function void apb_monitor();
      int upcoming = vif.pclk_cycle + 1;
      // a reset asserted at the sampling instant is judged from the next sample
      if ($realtime == apb_assert_time)
        return;
      if (!(vif.psel && vif.penable && vif.pwrite) && vif.pslverr !== 1'b0)
        fail($sformatf("pslverr %b outside the access phase of a write", vif.pslverr));
      if (vif.presetn !== 1'b1 || upcoming <= apb_release_edge + 2) begin
        if (vif.pready !== 1'b0)
          fail("pready not low while the APB domain is in reset");
        if (vif.prdata !== 32'h0)
          fail("prdata not zero while the APB domain is in reset");
        return;
      end
      if (vif.psel && vif.penable && vif.pready !== 1'b1)
        fail("pready low in an access phase");
      if (!(vif.psel && vif.penable && !vif.pwrite) && vif.prdata !== 32'h0)
        fail($sformatf("prdata %h outside the access phase of a read", vif.prdata));
      if (vif.psel && vif.penable && vif.pslverr === 1'bx)
        fail("pslverr unknown in an access phase");
    endfunction

    // pixel stream driver
    task put_beat(input logic [36*LANES-1:0] data, input bit user, input bit last);
      @(posedge vif.core_clk);
      #1;
      drive.s_axis_tdata = data;
      drive.s_axis_tvalid = 1'b1;
      drive.s_axis_tuser = user;
      drive.s_axis_tlast = last;
      ->driven;
    endtask

    task idle(input int cycles);
      repeat (cycles) begin
        @(posedge vif.core_clk);
        #1;
        drive.s_axis_tvalid = 1'b0;
        drive.s_axis_tdata = {random32(), random32(), random32(), random32(), 16'(random32())};
        drive.s_axis_tuser = 1'(random32());
        drive.s_axis_tlast = 1'(random32() >> 1);
        ->driven;
      end
    endtask

    task wait_cycles(input int cycles);
      repeat (cycles) @(posedge vif.core_clk);
    endtask

    // holds a start of frame back while its outcome would depend on the engine's exact timing
    task sof_guard();
      int waited = 0;
      forever begin
        int  upcoming = vif.cycle + 2;
        bit  unsure = 1'b0;
        if (analysis_valid && upcoming >= analysis_close_edge + BUSY_SURE)
          unsure = 1'b1;
        if (upcoming >= clear_edge + BUSY_SURE && upcoming < clear_edge + CLEAN_SURE)
          unsure = 1'b1;
        if (!unsure)
          return;
        if (expected.size() == 0 && frame_open)
          return;
        idle(1);
        waited++;
        if (waited > TABLE_MAX + 1000) begin
          fail("start of frame held back for too long: no table");
          return;
        end
      end
    endtask

    task send_plan();
      while (plan.size() > 0) begin
        plan_beat_t pb = plan.pop_front();
        if (pb.gap != 0)
          idle(int'(pb.gap));
        if (pb.user)
          sof_guard();
        put_beat(pb.data, pb.user, pb.last);
      end
      idle(1);
    endtask

    // waits for every beat to leave and for the table of a closed analyzed frame
    task settle(input int extra);
      int waited = 0;
      wait_cycles(1);
      while (expected.size() > 0)
        wait_cycles(1);
      while (analysis_valid && !frame_open && waited < TABLE_MAX + 200) begin
        wait_cycles(1);
        waited++;
      end
      if (analysis_valid && !frame_open)
        fail("no table for an analyzed frame");
      wait_cycles(extra);
    endtask

    task wait_clean();
      wait_cycles(8);
      while (vif.cycle + 2 < clear_edge + CLEAN_SURE)
        wait_cycles(1);
    endtask

    // checks that a scenario gave the frame outcomes it was written for
    task expect_outcomes(input string where, input int frames, input int overruns,
                         input int length_errors, input int analyzed);
      logic [15:0] new_frames;
      logic [15:0] new_overruns;
      logic [15:0] new_length_errors;
      settle(0);
      new_frames = frame_count - mark_frames;
      new_overruns = overrun_count - mark_overruns;
      new_length_errors = length_error_count - mark_length_errors;
      if (int'(new_frames) != frames || int'(new_overruns) != overruns ||
          int'(new_length_errors) != length_errors || sampled_frames - mark_sampled != analyzed)
        fail($sformatf("bench: %s gave %0d frames, %0d overruns, %0d length errors, %0d analyzed, not %0d, %0d, %0d, %0d",
                       where, new_frames, new_overruns, new_length_errors,
                       sampled_frames - mark_sampled, frames, overruns, length_errors, analyzed));
      mark_outcomes();
    endtask

    function void mark_outcomes();
      mark_frames = frame_count;
      mark_overruns = overrun_count;
      mark_length_errors = length_error_count;
      mark_sampled = sampled_frames;
    endfunction

    // resets
    task wait_core_safe();
      real since = $realtime - vif.core_rise_time;
      if (since < 1.2)
        #(1.2 - since);
      else if (since > core_period - 1.2)
        #(core_period - since + 1.2);
    endtask

    task wait_pclk_safe();
      real since = $realtime - vif.pclk_rise_time;
      if (since < 1.2)
        #(1.2 - since);
      else if (since > pclk_period - 1.2)
        #(pclk_period - since + 1.2);
    endtask

    task assert_core_reset();
      core_assert_time = $realtime;
      // a pclk edge at the instant of the fall counts as before it, whether or not its count has moved yet
      core_assert_pclk_cycle = vif.pclk_cycle;
      if ($realtime - vif.pclk_rise_time > pclk_period - 0.001)
        core_assert_pclk_cycle++;
      pending_after_core_reset = 1'b0;
      drive.core_rst_n = 1'b0;
      ->driven;
    endtask

    task release_core_reset();
      wait_core_safe();
      drive.core_rst_n = 1'b1;
      ->driven;
      core_release_edge = vif.cycle + 1;
    endtask

    task assert_apb_reset();
      apb_assert_time = $realtime;
      drive.presetn = 1'b0;
      ->driven;
      apb_regs = default_config();
      hold_model.apb_reset();
      commit_outstanding = 1'b0;
      apb_reset_cycle = vif.cycle;
      if (vif.core_rst_n !== 1'b1)
        reset_overlap = 1'b1;
      if (candidate_valid && candidate_mode == TAKE_OPEN) begin
        candidate_mode = TAKE_FINAL;
        candidate_edge = vif.cycle + 6;
      end
    endtask

    task release_apb_reset();
      wait_pclk_safe();
      drive.presetn = 1'b1;
      ->driven;
      apb_release_edge = vif.pclk_cycle + 1;
    endtask

    task reset_pulse(input bit core, input bit apb, input real length);
      fork
        if (core) begin
          assert_core_reset();
          #(length);
          release_core_reset();
        end
        if (apb) begin
          assert_apb_reset();
          #(length);
          release_apb_reset();
        end
      join
    endtask

    // APB master
    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, input bit chain = 1'b0);
      int waited = 0;
      if (!apb_chained)
        @(posedge vif.pclk);
      #1;
      apb_chained = 1'b0;
      drive.psel = 1'b1;
      drive.penable = 1'b0;
      drive.pwrite = write;
      drive.paddr = address;
      drive.pwdata = write ? data : random32();
      ->driven;
      @(posedge vif.pclk);
      #1;
      drive.penable = 1'b1;
      ->driven;
      forever begin
        @(negedge vif.pclk);
        if (vif.pready === 1'b1)
          break;
        waited++;
        if (waited > 2000) begin
          fail($sformatf("APB access to %h never completed", address));
          break;
        end
      end
      read_data = vif.prdata;
      error = vif.pslverr;
      access_edge = vif.pclk_cycle + 1;
      access_core_cycle = vif.cycle;
      @(posedge vif.pclk);
      if (chain) begin
        apb_chained = 1'b1;
      end else begin
        #1;
        drive.psel = 1'b0;
        drive.penable = 1'b0;
        drive.pwrite = 1'b0;
        ->driven;
      end
    endtask

    // a commit is surely still pending right after it, and while a frame or an analysis that started before it lasts
    function pending_t pending_now();
      if (!commit_outstanding)
        return PENDING_IDLE;
      if (access_edge <= commit_edge + 4)
        return PENDING_SURE;
      if (frame_open && frame_start_edge < commit_core_cycle)
        return PENDING_SURE;
      // a discard under the hold shows at no port, so that analysis may already have ended
      if (analysis_valid && analysis_close_edge < commit_core_cycle && !hold_model.core_hold)
        return PENDING_SURE;
      return PENDING_MAYBE;
    endfunction

    // A commit that was pending at a core reset may be lost only if no STATUS read registered from the
    // second pclk edge after the fall on showed it pending.
    function void pending_dropped();
      commit_outstanding = 1'b0;
      if (candidate_valid && candidate_mode == TAKE_OPEN) begin
        candidate_mode = (candidate_after_core_reset && !pending_after_core_reset) ? TAKE_FINAL : TAKE_FORCED;
        candidate_edge = access_core_cycle + 2;
      end
    endfunction

    function void start_commit();
      if (candidate_valid && candidate_mode == TAKE_FORCED && expected.size() == 0) begin
        take_hold();
        core_config = candidate_config;
        candidate_valid = 1'b0;
        config_switches++;
      end
      if (candidate_valid)
        fail("bench: a new commit before the configuration of the last one was seen");
      commit_set = apb_regs;
      hold_model.commit();
      commit_outstanding = 1'b1;
      commit_edge = access_edge;
      commit_core_cycle = access_core_cycle;
      candidate_valid = 1'b1;
      candidate_config = commit_set;
      candidate_mode = TAKE_OPEN;
      candidate_after_core_reset = 1'b0;
    endfunction

    task settle_candidate();
      int waited = 0;
      while (candidate_valid && candidate_mode == TAKE_FORCED && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] data,
                             input bit chain = 1'b0);
      logic [31:0] read_data;
      bit          error;
      int          index;
      register_t   kind = register_at(address, index);
      pending_t    pending;
      if (kind == REG_CONTROL && data[0])
        settle_candidate();
      apb_access(1'b1, address, data, read_data, error, chain);
      pending = pending_now();
      if (is_config_register(kind)) begin
        if (pending == PENDING_IDLE) begin
          if (error)
            fail($sformatf("write of %h to %h refused with nothing pending", data, address));
          else
            apb_store(address, data);
        end else if (pending == PENDING_SURE) begin
          if (!error)
            fail($sformatf("write to %h accepted while a commit was pending", address));
        end else if (!error) begin
          pending_dropped();
          apb_store(address, data);
        end
      end else if (kind == REG_CONTROL) begin
        if (data[0]) begin
          if (pending == PENDING_IDLE) begin
            if (error)
              fail("commit refused with nothing pending");
            else
              start_commit();
          end else if (pending == PENDING_SURE) begin
            if (!error)
              fail("commit accepted while a commit was pending");
          end else if (!error) begin
            pending_dropped();
            start_commit();
          end
        end else if (pending == PENDING_IDLE && error) begin
          fail("write of zero to CONTROL refused");
        end
      end else if (!error) begin
        fail($sformatf("write to read-only or unmapped address %h accepted", address));
      end
    endtask

    function void check_pending_bit(input logic [31:0] value, input int registered);
      if (value[31:2] !== '0)
        fail($sformatf("STATUS reads %h", value));
      if (value[0] === 1'b1 && registered >= core_assert_pclk_cycle + 2)
        pending_after_core_reset = 1'b1;
      case (pending_now())
        PENDING_IDLE:
          if (value[0] !== 1'b0)
            fail("STATUS pending high with no commit outstanding");
        PENDING_SURE:
          if (value[0] !== 1'b1)
            fail("STATUS pending low right after a commit");
        default:
          if (value[0] === 1'b0)
            pending_dropped();
      endcase
    endfunction

    task reg_read(input logic [11:0] address, output logic [31:0] value,
                            input bit chain = 1'b0);
      bit        error;
      int        index;
      register_t kind = register_at(address, index);
      apb_access(1'b0, address, 32'h0, value, error, chain);
      if (error)
        fail($sformatf("read of %h ended with pslverr", address));
      if (is_config_register(kind)) begin
        if (value !== apb_read(address))
          fail($sformatf("read of %h: expected %h, got %h", address, apb_read(address), value));
      end else if (kind == REG_CONTROL || kind == REG_NONE) begin
        if (value !== 32'h0)
          fail($sformatf("read of %h: expected zero, got %h", address, value));
      end else if (kind == REG_STATUS) begin
        check_pending_bit(value, access_edge - 1);
      end
    endtask

    task read_config_registers();
      logic [31:0] value;
      for (int i = 0; i < 9; i++)
        reg_read(12'(4 * i), value);
      for (int f = 0; f < 7; f++)
        reg_read(12'(12'h040 + 4 * f), value);
      reg_read(12'h060, value);
      reg_read(12'h064, value);
      reg_read(12'h068, value);
      reg_read(12'h06C, value);
    endtask

    task write_config(input config_t c, input bit every = 1'b0);
      for (int i = 0; i < 9; i++)
        if (every || c.matrix[16*i +: 16] != apb_regs.matrix[16*i +: 16])
          reg_write(12'(4 * i), {random32() & 32'hFFFF_0000 | 32'(c.matrix[16*i +: 16])});
      for (int f = 0; f < 7; f++)
        if (every || c.pct[16*f +: 16] != apb_regs.pct[16*f +: 16])
          reg_write(12'(12'h040 + 4 * f), {random32() & 32'hFFFF_0000 | 32'(c.pct[16*f +: 16])});
      if (every || c.rise != apb_regs.rise)
        reg_write(12'h060, {16'h0, c.rise});
      if (every || c.fall != apb_regs.fall)
        reg_write(12'h064, {16'h0, c.fall});
      if (every || c.lines != apb_regs.lines)
        reg_write(12'h068, {random32() & 32'hFFFF_F000 | 32'(c.lines)});
    endtask

    task wait_commit_taken(input int limit = 400);
      logic [31:0] value;
      int polls = 0;
      while (commit_outstanding && polls < limit) begin
        reg_read(12'h074, value);
        polls++;
      end
      if (commit_outstanding)
        fail("commit never taken");
      settle_candidate();
    endtask

    task commit();
      reg_write(12'h070, 32'h1);
    endtask

    task configure(input config_t c);
      if (commit_outstanding)
        wait_commit_taken();
      write_config(c);
      commit();
      wait_commit_taken();
    endtask

    // expects the configuration in force to be this one, once resolved
    task expect_core_config(input config_t c, input string where);
      if (candidate_valid)
        fail($sformatf("%s: configuration in the core still unresolved", where));
      else if (core_config != c)
        fail($sformatf("%s: core runs on %s, expected %s", where, config_text(core_config),
                       config_text(c)));
    endtask

    // status registers
    task wait_quiet();
      int waited = 0;
      while ((expected.size() > 0 || vif.cycle < snapshot_last + 300) && waited < 100000) begin
        wait_cycles(1);
        waited++;
      end
    endtask

    task check_status(input string where);
      logic [11:0] address[12] = '{12'h074, 12'h080, 12'h084, 12'h088, 12'h090, 12'h094, 12'h098,
                                   12'h09C, 12'h0A0, 12'h0A4, 12'h0A8, 12'h0AC};
      logic [31:0] value[12];
      bit          error;
      bit          zero_ok;
      bit          state_ok;
      status_t     seen;
      bit          all_zero = 1'b1;
      int          status_edge;

      wait_quiet();
      for (int i = 0; i < 12; i++) begin
        apb_access(1'b0, address[i], 32'h0, value[i], error);
        if (error)
          fail($sformatf("read of %h ended with pslverr", address[i]));
        if (i == 0)
          status_edge = access_edge - 1;
      end
      check_pending_bit(value[0], status_edge);
      for (int i = 1; i < 11; i++)
        if (value[i][31:16] !== '0)
          fail($sformatf("%s: status register %h reads %h", where, address[i], value[i]));
      if (value[11][31:21] !== '0)
        fail($sformatf("%s: TABLE_ORDER reads %h", where, value[11]));

      seen.frames = value[1][15:0];
      seen.overruns = value[2][15:0];
      seen.length_errors = value[3][15:0];
      for (int f = 0; f < 7; f++)
        seen.duration[16*f +: 16] = value[4 + f][15:0];
      seen.order = value[11][20:0];
      for (int i = 1; i < 12; i++)
        if (value[i] !== 32'h0)
          all_zero = 1'b0;

      zero_ok = 1'b0;
      state_ok = 1'b0;
      if (snapshot_last >= apb_reset_cycle + 2)
        state_ok = 1'b1;
      else if (snapshot_last < apb_reset_cycle - SNAPSHOT_WINDOW)
        zero_ok = 1'b1;
      else begin
        zero_ok = 1'b1;
        state_ok = 1'b1;
      end

      if (value[0][1] !== 1'b1) begin
        if (!zero_ok)
          fail($sformatf("%s: no status snapshot has arrived", where));
        else if (!all_zero)
          fail($sformatf("%s: status registers not zero before the first snapshot", where));
      end else if (!state_ok) begin
        fail($sformatf("%s: snapshot flag set with no snapshot since the APB reset", where));
      end else if (!status_acceptable(seen)) begin
        status_t exp = current_status();
        fail($sformatf("%s: status frames %0d overruns %0d length errors %0d table %s; expected frames %0d overruns %0d length errors %0d table %s",
                       where, seen.frames, seen.overruns, seen.length_errors,
                       table_text(seen.duration, seen.order), exp.frames, exp.overruns,
                       exp.length_errors, table_text(exp.duration, exp.order)));
      end
    endtask

    // frame plans
    function logic [35:0] make_pixel(input int red, input int green, input int blue);
      return {12'(blue), 12'(green), 12'(red)};
    endfunction

    function logic [35:0] random_pixel();
      return make_pixel(random_range(0, 4095), random_range(0, 4095), random_range(0, 4095));
    endfunction

    function logic [36*LANES-1:0] solid_beat(input logic [35:0] pixel);
      return {LANES{pixel}};
    endfunction

    function logic [36*LANES-1:0] scene_beat(input int line, input int beat);
      logic [36*LANES-1:0] data;
      for (int p = 0; p < LANES; p++) begin
        logic [35:0] pixel;
        case (scene)
          SCENE_TINT:
            pixel = make_pixel(random_range(0, int'(tint_max[0])), random_range(0, int'(tint_max[1])),
                               random_range(0, int'(tint_max[2])));
          SCENE_BLACK:
            pixel = '0;
          SCENE_PALETTE:
            pixel = palette[random_range(0, palette.size() - 1)];
          SCENE_COLUMNS:
            pixel = column_pixel[(LANES * beat + p) % 16];
          default:
            pixel = random_pixel();
        endcase
        data[36*p +: 36] = pixel;
      end
      return data;
    endfunction

    function void plan_frame(input int lines, input int beats, input int line_gap,
                                       input int frame_gap);
      for (int l = 0; l < lines; l++)
        for (int b = 0; b < beats; b++) begin
          plan_beat_t pb;
          pb.data = scene_beat(l, b);
          pb.user = (l == 0 && b == 0);
          pb.last = (b == beats - 1);
          pb.gap = (l == 0 && b == 0) ? 16'(frame_gap) : ((b == 0) ? 16'(line_gap) : 16'd0);
          plan.push_back(pb);
        end
    endfunction

    function void random_tint();
      for (int i = 0; i < 3; i++)
        tint_max[i] = 12'(random_range(0, 3) == 0 ? random_range(0, 600) : random_range(600, 4095));
    endfunction

    // samples that a clean frame at the head of the plan gives, closed at its lines-th end of line
    function void plan_samples(input int lines);
      int beat_index = 0;
      int line_index = 0;
      int ends = 0;
      planned_samples.delete();
      foreach (plan[i]) begin
        if (i > 0) begin
          if (plan[i].user)
            break;
          if (plan[i - 1].last) begin
            beat_index = 0;
            line_index++;
          end else begin
            beat_index++;
          end
        end
        planned_samples.push_back(plan[i].data[36*((beat_index + line_index) % LANES) +: 36]);
        if (plan[i].last) begin
          ends++;
          if (ends == lines)
            break;
        end
      end
    endfunction

    function logic [15:0] percentile_for(input longint threshold, input longint samples);
      longint value;
      if (threshold <= 0)
        return 16'h0;
      value = ((threshold << 16) - 32768 + samples - 1) / samples;
      if (value > 65535)
        value = 65535;
      if (((value * samples + 32768) >> 16) != threshold)
        note($sformatf("threshold %0d of %0d samples cannot be set exactly", threshold, samples));
      return 16'(value);
    endfunction

    // percentiles that put each field's threshold exactly at a bin edge, so one count more or less moves its level
    function logic [111:0] tight_percentiles(input logic [143:0] matrix, input int target[7],
                                                       input tight_t mode, input logic [111:0] fallback);
      logic [111:0] pct = fallback;
      planning_model.clear();
      foreach (planned_samples[i])
        planning_model.add_sample(pixel_bins(planned_samples[i], matrix));
      for (int f = 0; f < 7; f++) begin
        longint below = 0;
        longint through;
        longint threshold;
        if (target[f] < 0)
          continue;
        for (int b = 0; b < target[f]; b++)
          below += longint'(planning_model.hist[f][b]);
        through = below + longint'(planning_model.hist[f][target[f]]);
        if (through == below)
          continue;
        case (mode)
          TIGHT_LOST:  threshold = through;
          TIGHT_EXTRA: threshold = below + 1;
          default:     threshold = through + 1;
        endcase
        if (threshold > longint'(planning_model.samples))
          continue;
        pct[16*f +: 16] = percentile_for(threshold, longint'(planning_model.samples));
      end
      return pct;
    endfunction

    // bring-up and end of run
    task bring_up(input bit hold_core = 1'b0);
      // a two-state simulator starts every flop at an arbitrary value, so both resets are asserted
      // before the first clock edge, then released and asserted again, because a synchronizer that
      // starts low gives the registers behind a closed clock gate no reset edge
      monitor_on = 1'b0;
      #(1.0);
      drive.core_rst_n = 1'b0;
      drive.presetn = 1'b0;
      ->driven;
      #(RESET_MIN_NS);
      drive.core_rst_n = 1'b1;
      drive.presetn = 1'b1;
      ->driven;
      #(100.0);
      monitor_on = 1'b1;
      fork
        assert_core_reset();
        assert_apb_reset();
      join
      #(100.0);
      release_apb_reset();
      if (!hold_core) begin
        release_core_reset();
        wait_clean();
      end
    endtask

    task finish_test();
      settle(32);
      if (analysis_valid)
        fail("an analyzed frame never got its table");
      if (test_name == "workload") begin
        $display("FIGURE pixels_per_cycle %0.3f",
                 (input_beats == 0) ? 0.0 : real'(output_beats * LANES) / real'(input_beats));
        $display("FIGURE pixel_latency_cycles %0d", max_latency);
        $display("FIGURE table_cycles %0d", max_table_cycles);
        $display("FIGURE cycles %0d", vif.cycle);
      end
      note($sformatf("%0d beats, %0d tables, %0d sampled frames, %0d configuration changes seen",
                     output_beats, tables_seen, sampled_frames, config_switches));
      if (tables_seen > 0)
        note($sformatf("shortest duration in an analyzed table: %0d", shortest_duration));
      finish_run();
    endtask

    // tests
    task test_workload();
      config_t c = default_config();
      c.matrix = matrix_of('{4915, -410, -410, -205, 4506, -205, -82, -328, 4506});
      c.pct = {16'hF800, 16'hF000, 16'hFD71, 16'hC000, 16'hFD71, 16'hE000, 16'hFD71};
      c.rise = 16'h2000;
      c.fall = 16'h1000;
      c.lines = 12'd8;
      configure(c);
      mark_outcomes();

      scene = SCENE_TINT;
      for (int frame = 0; frame < 8; frame++) begin
        random_tint();
        plan_frame(8, 64, 2, 16);
        send_plan();
        settle(8);
      end
      for (int frame = 0; frame < 2; frame++) begin
        random_tint();
        plan_frame(8, 1280, 8, 16);
        send_plan();
        settle(8);
      end
      settle(16);
      expect_outcomes("workload", 10, 0, 0, 10);
      check_status("after the workload");
    endtask

    function void plan_hazard_frame(input logic [35:0] hazard, input logic [35:0] bright,
                                              input int ending);
      logic [36*LANES-1:0] hit = solid_beat(hazard);
      for (int l = 0; l < 8; l++) begin
        int beats = 24;
        for (int b = 0; b < beats; b++) begin
          plan_beat_t pb;
          pb.data = solid_beat(make_pixel(random_range(0, 255), random_range(0, 255), random_range(0, 255)));
          pb.user = (l == 0 && b == 0);
          pb.last = (b == beats - 1);
          pb.gap = 16'd0;
          if (l == 0 && b < 2)
            pb.data = hit;
          if (b == 10)
            pb.data = solid_beat(bright);
          plan.push_back(pb);
        end
        // the line's last beats, then the gap to the next line
        case ((l == 7) ? ending : l % 4)
          0: begin
            plan[plan.size() - 1].data = hit;
            plan[plan.size() - 2].data = hit;
          end
          1: begin
            plan[plan.size() - 1].data = hit;
            plan[plan.size() - 3].data = hit;
          end
          2: plan[plan.size() - 1].data = hit;
          default: begin
            plan[plan.size() - 1].data = hit;
            plan[plan.size() - 2].data = hit;
            plan[plan.size() - 3].data = hit;
          end
        endcase
      end
      // line starts that hit the previous line's end one or two cycles later
      for (int l = 1; l < 8; l++) begin
        int first = 24 * l;
        case ((l - 1) % 4)
          2: begin
            plan[first].gap = 16'd1;
            plan[first].data = hit;
          end
          3: plan[first].data = hit;
          default: plan[first].gap = 16'(random_range(0, 3));
        endcase
      end
      // frame ending across an idle cycle
      if (ending == 2) begin
        plan[plan.size() - 1].gap = 16'd1;
        plan[plan.size() - 2].data = hit;
      end
    endfunction

    task test_hazards();
      logic [35:0] hazard[3];
      logic [35:0] bright[3];
      config_t c = default_config();
      c.lines = 12'd8;
      c.rise = 16'h8000;
      c.fall = 16'h8000;
      configure(c);
      mark_outcomes();

      hazard[0] = make_pixel(3600, 2400, 600);
      hazard[1] = make_pixel(600, 3600, 2400);
      hazard[2] = make_pixel(2400, 600, 3600);
      bright[0] = make_pixel(4095, 2800, 700);
      bright[1] = make_pixel(700, 4095, 2800);
      bright[2] = make_pixel(2800, 700, 4095);

      for (int round = 0; round < 9; round++) begin
        int kind = round % 3;
        tight_t mode = tight_t'(round / 3);
        int target[7];
        logic [62:0] hazard_bins = pixel_bins(hazard[kind], c.matrix);
        for (int f = 0; f < 7; f++)
          target[f] = (hazard_bins[9*f +: 9] != 0) ? int'(hazard_bins[9*f +: 9]) : -1;
        plan_hazard_frame(hazard[kind], bright[kind], round % 3);
        plan_samples(8);
        c.pct = tight_percentiles(c.matrix, target, mode, DEFAULT_PCT);
        configure(c);
        send_plan();
        settle(8);
      end
      expect_outcomes("hazard frames", 9, 0, 0, 9);
      check_status("after the hazard frames");
    endtask

    task plan_blanking_beats(input int count);
      for (int i = 0; i < count; i++) begin
        plan_beat_t pb;
        pb.data = scene_beat(0, i);
        pb.user = 1'b0;
        pb.last = (i % 7 == 6);
        pb.gap = 16'd0;
        plan.push_back(pb);
      end
    endtask

    task test_frames();
      config_t c = default_config();
      config_t held;
      c.matrix = matrix_of('{4505, -205, -205, -410, 4710, -205, 0, -205, 4300});
      c.lines = 12'd8;
      c.rise = 16'h6000;
      c.fall = 16'h3000;
      configure(c);
      scene = SCENE_RANDOM;
      mark_outcomes();

      // a normal frame, then a black one
      plan_frame(8, 16, 2, 8);
      send_plan();
      settle(4);
      scene = SCENE_BLACK;
      plan_frame(8, 16, 2, 8);
      send_plan();
      expect_outcomes("normal and black frames", 2, 0, 0, 2);
      scene = SCENE_TINT;
      random_tint();

      // overrun, the table then waiting for the next frame's blanking
      plan_frame(8, 16, 1, 8);
      send_plan();
      idle(100);
      random_tint();
      plan_frame(8, 220, 1, 0);
      send_plan();
      settle(4);
      plan_frame(8, 16, 1, 8);
      send_plan();
      expect_outcomes("overrun", 3, 1, 0, 2);
      check_status("after an overrun");

      // a dropped end of line, then a frame inside the clear pass and one after it
      plan_frame(8, 16, 1, 8);
      plan[16 * 3 + 15].last = 1'b0;
      send_plan();
      idle(40);
      plan_frame(8, 16, 1, 0);
      plan_frame(8, 16, 1, 60);
      send_plan();
      idle(600);
      plan_frame(8, 16, 1, 0);
      send_plan();
      expect_outcomes("dropped end of line", 3, 1, 1, 1);
      check_status("after a dropped end of line");

      // a short frame, and an extra start of frame inside a frame
      plan_frame(5, 16, 1, 8);
      plan_frame(8, 16, 1, 30);
      send_plan();
      idle(620);
      plan_frame(8, 16, 1, 0);
      plan[16 * 3 + 5].user = 1'b1;
      send_plan();
      idle(620);
      plan_frame(8, 16, 1, 0);
      send_plan();
      expect_outcomes("short frame and extra start of frame", 2, 0, 3, 0);
      check_status("after a short frame and an extra start of frame");

      // ACTIVE_LINES above the frame height
      c.lines = 12'd12;
      configure(c);
      for (int frame = 0; frame < 3; frame++) begin
        plan_frame(8, 16, 1, 40);
        send_plan();
      end
      plan_frame(12, 16, 1, 40);
      send_plan();
      expect_outcomes("ACTIVE_LINES above the frame height", 1, 0, 3, 0);
      check_status("with ACTIVE_LINES above the frame height");
      c.lines = 12'd8;
      configure(c);
      idle(600);
      plan_frame(8, 16, 1, 8);
      send_plan();
      expect_outcomes("back to eight lines", 1, 0, 0, 1);

      // ACTIVE_LINES of zero keeps a commit pending until a core reset
      c.lines = 12'd0;
      configure(c);
      for (int frame = 0; frame < 3; frame++) begin
        plan_frame(8, 16, 1, 40);
        send_plan();
      end
      held = c;
      held.lines = 12'd8;
      held.matrix = matrix_of('{4096, 410, 0, 0, 3686, 410, 205, 0, 3890});
      write_config(held);
      commit();
      plan_frame(8, 16, 1, 40);
      send_plan();
      idle(2000);
      expect_outcomes("ACTIVE_LINES zero", 0, 0, 3, 0);
      check_status("with ACTIVE_LINES zero");
      if (!commit_outstanding)
        fail("commit taken while every frame ends in a length error");
      reset_pulse(1'b1, 1'b0, 120.0);
      wait_commit_taken();
      wait_clean();
      scene = SCENE_RANDOM;
      plan_frame(8, 16, 1, 0);
      send_plan();
      settle(4);
      expect_core_config(held, "commit pending at a core reset");
      check_status("after the core reset");
    endtask

    task test_columns();
      int colors[7][3] = '{'{4095, 0, 0}, '{0, 4095, 0}, '{0, 0, 4095}, '{0, 4095, 4095},
                           '{4095, 0, 4095}, '{4095, 4095, 0}, '{4095, 4095, 4095}};
      config_t c = default_config();
      c.lines = 12'd8;
      c.rise = 16'h8000;
      c.fall = 16'h8000;
      configure(c);
      mark_outcomes();
      scene = SCENE_COLUMNS;

      for (int frame = 0; frame < 3; frame++) begin
        int target[7] = '{-1, -1, -1, -1, -1, -1, -1};
        for (int phase = 0; phase < 16; phase++)
          column_pixel[phase] = '0;
        for (int k = 0; k < 7; k++) begin
          int phase = 7 * frame + k;
          int field = (k + frame) % 7;
          if (phase >= 16)
            break;
          column_pixel[phase] = make_pixel(colors[field][0], colors[field][1], colors[field][2]);
          target[field] = 511;
        end
        plan_frame(8, 16, 2, 16);
        plan_samples(8);
        c.pct = tight_percentiles(c.matrix, target, TIGHT_EXTRA, DEFAULT_PCT);
        configure(c);
        send_plan();
        settle(4);
      end

      // one white line at each phase, full-width lines
      for (int phase = 3; phase < 16; phase += 5) begin
        int target[7] = '{-1, -1, -1, -1, -1, -1, 511};
        for (int k = 0; k < 16; k++)
          column_pixel[k] = (k == phase) ? make_pixel(4095, 4095, 4095) : '0;
        plan_frame(4, 1280, 4, 16);
        plan_samples(4);
        c.lines = 12'd4;
        c.pct = tight_percentiles(c.matrix, target, TIGHT_EXTRA, DEFAULT_PCT);
        configure(c);
        send_plan();
        settle(4);
      end
      expect_outcomes("column frames", 6, 0, 0, 6);
      check_status("after the column frames");
    endtask

    task test_saturation();
      config_t c = default_config();
      longint floor_kept = floor_after_analysis(DURATION_FLOOR);
      if (floor_kept < DURATION_FLOOR)
        fail($sformatf("an analysis can take a duration of %0d down to %0d", DURATION_FLOOR, floor_kept));
      c.lines = 12'd8;
      c.rise = 16'h8000;
      c.fall = 16'h8000;
      configure(c);
      mark_outcomes();
      scene = SCENE_PALETTE;

      // six saturated fields, white at bin 0
      palette.delete();
      palette.push_back(make_pixel(4095, 0, 0));
      palette.push_back(make_pixel(0, 4095, 0));
      palette.push_back(make_pixel(0, 0, 4095));
      palette.push_back(make_pixel(0, 4095, 4095));
      palette.push_back(make_pixel(4095, 0, 4095));
      palette.push_back(make_pixel(4095, 4095, 0));
      for (int frame = 0; frame < 2; frame++) begin
        plan_frame(8, 24, 1, 8);
        send_plan();
        settle(4);
      end

      // filter constants of one half
      c.rise = 16'h4000;
      c.fall = 16'h4000;
      configure(c);
      for (int frame = 0; frame < 4; frame++) begin
        palette.delete();
        for (int k = 0; k < 5; k++)
          palette.push_back(random_pixel());
        plan_frame(8, 16, 1, 8);
        send_plan();
        settle(4);
      end

      // one third R, G, B, then one quarter C, M, Y, W with rise 1.0 and fall 1/8
      c.rise = 16'h8000;
      c.fall = 16'h8000;
      configure(c);
      palette.delete();
      palette.push_back(make_pixel(4095, 0, 0));
      palette.push_back(make_pixel(0, 4095, 0));
      palette.push_back(make_pixel(0, 0, 4095));
      plan_frame(8, 24, 1, 8);
      send_plan();
      settle(4);
      c.fall = 16'h1000;
      configure(c);
      palette.delete();
      palette.push_back(make_pixel(0, 4095, 4095));
      palette.push_back(make_pixel(4095, 0, 4095));
      palette.push_back(make_pixel(4095, 4095, 0));
      palette.push_back(make_pixel(4095, 4095, 4095));
      for (int frame = 0; frame < 3; frame++) begin
        plan_frame(8, 24, 1, 8);
        send_plan();
        settle(4);
      end
      expect_outcomes("saturation frames", 10, 0, 0, 10);
      check_status("after the saturation frames");

      // white starved: red alone takes the table, then the others rise against a held red
      c.pct = {7{16'hFFFF}};
      c.fall = 16'h8000;
      configure(c);
      palette.delete();
      palette.push_back(make_pixel(4095, 0, 0));
      plan_frame(8, 16, 1, 8);
      send_plan();
      settle(4);
      for (int round = 0; round < 5; round++) begin
        c.rise = 16'h8000;
        c.fall = 16'h0000;
        configure(c);
        palette.delete();
        palette.push_back(make_pixel(0, 4095, 0));
        palette.push_back(make_pixel(0, 0, 4095));
        palette.push_back(make_pixel(0, 4095, 4095));
        palette.push_back(make_pixel(4095, 0, 4095));
        palette.push_back(make_pixel(4095, 4095, 0));
        plan_frame(8, 16, 1, 8);
        send_plan();
        settle(4);

        c.rise = 16'h0000;
        c.fall = 16'h8000;
        configure(c);
        palette.delete();
        palette.push_back(make_pixel(4095, 0, 0));
        plan_frame(8, 16, 1, 8);
        send_plan();
        settle(4);
      end
      expect_outcomes("starved white frames", 11, 0, 0, 11);
      check_status("after the starved white frames");
    endtask

    task check_register_defaults(input string where);
      logic [31:0] value;
      read_config_registers();
      reg_read(12'h070, value);
      reg_read(12'h074, value);
      if (value !== 32'h0)
        fail($sformatf("%s: STATUS reads %h", where, value));
    endtask

    task test_registers();
      logic [31:0] value;
      logic [11:0] unmapped[$] = '{12'h024, 12'h028, 12'h03C, 12'h05C, 12'h078, 12'h07C, 12'h08C,
                                   12'h0B0, 12'h0B4, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
      logic [11:0] read_only[$] = '{12'h074, 12'h080, 12'h084, 12'h088, 12'h090, 12'h0A8, 12'h0AC};
      logic [15:0] filter_probe[7] = '{16'h0000, 16'h0001, 16'h7FFF, 16'h8000, 16'h8001, 16'hC000,
                                       16'hFFFF};
      config_t c;

      // reset values, before any snapshot
      check_register_defaults("after APB reset");
      check_status("before any snapshot");
      release_core_reset();
      wait_cycles(8);
      check_status("after core reset");

      // every configuration register, with unlisted bits set
      for (int i = 0; i < 9; i++)
        reg_write(12'(4 * i), random32());
      for (int f = 0; f < 7; f++)
        reg_write(12'(12'h040 + 4 * f), random32());
      reg_write(12'h068, random32());
      reg_write(12'h06C, 32'hFFFF_FFFF);
      read_config_registers();
      reg_write(12'h06C, 32'hFFFF_FFFE);
      reg_read(12'h06C, value);
      for (int k = 0; k < 7; k++) begin
        reg_write(12'h060, {16'h0, filter_probe[k]});
        reg_write(12'h064, {16'h0, filter_probe[6 - k]});
        reg_read(12'h060, value);
        reg_read(12'h064, value);
      end

      // byte address bits 1:0 are ignored
      reg_write(12'h006, 32'h0000_1234);
      reg_read(12'h004, value);
      reg_read(12'h007, value);

      // unmapped and read-only addresses
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], value);
        reg_write(unmapped[i], random32());
      end
      foreach (read_only[i])
        reg_write(read_only[i], random32());
      reg_read(12'h070, value);
      reg_write(12'h070, 32'hFFFF_FFFE);
      reg_read(12'h074, value);
      read_config_registers();
      check_status("after writes to read-only registers");

      // commit, pending read at once, refused writes
      c = random_config(4, 8);
      write_config(c, 1'b1);
      reg_write(12'h070, 32'h1, 1'b1);
      reg_read(12'h074, value, 1'b1);
      reg_write(12'h000, 32'h0000_7777);
      reg_write(12'h068, 32'h0000_0003);
      reg_write(12'h06C, 32'h0000_0001);
      read_config_registers();
      wait_commit_taken();
      reg_write(12'h000, 32'h0000_2000);
      read_config_registers();
      c = apb_regs;

      // a commit made during a frame stays pending until the frame closes
      scene = SCENE_RANDOM;
      wait_clean();
      plan_frame(int'(core_config.lines), 40, 2, 8);
      fork
        send_plan();
        begin
          wait_cycles(40);
          c.matrix[15:0] = 16'h0C00;
          write_config(c);
          commit();
          for (int k = 0; k < 20; k++) begin
            reg_write(12'h004, random32());
            reg_write(12'h070, 32'h1);
            reg_read(12'h074, value);
          end
        end
      join
      wait_commit_taken();
      reg_write(12'h004, 32'h0000_0100);
      read_config_registers();
      settle(4);
      plan_frame(int'(core_config.lines), 16, 1, 8);
      send_plan();
      settle(4);
      check_status("after the register test");
    endtask

    task test_commit();
      config_t a = random_config(6, 6);
      config_t b;
      a.matrix = matrix_of('{4300, -200, 0, -100, 4200, -100, 0, -300, 4400});
      configure(a);
      scene = SCENE_RANDOM;
      plan_frame(6, 16, 1, 8);
      send_plan();
      settle(4);

      // commit inside a frame
      b = random_config(5, 5);
      b.matrix = matrix_of('{3900, 300, 0, 0, 4000, 200, 100, 0, 3800});
      plan_frame(6, 32, 2, 8);
      fork
        send_plan();
        begin
          wait_cycles(60);
          write_config(b);
          commit();
        end
      join
      wait_commit_taken();
      plan_frame(5, 16, 1, 8);
      send_plan();
      settle(4);
      expect_core_config(apb_regs, "commit inside a frame");

      // commit while a table waits for its swap
      plan_frame(5, 16, 1, 8);
      send_plan();
      idle(100);
      a.lines = 12'd5;
      plan_frame(5, 200, 1, 0);
      fork
        send_plan();
        begin
          wait_cycles(300);
          write_config(a);
          commit();
        end
      join
      wait_commit_taken();
      settle(4);
      plan_frame(5, 16, 1, 8);
      send_plan();
      settle(4);
      expect_core_config(apb_regs, "commit while a table waits");

      // commits landing around the start of a frame
      for (int round = 0; round < 12; round++) begin
        config_t next = random_config(5, 5);
        int delay = random_range(0, 120);
        next.matrix[15:0] = 16'(3000 + round * 50);
        write_config(next);
        plan_frame(5, 8, 0, random_range(2, 40));
        fork
          send_plan();
          begin
            wait_cycles(delay);
            commit();
          end
        join
        settle(4);
        wait_commit_taken();
      end
      plan_frame(5, 16, 1, 8);
      send_plan();
      settle(4);
      expect_core_config(apb_regs, "commits around starts of frame");
      check_status("after the commit test");
    endtask

    task test_core_reset();
      config_t a = default_config();
      a.matrix = matrix_of('{4710, -410, -205, -205, 4505, -205, -205, -410, 4915});
      a.pct = {7{16'hF000}};
      a.lines = 12'd8;
      a.rise = 16'h7000;
      a.fall = 16'h2000;
      configure(a);
      scene = SCENE_TINT;
      random_tint();
      plan_frame(8, 32, 2, 8);
      send_plan();
      settle(4);

      // core reset alone in the middle of a line, traffic running
      random_tint();
      plan_frame(8, 64, 2, 8);
      fork
        send_plan();
        begin
          wait_cycles(200);
          reset_pulse(1'b1, 1'b0, 110.0);
          read_config_registers();
        end
      join
      settle(4);
      expect_core_config(default_config(), "after core reset");
      check_status("after core reset in traffic");
      read_config_registers();

      // a start of frame in the first accepted cycle, ignored beats before it
      wait_cycles(4);
      assert_core_reset();
      #(100.0);
      @(posedge vif.core_clk);
      #1;
      drive.s_axis_tvalid = 1'b1;
      drive.s_axis_tuser = 1'b1;
      drive.s_axis_tlast = 1'b0;
      drive.s_axis_tdata = scene_beat(0, 0);
      ->driven;
      #1;
      drive.core_rst_n = 1'b1;
      ->driven;
      core_release_edge = vif.cycle + 1;
      put_beat(scene_beat(0, 1), 1'b1, 1'b1);
      put_beat(scene_beat(0, 2), 1'b1, 1'b1);
      for (int l = 1; l < 2160; l++)
        put_beat(scene_beat(l, 0), 1'b0, 1'b1);
      idle(700);
      for (int l = 0; l < 2160; l++)
        put_beat(scene_beat(l, 0), l == 0, 1'b1);
      idle(1);
      settle(4);
      expect_core_config(default_config(), "after the second core reset");
      check_status("after frames on the default configuration");
      read_config_registers();

      // commit again
      configure(a);
      plan_frame(8, 32, 2, 8);
      send_plan();
      settle(4);
      check_status("after committing again");
    endtask

    // an access whose setup phase ends on the third rising edge of pclk after the release of presetn
    task first_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                      output logic [31:0] read_data, output bit done);
      @(posedge vif.pclk);
      @(posedge vif.pclk);
      #1;
      drive.psel = 1'b1;
      drive.penable = 1'b0;
      drive.pwrite = write;
      drive.paddr = address;
      drive.pwdata = data;
      ->driven;
      @(posedge vif.pclk);
      #1;
      drive.penable = 1'b1;
      ->driven;
      @(negedge vif.pclk);
      done = vif.pready === 1'b1 && vif.pslverr === 1'b0;
      read_data = vif.prdata;
      @(posedge vif.pclk);
      #1;
      drive.psel = 1'b0;
      drive.penable = 1'b0;
      drive.pwrite = 1'b0;
      ->driven;
    endtask

    task test_apb_reset();
      config_t a = default_config();
      config_t b;
      logic [31:0] value;
      bit done;
      a.matrix = matrix_of('{4400, -300, 0, -200, 4300, -100, 0, -100, 4200});
      a.pct = {16'hF000, 16'hFD71, 16'hE000, 16'hFD71, 16'hFD71, 16'hC000, 16'hFD71};
      a.lines = 12'd8;
      a.rise = 16'h5000;
      a.fall = 16'h2000;
      configure(a);
      scene = SCENE_RANDOM;
      plan_frame(8, 32, 1, 8);
      send_plan();
      settle(4);
      check_status("before the APB reset");

      // APB reset alone in traffic, with a read held in its access phase across it
      plan_frame(8, 96, 2, 8);
      fork
        send_plan();
        begin
          wait_cycles(100);
          fork
            reg_read(12'h040, value);
            begin
              #(30.0);
              reset_pulse(1'b0, 1'b1, 100.0);
            end
          join
          check_register_defaults("after APB reset in traffic");
        end
      join
      settle(4);
      expect_core_config(a, "core after an APB reset");

      // an access in the first cycle the APB domain accepts
      assert_apb_reset();
      #(100.0);
      @(posedge vif.pclk);
      #5;
      drive.presetn = 1'b1;
      ->driven;
      apb_release_edge = vif.pclk_cycle + 1;
      first_access(1'b1, 12'h00C, 32'h0000_0ABC, value, done);
      if (!done)
        fail("access in the first accepted APB cycle not completed");
      else
        apb_regs = config_store(apb_regs, 12'h00C, 32'h0000_0ABC);
      reg_read(12'h00C, value);
      check_status("right after the APB reset");
      plan_frame(8, 32, 1, 8);
      send_plan();
      settle(4);
      check_status("after a frame following the APB reset");

      // APB reset during a commit
      for (int round = 0; round < 4; round++) begin
        b = random_config(8, 8);
        write_config(b, 1'b1);
        commit();
        #(5.0 + 13.0 * round);
        reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
        reg_read(12'h074, value);
        plan_frame(8, 16, 1, 8);
        send_plan();
        settle(4);
        if (candidate_valid)
          fail("configuration after an APB reset during a commit never resolved");
        check_status("after an APB reset during a commit");
      end
    endtask

    // one reset during a configuration or a status transfer, then proof that the block works
    task sweep_one(input bit core, input bit apb, input bit status_transfer, input int offset);
      config_t earlier = core_config;
      config_t next = random_config(6, 6);
      logic [31:0] value;
      bit error;
      real start;
      bit pending_seen = 1'b0;

      // random start state
      if (chance(50))
        write_config(random_config(1, 12), 1'b1);
      scene = SCENE_RANDOM;
      plan_blanking_beats(random_range(0, 40));
      send_plan();

      // the transfer starts at the closing beat of a frame, or at the commit
      if (status_transfer) begin
        plan_frame(int'(core_config.lines), 4, 0, 4);
        send_plan();
        start = $realtime - 1.0 + 0.5 * core_period;
      end else begin
        write_config(next, 1'b1);
        settle_candidate();
        apb_access(1'b1, 12'h070, 32'h1, value, error);
        if (error)
          fail("commit refused");
        else
          start_commit();
        start = $realtime;
      end
      if (start + offset * core_period > $realtime)
        #(start + offset * core_period - $realtime);
      fork
        reset_pulse(core, apb, RESET_MIN_NS);
        if (core && !status_transfer)
          reg_read(12'h074, value);
      join
      if (core && !status_transfer) begin
        pending_seen = value[0] === 1'b1;
        if (!apb)
          check_second_edge_read();
      end

      // first cycles after the reset
      if (apb)
        reg_read(12'h074, value);
      plan_blanking_beats(4);
      send_plan();
      if (status_transfer)
        check_status($sformatf("reset %0d%0d in a status transfer, offset %0d", core, apb, offset));
      if (commit_outstanding)
        wait_commit_taken();
      if (core)
        idle(CLEAN_SURE);

      // probe frame
      plan_frame(8, 16, 0, 4);
      send_plan();
      settle(2);
      if (candidate_valid)
        fail("configuration after the reset never resolved");
      if (frame_open) begin
        for (int l = 8; l < int'(core_config.lines); l++)
          put_beat(scene_beat(l, 0), 1'b0, 1'b1);
        idle(1);
        settle(2);
      end
      if (core && apb) begin
        if (core_config != default_config())
          fail("configuration after both resets is not the default");
      end else if (core) begin
        if (core_config != (pending_seen ? next : default_config()))
          fail($sformatf("configuration after a core reset with STATUS pending %0d is %s", pending_seen,
                         config_text(core_config)));
      end else if (core_config != earlier && (status_transfer || core_config != next)) begin
        fail($sformatf("configuration after an APB reset is %s", config_text(core_config)));
      end
      check_status($sformatf("reset %0d%0d in a %s transfer, offset %0d", core, apb,
                             status_transfer ? "status" : "configuration", offset));

      // back to a committed configuration of eight lines
      if (core_config.lines != 12'd8 || core_config == default_config())
        configure(random_config(8, 8));
    endtask

    function void check_second_edge_read();
      if (access_edge - 1 != core_assert_pclk_cycle + 2)
        fail($sformatf("bench: STATUS read registered on pclk edge %0d, not on the second edge after the core reset fell (%0d)",
                       access_edge - 1, core_assert_pclk_cycle + 2));
    endfunction

    // A core reset of the given length falls offset core clocks after the pclk edge that registers a
    // commit, STATUS is read on the second pclk edge after the fall, and beats then show the
    // configuration in force.
    task commit_reset_one(input config_t committed, input int offset, input real length,
                          output bit pending_seen);
      real         begun = $realtime;
      real         registered;
      logic [31:0] value;
      bit          error;
      int          errors = error_count;
      string       where;

      fork
        begin
          apb_access(1'b1, 12'h070, 32'h1, value, error, 1'b1);
          if (error)
            fail("commit refused");
          else
            start_commit();
          // the bus stays with the STATUS read if the reset fell inside the access phase
          if (core_assert_time < begun) begin
            #1;
            drive.psel = 1'b0;
            drive.penable = 1'b0;
            drive.pwrite = 1'b0;
            ->driven;
            apb_chained = 1'b0;
          end
        end
        begin
          repeat (2) @(posedge vif.pclk);
          registered = $realtime;
          #(1.0 + offset * core_period);
          assert_core_reset();
        end
      join

      reg_read(12'h074, value);
      check_second_edge_read();
      pending_seen = value[0] === 1'b1;
      where = $sformatf("core reset %0.3f ns after the commit (core_clk %0.3f ns, pclk %0.1f ns), STATUS %h",
                        core_assert_time - registered, core_period, pclk_period, value);
      if ($realtime < core_assert_time + length)
        #(core_assert_time + length - $realtime);
      release_core_reset();

      // drives of a red pixel and a random one
      wait_commit_taken();
      idle(2);
      put_beat(solid_beat(make_pixel(1000, 0, 0)), 1'b0, 1'b0);
      put_beat(scene_beat(0, 0), 1'b0, 1'b0);
      idle(1);
      settle(2);
      expect_core_config(pending_seen ? committed : default_config(), where);
      if (error_count > errors)
        note($sformatf("the errors above: %s", where));
    endtask

    // The offsets run to 10 cycles of each clock after the commit, past the end of the transfer, and
    // the last reset must find the transfer complete.
    task commit_reset_sweep(input config_t committed, input real core_ns, input real pclk_ns);
      real length = 4.0 * ((core_ns > pclk_ns) ? core_ns : pclk_ns);
      int  offsets = int'($ceil((10.0 * pclk_ns + 10.0 * core_ns) / core_ns));
      int  pending_count = 0;
      bit  pending_seen;

      core_period = core_ns;
      pclk_period = pclk_ns;
      repeat (4) @(posedge vif.pclk);
      wait_cycles(4);
      for (int offset = 0; offset <= offsets; offset++) begin
        commit_reset_one(committed, offset, length, pending_seen);
        if (pending_seen)
          pending_count++;
      end
      note($sformatf("core_clk %0.3f ns, pclk %0.1f ns: %0d core resets, STATUS pending after %0d",
                     core_ns, pclk_ns, offsets + 1, pending_count));
      if (pending_count == 0 || pending_seen)
        fail($sformatf("bench: the core resets at core_clk %0.3f ns, pclk %0.1f ns do not span the commit transfer",
                       core_ns, pclk_ns));
    endtask

    task test_commit_reset();
      config_t committed = default_config();
      real     core_ns = core_period;
      committed.matrix = matrix_of('{7336, 0, 0, 0, 5236, 0, 0, 0, 5344});
      write_config(committed);
      scene = SCENE_RANDOM;
      commit_reset_sweep(committed, core_ns, 20.0);
      commit_reset_sweep(committed, core_ns, 40.0);
      commit_reset_sweep(committed, core_ns, 100.0);
      commit_reset_sweep(committed, 40.0, 40.0);
      commit_reset_sweep(committed, 40.0, 20.0);
      core_period = core_ns;
      pclk_period = 20.0;
      wait_clean();
    endtask

    task test_reset_sweep();
      int offsets = 24;
      test_commit_reset();
      configure(random_config(8, 8));
      scene = SCENE_RANDOM;
      plan_frame(8, 16, 1, 8);
      send_plan();
      settle(4);
      for (int kind = 0; kind < 3; kind++)
        for (int transfer = 0; transfer < 2; transfer++)
          for (int offset = 0; offset < offsets; offset++)
            sweep_one(kind != 1, kind != 0, transfer == 1, offset);
    endtask

    task test_random();
      config_t c = random_config(2, 10);
      int frames = 28;
      configure(c);
      for (int frame = 0; frame < frames; frame++) begin
        int lines = int'(core_config.lines);
        int beats = random_range(8, 64);
        int variant = random_range(0, 99);
        bit racing = 1'b0;
        config_t next;

        while (expected.size() > 0)
          wait_cycles(1);
        case (random_range(0, 3))
          0: scene = SCENE_RANDOM;
          1: begin
            scene = SCENE_TINT;
            random_tint();
          end
          2: begin
            scene = SCENE_PALETTE;
            palette.delete();
            for (int k = 0; k < random_range(1, 6); k++)
              palette.push_back(random_pixel());
          end
          default: scene = SCENE_BLACK;
        endcase
        if (!frame_open && chance(30)) begin
          next = random_config(2, 10);
          if (chance(50)) begin
            configure(next);
            lines = int'(core_config.lines);
          end else begin
            next.lines = core_config.lines;
            write_config(next);
            racing = 1'b1;
          end
        end

        if (variant < 8)
          plan_frame(random_range(1, lines), beats, random_range(0, 4), random_range(1, 60));
        else
          plan_frame(lines, beats, random_range(0, 6), random_range(1, 60));
        if (variant >= 8 && variant < 14 && lines > 1)
          plan[random_range(0, lines - 2) * beats + beats - 1].last = 1'b0;
        if (variant >= 14 && variant < 19)
          plan[random_range(1, plan.size() - 1)].user = 1'b1;
        if (scene == SCENE_BLACK || racing)
          plan[0].data = scene_beat(0, 0) | {LANES{make_pixel(random_range(1, 4095), random_range(1, 4095), 0)}};

        if (racing) begin
          int delay = random_range(0, plan.size() + 40);
          fork
            send_plan();
            begin
              wait_cycles(delay);
              commit();
            end
          join
        end else begin
          send_plan();
        end
        if (variant >= 19 && variant < 26)
          idle(random_range(0, 200));
        else
          settle(random_range(0, 40));
        if (!frame_open && commit_outstanding) begin
          settle(0);
          wait_commit_taken();
        end
        if (frame % 7 == 6 && !frame_open)
          check_status($sformatf("random frame %0d", frame));
      end
      plan_frame(int'(core_config.lines), 16, 1, 8);
      send_plan();
      settle(4);
      check_status("end of the random test");
    endtask

    function void mark_tables();
      tables_mark = tables_seen;
      discarded_mark = hold_model.discarded;
    endfunction

    task expect_tables(input string where, input int presented, input int discarded);
      if (tables_seen - tables_mark != presented || hold_model.discarded - discarded_mark != discarded)
        fail($sformatf("%s: %0d tables presented and %0d discarded, not %0d and %0d", where,
                       tables_seen - tables_mark, hold_model.discarded - discarded_mark, presented,
                       discarded));
      mark_tables();
    endtask

    function void random_palette(input int colors);
      palette.delete();
      for (int k = 0; k < colors; k++)
        palette.push_back(random_pixel());
    endfunction

    task commit_hold(input bit hold);
      if (commit_outstanding)
        wait_commit_taken();
      reg_write(12'h06C, {31'h0, hold});
      commit();
      wait_commit_taken();
    endtask

    // one analyzed frame, then a long one that overruns, so the first frame's table waits for the
    // long frame's blanking; a write of TABLE_HOLD and a commit land inside the long frame
    task hold_change_while_waiting(input bit hold);
      random_palette(3);
      plan_frame(8, 16, 1, 8);
      send_plan();
      idle(100);
      random_palette(3);
      plan_frame(8, 220, 1, 0);
      fork
        send_plan();
        begin
          wait_cycles(300);
          reg_write(12'h06C, {31'h0, hold});
          commit();
        end
      join
      wait_commit_taken();
      settle(4);
    endtask

    task test_hold();
      config_t c = default_config();
      logic [31:0] value;
      bit done;
      c.matrix = matrix_of('{4505, -205, -205, -410, 4710, -205, 0, -205, 4300});
      c.lines = 12'd8;
      c.rise = 16'h5000;
      c.fall = 16'h2000;
      configure(c);
      scene = SCENE_PALETTE;
      mark_outcomes();
      mark_tables();

      // a table of its own to hold
      random_palette(4);
      plan_frame(8, 16, 1, 8);
      send_plan();
      settle(4);
      expect_outcomes("frame before the hold", 1, 0, 0, 1);
      expect_tables("frame before the hold", 1, 0);

      // several frames under the hold
      commit_hold(1'b1);
      reg_read(12'h06C, value);
      for (int frame = 0; frame < 4; frame++) begin
        random_palette(2 + frame);
        plan_frame(8, 16, 1, 8);
        send_plan();
        settle(4);
      end
      expect_outcomes("frames under the hold", 4, 0, 0, 4);
      expect_tables("frames under the hold", 0, 4);
      check_status("under the hold");

      // overrun under the hold
      random_palette(3);
      plan_frame(8, 16, 1, 8);
      send_plan();
      idle(100);
      plan_frame(8, 220, 1, 0);
      send_plan();
      settle(4);
      plan_frame(8, 16, 1, 8);
      send_plan();
      expect_outcomes("overrun under the hold", 3, 1, 0, 2);
      expect_tables("overrun under the hold", 0, 2);
      check_status("after an overrun under the hold");

      // length errors under the hold, one closing a sampled frame and one an unsampled frame
      random_palette(5);
      plan_frame(8, 16, 1, 8);
      plan[16 * 3 + 5].user = 1'b1;
      send_plan();
      idle(620);
      plan_frame(8, 16, 1, 0);
      send_plan();
      plan_frame(8, 16, 1, 8);
      send_plan();
      expect_outcomes("length errors under the hold", 2, 0, 2, 1);
      expect_tables("length errors under the hold", 0, 1);
      check_status("after length errors under the hold");

      // writes refused while a commit is pending
      random_palette(4);
      plan_frame(8, 64, 2, 8);
      fork
        send_plan();
        begin
          wait_cycles(40);
          commit();
          reg_write(12'h06C, 32'h0);
          reg_write(12'h000, 32'h0000_0800);
          reg_write(12'h060, 32'h0000_1000);
          reg_read(12'h06C, value);
          read_config_registers();
        end
      join
      wait_commit_taken();
      settle(4);
      expect_core_config(c, "after writes refused under the hold");
      expect_outcomes("writes refused under the hold", 1, 0, 0, 1);
      expect_tables("writes refused under the hold", 0, 1);

      // a commit that clears the hold while a table waits: that table is still discarded, and the
      // next one is filtered against the held table
      hold_change_while_waiting(1'b0);
      expect_tables("commit that clears the hold while a table waits", 0, 1);
      random_palette(4);
      plan_frame(8, 16, 1, 8);
      send_plan();
      settle(4);
      expect_outcomes("hold cleared", 3, 1, 0, 2);
      expect_tables("hold cleared", 1, 0);
      check_status("after the hold is cleared");

      // a commit that sets the hold while a table waits: that table is still presented
      hold_change_while_waiting(1'b1);
      expect_tables("commit that sets the hold while a table waits", 1, 0);
      random_palette(4);
      plan_frame(8, 16, 1, 8);
      send_plan();
      settle(4);
      expect_outcomes("hold set while a table waits", 3, 1, 0, 2);
      expect_tables("hold set while a table waits", 0, 1);

      // core reset alone under the hold: TABLE_HOLD stays, the core's copy is off until a commit
      reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
      reg_read(12'h06C, value);
      mark_outcomes();
      wait_clean();
      plan_frame(int'(DEFAULT_ACTIVE_LINES), 1, 0, 8);
      send_plan();
      settle(4);
      expect_core_config(default_config(), "after a core reset under the hold");
      expect_outcomes("core reset under the hold", 1, 0, 0, 1);
      expect_tables("core reset under the hold", 1, 0);
      check_status("after a core reset under the hold");
      configure(c);
      random_palette(4);
      plan_frame(8, 16, 1, 8);
      send_plan();
      settle(4);
      expect_outcomes("commit after the core reset", 1, 0, 0, 1);
      expect_tables("commit after the core reset", 0, 1);

      // APB reset alone under the hold: TABLE_HOLD reads 0 at once, the core keeps holding
      @(posedge vif.pclk);
      #5;
      assert_apb_reset();
      #(RESET_MIN_NS);
      release_apb_reset();
      first_access(1'b0, 12'h06C, 32'h0, value, done);
      if (!done)
        fail("read in the first accepted APB cycle not completed");
      else if (value !== hold_model.read())
        fail($sformatf("TABLE_HOLD reads %h in the first accepted APB cycle", value));
      check_register_defaults("after an APB reset under the hold");
      random_palette(4);
      plan_frame(8, 16, 1, 8);
      send_plan();
      settle(4);
      expect_core_config(c, "after an APB reset under the hold");
      expect_outcomes("APB reset under the hold", 1, 0, 0, 1);
      expect_tables("APB reset under the hold", 0, 1);
      check_status("after an APB reset under the hold");

      // the hold ends with the next commit
      configure(c);
      random_palette(4);
      plan_frame(8, 16, 1, 8);
      send_plan();
      settle(4);
      expect_outcomes("commit after the APB reset", 1, 0, 0, 1);
      expect_tables("commit after the APB reset", 1, 0);
      check_status("after the hold test");
    endtask

    function new(virtual cfa_bench_if bus, input real period, input string name, input int seed_value);
      logic [63:0] mixed;
      vif = bus;
      core_period = period;
      test_name = name;
      run_seed = seed_value;
      trace = $test$plusargs("trace");
      mixed = 64'h9E37_79B9_7F4A_7C15 ^ (64'(run_seed) * 64'hBF58_476D_1CE4_E5B9);
      foreach (test_name[i])
        mixed = (mixed ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
      random_state = (mixed == 0) ? 64'h1 : mixed;
      analysis_model = new();
      planning_model = new();
      hold_model = new();
      core_config = default_config();
      apb_regs = default_config();
      commit_set = default_config();
      frame_config = default_config();
      frame_alternative = default_config();
      derive_constants(RESET_DURATION, lane_gain, lane_cap);
      previous_gain = lane_gain;
      previous_cap = lane_cap;
      for (int k = 0; k < 16; k++)
        column_pixel[k] = '0;
      monitor_on = 1'b1;
    endfunction

    function void core_negedge();
      if (monitor_on && !finished)
        core_monitor();
    endfunction

    function void pclk_negedge();
      if (monitor_on && !finished)
        apb_monitor();
    endfunction

    task run();
      bring_up(test_name == "registers");
      case (test_name)
        "workload":    test_workload();
        "hazards":     test_hazards();
        "frames":      test_frames();
        "columns":     test_columns();
        "saturation":  test_saturation();
        "registers":   test_registers();
        // the sign-off takes twelve runs at most, so the commit run also takes the table hold cases
        "commit": begin
          test_commit();
          test_hold();
        end
        "core_reset":  test_core_reset();
        "apb_reset":   test_apb_reset();
        "reset_sweep": test_reset_sweep();
        "random":      test_random();
        "hold":        test_hold();
        default:       fail($sformatf("unknown test %s", test_name));
      endcase
      finish_test();
    endtask
  endclass

endpackage

module ellsworth_cfa_tb;
  import cfa_bench_pkg::*;

  real      core_period = 7.501;
  real      core_high = 3.751;
  real      pclk_phase = 3.3;
  real      watchdog_ns = 20.0e6;
  string    name = "workload";
  int       seed = 1;
  cfa_bench bench;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [36*LANES-1:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [84*LANES-1:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic [111:0] tbl_duration;
  logic [20:0]  tbl_order;
  logic         tbl_valid;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [11:0]  scan_out;

  ellsworth_cfa dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .tbl_duration  (tbl_duration),
    .tbl_order     (tbl_order),
    .tbl_valid     (tbl_valid),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'h0),
    .scan_out      (scan_out)
  );

  // the class never writes a port itself, because this Verilator does not re-run logic fed by an
  // interface signal that a class writes
  cfa_bench_if bus ();

  assign bus.core_clk = core_clk;
  assign bus.core_rst_n = core_rst_n;
  assign bus.s_axis_tdata = s_axis_tdata;
  assign bus.s_axis_tvalid = s_axis_tvalid;
  assign bus.s_axis_tuser = s_axis_tuser;
  assign bus.s_axis_tlast = s_axis_tlast;
  assign bus.m_axis_tdata = m_axis_tdata;
  assign bus.m_axis_tvalid = m_axis_tvalid;
  assign bus.m_axis_tuser = m_axis_tuser;
  assign bus.m_axis_tlast = m_axis_tlast;
  assign bus.tbl_duration = tbl_duration;
  assign bus.tbl_order = tbl_order;
  assign bus.tbl_valid = tbl_valid;
  assign bus.pclk = pclk;
  assign bus.presetn = presetn;
  assign bus.paddr = paddr;
  assign bus.psel = psel;
  assign bus.penable = penable;
  assign bus.pwrite = pwrite;
  assign bus.pwdata = pwdata;
  assign bus.prdata = prdata;
  assign bus.pready = pready;
  assign bus.pslverr = pslverr;

  always @(bench.driven) begin
    core_rst_n = bench.drive.core_rst_n;
    s_axis_tdata = bench.drive.s_axis_tdata;
    s_axis_tvalid = bench.drive.s_axis_tvalid;
    s_axis_tuser = bench.drive.s_axis_tuser;
    s_axis_tlast = bench.drive.s_axis_tlast;
    presetn = bench.drive.presetn;
    paddr = bench.drive.paddr;
    psel = bench.drive.psel;
    penable = bench.drive.penable;
    pwrite = bench.drive.pwrite;
    pwdata = bench.drive.pwdata;
  end

  always @(negedge core_clk)
    if (bench != null)
      bench.core_negedge();

  always @(negedge pclk)
    if (bench != null)
      bench.pclk_negedge();

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.501;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", seed));
    bench = new(bus, core_period, name, seed);

    // the reset sweep changes both periods for a while
    fork
      forever begin
        core_high = $floor(bench.core_period * 500.0 + 0.5) / 1000.0;
        #(bench.core_period - core_high) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      begin
        #(pclk_phase);
        forever begin
          pclk = 1'b1;
          #(bench.pclk_period / 2.0) pclk = 1'b0;
          #(bench.pclk_period / 2.0);
        end
      end
      begin
        #(watchdog_ns);
        bench.fail("watchdog expired");
        bench.finish_run();
      end
    join_none

    bench.run();
  end

endmodule
