module divider_shadow #(
  parameter bit PROVE_DIVIDER = 1'b0,
  parameter bit PROVE_PRODUCT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [33:0] numerator,
  input  logic [18:0] divisor,
  input  logic        busy,
  input  logic [4:0]  count,
  input  logic [19:0] remainder,
  input  logic [16:0] low,
  input  logic [18:0] held_divisor,
  input  logic [16:0] partial,
  input  logic        overflow,
  input  logic [15:0] quotient,
  output logic        done,
  output logic        saturated,
  output logic [39:0] dividend,
  output logic [39:0] denominator,
  output logic [39:0] whole,
  output logic [39:0] rest
);

  logic [39:0] part;
  logic [39:0] top;
  logic [39:0] top_next;
  logic [39:0] part_next;
  logic [39:0] rest_next;
  logic [4:0]  steps;
  logic        holds;
  logic        product;
  logic        step_keeps;
  logic        start_makes;

  // Operands of the last division since reset and the restoring division in
  // one width, so that the solver keeps the products as polynomials.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b1;
    end
  end

  division_step u_step (
    .top         (top),
    .part        (part),
    .rest        (rest),
    .denominator (denominator),
    .bit_in      (low[16]),
    .top_next    (top_next),
    .part_next   (part_next),
    .rest_next   (rest_next)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      dividend    <= 40'(numerator);
      denominator <= 40'(divisor) + 40'(divisor);
      saturated   <= ({6'd0, numerator[33:17]} >= 40'(divisor) + 40'(divisor));
      top         <= 40'(numerator[33:17]);
      part        <= 40'd0;
      rest        <= 40'(numerator[33:17]);
    end else if (busy) begin
      top  <= top_next;
      part <= part_next;
      rest <= rest_next;
    end
  end

  assign steps = busy ? 5'd16 - count : 5'd17;
  assign whole = part;

  // the divider held to the shadow, bit for bit
  always_comb begin
    holds = 1'b1;
    if (rst_n) begin
      holds = !busy || (count <= 5'd16 && done);
      if (done) begin
        holds = holds && 40'(held_divisor) + 40'(held_divisor) == denominator &&
                low == 17'(dividend[16:0] << steps) && dividend < 40'h4_0000_0000 &&
                top == dividend >> (5'd17 - steps);
        if (steps == 5'd0) begin
          holds = holds && !overflow && partial == 17'd0;
        end
        if (saturated) begin
          holds = holds && (steps == 5'd0 || overflow) && dividend >= (denominator << 17) &&
                  (busy || quotient == 16'hFFFF);
        end else begin
          holds = holds && !overflow && rest < denominator && 40'(remainder) == rest &&
                  40'(partial) == part && (part >> steps) == 40'd0;
          if (!busy) begin
            holds = holds && quotient == ((part > 40'd65535) ? 16'hFFFF : part[15:0]);
          end
        end
      end
    end

    // the product invariant, and the two ways it can be entered from a cycle
    product     = !done || top == part * denominator + rest;
    step_keeps  = !busy || start || top != part * denominator + rest ||
                  top_next == part_next * denominator + rest_next;
    start_makes = 40'(numerator[33:17]) == 40'd0 * (40'(divisor) + 40'(divisor)) + 40'(numerator[33:17]);

    // each half is proved on its own, and both are taken as given elsewhere
    if (PROVE_DIVIDER) begin
      shadow_holds : assert (holds);
    end else if (PROVE_PRODUCT) begin
      product_step  : assert (step_keeps);
      product_start : assert (start_makes);
    end else begin
      shadow_given  : assume (holds);
      product_given : assume (product);
    end
  end

endmodule
