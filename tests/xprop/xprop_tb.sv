// Four-state check that no control output of scm is unknown once the resets have acted.
`timescale 1ns/1ps
module xprop_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        gain_valid = 1'b0;
  logic [9:0]  gain_addr = '0;
  logic [63:0] gain_data = '0;
  logic        coef_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        pwr_tx_off_req = 1'b0;
  logic        pwr_tx_rail_good = 1'b1;
  logic        scan_enable = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         gain_ready;
  wire         coef_valid;
  wire [63:0]  coef_data;
  wire [4:0]   coef_tap;
  wire [4:0]   coef_index;
  wire         coef_last;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire         pwr_tx_off_ack;
  wire         pwr_tx_active;
  wire [7:0]   scan_out;

  scm dut (.*);

  always #0.4705 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // CONTROL OUTPUTS
  wire [7:0] control = {gain_ready, coef_valid, coef_last, ring_out_valid, pwr_tx_off_ack,
                        pwr_tx_active, ^scan_out, 1'b0};
  integer cycles;
  integer unknown;

  initial begin
    cycles = 0;
    unknown = 0;
    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    // A gain word, a ring frame to the next node and a power request keep the control paths busy.
    @(negedge clk);
    gain_valid = 1'b1;
    gain_addr = 10'h3e0;
    gain_data = 64'h0123_4567_89ab_cdef;
    @(negedge clk);
    gain_valid = 1'b0;
    repeat (7) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = 8'h05;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (3000) begin
      @(posedge clk);
      #0.1;
      cycles = cycles + 1;
      if (cycles == 1000) pwr_tx_off_req = 1'b1;
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("XPROP unknown control output at %0t: %b", $time, control);
      end
    end
    if (unknown == 0 && pwr_tx_off_ack === 1'b1) begin
      $display("XPROP PASS: %0d cycles, no control output unknown", cycles);
    end else begin
      $display("XPROP FAIL: %0d cycles with an unknown control output, ack %b", unknown, pwr_tx_off_ack);
    end
    $finish;
  end

endmodule
