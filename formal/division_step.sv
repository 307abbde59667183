module division_step (
  input  logic [39:0] top,
  input  logic [39:0] part,
  input  logic [39:0] rest,
  input  logic [39:0] denominator,
  input  logic        bit_in,
  output logic [39:0] top_next,
  output logic [39:0] part_next,
  output logic [39:0] rest_next
);

  logic [39:0] shifted;
  logic        fits;

  assign shifted   = rest + rest + 40'(bit_in);
  assign fits      = (shifted >= denominator);
  assign top_next  = top + top + 40'(bit_in);
  assign part_next = part + part + 40'(fits);
  assign rest_next = fits ? shifted - denominator : shifted;

endmodule
