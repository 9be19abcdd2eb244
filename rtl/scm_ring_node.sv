// Register ring node: frame delay line, local requests and the ring side of the handshake.
module scm_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  // ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  // request to the core clock side, fields held until it is acknowledged
  output logic        request,
  output logic        request_open,        // the frame's window, from before the request until its deadline
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  // acknowledge from the core clock side, its data held while it is high
  input  logic        acknowledge,
  input  logic        acknowledge_done,
  input  logic [31:0] acknowledge_data
);

  import scm_pkg::*;

  // The input and output registers count as two of the frame latency cycles.
  localparam int LINE_STAGES = RING_LATENCY - 2;

  // PORT REGISTERS
  logic       in_valid;
  logic [7:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // RUN LENGTH
  // A run that is still going when the ring reset ends is dropped like any run of the wrong
  // length, so the drop flag resets high.
  logic [2:0] run_length;
  logic       dropping;
  logic       run_too_long;
  logic       run_too_short;
  logic       frame_end;
  logic       byte_kept;

  assign run_too_long = in_valid && !dropping && run_length == 3'd7;
  assign run_too_short = !in_valid && !dropping && run_length != 3'd0 && run_length != 3'd7;
  assign frame_end = !in_valid && !dropping && run_length == 3'd7;
  assign byte_kept = in_valid && !dropping && run_length != 3'd7;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      run_length <= 3'd0;
      dropping <= 1'b1;
    end else if (in_valid) begin
      if (run_too_long) begin
        dropping <= 1'b1;
      end else if (!dropping) begin
        run_length <= run_length + 1'b1;
      end
    end else begin
      run_length <= 3'd0;
      dropping <= 1'b0;
    end
  end

  // FRAME FIELDS
  logic [7:0]  frame_command;
  logic [11:0] frame_address;
  logic [31:0] frame_data;

  always_ff @(posedge ring_clk) begin
    if (byte_kept) begin
      case (run_length)
        3'd0:    frame_command <= in_data;
        3'd1:    frame_address[11:8] <= in_data[3:0];
        3'd2:    frame_address[7:0] <= in_data;
        3'd3:    frame_data[31:24] <= in_data;
        3'd4:    frame_data[23:16] <= in_data;
        3'd5:    frame_data[15:8] <= in_data;
        default: frame_data[7:0] <= in_data;
      endcase
    end
  end

  // DELAY LINE
  // Bytes of a run found to have the wrong length are already in the first stages, and lose
  // their valid bits there as they move on.
  logic       line_valid [LINE_STAGES];
  logic [7:0] line_data [LINE_STAGES];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      line_valid[0] <= 1'b0;
    end else begin
      line_valid[0] <= byte_kept;
    end
  end

  always_ff @(posedge ring_clk) begin
    line_data[0] <= in_data;
  end

  for (genvar stage = 1; stage < LINE_STAGES; stage++) begin : g_line
    logic drop;

    assign drop = (run_too_long && stage <= 7)
               || (run_too_short && stage <= 6 && 3'(stage) <= run_length);

    always_ff @(posedge ring_clk) begin
      if (ring_rst) begin
        line_valid[stage] <= 1'b0;
      end else begin
        line_valid[stage] <= line_valid[stage-1] && !drop;
      end
    end

    always_ff @(posedge ring_clk) begin
      line_data[stage] <= line_data[stage-1];
    end
  end

  // HANDSHAKE
  // A local frame is taken only while the handshake is idle, and the request then stays high
  // until the core clock side acknowledges it, even past the deadline. request_open closes
  // at the deadline, so the core clock side refuses a request that it sees only after its
  // window.
  logic        acknowledge_level;
  logic        pending;
  logic        idle;
  logic        take_frame;
  logic        acknowledged;
  logic        answered;
  logic        answer_done;
  logic [31:0] answer_data;
  logic        deadline;
  logic        frame_local;

  scm_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_level)
  );

  assign frame_local = frame_command[7:6] != OP_DONE && frame_command[7:6] != OP_REFUSED
                    && frame_command[5:0] == 6'd0;
  assign idle = !pending && !request && !acknowledge_level;
  assign take_frame = frame_end && frame_local && idle;
  assign acknowledged = request && acknowledge_level;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (take_frame) begin
      pending <= 1'b1;
    end else if (acknowledged) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (pending && !request) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_open <= 1'b0;
    end else if (take_frame) begin
      request_open <= 1'b1;
    end else if (deadline || acknowledged) begin
      request_open <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      answered <= 1'b0;
    end else if (frame_end && frame_local) begin
      answered <= 1'b0;
    end else if (acknowledged && request_open && !deadline) begin
      answered <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_frame) begin
      request_write <= frame_command[7:6] == OP_WRITE;
      request_address <= frame_address;
      request_data <= frame_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (acknowledged) begin
      answer_done <= acknowledge_done;
      answer_data <= acknowledge_data;
    end
  end

  // OUTPUT
  logic [2:0]  tail_position;
  logic [7:0]  tail_byte;
  logic        tail_request;
  logic        tail_local;
  logic        out_local;
  logic        out_read;
  logic        out_done;
  logic [31:0] out_data;
  logic [7:0]  out_byte;
  logic [7:0]  read_byte;

  assign tail_byte = line_data[LINE_STAGES-1];
  assign tail_request = tail_byte[7:6] == OP_WRITE || tail_byte[7:6] == OP_READ;
  assign tail_local = tail_request && tail_byte[5:0] == 6'd0;
  assign deadline = line_valid[LINE_STAGES-1] && tail_position == 3'd0 && tail_local;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      tail_position <= 3'd0;
    end else if (line_valid[LINE_STAGES-1]) begin
      tail_position <= tail_position + 1'b1;
    end else begin
      tail_position <= 3'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (line_valid[LINE_STAGES-1] && tail_position == 3'd0) begin
      out_local <= tail_local;
      out_read <= tail_byte[7:6] == OP_READ;
      out_done <= answered && answer_done;
      out_data <= answer_data;
    end
  end

  always_comb begin
    case (tail_position)
      3'd3:    read_byte = out_data[31:24];
      3'd4:    read_byte = out_data[23:16];
      3'd5:    read_byte = out_data[15:8];
      default: read_byte = out_data[7:0];
    endcase
  end

  always_comb begin
    out_byte = tail_byte;
    if (tail_position == 3'd0) begin
      if (tail_local) begin
        out_byte = {(answered && answer_done) ? OP_DONE : OP_REFUSED, 6'd0};
      end else if (tail_request) begin
        out_byte = {tail_byte[7:6], tail_byte[5:0] - 6'd1};
      end
    end else if (tail_position >= 3'd3 && out_local && out_read) begin
      out_byte = out_done ? read_byte : 8'd0;
    end
  end

  // OUTPUT REGISTER
  // out_valid still holds its last value at the edge at which ring_rst first reaches it, so
  // ring_out_valid is also gated by ring_rst, and no byte leaves at that edge.
  logic out_valid;

  assign ring_out_valid = out_valid && !ring_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      out_valid <= line_valid[LINE_STAGES-1];
      ring_out_data <= line_valid[LINE_STAGES-1] ? out_byte : 8'd0;
    end
  end

endmodule
