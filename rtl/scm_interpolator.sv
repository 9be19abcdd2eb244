// Builds one working copy half by blending two root drops, and owns the root store port.
module scm_interpolator
  import scm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        build_start,
  input  logic        build_half,
  input  logic [1:0]  build_slot,
  input  logic [12:0] build_weight,
  output logic        build_busy,
  input  logic        copy_in_use,        // the array accesses copy_half in this cycle
  input  logic        store_write,
  input  logic [7:0]  store_addr,
  input  logic [23:0] store_data,
  output logic        root_ce,
  output logic        root_we,
  output logic [7:0]  root_addr,
  output logic [31:0] root_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] root_rdata,         // bits 31:28 and 15:12 are zero
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        copy_write,
  output logic        copy_half,
  output logic [6:0]  copy_addr,
  output logic [63:0] copy_wdata
);

  // BUILD SETTINGS
  logic [1:0]  slot;
  logic [12:0] weight;

  always_ff @(posedge clk) begin
    if (build_start) begin
      copy_half <= build_half;
      slot <= build_slot;
      weight <= build_weight;
    end
  end

  // STORE WRITE REGISTER
  logic        store_pending;
  logic [7:0]  store_addr_q;
  logic [23:0] store_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_pending <= 1'b0;
    end else begin
      store_pending <= store_write;
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      store_addr_q <= store_addr;
      store_data_q <= store_data;
    end
  end

  // READ SEQUENCE
  // Read n fetches slot a, then slot a + 1, of element 2q, then of element 2q + 1, of word
  // n / 4, so every fourth read completes a word.
  logic       reading;
  logic [6:0] read_count;
  logic       read_issue;

  // Reads also wait while the array uses the half being built. This happens only in hold
  // cycles right after a swap, when the array repeats its last read of the old half.
  assign read_issue = reading && !store_pending && !copy_in_use;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_count <= 7'd0;
    end else if (build_start) begin
      reading <= 1'b1;
      read_count <= 7'd0;
    end else if (read_issue) begin
      reading <= read_count != 7'd127;
      read_count <= read_count + 7'd1;
    end
  end

  // ROOT STORE PORT
  logic [1:0] read_slot;

  assign read_slot = slot + 2'(read_count[0]);
  assign root_ce = store_pending || read_issue;
  assign root_we = store_pending;
  assign root_addr = store_pending ? store_addr_q : {read_slot, read_count[6:2], read_count[1]};
  assign root_wdata = {4'b0000, store_data_q[23:12], 4'b0000, store_data_q[11:0]};

  // READ TAG
  logic       read_valid;
  logic [6:0] read_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_tag <= read_count;
    end
  end

  // ROOT CAPTURE
  logic               root_valid;
  logic [6:0]         root_tag;
  logic signed [11:0] root_real;
  logic signed [11:0] root_imag;
  logic [12:0]        factor;

  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      root_tag <= read_tag;
      root_real <= root_rdata[11:0];
      root_imag <= root_rdata[27:16];
      factor <= read_tag[0] ? weight : 13'(WEIGHT_ONE - int'(weight));
    end
  end

  // WEIGHTED ROOTS
  // The factor is split into its low 7 and high 6 bits to keep each product short.
  logic               product_valid;
  logic [6:0]         product_tag;
  logic signed [18:0] product_real_low;
  logic signed [17:0] product_real_high;
  logic signed [18:0] product_imag_low;
  logic signed [17:0] product_imag_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= root_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (root_valid) begin
      product_tag <= root_tag;
      product_real_low <= 19'(root_real * $signed({1'b0, factor[6:0]}));
      product_real_high <= 18'(root_real * $signed({1'b0, factor[12:7]}));
      product_imag_low <= 19'(root_imag * $signed({1'b0, factor[6:0]}));
      product_imag_high <= 18'(root_imag * $signed({1'b0, factor[12:7]}));
    end
  end

  // BLEND
  logic signed [25:0] weighted_real;
  logic signed [25:0] weighted_imag;
  logic signed [25:0] first_real;
  logic signed [25:0] first_imag;
  logic [15:0]        blend_real;
  logic [15:0]        blend_imag;

  assign weighted_real = (26'(product_real_high) <<< 7) + 26'(product_real_low);
  assign weighted_imag = (26'(product_imag_high) <<< 7) + 26'(product_imag_low);
  assign blend_real = 16'((first_real + weighted_real + 26'sd128) >>> 8);
  assign blend_imag = 16'((first_imag + weighted_imag + 26'sd128) >>> 8);

  always_ff @(posedge clk) begin
    if (product_valid && !product_tag[0]) begin
      first_real <= weighted_real;
      first_imag <= weighted_imag;
    end
  end

  // WORD ASSEMBLY
  logic word_valid;
  logic word_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= product_valid && product_tag[1:0] == 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_tag[1:0] == 2'b01) begin
      copy_wdata[31:0] <= {blend_imag, blend_real};
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_tag[1:0] == 2'b11) begin
      copy_wdata[63:32] <= {blend_imag, blend_real};
      copy_addr <= {2'b00, product_tag[6:2]};
      word_last <= product_tag[6:2] == 5'd31;
    end
  end

  assign copy_write = word_valid;

  // BUSY FLAG
  always_ff @(posedge clk) begin
    if (rst) begin
      build_busy <= 1'b0;
    end else if (build_start) begin
      build_busy <= 1'b1;
    end else if (word_valid && word_last) begin
      build_busy <= 1'b0;
    end
  end

endmodule
