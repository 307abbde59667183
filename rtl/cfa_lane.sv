module cfa_lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         in_user,
  input  logic         in_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [35:0]  in_pixel,

  input  logic         matrix_load,
  input  logic [143:0] matrix,
  input  logic         table_load,
  input  logic [111:0] gain,
  input  logic [63:0]  cap,

  output logic         tap_valid,
  output logic [62:0]  tap_bins,

  output logic         out_valid,
  output logic         out_user,
  output logic         out_last,
  output logic [83:0]  out_drives,
  output logic         busy
);

  localparam logic [143:0] MATRIX_IDENTITY = {16'h1000, 48'h0, 16'h1000, 48'h0, 16'h1000};
  localparam logic [111:0] GAIN_UNITY = {7{16'd4096}};
  localparam logic [63:0] CAP_UNITY = {4{16'd65520}};

  // stage valids

  logic s00_valid;
  logic s01_valid;
  logic s02_valid;
  logic s03_valid;
  logic s04_valid;
  logic s05_valid;
  logic s06_valid;
  logic s07_valid;
  logic s08_valid;
  logic s09_valid;
  logic s10_valid;
  logic s11_valid;
  logic s12_valid;
  logic s13_valid;
  logic s14_valid;
  logic s15_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s00_valid <= 1'b0;
      s01_valid <= 1'b0;
      s02_valid <= 1'b0;
      s03_valid <= 1'b0;
      s04_valid <= 1'b0;
      s05_valid <= 1'b0;
      s06_valid <= 1'b0;
      s07_valid <= 1'b0;
      s08_valid <= 1'b0;
      s09_valid <= 1'b0;
      s10_valid <= 1'b0;
      s11_valid <= 1'b0;
      s12_valid <= 1'b0;
      s13_valid <= 1'b0;
      s14_valid <= 1'b0;
      s15_valid <= 1'b0;
    end else begin
      s00_valid <= in_valid;
      s01_valid <= s00_valid;
      s02_valid <= s01_valid;
      s03_valid <= s02_valid;
      s04_valid <= s03_valid;
      s05_valid <= s04_valid;
      s06_valid <= s05_valid;
      s07_valid <= s06_valid;
      s08_valid <= s07_valid;
      s09_valid <= s08_valid;
      s10_valid <= s09_valid;
      s11_valid <= s10_valid;
      s12_valid <= s11_valid;
      s13_valid <= s12_valid;
      s14_valid <= s13_valid;
      s15_valid <= s14_valid;
    end
  end

  // busy is registered from the valids one stage earlier, so it equals the OR of s00 to s15 and
  // only one flop per lane feeds the swap and commit decisions across the die
  logic busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= in_valid | s00_valid | s01_valid | s02_valid | s03_valid | s04_valid | s05_valid | s06_valid
              | s07_valid | s08_valid | s09_valid | s10_valid | s11_valid | s12_valid | s13_valid | s14_valid;
    end
  end

  assign busy = busy_q;

  // busy matches the stage valids in every cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      busy_matches_valids : assert (busy_q == (s00_valid | s01_valid | s02_valid | s03_valid | s04_valid | s05_valid
                                             | s06_valid | s07_valid | s08_valid | s09_valid | s10_valid | s11_valid
                                             | s12_valid | s13_valid | s14_valid | s15_valid));
    end
  end

  // stage clock gates

  logic [15:0] stage_enable;
  logic [15:0] stage_clock;

  assign stage_enable = {s14_valid, s13_valid, s12_valid, s11_valid, s10_valid, s09_valid, s08_valid, s07_valid,
                         s06_valid, s05_valid, s04_valid, s03_valid, s02_valid, s01_valid, s00_valid, in_valid};

  for (genvar stage = 0; stage < 16; stage++) begin : gen_stage_gate
    cfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // configuration and table copies

  logic         matrix_clock;
  logic         table_clock;
  logic [143:0] matrix_copy;
  logic [111:0] gain_copy;
  logic [63:0]  cap_copy;

  cfa_clock_gate u_gate_matrix (
    .clk         (clk),
    .enable      (matrix_load),
    .test_enable (scan_en),
    .gated_clk   (matrix_clock)
  );

  cfa_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge matrix_clock or negedge rst_n) begin
    if (!rst_n) begin
      matrix_copy <= MATRIX_IDENTITY;
    end else begin
      matrix_copy <= matrix;
    end
  end

  always_ff @(posedge table_clock or negedge rst_n) begin
    if (!rst_n) begin
      gain_copy <= GAIN_UNITY;
      cap_copy <= CAP_UNITY;
    end else begin
      gain_copy <= gain;
      cap_copy <= cap;
    end
  end

  // s0 input register

  logic [35:0] s00_pixel;

  always_ff @(posedge stage_clock[0]) begin
    s00_pixel <= in_pixel;
  end

  // s1 matrix products

  logic signed [12:0] component [3];
  logic signed [15:0] coefficient [9];
  logic signed [28:0] product [9];
  logic signed [27:0] s01_product [9];

  for (genvar i = 0; i < 3; i++) begin : gen_component
    assign component[i] = signed'({1'b0, s00_pixel[12*i +: 12]});
  end

  for (genvar i = 0; i < 9; i++) begin : gen_product
    assign coefficient[i] = signed'(matrix_copy[16*i +: 16]);
    assign product[i] = coefficient[i] * component[i % 3];
  end

  always_ff @(posedge stage_clock[1]) begin
    for (int i = 0; i < 9; i++) begin
      s01_product[i] <= product[i][27:0];
    end
  end

  // s2 matrix sums
  // bits 10:0 of a sum cannot change the rounded component and are not kept

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] sum [3];
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] s02_sum [3];

  for (genvar i = 0; i < 3; i++) begin : gen_sum
    assign sum[i] = 30'(s01_product[3*i]) + 30'(s01_product[3*i+1]) + 30'(s01_product[3*i+2]);
  end

  always_ff @(posedge stage_clock[2]) begin
    for (int i = 0; i < 3; i++) begin
      s02_sum[i] <= sum[i][29:11];
    end
  end

  // s3 round and saturate

  logic signed [18:0] rounded_sum [3];
  logic [11:0] corrected [3];
  logic [11:0] s03_red;
  logic [11:0] s03_green;
  logic [11:0] s03_blue;

  for (genvar i = 0; i < 3; i++) begin : gen_saturate
    assign rounded_sum[i] = (s02_sum[i] + 19'sd1) >>> 1;
    assign corrected[i] = rounded_sum[i] < 0 ? 12'd0 : rounded_sum[i] > 4095 ? 12'd4095 : rounded_sum[i][11:0];
  end

  always_ff @(posedge stage_clock[3]) begin
    s03_red <= corrected[0];
    s03_green <= corrected[1];
    s03_blue <= corrected[2];
  end

  // s4 split
  // each demand is selected from the six pairwise differences, to keep the split one subtract deep

  logic [12:0] red_minus_green;
  logic [12:0] green_minus_red;
  logic [12:0] green_minus_blue;
  logic [12:0] blue_minus_green;
  logic [12:0] red_minus_blue;
  logic [12:0] blue_minus_red;
  logic        red_below_green;
  logic        green_below_blue;
  logic        red_below_blue;
  logic        blue_is_white;
  logic        red_is_white;
  logic        is_yellow;
  logic        is_cyan;
  logic        is_magenta;
  logic [11:0] white;
  logic [11:0] yellow_value;
  logic [11:0] cyan_value;
  logic [11:0] magenta_value;
  logic [11:0] red_residual;
  logic [11:0] green_residual;
  logic [11:0] blue_residual;
  logic [1:0]  secondary_index;
  logic [11:0] s04_demand [7];
  logic [1:0]  s04_secondary_index;

  assign red_minus_green = {1'b0, s03_red} - {1'b0, s03_green};
  assign green_minus_red = {1'b0, s03_green} - {1'b0, s03_red};
  assign green_minus_blue = {1'b0, s03_green} - {1'b0, s03_blue};
  assign blue_minus_green = {1'b0, s03_blue} - {1'b0, s03_green};
  assign red_minus_blue = {1'b0, s03_red} - {1'b0, s03_blue};
  assign blue_minus_red = {1'b0, s03_blue} - {1'b0, s03_red};

  assign red_below_green = red_minus_green[12];
  assign green_below_blue = green_minus_blue[12];
  assign red_below_blue = red_minus_blue[12];

  assign blue_is_white = !red_minus_blue[12] && !green_minus_blue[12];
  assign red_is_white = !green_minus_red[12] && !blue_minus_red[12];
  assign is_yellow = blue_is_white;
  assign is_cyan = !blue_is_white && red_is_white;
  assign is_magenta = !blue_is_white && !red_is_white;

  assign white = is_yellow ? s03_blue : is_cyan ? s03_red : s03_green;
  assign yellow_value = red_below_green ? red_minus_blue[11:0] : green_minus_blue[11:0];
  assign cyan_value = green_below_blue ? green_minus_red[11:0] : blue_minus_red[11:0];
  assign magenta_value = red_below_blue ? red_minus_green[11:0] : blue_minus_green[11:0];

  always_comb begin
    red_residual = 12'd0;
    green_residual = 12'd0;
    blue_residual = 12'd0;
    if (is_yellow) begin
      red_residual = red_below_green ? 12'd0 : red_minus_green[11:0];
      green_residual = green_minus_red[12] ? 12'd0 : green_minus_red[11:0];
    end
    if (is_cyan) begin
      green_residual = green_below_blue ? 12'd0 : green_minus_blue[11:0];
      blue_residual = blue_minus_green[12] ? 12'd0 : blue_minus_green[11:0];
    end
    if (is_magenta) begin
      red_residual = red_below_blue ? 12'd0 : red_minus_blue[11:0];
      blue_residual = blue_minus_red[12] ? 12'd0 : blue_minus_red[11:0];
    end
  end

  // the secondary is field 3 + secondary_index, which also indexes its capacity
  assign secondary_index = is_yellow ? 2'd2 : is_cyan ? 2'd0 : 2'd1;

  always_ff @(posedge stage_clock[4]) begin
    s04_demand[0] <= red_residual;
    s04_demand[1] <= green_residual;
    s04_demand[2] <= blue_residual;
    s04_demand[3] <= is_cyan ? cyan_value : 12'd0;
    s04_demand[4] <= is_magenta ? magenta_value : 12'd0;
    s04_demand[5] <= is_yellow ? yellow_value : 12'd0;
    s04_demand[6] <= white;
    s04_secondary_index <= secondary_index;
  end

  // statistics tap

  assign tap_valid = s04_valid;

  for (genvar f = 0; f < 7; f++) begin : gen_tap
    assign tap_bins[9*f +: 9] = s04_demand[f][11:3];
  end

  // s5 normalize and seed lookup
  // at most one demand of each group is nonzero, so a group is read as the OR of its members

  logic [11:0] secondary;
  logic [11:0] residual;
  logic [1:0]  residual_field;
  logic [11:0] white_one;
  logic [11:0] secondary_one;
  logic [3:0]  white_lead;
  logic [3:0]  secondary_lead;
  logic [10:0] white_normal;
  logic [10:0] secondary_normal;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] white_seed;
  logic [14:0] secondary_seed;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [11:0] s05_white;
  logic [11:0] s05_secondary;
  logic [1:0]  s05_secondary_index;
  logic [11:0] s05_residual;
  logic [1:0]  s05_residual_field;
  logic [3:0]  s05_p_white;
  logic [3:0]  s05_p_secondary;
  logic [14:4] s05_m_white;
  logic [14:4] s05_m_secondary;
  logic [13:0] s05_y0_white;
  logic [13:0] s05_y0_secondary;

  assign secondary = s04_demand[3] | s04_demand[4] | s04_demand[5];
  assign residual = s04_demand[0] | s04_demand[1] | s04_demand[2];
  assign residual_field = s04_demand[0] != 12'd0 ? 2'd0 : s04_demand[1] != 12'd0 ? 2'd1 : 2'd2;

  // a zero demand is solved as 1
  assign white_one = s04_demand[6] == 12'd0 ? 12'd1 : s04_demand[6];
  assign secondary_one = secondary == 12'd0 ? 12'd1 : secondary;

  always_comb begin
    white_lead = 4'd0;
    secondary_lead = 4'd0;
    for (int i = 0; i < 12; i++) begin
      if (white_one[i]) begin
        white_lead = 4'(i);
      end
      if (secondary_one[i]) begin
        secondary_lead = 4'(i);
      end
    end
  end

  // m is a leading one, these eleven bits and four zeros
  // every seed lies from 16448 to 32514, so y0 is a leading one and fourteen bits
  assign white_normal = 11'(white_one << (4'd11 - white_lead));
  assign secondary_normal = 11'(secondary_one << (4'd11 - secondary_lead));

  cfa_seed_rom u_seed_white (
    .index (white_normal[10:5]),
    .seed  (white_seed)
  );

  cfa_seed_rom u_seed_secondary (
    .index (secondary_normal[10:5]),
    .seed  (secondary_seed)
  );

  always_ff @(posedge stage_clock[5]) begin
    s05_white <= s04_demand[6];
    s05_secondary <= secondary;
    s05_secondary_index <= s04_secondary_index;
    s05_residual <= residual;
    s05_residual_field <= residual_field;
    s05_p_white <= white_lead;
    s05_p_secondary <= secondary_lead;
    s05_m_white <= white_normal;
    s05_m_secondary <= secondary_normal;
    s05_y0_white <= white_seed[13:0];
    s05_y0_secondary <= secondary_seed[13:0];
  end

  // s6 e = m * y0
  // e lies from 32768 - 254 to 32768 + 253 for every mantissa, so only e modulo 1024 is carried
  // product bits 24:14 hold it with its rounding bit, and the rounding is done in s7 to keep the adder out of this stage

  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] e_product_white;
  logic [24:0] e_product_secondary;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [11:0] s06_white;
  logic [11:0] s06_secondary;
  logic [1:0]  s06_secondary_index;
  logic [11:0] s06_residual;
  logic [1:0]  s06_residual_field;
  logic [3:0]  s06_p_white;
  logic [3:0]  s06_p_secondary;
  logic [13:0] s06_y0_white;
  logic [13:0] s06_y0_secondary;
  logic [10:0] s06_e_white;
  logic [10:0] s06_e_secondary;

  assign e_product_white = {1'b1, s05_m_white, 4'b0000} * {1'b1, s05_y0_white};
  assign e_product_secondary = {1'b1, s05_m_secondary, 4'b0000} * {1'b1, s05_y0_secondary};

  always_ff @(posedge stage_clock[6]) begin
    s06_white <= s05_white;
    s06_secondary <= s05_secondary;
    s06_secondary_index <= s05_secondary_index;
    s06_residual <= s05_residual;
    s06_residual_field <= s05_residual_field;
    s06_p_white <= s05_p_white;
    s06_p_secondary <= s05_p_secondary;
    s06_y0_white <= s05_y0_white;
    s06_y0_secondary <= s05_y0_secondary;
    s06_e_white <= e_product_white[24:14];
    s06_e_secondary <= e_product_secondary[24:14];
  end

  // s7 t = 65536 - e
  // t is 32768 + delta with delta from -253 to 254, so the low ten bits of t hold delta in two's complement

  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] e_white;
  logic [11:0] e_secondary;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  t_white;
  logic [9:0]  t_secondary;

  logic [11:0] s07_white;
  logic [11:0] s07_secondary;
  logic [1:0]  s07_secondary_index;
  logic [11:0] s07_residual;
  logic [1:0]  s07_residual_field;
  logic [3:0]  s07_p_white;
  logic [3:0]  s07_p_secondary;
  logic [13:0] s07_y0_white;
  logic [13:0] s07_y0_secondary;
  logic [9:0]  s07_t_white;
  logic [9:0]  s07_t_secondary;

  assign e_white = ({1'b0, s06_e_white} + 12'd1) >> 1;
  assign e_secondary = ({1'b0, s06_e_secondary} + 12'd1) >> 1;
  assign t_white = 10'd0 - e_white[9:0];
  assign t_secondary = 10'd0 - e_secondary[9:0];

  always_ff @(posedge stage_clock[7]) begin
    s07_white <= s06_white;
    s07_secondary <= s06_secondary;
    s07_secondary_index <= s06_secondary_index;
    s07_residual <= s06_residual;
    s07_residual_field <= s06_residual_field;
    s07_p_white <= s06_p_white;
    s07_p_secondary <= s06_p_secondary;
    s07_y0_white <= s06_y0_white;
    s07_y0_secondary <= s06_y0_secondary;
    s07_t_white <= t_white;
    s07_t_secondary <= t_secondary;
  end

  // s8 y1 = y0 * t
  // y0 * t is built as (y0 << 15) + y0 * delta, a 15 by 10 bit product, with the rounding constant in the same sum
  // the capacity of the secondary's field is selected here to keep the select out of s9

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] y1_product_white;
  logic signed [31:0] y1_product_secondary;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] secondary_cap;

  logic [11:0] s08_white;
  logic [11:0] s08_secondary;
  logic [1:0]  s08_secondary_index;
  logic [11:0] s08_residual;
  logic [1:0]  s08_residual_field;
  logic [3:0]  s08_p_white;
  logic [3:0]  s08_p_secondary;
  logic [14:0] s08_y1_white;
  logic [14:0] s08_y1_secondary;
  logic [15:0] s08_cap_secondary;

  assign y1_product_white = signed'({3'b001, s07_y0_white, 15'd0})
                          + signed'({2'b01, s07_y0_white}) * signed'(s07_t_white)
                          + 32'sd16384;
  assign y1_product_secondary = signed'({3'b001, s07_y0_secondary, 15'd0})
                              + signed'({2'b01, s07_y0_secondary}) * signed'(s07_t_secondary)
                              + 32'sd16384;

  always_comb begin
    case (s07_secondary_index)
      2'd0: secondary_cap = cap_copy[0 +: 16];
      2'd1: secondary_cap = cap_copy[16 +: 16];
      default: secondary_cap = cap_copy[32 +: 16];
    endcase
  end

  always_ff @(posedge stage_clock[8]) begin
    s08_white <= s07_white;
    s08_secondary <= s07_secondary;
    s08_secondary_index <= s07_secondary_index;
    s08_residual <= s07_residual;
    s08_residual_field <= s07_residual_field;
    s08_p_white <= s07_p_white;
    s08_p_secondary <= s07_p_secondary;
    s08_y1_white <= y1_product_white[29:15];
    s08_y1_secondary <= y1_product_secondary[29:15];
    s08_cap_secondary <= secondary_cap;
  end

  // s9 q = cap * y1
  // bits 2:0 of q cannot change the rounded share and are not kept

  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] q_white;
  logic [30:0] q_secondary;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [11:0] s09_white;
  logic [11:0] s09_secondary;
  logic [1:0]  s09_secondary_index;
  logic [11:0] s09_residual;
  logic [1:0]  s09_residual_field;
  logic [3:0]  s09_p_white;
  logic [3:0]  s09_p_secondary;
  logic [27:0] s09_q_white;
  logic [27:0] s09_q_secondary;

  assign q_white = cap_copy[48 +: 16] * s08_y1_white;
  assign q_secondary = s08_cap_secondary * s08_y1_secondary;

  always_ff @(posedge stage_clock[9]) begin
    s09_white <= s08_white;
    s09_secondary <= s08_secondary;
    s09_secondary_index <= s08_secondary_index;
    s09_residual <= s08_residual;
    s09_residual_field <= s08_residual_field;
    s09_p_white <= s08_p_white;
    s09_p_secondary <= s08_p_secondary;
    s09_q_white <= q_white[30:3];
    s09_q_secondary <= q_secondary[30:3];
  end

  // s10 share, rounded and limited to 1.0

  logic [29:0] share_white;
  logic [29:0] share_secondary;

  logic [11:0] s10_white;
  logic [11:0] s10_secondary;
  logic [1:0]  s10_secondary_index;
  logic [11:0] s10_residual;
  logic [1:0]  s10_residual_field;
  logic [15:0] s10_s_white;
  logic [15:0] s10_s_secondary;

  assign share_white = ({2'b00, s09_q_white} + (30'd1 << s09_p_white)) >> (s09_p_white + 4'd1);
  assign share_secondary = ({2'b00, s09_q_secondary} + (30'd1 << s09_p_secondary)) >> (s09_p_secondary + 4'd1);

  always_ff @(posedge stage_clock[10]) begin
    s10_white <= s09_white;
    s10_secondary <= s09_secondary;
    s10_secondary_index <= s09_secondary_index;
    s10_residual <= s09_residual;
    s10_residual_field <= s09_residual_field;
    s10_s_white <= share_white > 30'd32768 ? 16'd32768 : share_white[15:0];
    s10_s_secondary <= share_secondary > 30'd32768 ? 16'd32768 : share_secondary[15:0];
  end

  // s11 assigned demands

  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] assigned_white;
  logic [27:0] assigned_secondary;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [11:0] s11_white;
  logic [11:0] s11_secondary;
  logic [1:0]  s11_secondary_index;
  logic [11:0] s11_residual;
  logic [1:0]  s11_residual_field;
  logic [15:0] s11_a_white;
  logic [15:0] s11_a_secondary;

  assign assigned_white = s10_s_white * s10_white + 28'd1024;
  assign assigned_secondary = s10_s_secondary * s10_secondary + 28'd1024;

  always_ff @(posedge stage_clock[11]) begin
    s11_white <= s10_white;
    s11_secondary <= s10_secondary;
    s11_secondary_index <= s10_secondary_index;
    s11_residual <= s10_residual;
    s11_residual_field <= s10_residual_field;
    s11_a_white <= assigned_white[26:11];
    s11_a_secondary <= assigned_secondary[26:11];
  end

  // s12 unassigned demand returned to the primaries

  logic [15:0] unassigned_white;
  logic [15:0] unassigned_secondary;
  logic [2:0]  secondary_primary;
  logic [15:0] field_demand [7];
  logic [15:0] s12_demand [7];

  assign unassigned_white = {s11_white, 4'b0000} - s11_a_white;
  assign unassigned_secondary = {s11_secondary, 4'b0000} - s11_a_secondary;

  always_comb begin
    case (s11_secondary_index)
      2'd0: secondary_primary = 3'b110;
      2'd1: secondary_primary = 3'b101;
      default: secondary_primary = 3'b011;
    endcase
  end

  for (genvar f = 0; f < 3; f++) begin : gen_primary
    assign field_demand[f] = (s11_residual_field == 2'(f) ? {s11_residual, 4'b0000} : 16'd0)
                           + unassigned_white
                           + (secondary_primary[f] ? unassigned_secondary : 16'd0);
  end

  for (genvar f = 3; f < 6; f++) begin : gen_secondary
    assign field_demand[f] = s11_secondary_index == 2'(f - 3) ? s11_a_secondary : 16'd0;
  end

  assign field_demand[6] = s11_a_white;

  always_ff @(posedge stage_clock[12]) begin
    for (int f = 0; f < 7; f++) begin
      s12_demand[f] <= field_demand[f];
    end
  end

  // s13 gain products
  // bits 14:0 cannot change the rounded drive and are not kept

  logic [31:0] drive_product [7];
  logic [16:0] s13_product [7];

  for (genvar f = 0; f < 7; f++) begin : gen_gain
    assign drive_product[f] = s12_demand[f] * gain_copy[16*f +: 16];
  end

  always_ff @(posedge stage_clock[13]) begin
    for (int f = 0; f < 7; f++) begin
      s13_product[f] <= drive_product[f][31:15];
    end
  end

  // s14 round and saturate

  logic [17:0] drive_rounded [7];
  logic [11:0] s14_drive [7];

  for (genvar f = 0; f < 7; f++) begin : gen_drive
    assign drive_rounded[f] = ({1'b0, s13_product[f]} + 18'd1) >> 1;
  end

  always_ff @(posedge stage_clock[14]) begin
    for (int f = 0; f < 7; f++) begin
      s14_drive[f] <= drive_rounded[f] > 18'd4095 ? 12'd4095 : drive_rounded[f][11:0];
    end
  end

  // s15 output register

  logic [11:0] s15_drive [7];

  always_ff @(posedge stage_clock[15] or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 7; f++) begin
        s15_drive[f] <= 12'd0;
      end
    end else begin
      for (int f = 0; f < 7; f++) begin
        s15_drive[f] <= s14_drive[f];
      end
    end
  end

  assign out_valid = s15_valid;

  for (genvar f = 0; f < 7; f++) begin : gen_out
    assign out_drives[12*f +: 12] = s15_drive[f];
  end

  // frame markers, carried by lane 0 only

  if (LANE_INDEX == 0) begin : gen_marker
    logic s00_user;
    logic s00_last;
    logic s01_user;
    logic s01_last;
    logic s02_user;
    logic s02_last;
    logic s03_user;
    logic s03_last;
    logic s04_user;
    logic s04_last;
    logic s05_user;
    logic s05_last;
    logic s06_user;
    logic s06_last;
    logic s07_user;
    logic s07_last;
    logic s08_user;
    logic s08_last;
    logic s09_user;
    logic s09_last;
    logic s10_user;
    logic s10_last;
    logic s11_user;
    logic s11_last;
    logic s12_user;
    logic s12_last;
    logic s13_user;
    logic s13_last;
    logic s14_user;
    logic s14_last;
    logic s15_user;
    logic s15_last;

    always_ff @(posedge stage_clock[0]) begin
      s00_user <= in_user;
      s00_last <= in_last;
    end

    always_ff @(posedge stage_clock[1]) begin
      s01_user <= s00_user;
      s01_last <= s00_last;
    end

    always_ff @(posedge stage_clock[2]) begin
      s02_user <= s01_user;
      s02_last <= s01_last;
    end

    always_ff @(posedge stage_clock[3]) begin
      s03_user <= s02_user;
      s03_last <= s02_last;
    end

    always_ff @(posedge stage_clock[4]) begin
      s04_user <= s03_user;
      s04_last <= s03_last;
    end

    always_ff @(posedge stage_clock[5]) begin
      s05_user <= s04_user;
      s05_last <= s04_last;
    end

    always_ff @(posedge stage_clock[6]) begin
      s06_user <= s05_user;
      s06_last <= s05_last;
    end

    always_ff @(posedge stage_clock[7]) begin
      s07_user <= s06_user;
      s07_last <= s06_last;
    end

    always_ff @(posedge stage_clock[8]) begin
      s08_user <= s07_user;
      s08_last <= s07_last;
    end

    always_ff @(posedge stage_clock[9]) begin
      s09_user <= s08_user;
      s09_last <= s08_last;
    end

    always_ff @(posedge stage_clock[10]) begin
      s10_user <= s09_user;
      s10_last <= s09_last;
    end

    always_ff @(posedge stage_clock[11]) begin
      s11_user <= s10_user;
      s11_last <= s10_last;
    end

    always_ff @(posedge stage_clock[12]) begin
      s12_user <= s11_user;
      s12_last <= s11_last;
    end

    always_ff @(posedge stage_clock[13]) begin
      s13_user <= s12_user;
      s13_last <= s12_last;
    end

    always_ff @(posedge stage_clock[14]) begin
      s14_user <= s13_user;
      s14_last <= s13_last;
    end

    always_ff @(posedge stage_clock[15] or negedge rst_n) begin
      if (!rst_n) begin
        s15_user <= 1'b0;
        s15_last <= 1'b0;
      end else begin
        s15_user <= s14_user;
        s15_last <= s14_last;
      end
    end

    assign out_user = s15_user;
    assign out_last = s15_last;
  end else begin : gen_no_marker
    assign out_user = 1'b0;
    assign out_last = 1'b0;
  end

endmodule
