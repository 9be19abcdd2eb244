// Transmit partition: the transmit side with its scan ports.
module scm_tx (
  input  logic        clk,
  input  logic        tx_rst,
  input  logic        scan_enable,
  // Chains are stitched by the flow after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hold,
  input  logic        step_valid,
  input  logic [8:0]  step,
  input  logic        copy_select,
  input  logic [63:0] operand,
  input  logic        store_write,
  input  logic [7:0]  store_addr,
  input  logic [23:0] store_data,
  input  logic        build_start,
  input  logic        build_half,
  input  logic [1:0]  build_slot,
  input  logic [12:0] build_weight,
  output logic        p_valid,
  output logic [4:0]  p_index,
  output logic [63:0] p_word,
  output logic        build_busy,
  output logic [2:0]  scan_out
);

  scm_side #(
    .TRANSMIT (1'b1)
  ) u_side (
    .clk          (clk),
    .rst          (tx_rst),
    .scan_enable  (scan_enable),
    .hold         (hold),
    .step_valid   (step_valid),
    .step         (step),
    .copy_select  (copy_select),
    .operand      (operand),
    .store_write  (store_write),
    .store_addr   (store_addr),
    .store_data   (store_data),
    .build_start  (build_start),
    .build_half   (build_half),
    .build_slot   (build_slot),
    .build_weight (build_weight),
    .build_busy   (build_busy),
    .out_valid    (p_valid),
    .out_index    (p_index),
    .out_word     (p_word)
  );

  assign scan_out = 3'b000;

endmodule
