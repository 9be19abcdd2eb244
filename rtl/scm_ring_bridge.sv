// Core clock side of the register ring handshake.
module scm_ring_bridge (
  input  logic        clk,
  input  logic        rst,
  // from the ring node, held while the request is high
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  // to the ring node, held while the acknowledge is high
  output logic        acknowledge,
  output logic        acknowledge_done,
  output logic [31:0] acknowledge_data,
  // register access
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_data,
  input  logic        response_valid,
  input  logic        response_done,
  input  logic [31:0] response_data
);

  // REQUEST EDGE
  // The edge detector resets to "request seen", so that a request already raised when the core
  // reset ends is never carried out late.
  logic request_level;
  logic request_seen;
  logic request_edge;

  scm_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_level)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_level;
    end
  end

  assign request_edge = request_level && !request_seen;

  // ACCESS
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (request_edge) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // ACKNOWLEDGE
  // The response registers have no reset, so that a response sampled by the ring side while
  // the core enters reset stays stable.
  always_ff @(posedge clk) begin
    if (response_valid) begin
      acknowledge_done <= response_done;
      acknowledge_data <= response_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (response_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_level) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
