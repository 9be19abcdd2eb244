// Core clock side of the register ring handshake.
module scm_ring_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_down,           // ring reset, synchronized to clk
  // from the ring node, fields held until the acknowledge
  input  logic        request,
  input  logic        request_open,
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
  input  logic [31:0] response_data,
  input  logic        store_due            // receive root store write of this response
);

  // REQUEST
  // A request is taken once it has been high for three edges, and is carried out only if its
  // window is still open in a sample taken two edges after the request's first one. So when
  // clk stops and runs again, a request is judged on a sample taken after the stop, unless the
  // stop began in the three cycles before the access edge.
  logic       request_level;
  logic       open_level;
  logic [1:0] request_age;
  logic       taken;
  logic       take;
  logic       abort;

  scm_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_level)
  );

  scm_sync #(
    .WIDTH (1)
  ) u_open_sync (
    .clk      (clk),
    .async_in (request_open),
    .sync_out (open_level)
  );

  always_ff @(posedge clk) begin
    if (rst || !request_level) begin
      request_age <= 2'd0;
    end else if (request_age != 2'd2) begin
      request_age <= request_age + 1'b1;
    end
  end

  assign take = request_level && request_age == 2'd2 && !taken;

  // A request that is high when the core reset ends counts as taken, so it is refused rather
  // than carried out a second time.
  always_ff @(posedge clk) begin
    if (rst || take) begin
      taken <= 1'b1;
    end else if (!request_level) begin
      taken <= 1'b0;
    end
  end

  // ACCESS
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= take && open_level && !ring_down;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // ACKNOWLEDGE
  // A taken request that is not carried out is refused with an acknowledge of its own, also
  // during the core reset, so the node is free again for the first frame after it. The core
  // reset drops a receive root store write that is still due, so a response that meets the
  // reset's first edge with its store write due is not acknowledged, and the request is
  // refused during the reset. The acknowledge and the response registers have no reset, so
  // that a response that the ring side may be sampling stays stable through a core reset, and
  // a refusal waits until the acknowledge is low.
  logic respond;

  assign respond = response_valid && !(rst && store_due);
  assign abort = request_level && taken && !acknowledge && !access_valid && !response_valid;

  always_ff @(posedge clk) begin
    if (respond) begin
      acknowledge_done <= response_done;
      acknowledge_data <= response_data;
    end else if (abort) begin
      acknowledge_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (respond || abort) begin
      acknowledge <= 1'b1;
    end else if (!request_level) begin
      acknowledge <= 1'b0;
    end
  end

  // Checks start once the first core reset has ended, because the acknowledge and the
  // response registers have no reset and hold their power-up values until then.
  logic        reset_seen = 1'b0;
  logic        checking = 1'b0;
  logic        acknowledge_before;
  logic        done_before;
  logic [31:0] data_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      checking <= 1'b1;
    end
    acknowledge_before <= acknowledge;
    done_before <= acknowledge_done;
    data_before <= acknowledge_data;
  end

  always @(posedge clk) begin
    if (checking && acknowledge_before && acknowledge) begin
      assert (acknowledge_done == done_before && acknowledge_data == data_before)
        else $error("ring response changed while its acknowledge was high");
    end
  end

endmodule
