// Operand addresses and word boundaries of one step in the tap loop order.
module scm_step_decode (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] step,             // bits above the tap length unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0] left_row,
  output logic [1:0] left_column,
  output logic       left_read,
  output logic [2:0] right_row,
  output logic [1:0] right_column,
  output logic       bypass_capture,  // left word (i, q) read at this step feeds the bypass
  output logic       word_done,       // last step of output word word_index
  output logic [4:0] word_index
);

  localparam int COLUMNS = scm_pkg::COLUMNS;

  assign left_column = step[2:1];
  assign right_row = step[2:0];

  if (COLUMNS == 1) begin : g_single
    assign left_row = step[8:6];
    assign left_read = !step[0];
    assign right_column = step[5:4];
    assign bypass_capture = step[3] && !step[0] && step[2:1] == step[5:4];
    assign word_done = step[3] && step[2:0] == 3'd7;
    assign word_index = {step[8:6], step[5:4]};
  end else if (COLUMNS == 2) begin : g_pair
    assign left_row = step[7:5];
    assign left_read = !step[0];
    assign right_column = step[4:3];
    assign bypass_capture = !step[0] && step[2:1] == step[4:3];
    assign word_done = step[2:0] == 3'd7;
    assign word_index = {step[7:5], step[4:3]};
  end else begin : g_row_pair
    // Even steps read row 2u, odd steps row 2u + 1. The odd row's word index is formed by
    // the tag line one step later.
    assign left_row = {step[6:5], step[0]};
    assign left_read = 1'b1;
    assign right_column = step[4:3];
    assign bypass_capture = step[2:1] == step[4:3];
    assign word_done = step[2:0] == 3'd7;
    assign word_index = {step[6:5], 1'b0, step[4:3]};
  end

endmodule
