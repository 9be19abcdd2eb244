// Root array: COLUMNS complex MAC columns walking the tap schedule of one side.
module scm_root_array
  import scm_pkg::*;
#(
  parameter bit TRANSMIT = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,
  input  logic             step_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]       step,           // bits above the tap length unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             copy_select,
  input  logic [63:0]      operand,
  output logic             copy_read,
  output logic             copy_half,
  output logic [6:0]       copy_addr,
  input  logic [1:0][63:0] copy_data,      // read data of working copy halves 0 and 1
  output logic             out_valid,
  output logic [4:0]       out_index,
  output logic [63:0]      out_word
);

  localparam int PAIRS = (COLUMNS == 4) ? 2 : 1;

  logic advance;

  assign advance = !hold;

  // ISSUE REGISTER
  localparam int STEP_USED = $clog2(TAP_STEPS);

  logic                 issue_valid;
  logic [STEP_USED-1:0] issue_step;
  logic                 issue_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && step_valid) begin
      issue_step <= step[STEP_USED-1:0];
      issue_select <= copy_select;
    end
  end

  // FETCH REGISTER
  logic                 fetch_valid;
  logic [STEP_USED-1:0] fetch_step;
  logic                 fetch_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else if (advance) begin
      fetch_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && issue_valid) begin
      fetch_step <= issue_step;
      fetch_select <= issue_select;
    end
  end

  // WORKING COPY READ
  logic [2:0] issue_k;
  logic       issue_read;
  logic [6:0] issue_addr;

  assign issue_k = issue_step[2:0];

  if (TRANSMIT) begin : g_copy_right
    assign issue_read = issue_valid;
    if (COLUMNS == 1) begin : g_single
      assign issue_addr = {2'b00, issue_k, issue_step[5:4]};
    end else begin : g_pair
      assign issue_addr = {2'b00, issue_k, issue_step[4:3]};
    end
  end else begin : g_copy_left
    if (COLUMNS == 1) begin : g_single
      assign issue_read = issue_valid && !issue_k[0];
      assign issue_addr = {2'b00, issue_step[8:6], issue_k[2:1]};
    end else if (COLUMNS == 2) begin : g_pair
      assign issue_read = issue_valid && !issue_k[0];
      assign issue_addr = {2'b00, issue_step[7:5], issue_k[2:1]};
    end else begin : g_row_pair
      assign issue_read = issue_valid;
      assign issue_addr = {2'b00, issue_step[6:5], issue_k[0], issue_k[2:1]};
    end
  end

  // The issue register has already moved on when a hold cycle begins, so the read of the
  // last cycle without hold is kept and repeated in the hold cycle.
  logic       last_read;
  logic [6:0] last_addr;
  logic       last_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_read <= 1'b0;
    end else if (advance) begin
      last_read <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      last_addr <= issue_addr;
      last_half <= issue_select;
    end
  end

  assign copy_read = advance ? issue_read : last_read;
  assign copy_addr = advance ? issue_addr : last_addr;
  assign copy_half = advance ? issue_select : last_half;

  // FETCH DECODE
  logic [2:0] fetch_k;
  logic [2:0] fetch_row;         // row of the output word
  logic [1:0] fetch_q;
  logic       fetch_word_end;

  assign fetch_k = fetch_step[2:0];

  if (COLUMNS == 1) begin : g_decode_single
    assign fetch_row = fetch_step[8:6];
    assign fetch_q = fetch_step[5:4];
    assign fetch_word_end = fetch_step[3] && fetch_k == 3'd7;
  end else if (COLUMNS == 2) begin : g_decode_pair
    assign fetch_row = fetch_step[7:5];
    assign fetch_q = fetch_step[4:3];
    assign fetch_word_end = fetch_k == 3'd7;
  end else begin : g_decode_row_pair
    assign fetch_row = {fetch_step[6:5], 1'b0};
    assign fetch_q = fetch_step[4:3];
    assign fetch_word_end = fetch_k == 3'd7;
  end

  // OPERAND ROUTING
  logic [63:0] copy_word;
  logic [63:0] left_in;
  logic [63:0] right_in;

  assign copy_word = copy_data[fetch_select];

  if (TRANSMIT) begin : g_operand_left
    assign left_in = operand;
    assign right_in = copy_word;
  end else begin : g_operand_right
    assign left_in = copy_word;
    assign right_in = operand;
  end

  // PIPELINE TAGS
  logic       a_valid    [PAIRS];
  logic       a_first    [PAIRS];
  logic       a_last     [PAIRS];
  logic       a_word_end [PAIRS];
  logic [4:0] a_index    [PAIRS];
  logic       b_valid    [PAIRS];
  logic       b_first    [PAIRS];
  logic       b_last     [PAIRS];
  logic       b_word_end [PAIRS];
  logic [4:0] b_index    [PAIRS];
  logic       c_valid    [PAIRS];
  logic       c_first    [PAIRS];
  logic       c_last     [PAIRS];
  logic       c_word_end [PAIRS];
  logic [4:0] c_index    [PAIRS];
  logic       d_valid    [PAIRS];
  logic       d_first    [PAIRS];
  logic       d_last     [PAIRS];
  logic       d_word_end [PAIRS];
  logic [4:0] d_index    [PAIRS];
  logic       e_valid    [PAIRS];
  logic       e_last     [PAIRS];
  logic       e_word_end [PAIRS];
  logic [4:0] e_index    [PAIRS];

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid[0] <= 1'b0;
    end else if (advance) begin
      a_valid[0] <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && fetch_valid) begin
      a_first[0] <= fetch_k == 3'd0;
      a_last[0] <= fetch_k == 3'd7;
      a_word_end[0] <= fetch_word_end;
      a_index[0] <= {fetch_row, fetch_q};
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_tag
    always_ff @(posedge clk) begin
      if (rst) begin
        b_valid[pair] <= 1'b0;
        c_valid[pair] <= 1'b0;
        d_valid[pair] <= 1'b0;
        e_valid[pair] <= 1'b0;
      end else if (advance) begin
        b_valid[pair] <= a_valid[pair];
        c_valid[pair] <= b_valid[pair];
        d_valid[pair] <= c_valid[pair];
        e_valid[pair] <= d_valid[pair];
      end
    end

    always_ff @(posedge clk) begin
      if (advance && a_valid[pair]) begin
        b_first[pair] <= a_first[pair];
        b_last[pair] <= a_last[pair];
        b_word_end[pair] <= a_word_end[pair];
        b_index[pair] <= a_index[pair];
      end
    end

    always_ff @(posedge clk) begin
      if (advance && b_valid[pair]) begin
        c_first[pair] <= b_first[pair];
        c_last[pair] <= b_last[pair];
        c_word_end[pair] <= b_word_end[pair];
        c_index[pair] <= b_index[pair];
      end
    end

    always_ff @(posedge clk) begin
      if (advance && c_valid[pair]) begin
        d_first[pair] <= c_first[pair];
        d_last[pair] <= c_last[pair];
        d_word_end[pair] <= c_word_end[pair];
        d_index[pair] <= c_index[pair];
      end
    end

    always_ff @(posedge clk) begin
      if (advance && d_valid[pair]) begin
        e_last[pair] <= d_last[pair];
        e_word_end[pair] <= d_word_end[pair];
        e_index[pair] <= d_index[pair];
      end
    end
  end

  // FIRST PAIR OPERANDS
  // A left word carries elements k and k + 1, so its high element is kept for the odd step.
  logic [31:0] left_element [PAIRS];
  logic [31:0] left_high    [PAIRS];
  logic [31:0] right_element [COLUMNS];

  always_ff @(posedge clk) begin
    if (advance && fetch_valid) begin
      if (!fetch_k[0]) begin
        left_element[0] <= left_in[31:0];
        left_high[0] <= left_in[63:32];
      end else begin
        left_element[0] <= left_high[0];
      end
    end
  end

  if (COLUMNS == 1) begin : g_right_single
    always_ff @(posedge clk) begin
      if (advance && fetch_valid) begin
        right_element[0] <= fetch_step[3] ? right_in[63:32] : right_in[31:0];
      end
    end
  end else begin : g_right_pair
    always_ff @(posedge clk) begin
      if (advance && fetch_valid) begin
        right_element[0] <= right_in[31:0];
        right_element[1] <= right_in[63:32];
      end
    end
  end

  // SECOND PAIR
  // At four columns the second pair repeats the first pair's step one cycle later on the odd
  // row. Its left word is on left_in while the first pair holds its even step, and it takes
  // the right word from the first pair's register.
  if (PAIRS == 2) begin : g_second_pair
    logic even_step;

    always_ff @(posedge clk) begin
      if (advance && fetch_valid) begin
        even_step <= !fetch_k[0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        a_valid[1] <= 1'b0;
      end else if (advance) begin
        a_valid[1] <= a_valid[0];
      end
    end

    always_ff @(posedge clk) begin
      if (advance && a_valid[0]) begin
        a_first[1] <= a_first[0];
        a_last[1] <= a_last[0];
        a_word_end[1] <= a_word_end[0];
        a_index[1] <= a_index[0] | 5'b00100;
        right_element[2] <= right_element[0];
        right_element[3] <= right_element[1];
      end
    end

    always_ff @(posedge clk) begin
      if (advance && a_valid[0]) begin
        if (even_step) begin
          left_element[1] <= left_in[31:0];
          left_high[1] <= left_in[63:32];
        end else begin
          left_element[1] <= left_high[1];
        end
      end
    end
  end

  // MAC COLUMNS
  logic signed [35:0] acc_real [COLUMNS];
  logic signed [35:0] acc_imag [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    scm_complex_mac u_mac (
      .clk               (clk),
      .partial_enable    (advance && a_valid[column / 2]),
      .product_enable    (advance && b_valid[column / 2]),
      .sum_enable        (advance && c_valid[column / 2]),
      .accumulate_enable (advance && d_valid[column / 2]),
      .accumulate_first  (d_first[column / 2]),
      .left              (left_element[column / 2]),
      .right             (right_element[column]),
      .acc_real          (acc_real[column]),
      .acc_imag          (acc_imag[column])
    );
  end

  // ROUND AND SATURATE
  function automatic logic [15:0] round_saturate(input logic signed [35:0] sum);
    logic signed [21:0] rounded;
    rounded = 22'((sum + 36'sd8192) >>> 14);
    if (rounded > 22'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -22'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic [31:0] column_result [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_round
    assign column_result[column] = {round_saturate(acc_imag[column]), round_saturate(acc_real[column])};
  end

  // OUTPUT REGISTER
  logic out_valid_q;

  if (COLUMNS == 1) begin : g_out_single
    logic column_done;
    logic word_done;

    assign column_done = e_valid[0] && e_last[0];
    assign word_done = e_valid[0] && e_word_end[0];

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid_q <= 1'b0;
      end else if (advance) begin
        out_valid_q <= word_done;
      end
    end

    always_ff @(posedge clk) begin
      if (advance && column_done && !word_done) begin
        out_word[31:0] <= column_result[0];
      end
    end

    always_ff @(posedge clk) begin
      if (advance && word_done) begin
        out_word[63:32] <= column_result[0];
        out_index <= e_index[0];
      end
    end
  end else begin : g_out_pairs
    logic [PAIRS-1:0] pair_done;
    logic [PAIRS-1:0] pair_word_end;
    logic [63:0]      pair_word [PAIRS];

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign pair_done[pair] = e_valid[pair] && e_last[pair];
      assign pair_word_end[pair] = e_valid[pair] && e_word_end[pair];
      assign pair_word[pair] = {column_result[2 * pair + 1], column_result[2 * pair]};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid_q <= 1'b0;
      end else if (advance) begin
        out_valid_q <= |pair_word_end;
      end
    end

    // The two pairs finish one cycle apart, never in the same cycle.
    always_ff @(posedge clk) begin
      if (advance && |pair_done) begin
        if (pair_done[0]) begin
          out_word <= pair_word[0];
          out_index <= e_index[0];
        end else begin
          out_word <= pair_word[PAIRS - 1];
          out_index <= e_index[PAIRS - 1];
        end
      end
    end
  end

  // A word stays in the output register through a hold, so its pulse is masked until the
  // first cycle without hold.
  assign out_valid = out_valid_q && advance;

endmodule
