// Working copy and corner-turn memory, 128 words of 64 bits.
module scm_sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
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

  fakeram7_128x64 u_macro (
    .clk     (gated_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
