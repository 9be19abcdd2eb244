// One side of the mixer: root store, interpolator, working copy pair and root array.
module scm_side #(
  parameter bit TRANSMIT = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_enable,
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
  output logic        build_busy,
  output logic        out_valid,
  output logic [4:0]  out_index,
  output logic [63:0] out_word
);

  // ROOT STORE
  logic        root_ce;
  logic        root_we;
  logic [7:0]  root_addr;
  logic [31:0] root_wdata;
  logic [31:0] root_rdata;

  scm_sram_256x32 u_root_store (
    .clk         (clk),
    .test_enable (scan_enable),
    .ce          (root_ce),
    .we          (root_we),
    .addr        (root_addr),
    .wdata       (root_wdata),
    .rdata       (root_rdata)
  );

  // WORKING COPY ACCESS
  logic             array_read;
  logic             array_half;
  logic [6:0]       array_addr;
  logic [1:0][63:0] copy_rdata;
  logic             build_write;
  logic             build_write_half;
  logic [6:0]       build_addr;
  logic [63:0]      build_data;

  // INTERPOLATOR

  scm_interpolator u_interpolator (
    .clk          (clk),
    .rst          (rst),
    .build_start  (build_start),
    .build_half   (build_half),
    .build_slot   (build_slot),
    .build_weight (build_weight),
    .build_busy   (build_busy),
    .copy_in_use  (array_read && array_half == build_write_half),
    .store_write  (store_write),
    .store_addr   (store_addr),
    .store_data   (store_data),
    .root_ce      (root_ce),
    .root_we      (root_we),
    .root_addr    (root_addr),
    .root_wdata   (root_wdata),
    .root_rdata   (root_rdata),
    .copy_write   (build_write),
    .copy_half    (build_write_half),
    .copy_addr    (build_addr),
    .copy_wdata   (build_data)
  );

  // ROOT ARRAY
  scm_root_array #(
    .TRANSMIT (TRANSMIT)
  ) u_array (
    .clk         (clk),
    .rst         (rst),
    .hold        (hold),
    .step_valid  (step_valid),
    .step        (step),
    .copy_select (copy_select),
    .operand     (operand),
    .copy_read   (array_read),
    .copy_half   (array_half),
    .copy_addr   (array_addr),
    .copy_data   (copy_rdata),
    .out_valid   (out_valid),
    .out_index   (out_index),
    .out_word    (out_word)
  );

  // WORKING COPY PAIR
  // The array reads one half while the interpolator writes the other. A write wins if both
  // ever meet, so that a build is never lost.
  for (genvar half = 0; half < 2; half++) begin : g_copy
    logic       write_hit;
    logic       read_hit;
    logic [6:0] addr;

    assign write_hit = build_write && build_write_half == 1'(half);
    assign read_hit = array_read && array_half == 1'(half);
    assign addr = write_hit ? build_addr : array_addr;

    scm_sram_128x64 u_copy (
      .clk         (clk),
      .test_enable (scan_enable),
      .ce          (write_hit || read_hit),
      .we          (write_hit),
      .addr        (addr),
      .wdata       (build_data),
      .rdata       (copy_rdata[half])
    );

    // Checks start once a reset has reached the registers, because a simulation from a
    // random state runs a few cycles before it does.
    logic checking = 1'b0;

    always_ff @(posedge clk) begin
      if (rst) begin
        checking <= 1'b1;
      end
    end

    always @(posedge clk) begin
      if (checking && !rst) begin
        assert (!(write_hit && read_hit))
          else $error("working copy half %0d read and written in one cycle", half);
      end
    end
  end

endmodule
