// Output packer: four-word FIFO, hold control and the coefficient output register.
module scm_packer (
  input  logic        clk,
  input  logic        rst,
  // receive array output and its tag
  input  logic        tag_valid,
  input  logic [4:0]  tag_tap,
  input  logic [4:0]  tag_index,
  input  logic        tag_enable,
  input  logic [63:0] word,
  output logic        hold,
  // coefficient stream
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [63:0] coef_data,
  output logic [4:0]  coef_tap,
  output logic [4:0]  coef_index,
  output logic        coef_last
);

  localparam int COLUMNS = scm_pkg::COLUMNS;
  localparam int ENTRY_WIDTH = 74;

  // INDEX ORDER
  // At four columns the array gives out row 2u + 1 interleaved with row 2u, so the odd row
  // waits in a row buffer and follows word (2u, 3) in the next four cycles.
  logic                   source_valid;
  logic [ENTRY_WIDTH-1:0] source_entry;

  if (COLUMNS == 4) begin : g_row_order
    logic [ENTRY_WIDTH:0] row_entry [4];
    logic                 draining;
    logic [1:0]           drain_column;
    logic                 row_end;

    assign row_end = tag_valid && !tag_index[2] && tag_index[1:0] == 2'd3;

    always_ff @(posedge clk) begin
      if (!hold && tag_valid && tag_index[2]) begin
        row_entry[tag_index[1:0]] <= {tag_enable, tag_tap, tag_index, word};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        draining <= 1'b0;
        drain_column <= 2'd0;
      end else if (!hold) begin
        if (draining) begin
          draining <= drain_column != 2'd3;
          drain_column <= drain_column + 1'b1;
        end else if (row_end) begin
          draining <= 1'b1;
          drain_column <= 2'd0;
        end
      end
    end

    assign source_valid = draining ? row_entry[drain_column][ENTRY_WIDTH]
                                   : tag_valid && !tag_index[2] && tag_enable;
    assign source_entry = draining ? row_entry[drain_column][ENTRY_WIDTH-1:0]
                                   : {tag_tap, tag_index, word};
  end else begin : g_in_order
    assign source_valid = tag_valid && tag_enable;
    assign source_entry = {tag_tap, tag_index, word};
  end

  // FIFO
  logic [ENTRY_WIDTH-1:0] entry [4];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic                   push;
  logic                   pop;
  logic                   output_valid;

  assign push = source_valid && !hold;
  assign pop = count != 3'd0 && (!output_valid || coef_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= source_entry;
    end
  end

  // HOLD
  // coef_ready is taken into a register at the port, and hold is formed from registers only.
  logic coef_ready_sampled;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_ready_sampled <= 1'b0;
      hold <= 1'b0;
    end else begin
      coef_ready_sampled <= coef_ready;
      hold <= count >= 3'd2 && !coef_ready_sampled;
    end
  end

  // OUTPUT REGISTER
  // output_valid still holds its last value at the edge at which rst first reaches it, so
  // coef_valid is also gated by rst, and no word leaves at that edge.
  logic [ENTRY_WIDTH-1:0] head;

  assign head = entry[read_pointer];
  assign coef_valid = output_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      coef_tap <= 5'd0;
      coef_index <= 5'd0;
      coef_last <= 1'b0;
    end else begin
      if (pop) begin
        output_valid <= 1'b1;
        coef_tap <= head[73:69];
        coef_index <= head[68:64];
        coef_last <= &head[68:64];
      end else if (coef_ready) begin
        output_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      coef_data <= head[63:0];
    end
  end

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
      assert (!(push && count == 3'd4 && !pop))
        else $error("coefficient FIFO overflow");
    end
  end

endmodule
