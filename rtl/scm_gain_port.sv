// Gain stream port and bank arbiter with one input and one holding register.
module scm_gain_port (
  input  logic        clk,
  input  logic        rst,
  // gain stream
  input  logic        gain_valid,
  output logic        gain_ready,
  input  logic [9:0]  gain_addr,
  input  logic [63:0] gain_data,
  // tap reader state
  input  logic        hold,
  input  logic        reader_valid,
  input  logic [4:0]  reader_tap,
  input  logic [8:0]  reader_step,
  input  logic        reader_near_end,
  input  logic        issued_valid,
  input  logic [4:0]  issued_tap,
  input  logic        issued_near_end,
  // bank write
  output logic        write_valid,
  output logic [1:0]  write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  // held word count
  output logic        word_held
);

  // INPUT REGISTER
  logic        input_valid;
  logic [9:0]  input_addr;
  logic [63:0] input_data;

  // HOLDING REGISTER
  logic        waiting_valid;
  logic [9:0]  waiting_addr;
  logic [63:0] waiting_data;

  // CANDIDATE
  logic        candidate_valid;
  logic [9:0]  candidate_addr;
  logic [63:0] candidate_data;
  logic [4:0]  candidate_tap;
  logic        candidate_first;

  assign candidate_valid = waiting_valid || input_valid;
  assign candidate_addr = waiting_valid ? waiting_addr : input_addr;
  assign candidate_data = waiting_valid ? waiting_data : input_data;
  assign candidate_tap = candidate_addr[9:5];
  assign candidate_first = candidate_addr[4:0] == 5'd0;

  // SCHEDULE AT THE WRITE EDGE
  // In a hold cycle the reader already shows the next step, so the rules use the last issued
  // step, whose bank repeats its read and counts as busy.
  logic       reader_read;
  logic       current_valid;
  logic [4:0] current_tap;
  logic [4:0] current_next_tap;
  logic       current_read;
  logic       current_near_end;

  scm_step_decode u_reader_decode (
    .step           (reader_step),
    .left_row       (),
    .left_column    (),
    .left_read      (reader_read),
    .right_row      (),
    .right_column   (),
    .bypass_capture (),
    .word_done      (),
    .word_index     ()
  );

  assign current_valid = hold ? issued_valid : reader_valid;
  assign current_tap = hold ? issued_tap : reader_tap;
  assign current_read = hold || reader_read;
  assign current_near_end = hold ? issued_near_end : reader_near_end;
  assign current_next_tap = current_tap + 1'b1;

  // ARBITER
  logic bank_busy;
  logic own_window;
  logic first_too_late;
  logic grant;

  assign bank_busy = current_valid && current_read && candidate_tap[1:0] == current_tap[1:0];
  assign own_window = current_valid && candidate_tap == current_tap;
  assign first_too_late = candidate_first && current_valid && current_near_end
                       && candidate_tap == current_next_tap;
  assign grant = candidate_valid && !bank_busy && !own_window && !first_too_late;

  assign write_valid = grant;
  assign write_bank = candidate_tap[1:0];
  assign write_address = {candidate_tap[4:2], candidate_addr[4:0]};
  assign write_data = candidate_data;

  // REGISTERS
  // The room register still holds its last value at the edge at which rst first reaches it,
  // so gain_ready is also gated by rst. Otherwise a word offered at that edge would be taken
  // and cleared with the input register.
  logic waiting_next;
  logic room;

  assign gain_ready = room && !rst;

  assign waiting_next = waiting_valid ? (!grant || input_valid) : (input_valid && !grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      waiting_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      if (gain_ready) begin
        input_valid <= gain_valid;
      end else if (waiting_valid && grant) begin
        input_valid <= 1'b0;
      end
      waiting_valid <= waiting_next;
      room <= !waiting_next;
    end
  end

  // HELD WORDS
  // A word in the input register is the candidate only in its first cycle, because it stays
  // there only behind a busy holding register.
  logic input_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_new <= 1'b0;
      word_held <= 1'b0;
    end else begin
      input_new <= gain_ready && gain_valid;
      word_held <= input_new && (waiting_valid || !grant);
    end
  end

  always_ff @(posedge clk) begin
    if (gain_ready) begin
      input_addr <= gain_addr;
      input_data <= gain_data;
    end
  end

  always_ff @(posedge clk) begin
    if (waiting_valid ? grant : (input_valid && !grant)) begin
      waiting_addr <= input_addr;
      waiting_data <= input_data;
    end
  end

endmodule
