// Root store memory, 256 words of 32 bits.
module scm_sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // The macro is clocked only on the cycles that access it, since its clock pin draws the
  // same energy on every edge whether ce is set or not.
  logic gated_clock;

  scm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (gated_clock)
  );

  fakeram7_256x32 u_macro (
    .clk     (gated_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
