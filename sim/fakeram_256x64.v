// Simulation model of fakeram_256x64: plain overwrite, unknown read data after a cycle without ce_in.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  integer index;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else begin
      // A write with an unknown enable or address may have hit any word.
      for (index = 0; index < 256; index = index + 1) mem[index] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end
  end

endmodule
