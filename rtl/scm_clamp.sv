// Output clamps of the transmit side, one AND gate a bit.
module scm_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] domain_in,
  output logic [WIDTH-1:0] clamped_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (domain_in[bit_index]),
      .B (enable),
      .Y (clamped_out[bit_index])
    );
  end

endmodule
