// Active-low asynchronous reset taken into one clock domain as a synchronous active-high reset.
module scm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic released;

  scm_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (reset_n),
    .sync_out (released)
  );

  assign reset = !released;

endmodule
