// Gate-level run of scm that cuts VDD_TX twice and powers it up after each cut.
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
  localparam int  WATCH_CYCLES = 2 * TAP_STEPS;  // normal traffic watched before the first cut
  localparam int  CUTS = 2;
  localparam int  MIN_OFF_CYCLES = SWEEP / 2;
  localparam int  BOUNDARY_WINDOW = 16;    // the second cut lands this close after a sweep boundary
  localparam int  BYPASS_TAPS = TAPS;      // checked from each power-down request to its return
  localparam int  RETURN_TAPS = 2;         // transmit taps checked after each power-up
  localparam int  RELEASE_DELAY = 8;       // cycles from rail good to releasing the forces
  localparam int  EDGE_LIMIT = 14 * SWEEP;
  localparam int  REPORT_LIMIT = 20;

  // The rail returns at this cycle of a sweep, so that the reload of the transmit drops
  // (about 6,600 cycles) is done before the next sweep boundary and the transmit side
  // starts there.
  localparam int  RESTORE_STEP = 1024;

  // The ring runs at 333 MHz rather than 200 MHz, so that the reload after a cut ends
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
  localparam int SECOND = 2;               // transmit root reloaded after the first cut
  localparam int THIRD = 3;                // transmit root reloaded after the second cut
  localparam int PATHS = 4;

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
  logic [31:0] drops_tx_third [2 * ROOTS];
  logic [63:0] gains [TAPS * WORDS];
  logic [63:0] expect_bypass [TAPS * WORDS];
  logic [63:0] expect_first [TAPS * WORDS];
  logic [63:0] expect_second [TAPS * WORDS];
  logic [63:0] expect_third [TAPS * WORDS];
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
    $readmemh({vectors, "/drops_tx_third.hex"}, drops_tx_third);
    $readmemh({vectors, "/gains.hex"}, gains);
    $readmemh({vectors, "/expect_bypass.hex"}, expect_bypass);
    $readmemh({vectors, "/expect_first.hex"}, expect_first);
    $readmemh({vectors, "/expect_second.hex"}, expect_second);
    $readmemh({vectors, "/expect_third.hex"}, expect_third);
  end

  function automatic logic [63:0] expected(int path, logic [9:0] word);
    case (path)
      BYPASS:  return expect_bypass[word];
      FIRST:   return expect_first[word];
      SECOND:  return expect_second[word];
      default: return expect_third[word];
    endcase
  endfunction

  function automatic string path_name(int path);
    case (path)
      BYPASS:  return "bypass";
      FIRST:   return "transmit, first roots";
      SECOND:  return "transmit, roots reloaded after cut 1";
      default: return "transmit, roots reloaded after cut 2";
    endcase
  endfunction

  // RUN STATE
  int failures = 0;
  int edge_index = -1;                     // edge 0 is the first to sample rst_n high
  int generation = FIRST;
  int period = 0;                          // 0 before the first power-down request, then the cut number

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

  // ALWAYS-ON FLOPS
  // Monitoring starts once the first transmit tap has been checked. A flop joins the
  // monitored set at the first edge from then on at which it holds a known value, and after
  // that it must never be unknown. Flops that join late are the bypass delay line, which
  // tx_on traffic never loads and which still holds the unknown gains of the taps read
  // before the gain stream had written them. A flop fails at most once in each period.
  bit    monitoring = 1'b0;
  bit    late = 1'b0;
  bit    closing = 1'b0;
  bit    joined [];                      // sized once the probe include is read
  int    reported_period [];
  int    joined_late = 0;
  int    first_late_edge = -1;
  int    last_late_edge = -1;
  int    unknown_flops [CUTS + 1];
  string late_names [$];
  string unknown_names [$];
  string never_names [$];

  initial begin
    for (int index = 0; index <= CUTS; index++) begin
      unknown_flops[index] = 0;
    end
  end

  function automatic void always_on_state(int index, bit unknown, string name);
    if (closing) begin
      if (!joined[index]) begin
        never_names.push_back(name);
      end
    end else if (!joined[index]) begin
      if (!unknown) begin
        joined[index] = 1'b1;
        if (late) begin
          joined_late++;
          late_names.push_back($sformatf("%0d %s", edge_index, name));
          if (first_late_edge < 0) begin
            first_late_edge = edge_index;
          end
          last_late_edge = edge_index;
        end
      end
    end else if (unknown && reported_period[index] != period) begin
      reported_period[index] = period;
      unknown_flops[period]++;
      unknown_names.push_back($sformatf("%0d %0d %s", period, edge_index, name));
      fail($sformatf("always-on flop %s is unknown", name));
    end
  endfunction

  // NETLIST PROBES
  // The include is generated from the netlists. It holds scan_always_on, a monitor on every
  // always-on flop, partition_outputs_unknown, force_partition and release_partition.
  `include "probes.svh"

  initial begin
    joined = new[ALWAYS_ON_STATES];
    reported_period = new[ALWAYS_ON_STATES];
    for (int index = 0; index < ALWAYS_ON_STATES; index++) begin
      reported_period[index] = -1;
    end
  end

  // TAP PATHS
  // pwr_tx_active changes only at a tap boundary, together with the path of the tap that the
  // reader starts there. Every check runs at the falling edge, once the flops have settled.
  int tap_path [TAPS];
  int tap_period [TAPS];

  always @(negedge clk) begin : record_path
    int step;
    step = edge_index - FIRST_READ_EDGE;
    if (step >= 0 && step % TAP_STEPS == 0) begin
      tap_path[(step / TAP_STEPS) % TAPS] = (pwr_tx_active === 1'b1) ? generation : BYPASS;
      tap_period[(step / TAP_STEPS) % TAPS] = period;
    end
  end

  // COEFFICIENTS
  int         checked [PATHS];
  int         bypass_in [CUTS + 1];        // bypass coefficients by the period of their tap
  int         coefficient_count = 0;
  logic [9:0] next_word = '0;              // {tap, index} of the next coefficient

  initial begin
    for (int path = 0; path < PATHS; path++) begin
      checked[path] = 0;
    end
    for (int index = 0; index <= CUTS; index++) begin
      bypass_in[index] = 0;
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
        if (path == BYPASS) begin
          bypass_in[tap_period[coef_tap]]++;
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
      end else if (generation == SECOND) begin
        ring_frame(OP_WRITE, {space, 8'(root)}, drops_tx_second[root]);
      end else begin
        ring_frame(OP_WRITE, {space, 8'(root)}, drops_tx_third[root]);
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
  int request_edge [CUTS];
  int ack_edge [CUTS];
  int cut_edge [CUTS];
  int return_edge [CUTS];
  int cut_step [CUTS];                     // cycle of the tap (cut 1) or of the sweep (cut 2)

  initial begin
    for (int cut = 0; cut < CUTS; cut++) begin
      request_edge[cut] = -1;
      ack_edge[cut] = -1;
      cut_edge[cut] = -1;
      return_edge[cut] = -1;
      cut_step[cut] = -1;
    end
  end

  // Each list is written by its own loop, because this Icarus fails on a queue passed as
  // an argument.
  task automatic write_lists();
    int file;
    file = $fopen({work, "/joined_late.txt"}, "w");
    foreach (late_names[index]) begin
      $fdisplay(file, "%s", late_names[index]);
    end
    $fclose(file);
    file = $fopen({work, "/unknown_after_joining.txt"}, "w");
    foreach (unknown_names[index]) begin
      $fdisplay(file, "%s", unknown_names[index]);
    end
    $fclose(file);
    file = $fopen({work, "/never_known.txt"}, "w");
    foreach (never_names[index]) begin
      $fdisplay(file, "%s", never_names[index]);
    end
    $fclose(file);
  endtask

  task automatic finish_run(string reason);
    int never_known;
    if (reason != "") begin
      fail(reason);
    end

    // Flops that never joined
    closing = 1'b1;
    scan_always_on();
    never_known = never_names.size();
    foreach (never_names[index]) begin
      if (index < 4) begin
        fail($sformatf("always-on flop %s was never known while monitored", never_names[index]));
      end
    end
    if (never_known > 4) begin
      fail($sformatf("%0d more always-on flops were never known", never_known - 4));
    end
    write_lists();

    // Counts
    $display("vddtx_cut: %0d always-on flops, %0d partition flops and %0d memories forced at each cut",
             ALWAYS_ON_STATES, PARTITION_STATES, PARTITION_MEMORIES);
    $display("vddtx_cut: gains sent from edge %0d to %0d", gain_start_edge, gain_end_edge);
    $display("vddtx_cut: cut 1: request at edge %0d, ack at %0d, rail off at %0d (cycle %0d of a tap), transmit path back at %0d",
             request_edge[0], ack_edge[0], cut_edge[0], cut_step[0], return_edge[0]);
    $display("vddtx_cut: cut 2: request at edge %0d, ack at %0d, rail off at %0d (cycle %0d of a sweep), transmit path back at %0d",
             request_edge[1], ack_edge[1], cut_edge[1], cut_step[1], return_edge[1]);
    $display("vddtx_cut: end at edge %0d", edge_index);
    $display("vddtx_cut: flops: %0d always-on monitored, %0d joined late, %0d never known",
             ALWAYS_ON_STATES - never_known, joined_late, never_known);
    $display("vddtx_cut: late joiners from edge %0d to %0d (list in %s/joined_late.txt)",
             first_late_edge, last_late_edge, work);
    $display("vddtx_cut: unknown after joining: %0d before the cuts, %0d in cut 1, %0d in cut 2 (list in %s/unknown_after_joining.txt)",
             unknown_flops[0], unknown_flops[1], unknown_flops[2], work);
    $display("vddtx_cut: coefficients: %0d bypass before the cuts, %0d bypass in cut 1, %0d bypass in cut 2",
             bypass_in[0], bypass_in[1], bypass_in[2]);
    $display("vddtx_cut: coefficients: %0d first roots, %0d after return 1, %0d after return 2",
             checked[FIRST], checked[SECOND], checked[THIRD]);
    $display("vddtx_cut: %0d ring responses, coef_data unknown for %0d cycles before the first coefficient",
             responses, data_unknown_cycles);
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

  // POWER CYCLE
  // The request is raised by the caller. The full power-down sequence runs to the ack, the
  // rail is cut, and it returns at RESTORE_STEP of a sweep at least MIN_OFF_CYCLES later.
  function automatic int tap_cycle();
    return (edge_index - FIRST_READ_EDGE) % TAP_STEPS;
  endfunction

  function automatic int sweep_cycle();
    return (edge_index - FIRST_READ_EDGE) % SWEEP;
  endfunction

  task automatic power_cycle(int cut);
    int limit;

    // Power-down
    request_edge[cut] = edge_index;
    limit = edge_index + 4 * TAP_STEPS;
    while (pwr_tx_off_ack !== 1'b1 && edge_index < limit) @(negedge clk);
    if (pwr_tx_off_ack !== 1'b1) begin
      finish_run($sformatf("pwr_tx_off_ack did not rise for cut %0d", cut + 1));
    end
    ack_edge[cut] = edge_index;

    // The first cut waits for the middle of the tap. The second is made at the ack, which
    // must come within BOUNDARY_WINDOW cycles after the sweep boundary.
    if (cut == 0) begin
      while (tap_cycle() != TAP_STEPS / 2) @(negedge clk);
      cut_step[cut] = tap_cycle();
    end else begin
      cut_step[cut] = sweep_cycle();
      if (cut_step[cut] >= BOUNDARY_WINDOW) begin
        fail($sformatf("cut %0d came %0d cycles after the sweep boundary", cut + 1, cut_step[cut]));
      end
    end

    // Cut
    force_partition();
    pwr_tx_rail_good = 1'b0;
    cut_edge[cut] = edge_index;
    note($sformatf("VDD_TX cut %0d", cut + 1));
    #0.1;
    if (!partition_outputs_unknown()) begin
      finish_run("the forces did not make every partition output unknown");
    end
    while (edge_index < cut_edge[cut] + MIN_OFF_CYCLES || sweep_cycle() != RESTORE_STEP) @(negedge clk);
    if (!partition_outputs_unknown()) begin
      fail("a partition output became known while VDD_TX was off");
    end
    if (pwr_tx_active !== 1'b0 || pwr_tx_off_ack !== 1'b1) begin
      fail("pwr_tx_active or pwr_tx_off_ack changed while VDD_TX was off");
    end

    // Power-up. The forces stay on for the first transmit reset cycles, so that registers
    // without a reset take unknown values, as they would from a rail that was off.
    note("rail restored");
    pwr_tx_rail_good = 1'b1;
    pwr_tx_off_req = 1'b0;
    repeat (RELEASE_DELAY) @(negedge clk);
    release_partition();
    generation++;
    load_drops(TX_ROOTS);
    ring_frame(OP_WRITE, REG_DROP_LOADED, 32'h0000_0030);
    note("transmit drops reloaded");
    if (pwr_tx_off_ack !== 1'b0) begin
      fail("pwr_tx_off_ack stayed high after the request was withdrawn");
    end
    limit = edge_index + 3 * SWEEP;
    while (pwr_tx_active !== 1'b1 && edge_index < limit) @(negedge clk);
    if (pwr_tx_active !== 1'b1) begin
      finish_run($sformatf("pwr_tx_active did not rise after power-up %0d", cut + 1));
    end
    return_edge[cut] = edge_index;
    note("pwr_tx_active high again");

    // Coefficients after the return
    limit = edge_index + (RETURN_TAPS + 3) * TAP_STEPS;
    while (checked[generation] < RETURN_TAPS * WORDS && edge_index < limit) @(negedge clk);
    if (checked[generation] < RETURN_TAPS * WORDS) begin
      finish_run($sformatf("the roots reloaded after cut %0d gave too few coefficients", cut + 1));
    end
  endtask

  // SEQUENCE
  initial begin
    int limit;
    int boundary;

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

    // Monitor from here on
    note("first transmit tap checked, always-on flops monitored");
    monitoring = 1'b1;
    scan_always_on();
    late = 1'b1;
    repeat (WATCH_CYCLES) @(negedge clk);

    // Cut 1, requested and made in the middle of a tap
    while (tap_cycle() != TAP_STEPS / 2) @(negedge clk);
    period = 1;
    pwr_tx_off_req = 1'b1;
    note("power-down 1 requested");
    power_cycle(0);

    // Cut 2, requested in the middle of tap 31, so that the drain ends just after the sweep
    // boundary at which the transmit side starts its next build
    while (sweep_cycle() != SWEEP - TAP_STEPS / 2) @(negedge clk);
    period = 2;
    pwr_tx_off_req = 1'b1;
    note("power-down 2 requested");
    power_cycle(1);

    for (int cut = 1; cut <= CUTS; cut++) begin
      if (bypass_in[cut] < BYPASS_TAPS * WORDS) begin
        fail($sformatf("only %0d bypass coefficients from taps read in cut %0d", bypass_in[cut], cut));
      end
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
