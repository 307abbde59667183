module cfa_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [33:0] numerator,
  input  logic [18:0] divisor,
  output logic        busy,
  output logic [15:0] quotient
);

  logic        divide_clk;
  logic [4:0]  count_q;
  logic        busy_q;
  logic [19:0] remainder_q;
  logic [16:0] low_q;
  logic [18:0] divisor_q;
  logic [19:0] denominator;
  logic [16:0] quotient_q;
  logic        overflow_q;
  logic [20:0] shifted;
  logic [19:0] difference;
  logic        fits;

  // iteration control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      count_q <= 5'd0;
    end else if (start) begin
      busy_q  <= 1'b1;
      count_q <= 5'd16;
    end else if (busy_q) begin
      busy_q  <= (count_q != 5'd0);
      count_q <= count_q - 5'd1;
    end
  end

  // restoring division, one quotient bit a cycle
  // The quotient is numerator / (2 divisor), which is div(a, b) for a
  // numerator of 2a + b. Seventeen bits cover every quotient that is not
  // saturated, and a quotient of 2^17 or more is caught by the first compare.
  assign denominator = {divisor_q, 1'b0};
  assign shifted     = {remainder_q, low_q[16]};
  assign fits        = (shifted >= {1'b0, denominator});
  assign difference  = shifted[19:0] - denominator;

  cfa_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (start | busy_q),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (start) begin
      remainder_q   <= {3'd0, numerator[33:17]};
      low_q         <= numerator[16:0];
      divisor_q     <= divisor;
      quotient_q    <= 17'd0;
      overflow_q    <= 1'b0;
    end else begin
      if (count_q == 5'd16) begin
        overflow_q <= (remainder_q >= denominator);
      end
      remainder_q <= fits ? difference : shifted[19:0];
      low_q       <= {low_q[15:0], 1'b0};
      quotient_q  <= {quotient_q[15:0], fits};
    end
  end

  assign busy     = busy_q;
  assign quotient = (overflow_q | quotient_q[16]) ? 16'hFFFF : quotient_q[15:0];

endmodule
