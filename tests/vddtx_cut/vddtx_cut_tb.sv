// Gate-level run of scm that cuts VDD_TX under bypass traffic and powers it up again.
`timescale 1ns/1ps

module vddtx_cut_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam int  TAP_STEPS = 256;         // T at COLUMNS = 2
  localparam int  TAPS = 32;
  localparam int  WORDS = 32;
  localparam int  SWEEP = TAPS * TAP_STEPS;
  localparam int  FIRST_READ_EDGE = 4;
  localparam int  RESET_CYCLES = 60;       // also more than 8 ring_clk cycles
  localparam int  FRAME_BYTES = 7;
  localparam int  FRAME_SPACING = 16;      // ring_clk cycles from one frame start to the next
  localparam int  ROOTS = 64;
  localparam int  GAIN_LEAD = 4096;        // cycles before the transmit path opens
  localparam int  WATCH_CYCLES = 2 * TAP_STEPS;  // normal traffic watched before the cut
  localparam int  CUT_CYCLES = 2 * SWEEP;
  localparam int  BYPASS_TAPS = 2 * TAPS;  // checked after the cut
  localparam int  RETURN_TAPS = 2;         // transmit taps checked after the power-up
  localparam int  RELEASE_DELAY = 8;       // cycles from rail good to releasing the forces
  localparam int  EDGE_LIMIT = 12 * SWEEP;
  localparam int  REPORT_LIMIT = 20;

  // The ring runs at 333 MHz rather than 200 MHz, so that the reload after the cut ends
  // before the next sweep boundary. The handshake still has a ring_clk cycle to spare at this
  // rate, and every response is checked to be op 2.
  localparam real RING_PERIOD = 3.0;

  localparam logic [11:0] REG_CONTROL = 12'h001;
  localparam logic [11:0] REG_DROP_LOADED = 12'h003;
  localparam logic [11:0] REG_ERROR = 12'h006;
  localparam logic [3:0]  RX_ROOTS = 4'h8;
  localparam logic [3:0]  TX_ROOTS = 4'h9;
  localparam logic [1:0]  OP_WRITE = 2'd0;
  localparam logic [1:0]  OP_READ = 2'd1;
  localparam logic [1:0]  OP_DONE = 2'd2;

  // Paths of a tap, which select its expected coefficients
  localparam int BYPASS = 0;
  localparam int FIRST = 1;                // transmit root of the first load
  localparam int SECOND = 2;               // transmit root reloaded after the cut

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        gain_valid = 1'b0;
  logic [9:0]  gain_addr = '0;
  logic [63:0] gain_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        pwr_tx_off_req = 1'b0;
  logic        pwr_tx_rail_good = 1'b1;

  wire         gain_ready;
  wire         coef_valid;
  wire  [63:0] coef_data;
  wire  [4:0]  coef_tap;
  wire  [4:0]  coef_index;
  wire         coef_last;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire         pwr_tx_off_ack;
  wire         pwr_tx_active;
  wire  [7:0]  scan_out;

  scm dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .gain_valid       (gain_valid),
    .gain_ready       (gain_ready),
    .gain_addr        (gain_addr),
    .gain_data        (gain_data),
    .coef_valid       (coef_valid),
    .coef_ready       (1'b1),
    .coef_data        (coef_data),
    .coef_tap         (coef_tap),
    .coef_index       (coef_index),
    .coef_last        (coef_last),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .pwr_tx_off_req   (pwr_tx_off_req),
    .pwr_tx_rail_good (pwr_tx_rail_good),
    .pwr_tx_off_ack   (pwr_tx_off_ack),
    .pwr_tx_active    (pwr_tx_active),
    .scan_enable      (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // VECTORS
  logic [31:0] drops_rx [2 * ROOTS];
  logic [31:0] drops_tx_first [2 * ROOTS];
  logic [31:0] drops_tx_second [2 * ROOTS];
  logic [63:0] gains [TAPS * WORDS];
  logic [63:0] expect_bypass [TAPS * WORDS];
  logic [63:0] expect_first [TAPS * WORDS];
  logic [63:0] expect_second [TAPS * WORDS];
  string       work;
  string       vectors;

  initial begin
    if (!$value$plusargs("work=%s", work)) begin
      work = "build/vddtx_cut";
    end
    vectors = {work, "/vectors"};
    $readmemh({vectors, "/drops_rx.hex"}, drops_rx);
    $readmemh({vectors, "/drops_tx_first.hex"}, drops_tx_first);
    $readmemh({vectors, "/drops_tx_second.hex"}, drops_tx_second);
    $readmemh({vectors, "/gains.hex"}, gains);
    $readmemh({vectors, "/expect_bypass.hex"}, expect_bypass);
    $readmemh({vectors, "/expect_first.hex"}, expect_first);
    $readmemh({vectors, "/expect_second.hex"}, expect_second);
  end

  function automatic logic [63:0] expected(int path, logic [9:0] word);
    case (path)
      BYPASS:  return expect_bypass[word];
      FIRST:   return expect_first[word];
      default: return expect_second[word];
    endcase
  endfunction

  function automatic string path_name(int path);
    case (path)
      BYPASS:  return "bypass";
      FIRST:   return "transmit, first roots";
      default: return "transmit, reloaded roots";
    endcase
  endfunction

  // RUN STATE
  int failures = 0;
  int edge_index = -1;                     // edge 0 is the first to sample rst_n high
  int generation = FIRST;
  bit cut = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      edge_index <= edge_index + 1;
    end
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("vddtx_cut: FAIL at edge %0d, %s", edge_index, message);
      $fflush;
    end
  endfunction

  function automatic void note(string message);
    $display("vddtx_cut: edge %0d, %s", edge_index, message);
    $fflush;
  endfunction

  // NETLIST PROBES
  // The include is generated from the netlists. It holds report_always_on, a monitor on
  // every always-on flop, partition_outputs_unknown, force_partition and release_partition.
  `include "probes.svh"

  // ALWAYS-ON FLOPS
  // Some datapath flops take unknown read data in the cycles after a memory was idle, which
  // the memory models give on purpose. Flops seen unknown in normal traffic before the cut
  // are listed in a file and left out, and any other flop that is unknown after the cut fails
  // the run. The watch is kept short, so that it leaves out as few flops as it can.
  bit    watching = 1'b0;
  bit    unknown_before [ALWAYS_ON_STATES];
  bit    unknown_after [ALWAYS_ON_STATES];
  string unknown_names [$];
  int    unknown_states = 0;

  function automatic void unknown_state(int index, string name);
    if (watching && !cut && !unknown_before[index]) begin
      unknown_before[index] = 1'b1;
      unknown_names.push_back(name);
    end else if (cut && !unknown_before[index] && !unknown_after[index]) begin
      unknown_after[index] = 1'b1;
      unknown_states++;
      fail($sformatf("always-on flop %s is unknown", name));
    end
  endfunction

  // TAP PATHS
  // pwr_tx_active changes only at a tap boundary, together with the path of the tap that the
  // reader starts there. Every check runs at the falling edge, once the flops have settled.
  int tap_path [TAPS];
  bit tap_after_cut [TAPS];

  always @(negedge clk) begin : record_path
    int step;
    step = edge_index - FIRST_READ_EDGE;
    if (step >= 0 && step % TAP_STEPS == 0) begin
      tap_path[(step / TAP_STEPS) % TAPS] = (pwr_tx_active === 1'b1) ? generation : BYPASS;
      tap_after_cut[(step / TAP_STEPS) % TAPS] = cut;
    end
  end

  // COEFFICIENTS
  int         checked [3];
  int         bypass_after_cut = 0;
  int         coefficient_count = 0;
  logic [9:0] next_word = '0;              // {tap, index} of the next coefficient

  initial begin
    for (int path = 0; path < 3; path++) begin
      checked[path] = 0;
    end
  end

  always @(negedge clk) begin : check_coefficient
    int          path;
    logic [63:0] want;
    if (edge_index >= 0 && coef_valid === 1'b1) begin
      if ({coef_tap, coef_index} !== next_word) begin
        fail($sformatf("coefficient tap %0d index %0d arrived, expected tap %0d index %0d",
                       coef_tap, coef_index, next_word[9:5], next_word[4:0]));
      end else begin
        path = tap_path[coef_tap];
        want = expected(path, {coef_tap, coef_index});
        if (coef_data !== want) begin
          fail($sformatf("tap %0d index %0d (%s) gave %h, model %h", coef_tap, coef_index,
                         path_name(path), coef_data, want));
        end
        checked[path]++;
        if (path == BYPASS && tap_after_cut[coef_tap]) begin
          bypass_after_cut++;
        end
      end
      coefficient_count++;
      next_word = {coef_tap, coef_index} + 1'b1;
    end
  end

  // BLOCK OUTPUTS
  // Each output fails once, at the first edge at which it is unknown, and the end of the run
  // gives the number of such edges. coef_data has no reset, so it is held to be known only
  // from the first coefficient on.
  localparam int OUTPUTS = 11;

  string output_name [OUTPUTS];
  int    output_unknown [OUTPUTS];
  int    output_last [OUTPUTS];
  int    data_unknown_cycles = 0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      output_unknown[index] = 0;
    end
  end

  function automatic void unknown_output(int index, string name, string value);
    if (output_unknown[index] == 0) begin
      output_name[index] = name;
      fail($sformatf("output %s is unknown (%s)", name, value));
    end
    output_unknown[index]++;
    output_last[index] = edge_index;
  endfunction

  always @(negedge clk) begin
    if (edge_index >= 0) begin
      if ($isunknown(gain_ready)) unknown_output(0, "gain_ready", "x");
      if ($isunknown(coef_valid)) unknown_output(1, "coef_valid", "x");
      if ($isunknown(coef_tap)) unknown_output(2, "coef_tap", $sformatf("%b", coef_tap));
      if ($isunknown(coef_index)) unknown_output(3, "coef_index", $sformatf("%b", coef_index));
      if ($isunknown(coef_last)) unknown_output(4, "coef_last", "x");
      if ($isunknown(ring_out_valid)) unknown_output(5, "ring_out_valid", "x");
      if ($isunknown(ring_out_data)) unknown_output(6, "ring_out_data", $sformatf("%b", ring_out_data));
      if ($isunknown(pwr_tx_off_ack)) unknown_output(7, "pwr_tx_off_ack", "x");
      if ($isunknown(pwr_tx_active)) unknown_output(8, "pwr_tx_active", "x");
      if ($isunknown(scan_out)) unknown_output(9, "scan_out", $sformatf("%b", scan_out));
      if ($isunknown(coef_data)) begin
        if (coefficient_count > 0 || coef_valid !== 1'b0) begin
          unknown_output(10, "coef_data", $sformatf("%h", coef_data));
        end else begin
          data_unknown_cycles++;
        end
      end
    end
  end

  // GAIN STREAM
  // Every gain word is sent once, in address order, from gain_start_edge on. The stream starts
  // late because arrays that work on unknown gains cost the simulator almost nothing.
  int gain_start_edge = EDGE_LIMIT;
  int gain_end_edge = -1;

  initial begin
    wait (edge_index >= gain_start_edge);
    for (int word = 0; word < TAPS * WORDS; word++) begin
      @(negedge clk);
      gain_valid = 1'b1;
      gain_addr = 10'(word);
      gain_data = gains[word];
      do @(posedge clk); while (gain_ready !== 1'b1);
    end
    @(negedge clk);
    gain_valid = 1'b0;
    gain_end_edge = edge_index;
  end

  // RING
  // Requests go to this node (hop 0). Every response must be op 2 and echo the address, with
  // the written data for a write and the expected value for a read.
  logic [43:0] awaited [$];                // {address, data} of each request in flight
  int          responses = 0;
  int          frame_start_edge = -1;

  task automatic ring_frame(logic [1:0] op, logic [11:0] address, logic [31:0] data);
    logic [55:0] frame;
    frame = {op, 6'd0, 4'd0, address, data};
    awaited.push_back({address, data});
    for (int index = 0; index < FRAME_BYTES; index++) begin
      @(posedge ring_clk);
      #0.2;
      if (index == 0) begin
        frame_start_edge = edge_index;
      end
      ring_in_valid = 1'b1;
      ring_in_data = frame[55 - 8 * index -: 8];
    end
    @(posedge ring_clk);
    #0.2;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (FRAME_SPACING - FRAME_BYTES - 1) @(posedge ring_clk);
  endtask

  // The transmit drops are those of the current generation.
  task automatic load_drops(logic [3:0] space);
    for (int root = 0; root < 2 * ROOTS; root++) begin
      if (space == RX_ROOTS) begin
        ring_frame(OP_WRITE, {space, 8'(root)}, drops_rx[root]);
      end else if (generation == FIRST) begin
        ring_frame(OP_WRITE, {space, 8'(root)}, drops_tx_first[root]);
      end else begin
        ring_frame(OP_WRITE, {space, 8'(root)}, drops_tx_second[root]);
      end
    end
  endtask

  logic [7:0] response [FRAME_BYTES];
  int         response_length = 0;

  always @(posedge ring_clk) begin : check_response
    logic [43:0] want;
    if (ring_out_valid === 1'b1) begin
      if (response_length < FRAME_BYTES) begin
        response[response_length] = ring_out_data;
      end
      response_length++;
    end else if (response_length > 0) begin
      if (response_length != FRAME_BYTES || awaited.size() == 0) begin
        fail($sformatf("unexpected ring output of %0d bytes", response_length));
      end else begin
        want = awaited.pop_front();
        if (response[0] !== {OP_DONE, 6'd0} || {response[1][3:0], response[2]} !== want[43:32]
            || {response[3], response[4], response[5], response[6]} !== want[31:0]) begin
          fail($sformatf("ring response %h %h%h data %h%h%h%h, expected op 2 at %h with %h",
                         response[0], response[1], response[2], response[3], response[4],
                         response[5], response[6], want[43:32], want[31:0]));
        end
        responses++;
      end
      response_length = 0;
    end
  end

  // END OF RUN
  int ack_edge = -1;
  int cut_edge = -1;
  int return_edge = -1;

  task automatic finish_run(string reason);
    int file;
    if (reason != "") begin
      fail(reason);
    end
    file = $fopen({work, "/unknown_before_cut.txt"}, "w");
    foreach (unknown_names[index]) begin
      $fdisplay(file, "%s", unknown_names[index]);
    end
    $fclose(file);
    $display("vddtx_cut: %0d always-on flops monitored, %0d partition flops and %0d memories forced",
             ALWAYS_ON_STATES, PARTITION_STATES, PARTITION_MEMORIES);
    $display("vddtx_cut: gains sent from edge %0d to %0d, ack at edge %0d, cut at edge %0d,",
             gain_start_edge, gain_end_edge, ack_edge, cut_edge);
    $display("vddtx_cut: transmit path back at edge %0d, end at edge %0d", return_edge, edge_index);
    $display("vddtx_cut: coefficients checked: %0d bypass (%0d from taps after the cut), %0d first roots, %0d reloaded roots",
             checked[BYPASS], bypass_after_cut, checked[FIRST], checked[SECOND]);
    $display("vddtx_cut: %0d always-on flops unknown in normal traffic before the cut, left out (list in %s/unknown_before_cut.txt)",
             unknown_names.size(), work);
    $display("vddtx_cut: %0d other always-on flops seen unknown after the cut, %0d ring responses",
             unknown_states, responses);
    $display("vddtx_cut: coef_data was unknown for %0d cycles before the first coefficient",
             data_unknown_cycles);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_unknown[index] > 0) begin
        $display("vddtx_cut: output %s was unknown at %0d edges, the last at edge %0d",
                 output_name[index], output_unknown[index], output_last[index]);
      end
    end
    if (failures == 0) begin
      $display("vddtx_cut: PASS");
    end else begin
      $display("vddtx_cut: FAIL, %0d %s", failures, failures == 1 ? "failure" : "failures");
    end
    $finish;
  endtask

  // SEQUENCE
  initial begin
    int limit;
    int boundary;
    bit power_up;

    power_up = !$test$plusargs("no_power_up");

    // Reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // First load of both sides, slots 0 and 1. Both sides start at the sweep boundary after
    // DROP_LOADED, and the transmit path opens one sweep later.
    load_drops(RX_ROOTS);
    load_drops(TX_ROOTS);
    ring_frame(OP_WRITE, REG_DROP_LOADED, 32'h0000_0033);
    boundary = FIRST_READ_EDGE + ((frame_start_edge - FIRST_READ_EDGE) / SWEEP + 1) * SWEEP;
    gain_start_edge = boundary + SWEEP - GAIN_LEAD;
    ring_frame(OP_WRITE, REG_CONTROL, 32'h0000_0001);
    note("drops loaded, tx_enable set");

    // Transmit path up and one tap through it
    limit = edge_index + 3 * SWEEP;
    while (pwr_tx_active !== 1'b1 && edge_index < limit) @(negedge clk);
    if (pwr_tx_active !== 1'b1) begin
      finish_run("pwr_tx_active did not rise after the first load");
    end
    note("pwr_tx_active high");
    limit = edge_index + 4 * TAP_STEPS;
    while (checked[FIRST] < WORDS && edge_index < limit) @(negedge clk);
    if (checked[FIRST] < WORDS) begin
      finish_run("no coefficients came through the transmit root");
    end

    // Normal traffic with the transmit path open
    note("first transmit tap checked, always-on flops watched");
    watching = 1'b1;
    report_always_on();
    repeat (WATCH_CYCLES) @(negedge clk);

    // Power-down request
    note("power-down requested");
    pwr_tx_off_req = 1'b1;
    limit = edge_index + 4 * TAP_STEPS;
    while (pwr_tx_off_ack !== 1'b1 && edge_index < limit) @(negedge clk);
    if (pwr_tx_off_ack !== 1'b1) begin
      finish_run("pwr_tx_off_ack did not rise");
    end
    ack_edge = edge_index;

    // Cut
    force_partition();
    pwr_tx_rail_good = 1'b0;
    cut = 1'b1;
    cut_edge = edge_index;
    note("VDD_TX cut");
    #0.1;
    if (!partition_outputs_unknown()) begin
      finish_run("the forces did not make every partition output unknown");
    end
    report_always_on();
    limit = edge_index + CUT_CYCLES;
    while (edge_index < limit) @(negedge clk);
    if (!partition_outputs_unknown()) begin
      fail("a partition output became known while VDD_TX was off");
    end
    if (pwr_tx_active !== 1'b0 || pwr_tx_off_ack !== 1'b1) begin
      fail("pwr_tx_active or pwr_tx_off_ack changed while VDD_TX was off");
    end

    if (power_up) begin
      // Power-up. The forces stay on for the first transmit reset cycles, so that registers
      // without a reset take unknown values, as they would from a rail that was off.
      note("two sweeps with VDD_TX off, rail restored");
      pwr_tx_rail_good = 1'b1;
      pwr_tx_off_req = 1'b0;
      repeat (RELEASE_DELAY) @(negedge clk);
      release_partition();
      generation = SECOND;
      load_drops(TX_ROOTS);
      ring_frame(OP_WRITE, REG_DROP_LOADED, 32'h0000_0030);
      note("transmit drops reloaded");
      if (pwr_tx_off_ack !== 1'b0) begin
        fail("pwr_tx_off_ack stayed high after the request was withdrawn");
      end
      limit = edge_index + 3 * SWEEP;
      while (pwr_tx_active !== 1'b1 && edge_index < limit) @(negedge clk);
      if (pwr_tx_active !== 1'b1) begin
        finish_run("pwr_tx_active did not rise after the power-up");
      end
      return_edge = edge_index;
      note("pwr_tx_active high again");
      limit = edge_index + (RETURN_TAPS + 3) * TAP_STEPS;
      while (checked[SECOND] < RETURN_TAPS * WORDS && edge_index < limit) @(negedge clk);
      if (checked[SECOND] < RETURN_TAPS * WORDS) begin
        finish_run("the reloaded transmit roots gave too few coefficients");
      end
    end else begin
      note("two sweeps with VDD_TX off, power-up left out");
      limit = edge_index + 3 * TAP_STEPS;
      while (bypass_after_cut < BYPASS_TAPS * WORDS && edge_index < limit) @(negedge clk);
    end

    if (bypass_after_cut < BYPASS_TAPS * WORDS) begin
      fail($sformatf("only %0d bypass coefficients from taps read after the cut", bypass_after_cut));
    end

    // No error flag may be set
    ring_frame(OP_READ, REG_ERROR, 32'd0);
    repeat (2 * FRAME_SPACING) @(posedge ring_clk);
    if (awaited.size() != 0) begin
      fail($sformatf("%0d ring requests got no response", awaited.size()));
    end
    finish_run("");
  end

  // WATCHDOG
  initial begin
    wait (edge_index >= EDGE_LIMIT);
    finish_run("the run did not finish");
  end

endmodule
