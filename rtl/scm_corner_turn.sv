// Corner-turn buffer between the transmit and receive arrays, one half per tap parity.
module scm_corner_turn (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_enable,
  input  logic        hold,
  // write stage, one word of a tap of parity write_half
  input  logic        write_valid,
  input  logic        write_half,
  input  logic [4:0]  write_index,
  input  logic        write_transmit,
  input  logic [63:0] product_word,
  input  logic [63:0] bypass_word,
  // receive reader
  input  logic        reader_valid,
  input  logic        reader_half,
  input  logic [8:0]  reader_step,
  input  logic        issued_valid,
  input  logic        issued_half,
  input  logic [8:0]  issued_step,
  // receive operand
  output logic [63:0] operand
);

  // WRITE PINS
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  assign write_enable = write_valid && !hold;
  assign write_address = {2'b00, write_index};
  assign write_data = write_transmit ? product_word : bypass_word;

  // READ PINS
  // A hold cycle repeats the read of the last issued step.
  logic       pin_valid;
  logic       pin_half;
  logic [8:0] pin_step;
  logic [2:0] pin_row;
  logic [1:0] pin_column;
  logic [6:0] read_address;

  assign pin_valid = hold ? issued_valid : reader_valid;
  assign pin_half = hold ? issued_half : reader_half;
  assign pin_step = hold ? issued_step : reader_step;

  scm_step_decode u_pin_decode (
    .step           (pin_step),
    .left_row       (),
    .left_column    (),
    .left_read      (),
    .right_row      (pin_row),
    .right_column   (pin_column),
    .bypass_capture (),
    .word_done      (),
    .word_index     ()
  );

  assign read_address = {2'b00, pin_row, pin_column};

  // HALVES
  logic [63:0] half_rdata [2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic read_here;
    logic write_here;

    assign read_here = pin_valid && pin_half == 1'(half);
    assign write_here = write_enable && write_half == 1'(half);

    scm_sram_128x64 u_half (
      .clk         (clk),
      .test_enable (scan_enable),
      .ce          (read_here || write_here),
      .we          (write_here),
      .addr        (write_here ? write_address : read_address),
      .wdata       (write_data),
      .rdata       (half_rdata[half])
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
        assert (!(read_here && write_here))
          else $error("corner-turn half %0d read and written in one cycle", half);
      end
    end
  end

  // HALF MUX REGISTER
  always_ff @(posedge clk) begin
    if (!hold && issued_valid) begin
      operand <= half_rdata[issued_half];
    end
  end

endmodule
