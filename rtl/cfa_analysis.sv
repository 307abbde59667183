module cfa_analysis (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [111:0] pct,
  input  logic [15:0]  rise,
  input  logic [15:0]  fall,
  input  logic [111:0] prev_duration,
  input  logic         table_taken,
  output logic         engine_idle,
  output logic         mem_clean,
  output logic         table_ready,
  output logic [111:0] new_duration,
  output logic [20:0]  new_order,
  output logic [111:0] new_gain,
  output logic [63:0]  new_cap,
  input  logic         sampled_close,
  input  logic         sampled_error,
  input  logic [31:0]  sample_count,
  input  logic         stats_empty,
  input  logic         sweep_valid,
  input  logic [223:0] sweep_data,
  output logic         mem_read,
  output logic         mem_clear,
  output logic [8:0]   mem_address
);

  typedef enum logic [4:0] {
    IDLE,
    CLEAR_WAIT,
    CLEAR,
    CLEAR_DRAIN,
    THRESHOLD,
    SWEEP_WAIT,
    SWEEP,
    SWEEP_DRAIN,
    LEVEL_SUM,
    NORMALIZE,
    NORMALIZE_WAIT,
    FILTER,
    FILTER_SUM,
    SCALE,
    SCALE_WAIT,
    SCALE_SUM,
    LONGEST,
    EXCESS,
    ORDER,
    GAIN,
    GAIN_WAIT,
    CAP,
    CAP_WAIT,
    READY
  } state_t;

  // doubled numerators of the gain and capacity divisions, 2 * 9362 * 4096 and 2 * 4095 * 65536
  localparam logic [33:0] GAIN_NUMERATOR = 34'd76693504;
  localparam logic [33:0] CAP_NUMERATOR  = 34'd536739840;

  state_t       state_q;
  state_t       state_next;
  logic         control_clk;
  logic [2:0]   field_q;
  logic [1:0]   step_q;
  logic         last_field;
  logic         last_address;
  logic         field_reset;
  logic         field_advance;
  logic [8:0]   sweep_index_q;
  logic [8:0]   sum_index_q;
  logic         sum_valid_q;

  logic         scanner_start;
  logic [8:0]   bin [8];
  logic [6:0]   threshold_load;
  logic [31:0]  threshold_value;

  logic         engine_clk;
  logic         multiply_load;
  logic         multiply_valid_q;
  logic         operand_clk;
  logic         product_clk;
  logic [15:0]  multiplicand_next;
  logic [15:0]  multiplier_next;
  logic [15:0]  multiplicand_q;
  logic [15:0]  multiplier_q;
  logic [31:0]  product_q;

  logic [16:0]  low_round_q;
  logic [11:0]  bin_sum;
  logic [11:0]  level_sum_q;
  logic [14:0]  level_sum;
  logic [12:0]  level;
  logic [15:0]  pct_field [8];
  logic [15:0]  previous_field [8];
  logic [15:0]  previous;
  logic         rising;
  logic         falling_q;
  logic [15:0]  magnitude_q;
  logic [15:0]  filtered;
  logic [18:0]  duration_sum;
  logic [18:0]  duration_sum_q;
  logic [15:0]  trimmed;
  logic [2:0]   longest_q;
  logic [15:0]  longest_value_q;
  logic [15:0]  duration_field;
  logic [15:0]  cap_gain;
  logic [2:0]   rank;

  logic         divide_start;
  logic [33:0]  divide_numerator;
  logic [18:0]  divide_divisor;
  logic         divide_busy;
  logic [15:0]  quotient;

  logic [15:0]  duration [8];
  logic [15:0]  duration_next;
  logic [6:0]   duration_load;
  logic [15:0]  gain [7];
  logic [15:0]  gain_next;
  logic [6:0]   gain_load;
  logic [3:0]   cap_load;
  logic         order_clk;
  logic [20:0]  order_q;

  // steps that repeat for every field share a group
  function automatic logic [2:0] group_of(input state_t state);
    case (state)
      THRESHOLD:                          return 3'd1;
      NORMALIZE, NORMALIZE_WAIT, FILTER:  return 3'd2;
      SCALE, SCALE_WAIT:                  return 3'd3;
      LONGEST:                            return 3'd4;
      ORDER:                              return 3'd5;
      GAIN, GAIN_WAIT:                    return 3'd6;
      CAP, CAP_WAIT:                      return 3'd7;
      default:                            return 3'd0;
    endcase
  endfunction

  // per-field selects, with an eighth entry so that every field index is defined
  for (genvar f = 0; f < 7; f++) begin : gen_select
    assign pct_field[f]      = pct[16 * f +: 16];
    assign previous_field[f] = prev_duration[16 * f +: 16];
  end

  assign pct_field[7]      = 16'd0;
  assign previous_field[7] = 16'd0;
  assign bin[7]            = 9'd0;
  assign duration[7]       = 16'd0;

  // sequence
  assign last_field   = (field_q == 3'd6);
  assign last_address = (mem_address == 9'd511);

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (sampled_close) begin
          state_next = THRESHOLD;
        end else if (sampled_error) begin
          state_next = CLEAR_WAIT;
        end
      end
      CLEAR_WAIT: begin
        if (stats_empty) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (last_address) begin
          state_next = CLEAR_DRAIN;
        end
      end
      CLEAR_DRAIN: begin
        if (stats_empty) begin
          state_next = IDLE;
        end
      end
      THRESHOLD: begin
        if (last_field && step_q == 2'd3) begin
          state_next = SWEEP_WAIT;
        end
      end
      SWEEP_WAIT: begin
        if (stats_empty) begin
          state_next = SWEEP;
        end
      end
      SWEEP: begin
        if (last_address) begin
          state_next = SWEEP_DRAIN;
        end
      end
      SWEEP_DRAIN: begin
        if (stats_empty && !sum_valid_q) begin
          state_next = LEVEL_SUM;
        end
      end
      LEVEL_SUM: begin
        state_next = NORMALIZE;
      end
      NORMALIZE: begin
        state_next = NORMALIZE_WAIT;
      end
      NORMALIZE_WAIT: begin
        if (!divide_busy) begin
          state_next = FILTER;
        end
      end
      FILTER: begin
        if (step_q == 2'd3) begin
          state_next = last_field ? FILTER_SUM : NORMALIZE;
        end
      end
      FILTER_SUM: begin
        state_next = (duration_sum > 19'd65535) ? SCALE : ORDER;
      end
      SCALE: begin
        state_next = SCALE_WAIT;
      end
      SCALE_WAIT: begin
        if (!divide_busy) begin
          state_next = last_field ? SCALE_SUM : SCALE;
        end
      end
      SCALE_SUM: begin
        state_next = LONGEST;
      end
      LONGEST: begin
        if (last_field) begin
          state_next = EXCESS;
        end
      end
      EXCESS: begin
        state_next = ORDER;
      end
      ORDER: begin
        if (last_field) begin
          state_next = GAIN;
        end
      end
      GAIN: begin
        if (duration_field != 16'd0) begin
          state_next = GAIN_WAIT;
        end else if (last_field) begin
          state_next = CAP;
        end
      end
      GAIN_WAIT: begin
        if (!divide_busy) begin
          state_next = last_field ? CAP : GAIN;
        end
      end
      CAP: begin
        state_next = CAP_WAIT;
      end
      CAP_WAIT: begin
        if (!divide_busy) begin
          state_next = (field_q == 3'd3) ? READY : CAP;
        end
      end
      READY: begin
        if (table_taken) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // a core reset starts a clear pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= CLEAR_WAIT;
    end else begin
      state_q <= state_next;
    end
  end

  // A clear pass leaves the engine idle for the sampling decision, and the
  // memories count as clean again once the sweep has ended.
  assign engine_idle = (state_q == IDLE) || (state_q == CLEAR_WAIT) || (state_q == CLEAR) ||
                       (state_q == CLEAR_DRAIN);
  assign mem_clean   = (state_q == IDLE) || (state_q > SWEEP_DRAIN);
  assign table_ready = (state_q == READY);

  // field and step counters, memory requests
  assign field_reset   = (group_of(state_next) != group_of(state_q));
  assign field_advance = (state_q == THRESHOLD && step_q == 2'd3) ||
                         (state_q == FILTER && step_q == 2'd3) ||
                         (state_q == SCALE_WAIT && !divide_busy) ||
                         (state_q == LONGEST) ||
                         (state_q == ORDER) ||
                         (state_q == GAIN && duration_field == 16'd0) ||
                         (state_q == GAIN_WAIT && !divide_busy) ||
                         (state_q == CAP_WAIT && !divide_busy);

  cfa_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((state_q != IDLE) | sampled_close | sampled_error),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_q         <= 3'd0;
      step_q          <= 2'd0;
      mem_read        <= 1'b0;
      mem_clear       <= 1'b0;
      mem_address     <= 9'd0;
      sweep_index_q   <= 9'd0;
      sum_index_q     <= 9'd0;
    end else begin
      if (field_reset) begin
        field_q <= 3'd0;
      end else if (field_advance) begin
        field_q <= field_q + 3'd1;
      end

      if (state_q == THRESHOLD || state_q == FILTER) begin
        step_q <= step_q + 2'd1;
      end else begin
        step_q <= 2'd0;
      end

      if ((state_q == CLEAR_WAIT || state_q == SWEEP_WAIT) && stats_empty) begin
        mem_read    <= (state_q == SWEEP_WAIT);
        mem_clear   <= 1'b1;
        mem_address <= 9'd0;
      end else if (state_q == CLEAR || state_q == SWEEP) begin
        if (last_address) begin
          mem_read  <= 1'b0;
          mem_clear <= 1'b0;
        end
        mem_address <= mem_address + 9'd1;
      end

      if (scanner_start) begin
        sweep_index_q <= 9'd0;
      end else if (sweep_valid) begin
        sweep_index_q <= sweep_index_q + 9'd1;
        sum_index_q   <= sweep_index_q;
      end
    end
  end

  // scanner sum stage valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= sweep_valid;
    end
  end

  // shared multiplier
  // Operands are loaded in one cycle and the product in the next, so the
  // 16 x 16 array has a stage of its own.
  assign multiply_load = (state_q == THRESHOLD && step_q <= 2'd1) || (state_q == FILTER && step_q == 2'd0);

  always_comb begin
    if (state_q == THRESHOLD) begin
      multiplicand_next = pct_field[field_q];
      multiplier_next   = (step_q == 2'd0) ? sample_count[15:0] : sample_count[31:16];
    end else begin
      multiplicand_next = rising ? rise : fall;
      multiplier_next   = rising ? quotient - previous : previous - quotient;
    end
  end

  cfa_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (multiply_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    multiplicand_q <= multiplicand_next;
    multiplier_q   <= multiplier_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid_q <= 1'b0;
    end else begin
      multiply_valid_q <= multiply_load;
    end
  end

  cfa_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply_valid_q),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= multiplicand_q * multiplier_q;
  end

  // thresholds
  // T = pct * N rounded at bit 16, built from the products with the low and
  // the high half of N.
  assign threshold_value = product_q + {15'd0, low_round_q};
  assign scanner_start   = (state_q == IDLE) && sampled_close;

  // scanners
  for (genvar f = 0; f < 7; f++) begin : gen_field
    assign threshold_load[f] = (state_q == THRESHOLD) && (step_q == 2'd3) && (field_q == 3'(f));

    cfa_scanner u_scanner (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .start           (scanner_start),
      .threshold_load  (threshold_load[f]),
      .threshold_value (threshold_value),
      .data_valid      (sweep_valid),
      .data            (sweep_data[32 * f +: 32]),
      .sum_valid       (sum_valid_q),
      .sum_index       (sum_index_q),
      .bin             (bin[f])
    );
  end

  // levels, L = 8 (b + 1)
  assign bin_sum = 12'(bin[0]) + 12'(bin[1]) + 12'(bin[2]) + 12'(bin[3]) + 12'(bin[4]) +
                   12'(bin[5]) + 12'(bin[6]);
  assign level     = {10'(bin[field_q]) + 10'd1, 3'b000};
  assign level_sum = {level_sum_q, 3'b000};

  // filter
  assign previous      = previous_field[field_q];
  assign rising        = (quotient > previous);
  assign filtered      = falling_q ? previous - magnitude_q : previous + magnitude_q;

  // sums, longest field and trim
  assign duration_sum   = 19'(duration[0]) + 19'(duration[1]) + 19'(duration[2]) +
                          19'(duration[3]) + 19'(duration[4]) + 19'(duration[5]) +
                          19'(duration[6]);
  assign duration_field = duration[field_q];
  assign trimmed        = 16'(19'(longest_value_q) + 19'd65535 - duration_sum_q);

  cfa_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (!engine_idle),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (state_q == THRESHOLD && step_q == 2'd2) begin
      low_round_q <= 17'((33'(product_q) + 33'd32768) >> 16);
    end
    if (state_q == LEVEL_SUM) begin
      level_sum_q <= bin_sum + 12'd7;
    end
    if (state_q == FILTER && step_q == 2'd0) begin
      falling_q <= !rising;
    end
    if (state_q == FILTER && step_q == 2'd2) begin
      magnitude_q <= 16'((product_q + (falling_q ? 32'd16383 : 32'd16384)) >> 15);
    end
    if (state_q == FILTER_SUM || state_q == SCALE_SUM) begin
      duration_sum_q <= duration_sum;
    end
    if (state_q == LONGEST && (field_q == 3'd0 || duration_field > longest_value_q)) begin
      longest_q       <= field_q;
      longest_value_q <= duration_field;
    end
  end

  // divider requests
  assign cap_gain = gain[3 + field_q[1:0]];

  always_comb begin
    divide_start       = 1'b0;
    divide_numerator   = {4'd0, level, 2'b00, level_sum};
    divide_divisor     = {4'd0, level_sum};
    case (state_q)
      NORMALIZE: begin
        divide_start = 1'b1;
      end
      SCALE: begin
        divide_start       = 1'b1;
        divide_numerator   = {1'b0, duration_field, 17'd0} - {17'd0, duration_field, 1'b0} +
                             {15'd0, duration_sum_q};
        divide_divisor     = duration_sum_q;
      end
      GAIN: begin
        divide_start       = (duration_field != 16'd0);
        divide_numerator   = GAIN_NUMERATOR + {18'd0, duration_field};
        divide_divisor     = {3'd0, duration_field};
      end
      CAP: begin
        divide_start       = 1'b1;
        divide_numerator   = CAP_NUMERATOR + {18'd0, cap_gain};
        divide_divisor     = {3'd0, cap_gain};
      end
      default: begin
      end
    endcase
  end

  cfa_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (divide_start),
    .numerator   (divide_numerator),
    .divisor     (divide_divisor),
    .busy        (divide_busy),
    .quotient    (quotient)
  );

  // order, ties in field order
  always_comb begin
    rank = 3'd0;
    for (int g = 0; g < 7; g++) begin
      if (duration[g] > duration_field || (duration[g] == duration_field && 3'(g) < field_q)) begin
        rank = rank + 3'd1;
      end
    end
  end

  cfa_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (state_q == ORDER),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int slot = 0; slot < 7; slot++) begin
      if (rank == 3'(slot)) begin
        order_q[3 * slot +: 3] <= field_q;
      end
    end
  end

  // table results
  always_comb begin
    case (state_q)
      FILTER:     duration_next = filtered;
      SCALE_WAIT: duration_next = quotient;
      default:    duration_next = trimmed;
    endcase
  end

  assign gain_next = (state_q == GAIN) ? 16'hFFFF : quotient;

  for (genvar f = 0; f < 7; f++) begin : gen_result
    logic        duration_clk;
    logic        gain_clk;
    logic [15:0] duration_q;
    logic [15:0] gain_q;

    assign duration_load[f] = (((state_q == FILTER && step_q == 2'd3) ||
                                (state_q == SCALE_WAIT && !divide_busy)) && field_q == 3'(f)) ||
                              (state_q == EXCESS && duration_sum_q > 19'd65535 && longest_q == 3'(f));
    assign gain_load[f]     = ((state_q == GAIN && duration_field == 16'd0) ||
                               (state_q == GAIN_WAIT && !divide_busy)) && field_q == 3'(f);

    cfa_clock_gate u_duration_gate (
      .clk         (clk),
      .enable      (duration_load[f]),
      .test_enable (scan_en),
      .gated_clk   (duration_clk)
    );

    always_ff @(posedge duration_clk) begin
      duration_q <= duration_next;
    end

    cfa_clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (gain_load[f]),
      .test_enable (scan_en),
      .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      gain_q <= gain_next;
    end

    assign duration[f]                = duration_q;
    assign gain[f]                    = gain_q;
    assign new_duration[16 * f +: 16] = duration_q;
    assign new_gain[16 * f +: 16]     = gain_q;
  end

  for (genvar i = 0; i < 4; i++) begin : gen_cap
    logic        cap_clk;
    logic [15:0] cap_q;

    assign cap_load[i] = (state_q == CAP_WAIT) && !divide_busy && field_q == 3'(i);

    cfa_clock_gate u_cap_gate (
      .clk         (clk),
      .enable      (cap_load[i]),
      .test_enable (scan_en),
      .gated_clk   (cap_clk)
    );

    always_ff @(posedge cap_clk) begin
      cap_q <= quotient;
    end

    assign new_cap[16 * i +: 16] = cap_q;
  end

  assign new_order = order_q;

endmodule
