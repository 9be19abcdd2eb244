// Shift test of every scan chain in the stitched netlist of scm.
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam int MARGIN = 256;          // bits compared beyond the longest chain
  localparam int MAX_CYCLES = 4096;

  // CLOCKS
  // Both clocks shift at 100 MHz. The ring clock runs 3 ns behind clk, since the two
  // domains share no chain.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = !clk;

  initial begin
    #3;
    forever #5 ring_clk = !ring_clk;
  end

  // DESIGN
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire        gain_ready;
  wire        coef_valid;
  wire [63:0] coef_data;
  wire [4:0]  coef_tap;
  wire [4:0]  coef_index;
  wire        coef_last;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire        pwr_tx_off_ack;
  wire        pwr_tx_active;

  scm dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .ring_clk         (ring_clk),
    .ring_rst_n       (1'b0),
    .gain_valid       (1'b0),
    .gain_ready       (gain_ready),
    .gain_addr        (10'd0),
    .gain_data        (64'd0),
    .coef_valid       (coef_valid),
    .coef_ready       (1'b0),
    .coef_data        (coef_data),
    .coef_tap         (coef_tap),
    .coef_index       (coef_index),
    .coef_last        (coef_last),
    .ring_in_valid    (1'b0),
    .ring_in_data     (8'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .pwr_tx_off_req   (1'b0),
    .pwr_tx_rail_good (1'b1),
    .pwr_tx_off_ack   (pwr_tx_off_ack),
    .pwr_tx_active    (pwr_tx_active),
    .scan_enable      (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // EXPECTED LENGTHS
  int expected [CHAINS];
  int cycles;

  initial begin
    string key;
    int length;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length) || length < 1) begin
        $display("scan_tb: FAIL, no length given for chain %0d", chain);
        $finish;
      end
      expected[chain] = length;
      cycles = expected[chain] + MARGIN > cycles ? expected[chain] + MARGIN : cycles;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_tb: FAIL, %0d shift cycles exceed the %0d that are recorded", cycles,
               MAX_CYCLES);
      $finish;
    end
  end

  // SHIFT
  // Each chain gets its own pseudo-random stream. At every falling edge of the chain's clock
  // scan_out is recorded first and the next bit is then put on scan_in.
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int   core_count = 0;
  int   ring_count = 0;
  logic [30:0] pattern [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 31'h1234567 * (chain + 1) + 31'd99;
    end
  end

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = pattern[chain][30] ^ pattern[chain][27];
    pattern[chain] = {pattern[chain][29:0], feedback};
    return feedback;
  endfunction

  always @(negedge clk) begin
    if (cycles > 0 && core_count < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != RING_CHAIN) begin
          seen[chain][core_count] = scan_out[chain];
          sent[chain][core_count] = next_bit(chain);
          scan_in[chain] <= sent[chain][core_count];
        end
      end
      core_count <= core_count + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (cycles > 0 && ring_count < cycles) begin
      seen[RING_CHAIN][ring_count] = scan_out[RING_CHAIN];
      sent[RING_CHAIN][ring_count] = next_bit(RING_CHAIN);
      scan_in[RING_CHAIN] <= sent[RING_CHAIN][ring_count];
      ring_count <= ring_count + 1;
    end
  end

  // CHECK
  // Every scan flop (SDFHx1) gives QN, so a chain of n flops returns its input n cycles later,
  // inverted when n is odd. A delay fits when every bit from then on matches and is known.
  function automatic bit fits(int chain, int delay, logic invert);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string polarity_name(logic invert);
    string name;
    name = invert ? "inverted" : "not inverted";
    return name;
  endfunction

  initial begin
    int failures;
    int found;
    logic found_invert;
    logic invert;

    wait (cycles > 0 && core_count == cycles && ring_count == cycles);
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      invert = expected[chain] % 2;
      if (fits(chain, expected[chain], invert)) begin
        $display("chain %0d: %0d flops, %s, as expected", chain, expected[chain],
                 polarity_name(invert));
      end else begin
        failures++;
        found = 0;
        for (int delay = 1; delay <= cycles - MARGIN && found == 0; delay++) begin
          for (int polarity = 0; polarity < 2 && found == 0; polarity++) begin
            if (fits(chain, delay, polarity[0])) begin
              found = delay;
              found_invert = polarity[0];
            end
          end
        end
        if (found > 0) begin
          $display("chain %0d: FAIL, %0d flops, %s, expected %0d", chain, found,
                   polarity_name(found_invert), expected[chain]);
        end else begin
          $display("chain %0d: FAIL, no length up to %0d fits what scan_out[%0d] gave", chain,
                   cycles - MARGIN, chain);
        end
      end
    end
    if (failures == 0) begin
      $display("scan_tb: PASS, %0d chains shifted for %0d cycles", CHAINS, cycles);
    end else begin
      $display("scan_tb: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(10.0 * (MAX_CYCLES + 100));
    $display("scan_tb: FAIL, shift did not finish");
    $finish;
  end

endmodule
