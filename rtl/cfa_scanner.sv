module cfa_scanner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        threshold_load,
  input  logic [31:0] threshold_value,
  input  logic        data_valid,
  input  logic [31:0] data,
  input  logic        sum_valid,
  input  logic [8:0]  sum_index,
  output logic [8:0]  bin
);

  logic        threshold_clk;
  logic [31:0] threshold_q;
  logic        sum_clk;
  logic [32:0] sum_next;
  logic [31:0] sum_q;
  logic        result_clk;
  logic        reached;
  logic        found_q;
  logic [8:0]  bin_q;

  // threshold
  cfa_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_load),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold_q <= threshold_value;
  end

  // running count
  // The sum saturates, which cannot move the result because the threshold
  // never exceeds 2^32 - 1.
  assign sum_next = {1'b0, sum_q} + {1'b0, data};

  cfa_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (start | data_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (start) begin
      sum_q <= 32'd0;
    end else if (sum_next[32]) begin
      sum_q <= 32'hFFFF_FFFF;
    end else begin
      sum_q <= sum_next[31:0];
    end
  end

  // first bin reaching the threshold
  // Bin 511 stands if no bin reaches the threshold, which only counts that
  // disagree with the sample count can cause.
  assign reached = sum_valid & ~found_q & (sum_q >= threshold_q);

  cfa_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (start | reached),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      found_q <= 1'b0;
      bin_q   <= 9'd511;
    end else if (start) begin
      found_q <= 1'b0;
      bin_q   <= 9'd511;
    end else begin
      found_q <= 1'b1;
      bin_q   <= sum_index;
    end
  end

  assign bin = bin_q;

endmodule
