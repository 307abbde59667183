module floor_proof #(
  parameter int FLOOR       = 10,
  parameter bit TABLE_FLOOR = 1'b1,
  parameter bit CLAMPED     = 1'b1
) (
  input logic         clk,
  input logic         rst_n,
  input logic [111:0] pct,
  input logic [15:0]  rise_set,
  input logic [15:0]  fall_set,
  input logic         cfg_request,
  input logic         frame_open,
  input logic         lanes_busy,
  input logic         sampled_close,
  input logic         sampled_error,
  input logic [31:0]  sample_count,
  input logic         stats_empty,
  input logic         sweep_valid,
  input logic [223:0] sweep_data,
  input logic         close_normal,
  input logic         length_error,
  input logic         overrun
);

  localparam logic [4:0] SWEEP          = 5'd6;
  localparam logic [4:0] SWEEP_DRAIN    = 5'd7;
  localparam logic [4:0] LEVEL_SUM      = 5'd8;
  localparam logic [4:0] NORMALIZE      = 5'd9;
  localparam logic [4:0] NORMALIZE_WAIT = 5'd10;
  localparam logic [4:0] FILTER         = 5'd11;
  localparam logic [4:0] SCALE_WAIT     = 5'd14;
  localparam logic [4:0] ORDER          = 5'd18;
  localparam logic [4:0] GAIN_WAIT      = 5'd20;
  localparam logic [4:0] CAP_WAIT       = 5'd22;
  localparam logic [4:0] READY          = 5'd23;

  logic         first_q = 1'b1;
  logic         scan_en;
  logic [15:0]  rise;
  logic [15:0]  fall;
  logic         engine_idle;
  logic         mem_clean;
  logic         table_ready;
  logic         table_taken;
  logic         cfg_take;
  logic [111:0] new_duration;
  logic [20:0]  new_order;
  logic [111:0] new_gain;
  logic [63:0]  new_cap;
  logic [111:0] prev_duration;
  logic [111:0] tbl_duration;
  logic         mem_read;
  logic         mem_clear;
  logic [8:0]   mem_address;
  logic [111:0] gain;
  logic [63:0]  cap;
  logic [20:0]  tbl_order;
  logic         tbl_valid;
  logic         status_capture;
  logic [180:0] status_data;

  logic         divide_done;
  logic         divide_saturated;
  logic [39:0]  dividend;
  logic [39:0]  denominator;
  logic [39:0]  whole;
  logic [39:0]  rest;

  logic [4:0]   state;
  logic [1:0]   step;
  logic [15:0]  previous;
  logic [15:0]  quotient;
  logic [15:0]  filtered;
  logic         rising;
  logic [15:0]  distance;
  logic [39:0]  level_wide;
  logic [39:0]  level_sum_wide;

  assign scan_en = 1'b0;

  // core configuration, loaded only on cfg_take as the configuration sync does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise <= 16'h4000;
      fall <= 16'h4000;
    end else if (cfg_take) begin
      rise <= rise_set;
      fall <= fall_set;
    end
  end

  cfa_analysis u_analysis (.*);

  cfa_table u_table (.*);

  divider_shadow u_shadow (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (u_analysis.divide_start),
    .numerator    (u_analysis.divide_numerator),
    .divisor      (u_analysis.divide_divisor),
    .busy         (u_analysis.divide_busy),
    .count        (u_analysis.u_divider.count_q),
    .remainder    (u_analysis.u_divider.remainder_q),
    .low          (u_analysis.u_divider.low_q),
    .held_divisor (u_analysis.u_divider.divisor_q),
    .partial      (u_analysis.u_divider.quotient_q),
    .overflow     (u_analysis.u_divider.overflow_q),
    .quotient     (u_analysis.quotient),
    .done         (divide_done),
    .saturated    (divide_saturated),
    .dividend     (dividend),
    .denominator  (denominator),
    .whole        (whole),
    .rest         (rest)
  );

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  assign state          = u_analysis.state_q;
  assign step           = u_analysis.step_q;
  assign previous       = u_analysis.previous;
  assign quotient       = u_analysis.quotient;
  assign filtered       = u_analysis.filtered;
  assign rising         = quotient > previous;
  assign distance       = rising ? quotient - previous : previous - quotient;
  assign level_wide     = 40'(u_analysis.level);
  assign level_sum_wide = 40'(u_analysis.level_sum);

  // environment
  always_comb begin
    if (first_q) begin
      reset_first : assume (!rst_n);
    end

    // The register file clamps both filter constants to 1.0.
    if (CLAMPED) begin
      rise_clamped : assume (rise_set <= 16'd32768);
      fall_clamped : assume (fall_set <= 16'd32768);
    end

    // Sweep data trails the engine's reads by three cycles, and the statistics
    // report empty only once the last of them has arrived.
    sweep_in_sweep : assume (!sweep_valid || ((state == SWEEP || state == SWEEP_DRAIN) && !stats_empty));
  end

  // table in force, and the engine's table from the order step on
  for (genvar f = 0; f < 7; f++) begin : gen_table
    always_comb begin
      if (rst_n && TABLE_FLOOR) begin
        table_floor : assert (tbl_duration[16 * f +: 16] >= 16'(FLOOR));
        if (state >= ORDER) begin
          result_floor : assert (new_duration[16 * f +: 16] >= 16'(FLOOR));
        end
      end
    end
  end

  // analysis state
  always_comb begin
    if (rst_n) begin
      state_known   : assert (state <= READY);
      if (CLAMPED) begin
        config_range : assert (rise <= 16'd32768 && fall <= 16'd32768);
      end
      step_idle     : assert (state == 5'd4 || state == FILTER || step == 2'd0);
      divider_wait  : assert (!u_analysis.divide_busy || state == NORMALIZE_WAIT || state == SCALE_WAIT ||
                              state == GAIN_WAIT || state == CAP_WAIT);
      if (state >= LEVEL_SUM) begin
        sums_settled : assert (!u_analysis.sum_valid_q);
      end
      if (state >= NORMALIZE && state <= FILTER) begin
        field_range  : assert (u_analysis.field_q <= 3'd6);
        levels_added : assert (u_analysis.level_sum_q == u_analysis.bin_sum + 12'd7);
      end
      if (state == NORMALIZE_WAIT || state == FILTER) begin
        normalize_operands : assert (divide_done && dividend == (level_wide << 17) + level_sum_wide &&
                                     denominator == level_sum_wide + level_sum_wide);
      end
      if (state == NORMALIZE_WAIT || state == FILTER) begin
        normalize_unsaturated : assert (!divide_saturated);
      end
      if (state == FILTER) begin
        normalized_floor : assert (whole >= 40'd21 && quotient >= 16'd21);
        if (step == 2'd1) begin
          operands_loaded : assert (u_analysis.multiply_valid_q && u_analysis.falling_q == !rising &&
                                    u_analysis.multiplicand_q == (rising ? rise : fall) &&
                                    u_analysis.multiplier_q == distance);
        end
        if (step == 2'd2) begin
          operands_held  : assert (!u_analysis.multiply_valid_q && u_analysis.falling_q == !rising &&
                                   u_analysis.multiplicand_q == (rising ? rise : fall) &&
                                   u_analysis.multiplier_q == distance);
        end
        if (step == 2'd3) begin
          magnitude_loaded : assert (!u_analysis.multiply_valid_q && u_analysis.falling_q == !rising &&
                                     u_analysis.magnitude_q <= distance);
          filter_between   : assert (rising ? (filtered >= previous && filtered <= quotient) :
                                              (filtered <= previous && filtered >= quotient));
          filter_floor     : assert (filtered >= 16'd21 || filtered >= previous);
        end
      end
    end
  end

endmodule
