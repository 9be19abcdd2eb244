// Four gain banks with the tap reader, the bank mux register and the bypass path.
module scm_gain_banks (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_enable,
  input  logic        hold,
  // tap reader
  input  logic        reader_valid,
  input  logic [4:0]  reader_tap,
  input  logic [8:0]  reader_step,
  input  logic        issued_valid,
  input  logic [4:0]  issued_tap,
  input  logic [8:0]  issued_step,
  input  logic        transmit_tap,         // path of the tap at the reader
  // bank write from the gain port
  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  // transmit operand
  output logic [63:0] operand,
  // corner-turn write stage
  output logic        tag_valid,
  output logic        tag_half,
  output logic [4:0]  tag_index,
  output logic        tag_transmit,
  output logic [63:0] bypass_word
);

  localparam int COLUMNS = scm_pkg::COLUMNS;
  localparam int LATENCY = scm_pkg::ARRAY_LATENCY;

  // READ PINS
  // A hold cycle repeats the read of the last issued step, so that the read data survive it.
  logic       pin_valid;
  logic [4:0] pin_tap;
  logic [8:0] pin_step;
  logic [2:0] pin_row;
  logic [1:0] pin_column;
  logic       pin_read;
  logic       read_enable;
  logic [7:0] read_address;

  assign pin_valid = hold ? issued_valid : reader_valid;
  assign pin_tap = hold ? issued_tap : reader_tap;
  assign pin_step = hold ? issued_step : reader_step;

  scm_step_decode u_pin_decode (
    .step           (pin_step),
    .left_row       (pin_row),
    .left_column    (pin_column),
    .left_read      (pin_read),
    .right_row      (),
    .right_column   (),
    .bypass_capture (),
    .word_done      (),
    .word_index     ()
  );

  assign read_enable = pin_valid && pin_read;
  assign read_address = {pin_tap[4:2], pin_row, pin_column};

  // BANKS
  logic [63:0] bank_rdata [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here = read_enable && pin_tap[1:0] == 2'(bank);
    assign write_here = write_valid && write_bank == 2'(bank);

    scm_sram_256x64 u_bank (
      .clk         (clk),
      .test_enable (scan_enable),
      .ce          (read_here || write_here),
      .we          (write_here),
      .addr        (write_here ? write_address : read_address),
      .wdata       (write_data),
      .rdata       (bank_rdata[bank])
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
          else $error("gain bank %0d read and written in one cycle", bank);
      end
    end
  end

  // BANK MUX REGISTER
  logic        issued_read;
  logic        issued_capture;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  issued_row;             // only the row parity matters, at four columns
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] bank_word;

  scm_step_decode u_issued_decode (
    .step           (issued_step),
    .left_row       (issued_row),
    .left_column    (),
    .left_read      (issued_read),
    .right_row      (),
    .right_column   (),
    .bypass_capture (issued_capture),
    .word_done      (),
    .word_index     ()
  );

  assign bank_word = bank_rdata[issued_tap[1:0]];

  always_ff @(posedge clk) begin
    if (!hold && issued_valid && issued_read) begin
      operand <= bank_word;
    end
  end

  // TAG LINE
  // Tags reach the end of the line in the cycle of the corner-turn write, one cycle after the
  // transmit array's output word passes its clamp.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LATENCY:0] stage_valid;        // the last stage is the write stage itself
  logic [LATENCY:0] stage_transmit;
  logic [4:0]       first_index;        // row parity of the first stage, at four columns
  /* verilator lint_on UNUSEDSIGNAL */

  scm_tag_line #(
    .DEPTH     (LATENCY + 1),
    .TAP_WIDTH (1)
  ) u_tags (
    .clk         (clk),
    .rst         (rst),
    .hold        (hold),
    .step_valid  (reader_valid),
    .tap         (reader_tap[0]),
    .step        (reader_step),
    .flag        (transmit_tap),
    .stage_valid (stage_valid),
    .stage_flag  (stage_transmit),
    .first_index (first_index),
    .out_valid   (tag_valid),
    .out_tap     (tag_half),
    .out_index   (tag_index),
    .out_flag    (tag_transmit)
  );

  // BYPASS CAPTURE
  // Gain word (i, q) is read at step k = 2q but leaves the array with step k = 7, so it waits
  // here until its tag enters the line. At four columns the odd row has its own register.
  logic [63:0] capture_even;
  logic [63:0] capture_word;

  always_ff @(posedge clk) begin
    if (!hold && issued_valid && issued_capture && !(COLUMNS == 4 && issued_row[0])) begin
      capture_even <= bank_word;
    end
  end

  if (COLUMNS == 4) begin : g_capture_odd
    logic [63:0] capture_odd;

    always_ff @(posedge clk) begin
      if (!hold && issued_valid && issued_capture && issued_row[0]) begin
        capture_odd <= bank_word;
      end
    end

    assign capture_word = first_index[2] ? capture_odd : capture_even;
  end else begin : g_capture_single
    assign capture_word = capture_even;
  end

  // BYPASS DELAY LINE
  logic [LATENCY-1:0][63:0] bypass_line;  // packed, so that each register keeps its RTL name

  always_ff @(posedge clk) begin
    if (!hold && stage_valid[0] && !stage_transmit[0]) begin
      bypass_line[0] <= capture_word;
    end
  end

  for (genvar stage = 1; stage < LATENCY; stage++) begin : g_bypass
    always_ff @(posedge clk) begin
      if (!hold && stage_valid[stage] && !stage_transmit[stage]) begin
        bypass_line[stage] <= bypass_line[stage-1];
      end
    end
  end

  assign bypass_word = bypass_line[LATENCY-1];

endmodule
