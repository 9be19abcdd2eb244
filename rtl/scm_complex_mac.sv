// Complex multiply-accumulate of one root array column.
module scm_complex_mac (
  input  logic               clk,
  input  logic               partial_enable,
  input  logic               product_enable,
  input  logic               sum_enable,
  input  logic               accumulate_enable,
  input  logic               accumulate_first,
  input  logic [31:0]        left,
  input  logic [31:0]        right,
  output logic signed [35:0] acc_real,
  output logic signed [35:0] acc_imag
);

  // OPERAND BYTES
  // Each part is split into an unsigned low byte and a signed high byte, so index 0 to 3 is
  // real low, real high, imaginary low, imaginary high.
  logic signed [8:0] left_byte  [4];
  logic signed [8:0] right_byte [4];

  for (genvar part = 0; part < 2; part++) begin : g_byte
    assign left_byte[2 * part] = {1'b0, left[16 * part +: 8]};
    assign left_byte[2 * part + 1] = {left[16 * part + 15], left[16 * part + 8 +: 8]};
    assign right_byte[2 * part] = {1'b0, right[16 * part +: 8]};
    assign right_byte[2 * part + 1] = {right[16 * part + 15], right[16 * part + 8 +: 8]};
  end

  // BYTE PRODUCTS
  logic signed [16:0] byte_product [4][4];   // [left byte][right byte]

  for (genvar left_index = 0; left_index < 4; left_index++) begin : g_left
    for (genvar right_index = 0; right_index < 4; right_index++) begin : g_right
      always_ff @(posedge clk) begin
        if (partial_enable) begin
          byte_product[left_index][right_index] <= 17'(left_byte[left_index] * right_byte[right_index]);
        end
      end
    end
  end

  // REAL PRODUCTS
  // The four 16 by 16 products are formed here, their differences and sums in the next stage
  // and the accumulation in the one after, so that no stage adds more than four terms. Eight
  // terms in one stage missed the period by 68 ps after placement, and the accumulator with
  // three terms by 64 ps at the top.
  function automatic logic signed [31:0] combine(
    input logic signed [16:0] low_low,
    input logic signed [16:0] low_high,
    input logic signed [16:0] high_low,
    input logic signed [16:0] high_high
  );
    return 32'(low_low) + (32'(low_high) <<< 8) + (32'(high_low) <<< 8) + (32'(high_high) <<< 16);
  endfunction

  logic signed [31:0] product_real_real;     // left real times right real
  logic signed [31:0] product_imag_imag;
  logic signed [31:0] product_real_imag;     // left real times right imaginary
  logic signed [31:0] product_imag_real;

  always_ff @(posedge clk) begin
    if (product_enable) begin
      product_real_real <= combine(byte_product[0][0], byte_product[0][1], byte_product[1][0], byte_product[1][1]);
      product_imag_imag <= combine(byte_product[2][2], byte_product[2][3], byte_product[3][2], byte_product[3][3]);
      product_real_imag <= combine(byte_product[0][2], byte_product[0][3], byte_product[1][2], byte_product[1][3]);
      product_imag_real <= combine(byte_product[2][0], byte_product[2][1], byte_product[3][0], byte_product[3][1]);
    end
  end

  // PART SUMS
  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;

  always_ff @(posedge clk) begin
    if (sum_enable) begin
      sum_real <= 33'(product_real_real) - 33'(product_imag_imag);
      sum_imag <= 33'(product_real_imag) + 33'(product_imag_real);
    end
  end

  // ACCUMULATE OVER K
  always_ff @(posedge clk) begin
    if (accumulate_enable) begin
      if (accumulate_first) begin
        acc_real <= 36'(sum_real);
        acc_imag <= 36'(sum_imag);
      end else begin
        acc_real <= acc_real + 36'(sum_real);
        acc_imag <= acc_imag + 36'(sum_imag);
      end
    end
  end

endmodule
