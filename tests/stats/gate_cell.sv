// the kit's clock gate for Verilator, which does not take the kit's primitives
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  logic enable_q;

  always_latch
    if (!CLK)
      enable_q = GATE | SCE;

  assign GCLK = CLK & enable_q;

endmodule
