module divider_proof #(
  parameter bit WRONG_DIVISOR = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [33:0] numerator,
  input logic [18:0] divisor
);

  logic        first_q = 1'b1;
  logic        busy;
  logic [15:0] quotient;
  logic [18:0] shadow_divisor;

  cfa_divider dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .numerator (numerator),
    .divisor   (divisor),
    .busy      (busy),
    .quotient  (quotient)
  );

  // the check's bad input: the shadow divides by one more than the divider
  assign shadow_divisor = WRONG_DIVISOR ? divisor + 19'd1 : divisor;

  divider_shadow #(.PROVE_DIVIDER(1'b1)) u_shadow (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .numerator    (numerator),
    .divisor      (shadow_divisor),
    .busy         (busy),
    .count        (dut.count_q),
    .remainder    (dut.remainder_q),
    .low          (dut.low_q),
    .held_divisor (dut.divisor_q),
    .partial      (dut.quotient_q),
    .overflow     (dut.overflow_q),
    .quotient     (quotient),
    .done         (),
    .saturated    (),
    .dividend     (),
    .denominator  (),
    .whole        (),
    .rest         ()
  );

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      reset_first : assume (!rst_n);
    end
  end

endmodule
