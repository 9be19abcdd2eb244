// Partition testbench: scm_tx alone, every product word checked against its own reference.
`timescale 1ns/1ps

module scm_tx_tb;

  import scm_pkg::*;

  // CLOCK AND WATCHDOG
  real  period_ns = 0.941;
  logic clk = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    #200us;
    $error("watchdog: the run did not finish");
    $finish;
  end

  // DUT
  logic        tx_rst = 1'b1;
  logic        hold = 1'b0;
  logic        step_valid = 1'b0;
  logic [8:0]  step = '0;
  logic        copy_select = 1'b0;
  logic [63:0] operand = '0;
  logic        store_write = 1'b0;
  logic [7:0]  store_addr = '0;
  logic [23:0] store_data = '0;
  logic        build_start = 1'b0;
  logic        build_half = 1'b0;
  logic [1:0]  build_slot = '0;
  logic [12:0] build_weight = '0;
  logic        p_valid;
  logic [4:0]  p_index;
  logic [63:0] p_word;
  logic        build_busy;
  logic [2:0]  scan_out;

  scm_tx dut (
    .clk          (clk),
    .tx_rst       (tx_rst),
    .scan_enable  (1'b0),
    .scan_in      (3'b000),
    .hold         (hold),
    .step_valid   (step_valid),
    .step         (step),
    .copy_select  (copy_select),
    .operand      (operand),
    .store_write  (store_write),
    .store_addr   (store_addr),
    .store_data   (store_data),
    .build_start  (build_start),
    .build_half   (build_half),
    .build_slot   (build_slot),
    .build_weight (build_weight),
    .p_valid      (p_valid),
    .p_index      (p_index),
    .p_word       (p_word),
    .build_busy   (build_busy),
    .scan_out     (scan_out)
  );

  // REFERENCE STATE
  int root_real [4][8][8];             // [slot][r][c], 12-bit roots
  int root_imag [4][8][8];
  int copy_real [2][8][8];             // [half][k][j], 16-bit working copy roots
  int copy_imag [2][8][8];
  int gain_real [8][8];                // [i][k] of the tap being issued
  int gain_imag [8][8];

  typedef struct {
    longint      due;                  // non-hold cycle in which the word must leave
    logic [4:0]  index;
    logic [63:0] word;
  } expected_t;

  expected_t expected [$];
  longint    words_checked = 0;
  int        errors = 0;
  int        max_errors = 5;
  int        seed = 1;

  function automatic logic [63:0] gain_word(int i, int half_k);
    return {16'(gain_imag[i][2 * half_k + 1]), 16'(gain_real[i][2 * half_k + 1]),
            16'(gain_imag[i][2 * half_k]), 16'(gain_real[i][2 * half_k])};
  endfunction

  function automatic int round_saturate(longint sum);
    longint rounded;
    rounded = (sum + 64'sd8192) >>> 14;
    if (rounded > 32767) begin
      return 32767;
    end
    if (rounded < -32768) begin
      return -32768;
    end
    return int'(rounded);
  endfunction

  function automatic logic [63:0] product_word(int half, int i, int q);
    logic [63:0] word;
    for (int c = 0; c < 2; c++) begin
      longint sum_real = 0;
      longint sum_imag = 0;
      for (int k = 0; k < 8; k++) begin
        sum_real += longint'(gain_real[i][k]) * copy_real[half][k][2 * q + c]
                  - longint'(gain_imag[i][k]) * copy_imag[half][k][2 * q + c];
        sum_imag += longint'(gain_real[i][k]) * copy_imag[half][k][2 * q + c]
                  + longint'(gain_imag[i][k]) * copy_real[half][k][2 * q + c];
      end
      word[32 * c +: 32] = {16'(round_saturate(sum_imag)), 16'(round_saturate(sum_real))};
    end
    return word;
  endfunction

  function automatic int blend(int first, int second, int weight);
    return (first * (WEIGHT_ONE - weight) + second * weight + 128) >>> 8;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  // CYCLE
  // Inputs change a quarter period after the rising edge and outputs are checked at half the
  // period, so neither races the edge. Checks pause while the reset is asserted, and words in
  // flight at a reset are dropped from the expected list.
  longint nonhold_count = 0;
  logic [63:0] operand_history [longint];   // non-hold cycle of issue -> gain word of the step
  logic   cycle_hold = 1'b0;
  logic   cycle_reset = 1'b1;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, message);
    if (errors >= max_errors) begin
      $finish;
    end
  endtask

  task automatic tick();
    #(period_ns / 4.0);
    if (!cycle_reset && !cycle_hold) begin
      if (p_valid) begin
        if (expected.size() == 0 || expected[0].due != nonhold_count) begin
          fail($sformatf("p_valid with no word due (index %0d)", p_index));
        end else begin
          if (p_index != expected[0].index || p_word != expected[0].word) begin
            fail($sformatf("word %0d: got index %0d data %h, expected %h", expected[0].index,
                           p_index, p_word, expected[0].word));
          end
          words_checked++;
          void'(expected.pop_front());
        end
      end else if (expected.size() != 0 && expected[0].due == nonhold_count) begin
        fail($sformatf("word %0d missing", expected[0].index));
        void'(expected.pop_front());
      end
    end else if (!cycle_reset && p_valid) begin
      fail("p_valid in a hold cycle");
    end
    @(posedge clk);
    #(period_ns / 4.0);
    if (!cycle_hold) begin
      nonhold_count++;
    end
    store_write = 1'b0;
    build_start = 1'b0;
    step_valid = 1'b0;
  endtask

  // Sets up the next cycle's hold, step and operand.
  task automatic next_cycle(logic next_hold, logic issue, int half, int step_number);
    cycle_hold = next_hold;
    cycle_reset = tx_rst;
    hold = next_hold;
    if (!next_hold) begin
      if (operand_history.exists(nonhold_count - 2)) begin
        operand = operand_history[nonhold_count - 2];
        operand_history.delete(nonhold_count - 2);
      end
      if (issue) begin
        step_valid = 1'b1;
        step = 9'(step_number);
        copy_select = 1'(half);
        operand_history[nonhold_count] = gain_word(step_number >> 5, (step_number & 7) >> 1);
        if (step_number[2:0] == 3'd7) begin
          expected.push_back('{due: nonhold_count + ARRAY_LATENCY,
                                index: {3'(step_number >> 5), 2'(step_number >> 3)},
                                word: product_word(half, step_number >> 5, (step_number >> 3) & 3)});
        end
      end
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      tick();
      next_cycle(1'b0, 1'b0, 0, 0);
    end
  endtask

  // RESET
  task automatic transmit_reset();
    tx_rst = 1'b1;
    cycle_reset = 1'b1;
    expected.delete();
    operand_history.delete();
    repeat (TX_RESET_CYCLES) begin
      tick();
      hold = 1'b0;
      cycle_hold = 1'b0;
    end
    tx_rst = 1'b0;
    cycle_reset = 1'b0;
  endtask

  // ROOTS AND BUILDS
  task automatic load_slot(int slot, int spacing);
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        root_real[slot][r][c] = random_range(-2048, 2047);
        root_imag[slot][r][c] = random_range(-2048, 2047);
        store_write = 1'b1;
        store_addr = {2'(slot), 3'(r), 3'(c)};
        store_data = {12'(root_imag[slot][r][c]), 12'(root_real[slot][r][c])};
        repeat (spacing) begin
          tick();
          next_cycle(1'b0, 1'b0, 0, 0);
        end
      end
    end
  endtask

  task automatic start_build(int half, int slot, int weight);
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        copy_real[half][r][c] = blend(root_real[slot][r][c], root_real[(slot + 1) % 4][r][c], weight);
        copy_imag[half][r][c] = blend(root_imag[slot][r][c], root_imag[(slot + 1) % 4][r][c], weight);
      end
    end
    build_start = 1'b1;
    build_half = 1'(half);
    build_slot = 2'(slot);
    build_weight = 13'(weight);
  endtask

  task automatic wait_build();
    int cycles = 0;
    tick();
    next_cycle(1'b0, 1'b0, 0, 0);
    while (build_busy) begin
      tick();
      next_cycle(1'b0, 1'b0, 0, 0);
      cycles++;
      if (cycles > 400) begin
        fail("build still busy after 400 cycles");
        return;
      end
    end
  endtask

  // TAPS
  task automatic new_gains();
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        gain_real[i][k] = random_range(-32768, 32767);
        gain_imag[i][k] = random_range(-32768, 32767);
      end
    end
    gain_real[0][0] = -32768;
    gain_imag[7][7] = 32767;
  endtask

  // Issues one tap's steps with hold cycles at random and stops early at stop_step. With
  // reload_slot set, that slot is loaded during the tap (one root every third cycle) and then
  // rebuild_half is built from it, as the interpolator does while the array reads the other half.
  task automatic run_tap(int half, int hold_percent, int stop_step = TAP_STEPS, int reload_slot = -1,
                         int rebuild_half = 0, int rebuild_weight = 0);
    int step_number = 0;
    int roots_written = 0;
    int cycle = 0;
    new_gains();
    while (step_number < stop_step) begin
      logic next_hold = int'($urandom_range(99)) < hold_percent;
      tick();
      next_cycle(next_hold, !next_hold, half, step_number);
      if (!next_hold) begin
        step_number++;
      end

      // Background root load and build
      if (reload_slot >= 0 && roots_written < 64 && cycle % 3 == 0) begin
        int r = roots_written / 8;
        int c = roots_written % 8;
        root_real[reload_slot][r][c] = random_range(-2048, 2047);
        root_imag[reload_slot][r][c] = random_range(-2048, 2047);
        store_write = 1'b1;
        store_addr = {2'(reload_slot), 3'(r), 3'(c)};
        store_data = {12'(root_imag[reload_slot][r][c]), 12'(root_real[reload_slot][r][c])};
        roots_written++;
      end else if (reload_slot >= 0 && roots_written == 64) begin
        start_build(rebuild_half, reload_slot, rebuild_weight);
        roots_written++;
      end
      cycle++;
    end
  endtask

  task automatic drain();
    int cycles = 0;
    while (expected.size() != 0 && cycles < 40) begin
      tick();
      next_cycle(1'b0, 1'b0, 0, 0);
      cycles++;
    end
    idle(4);
    if (expected.size() != 0) begin
      fail($sformatf("%0d words never left the array", expected.size()));
      expected.delete();
    end
  endtask

  // SEQUENCE
  initial begin
    int weight;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));

    // Power-up: reset, then the first root write in the first cycle after it.
    transmit_reset();
    tick();
    next_cycle(1'b0, 1'b0, 0, 0);
    load_slot(0, 1);
    load_slot(1, 1);
    load_slot(2, 1);
    start_build(0, 0, random_range(0, WEIGHT_ONE));
    wait_build();
    start_build(1, 1, WEIGHT_ONE);
    wait_build();

    // Two sweeps, the second rebuilding half 0 while it reads half 1.
    run_tap(0, 0);
    run_tap(0, 20);
    run_tap(1, 10, TAP_STEPS, 3, 0, random_range(0, WEIGHT_ONE));
    run_tap(1, 10);
    if (build_busy) begin
      fail("build during the sweep still busy at its end");
    end
    run_tap(0, 0);
    drain();

    // Power-down after a drained tap, then a tap in the first sweep after power-up.
    transmit_reset();
    tick();
    next_cycle(1'b0, 1'b0, 0, 0);
    load_slot(0, 1);
    load_slot(1, 1);
    start_build(1, 0, 0);
    wait_build();
    run_tap(1, 10);

    // A reset in mid-tap, and a whole tap after it.
    run_tap(1, 10, random_range(1, TAP_STEPS - 1));
    transmit_reset();
    tick();
    next_cycle(1'b0, 1'b0, 0, 0);
    load_slot(2, 1);
    load_slot(3, 1);
    weight = random_range(0, WEIGHT_ONE);
    start_build(0, 2, weight);
    wait_build();
    run_tap(0, 10);
    run_tap(0, 0);
    drain();

    if (words_checked < 8 * WORDS) begin
      fail($sformatf("%0d words checked, expected at least %0d", words_checked, 8 * WORDS));
    end
    $display("words checked: %0d", words_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
