// Clamps on every transmit partition output and the clamp register behind them.
module scm_tx_clamps (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  logic        enable,
  input  logic        scan_enable_out,     // opens the scan output clamps, in test mode only
  // transmit partition outputs
  input  logic        p_valid,
  input  logic [4:0]  p_index,
  input  logic [63:0] p_word,
  input  logic        build_busy,
  input  logic [2:0]  scan_out,
  // always-on side
  output logic        product_valid,
  output logic [4:0]  product_index,
  output logic [63:0] product_word,
  output logic        tx_build_busy,
  output logic [2:0]  scan_out_clamped
);

  // CLAMPS
  logic        valid_clamped;
  logic [4:0]  index_clamped;
  logic [63:0] word_clamped;
  logic        busy_clamped;

  scm_clamp #(
    .WIDTH (1)
  ) u_clamp_p_valid (
    .enable      (enable),
    .domain_in   (p_valid),
    .clamped_out (valid_clamped)
  );

  scm_clamp #(
    .WIDTH (5)
  ) u_clamp_p_index (
    .enable      (enable),
    .domain_in   (p_index),
    .clamped_out (index_clamped)
  );

  scm_clamp #(
    .WIDTH (64)
  ) u_clamp_p_word (
    .enable      (enable),
    .domain_in   (p_word),
    .clamped_out (word_clamped)
  );

  scm_clamp #(
    .WIDTH (1)
  ) u_clamp_build_busy (
    .enable      (enable),
    .domain_in   (build_busy),
    .clamped_out (busy_clamped)
  );

  // The scan outputs end on registers without reset, so they open only in test mode and
  // stay low, never unknown, after the transmit side powers up.
  scm_clamp #(
    .WIDTH (3)
  ) u_clamp_scan_out (
    .enable      (scan_enable_out),
    .domain_in   (scan_out),
    .clamped_out (scan_out_clamped)
  );

  // CLAMP REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      tx_build_busy <= 1'b0;
    end else begin
      if (!hold) begin
        product_valid <= valid_clamped;
      end
      tx_build_busy <= busy_clamped;
    end
  end

  // A product word is taken only with its valid, because the array's output register has no
  // reset and holds unknown data after a power-up until its first word.
  always_ff @(posedge clk) begin
    if (!hold && valid_clamped) begin
      product_index <= index_clamped;
      product_word <= word_clamped;
    end
  end

endmodule
