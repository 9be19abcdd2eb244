`timescale 1ns/1ps
// Coefficient arithmetic of the reference model, as a class, because a class is compiled once
// where a function is copied into every caller. A class inside scm_tb would keep the bench
// module from being flattened, and its build would take about a minute longer.
class root_model;
  logic [31:0] roots [0:1][0:255];           // receive, transmit
  logic [63:0] gains [];

  function int root_part(bit transmit, int slot, int root, bit imaginary);
    logic [31:0] word = roots[transmit][slot * 64 + root];
    logic signed [11:0] part = imaginary ? word[27:16] : word[11:0];
    return int'(part);
  endfunction

  // working copy element, 14 fraction bits
  function longint copy_part(bit transmit, logic [14:0] position, int root, bit imaginary);
    int slot = int'(position[14:13]);
    int weight = int'(position[12:0]);
    return longint'((root_part(transmit, slot, root, imaginary) * (scm_pkg::WEIGHT_ONE - weight) +
                     root_part(transmit, (slot + 1) % 4, root, imaginary) * weight + 128) >>> 8);
  endfunction

  function longint gain_part(int set, int tap, int row, int column, bit imaginary);
    logic [63:0] word = gains[set * 1024 + tap * 32 + row * 4 + column / 2];
    logic signed [15:0] part = word[32 * (column % 2) + (imaginary ? 16 : 0) +: 16];
    return longint'(part);
  endfunction

  function longint array_output(longint accumulator);
    longint value = (accumulator + 64'sd8192) >>> 14;
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // element (row, column) of a tap matrix as {imaginary, real}
  function logic [31:0] element(int set, int tap, int mode, logic [14:0] position, int row, int column);
    longint real_sum = 0;
    longint imaginary_sum = 0;
    for (int inner = 0; inner < 8; inner++) begin
      longint root_real = copy_part(1'b0, position, row * 8 + inner, 1'b0);
      longint root_imaginary = copy_part(1'b0, position, row * 8 + inner, 1'b1);
      longint product_real = 0;
      longint product_imaginary = 0;
      if (mode == 1) begin
        product_real = gain_part(set, tap, inner, column, 1'b0);
        product_imaginary = gain_part(set, tap, inner, column, 1'b1);
      end else begin
        for (int middle = 0; middle < 8; middle++) begin
          longint gain_real = gain_part(set, tap, inner, middle, 1'b0);
          longint gain_imaginary = gain_part(set, tap, inner, middle, 1'b1);
          longint transmit_real = copy_part(1'b1, position, middle * 8 + column, 1'b0);
          longint transmit_imaginary = copy_part(1'b1, position, middle * 8 + column, 1'b1);
          product_real += gain_real * transmit_real - gain_imaginary * transmit_imaginary;
          product_imaginary += gain_real * transmit_imaginary + gain_imaginary * transmit_real;
        end
        product_real = array_output(product_real);
        product_imaginary = array_output(product_imaginary);
      end
      real_sum += root_real * product_real - root_imaginary * product_imaginary;
      imaginary_sum += root_real * product_imaginary + root_imaginary * product_real;
    end
    return {16'(array_output(imaginary_sum)), 16'(array_output(real_sum))};
  endfunction
endclass

module scm_tb;

  import scm_pkg::*;

  // SIZES AND LIMITS
  localparam int T = TAP_STEPS;
  localparam int SWEEP_EDGES = TAPS * T;
  localparam int LATENCY_LIMIT = 1024 / COLUMNS + 24;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int GAIN_DEPTH = 8 * 1024;
  localparam int MAX_POSITIONS = 56;
  localparam int TAGS = 4096;
  localparam logic [63:0] UNFILLED = 64'hdead_beef_0bad_f00d;

  // RELEASE 1.2 REGISTERS
  localparam logic [31:0] ID_RELEASE = {16'h5343, 8'(COLUMNS), 8'h02};
  localparam logic [11:0] HELD_WORDS_ADDRESS = 12'h008;
  localparam longint HELD_LIMIT = 64'h0000_ffff;
  localparam int HISTORY = 256;                 // core edges kept for ring access ranges

  // The bench runs its own copy of the sweep rules at these nominal edges. Only STATUS reads and
  // the DRAIN length depend on them, and register accesses keep clear of every tap boundary.
  localparam int DRAIN_EDGES = ARRAY_LATENCY + 3;
  localparam int RX_BOUNDARY_EDGES = T + 12;
  localparam int ZONE_BEFORE = 8;
  localparam int ZONE_AFTER = 48;
  localparam int POWER_CHECK_DELAY = 8;

  // DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        gain_valid = 1'b0;
  logic        gain_ready;
  logic [9:0]  gain_addr = '0;
  logic [63:0] gain_data = '0;
  logic        coef_valid;
  logic        coef_ready = 1'b1;
  logic [63:0] coef_data;
  logic [4:0]  coef_tap;
  logic [4:0]  coef_index;
  logic        coef_last;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        pwr_tx_off_req = 1'b0;
  logic        pwr_tx_rail_good = 1'b1;
  logic        pwr_tx_off_ack;
  logic        pwr_tx_active;
  logic        scan_enable = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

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
    .coef_ready       (coef_ready),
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
    .scan_enable      (scan_enable),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RUN SETTINGS
  string       test_name;
  string       case_path;
  int unsigned seed;
  int unsigned random_state;
  real         clk_period;
  real         clk_high;
  real         ring_period;
  real         ring_phase;
  int          max_errors;
  bit          verbose;
  int          error_count = 0;
  bit          finished = 1'b0;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // CASE DATA
  logic [31:0] params [0:63];
  logic [63:0] gain_sets [0:GAIN_DEPTH-1];
  logic [31:0] drops_rx [0:255];
  logic [31:0] drops_tx [0:255];
  logic [63:0] expect_words [0:EXPECT_DEPTH-1];
  logic [14:0] positions [0:MAX_POSITIONS-1];
  int          position_count;
  int          gain_set_count;
  int          step_param;
  logic [3:0]  rx_start_mask;
  logic [3:0]  tx_start_mask;

  task automatic load_case();
    int expect_count;
    for (int index = 0; index < 64; index++) params[index] = '1;
    for (int index = 0; index < EXPECT_DEPTH; index++) expect_words[index] = UNFILLED;
    for (int index = 0; index < GAIN_DEPTH; index++) gain_sets[index] = UNFILLED;
    $readmemh({case_path, "/params.hex"}, params);
    position_count = int'(params[0]);
    gain_set_count = int'(params[1]);
    step_param = int'(params[2]);
    rx_start_mask = params[3][3:0];
    tx_start_mask = params[4][3:0];
    if (position_count < 1 || position_count > MAX_POSITIONS || gain_set_count < 1 || gain_set_count > 8) begin
      fail($sformatf("case %s: bad sizes NP %0d NG %0d", case_path, position_count, gain_set_count));
      return;
    end
    for (int index = 0; index < position_count; index++) begin
      positions[index] = {params[5 + index][17:16], params[5 + index][12:0]};
    end
    $readmemh({case_path, "/gains.hex"}, gain_sets);
    $readmemh({case_path, "/drops_rx.hex"}, drops_rx);
    $readmemh({case_path, "/drops_tx.hex"}, drops_tx);
    $readmemh({case_path, "/expect.hex"}, expect_words);
    expect_count = position_count * gain_set_count * 2 * 1024;
    if (expect_count > EXPECT_DEPTH || expect_words[expect_count - 1] === UNFILLED ||
        (expect_count < EXPECT_DEPTH && expect_words[expect_count] !== UNFILLED)) begin
      fail($sformatf("case %s: expect.hex does not hold %0d words", case_path, expect_count));
    end
    if (gain_sets[gain_set_count * 1024 - 1] === UNFILLED ||
        (gain_set_count < 8 && gain_sets[gain_set_count * 1024] !== UNFILLED)) begin
      fail($sformatf("case %s: gains.hex does not hold %0d sets", case_path, gain_set_count));
    end
  endtask

  function automatic int position_index(logic [14:0] position);
    for (int index = 0; index < position_count; index++) begin
      if (positions[index] == position) return index;
    end
    return -1;
  endfunction

  // CORE TIME BASE
  longint  cycle = 0;
  bit      core_up = 1'b0;
  bit      core_reset_seen = 1'b0;
  longint  edge0_cycle = 0;
  int      edge_index = -1;
  longint  reset_low_cycle = -1000;
  longint  first_reset_cycle = -1;
  realtime reset_fuzzy_from [0:7];
  realtime reset_fuzzy_to [0:7];
  realtime reset_definite_from [0:7];
  realtime reset_definite_to [0:7];
  int      reset_record_count = 0;
  localparam realtime OPEN_END = 1.0e15;

  // RING TIME BASE
  longint  ring_cycle = 0;
  bit      ring_up = 1'b0;
  bit      ring_reset_seen = 1'b0;
  longint  ring_low_cycle = -1000;
  longint  ring_high_cycle = -1000;
  longint  first_ring_reset_cycle = -1;
  realtime ring_edge_time [0:63];
  logic    ring_valid_seen;                    // ring_out_valid as sampled at the last ring edge

  // CLOCK CONTROL
  bit      clk_running = 1'b1;                 // low holds clk low from the next rising edge
  realtime ring_stretch = 0.0;                 // added once to the next low phase of ring_clk
  realtime core_edge_time = 0.0;
  realtime clock_stop_from [$];                // last clk edge before each stop
  realtime clock_stop_to [$];                  // first clk edge after it
  int      clock_stop_read_tag = -1;           // read answered while clk is stopped
  int      clock_stop_read_edges = 0;
  logic [31:0] clock_stop_read_value = '0;

  function automatic void fail(string message);
    if (finished) return;
    error_count++;
    $display("BENCH FAIL %s: %s (cycle %0d, ring cycle %0d, edge %0d)", test_name, message, cycle, ring_cycle,
             edge_index);
    if (error_count >= max_errors) begin
      finished = 1'b1;
      $finish;
    end
  endfunction

  // edge f + 2 of a core reset, rst_n sampled low at f
  function automatic bit reset_first_edge();
    return core_reset_seen && !core_up && cycle == reset_low_cycle + 2;
  endfunction

  function automatic int tap_edge(int sweep, int tap);
    return FIRST_READ_EDGE + (sweep * TAPS + tap) * T;
  endfunction

  function automatic int current_sweep();
    if (step_index < 0) return 0;
    return int'(step_index / SWEEP_EDGES);
  endfunction

  function automatic int current_tap();
    if (step_index < 0) return 0;
    return int'((step_index / T) % TAPS);
  endfunction

  // 0 clk ran through the range, 1 clk stopped in it, 2 no clk edge in it
  function automatic int clock_stop_overlap(realtime from_time, realtime to_time);
    if (core_edge_time < from_time) return 2;
    foreach (clock_stop_from[index]) begin
      if (to_time >= clock_stop_from[index] && from_time <= clock_stop_to[index]) return 1;
    end
    return 0;
  endfunction

  // 0 no overlap, 1 partial overlap, 2 inside a core reset
  function automatic int core_reset_overlap(realtime from_time, realtime to_time);
    int result = 0;
    for (int index = 0; index < 8 && index < reset_record_count; index++) begin
      if (from_time >= reset_definite_from[index] && to_time <= reset_definite_to[index]) return 2;
      if (to_time >= reset_fuzzy_from[index] && from_time <= reset_fuzzy_to[index]) result = 1;
    end
    return result;
  endfunction

  // MODEL REGISTERS AND INTERPOLATION
  bit          tx_enable;
  logic [12:0] interp_step;
  logic [3:0]  rx_loaded;
  logic [3:0]  tx_loaded;
  logic [3:0]  error_bits;
  logic [15:0] sweep_count;
  logic [1:0]  position_a;
  logic [12:0] position_w;
  logic [1:0]  latched_a;
  logic [12:0] latched_w;
  bit          latched_rx_ok;
  bit          latched_tx_ok;
  bit          latched_rx_started;
  bit          coef_enabled;
  int          first_coef_sweep;

  bit          rx_started;
  bit [1:0]    rx_valid;
  bit          rx_active;
  logic [14:0] rx_half_position [0:1];
  bit          rx_build_pending;
  bit          rx_build_half;
  bit          rx_build_ok;
  logic [14:0] rx_build_position;

  bit          tx_started;
  bit [1:0]    tx_valid;
  bit          tx_active;
  logic [14:0] tx_half_position [0:1];
  bit          tx_build_pending;
  bit          tx_build_half;
  bit          tx_build_ok;
  logic [14:0] tx_build_position;

  bit          alternate_valid [0:7];
  logic [31:0] alternate_data [0:7];

  // ROOT WRITE AT A SWEEP BOUNDARY
  // The position step of a boundary that may meet this write waits for the write's response,
  // because only the response shows which of the two came first.
  int          boundary_tag = -1;
  logic [11:0] boundary_addr;
  realtime     boundary_byte6;
  bit          boundary_open = 1'b0;
  int          boundary_sum;
  realtime     boundary_lead;                  // byte 6 enters this long before a clk edge

  // POWER MODEL
  power_state_t power_state;
  int           tx_reset_left;
  int           drain_end_edge;
  bit           request_history [0:7];
  bit           rail_history [0:7];
  bit           expected_ack_history [0:15];
  bit           expected_active_history [0:15];
  logic         seen_ack_history [0:15];
  logic         seen_active_history [0:15];
  longint       power_free_from [$];
  longint       power_free_to [$];

  // GAIN MODEL
  typedef struct packed {
    logic [9:0]  addr;
    logic [63:0] data;
    int          taken;
  } gain_word_t;

  typedef struct packed {
    logic [9:0]  addr;
    logic [63:0] data;
  } gain_offer_t;

  typedef struct packed {
    logic [4:0] tap;
    logic [2:0] set;
    logic [4:0] first;
    logic [4:0] last;
  } gain_burst_t;

  typedef enum int {
    FLOOD_OFF,
    FLOOD_HELD,                               // words for the bank being read, most of them held
    FLOOD_FREE                                // words for an idle bank, one taken every edge
  } gain_flood_t;

  gain_word_t  gain_pending [$];
  gain_offer_t gain_offers [$];
  gain_burst_t gain_bursts [$];
  logic [63:0] gain_shadow [0:1023];
  bit          gain_known [0:1023];
  bit          gain_ready_next;
  int          first_take_edge;
  longint      last_take_cycle = -1;
  logic [9:0]  last_take_addr;
  logic        coef_valid_seen;                // coef_valid as sampled at the last core edge

  // COEFFICIENT MODEL
  typedef struct {
    int          sweep;
    int          tap;
    int          mode;
    int          gains;
    int          position;
    bit          tainted;
    int          unknown;
    longint      r_cycle;
    longint      first_step;
    logic [14:0] tx_position;
    bit          tx_ok;
    logic [14:0] rx_position;
  } tap_entry_t;

  tap_entry_t expected_taps [$];
  tap_entry_t sweep_taps [0:3][0:31];
  bit         sweep_enabled [0:3];
  logic [14:0] sweep_rx_position [0:3];

  int     coef_word = 0;
  bit     coef_flush_pending = 1'b0;
  longint coef_flush_cycle = 0;
  bit     backpressure_mode = 1'b0;
  bit     backpressure_used = 1'b0;
  bit     offsets_known = 1'b0;
  int     word_offset [0:31];
  int     learn_offset [0:31];
  int     latency_max = 0;
  int     period_max = 0;
  bit     last_tap_valid = 1'b0;
  longint last_tap_r = 0;
  longint last_tap_cycle = 0;
  int     last_checked_sweep = -1;
  int     last_checked_tap = -1;
  int     checked_gains [int];
  int     checked_mode [int];
  int     checked_position [int];
  bit     coef_stalled = 1'b0;
  logic [63:0] stalled_data;
  logic [4:0]  stalled_tap;
  logic [4:0]  stalled_index;
  logic        stalled_last;
  int     ready_pattern = 0;
  int     ready_percent = 100;
  int     ready_phase = 0;

  // SCHEDULE AND HOLD MODEL
  // The bench counts the steps read so far, so that tap boundaries and the gain rules follow
  // hold edges. Hold is predicted from the packer FIFO, which receives each word a fixed number
  // of steps after R(n), taken from the offsets learned without back-pressure.
  longint step_index = -1;                    // step read at this edge over the whole run
  bit     hold_edge = 1'b0;                   // this edge repeats the step of the edge before
  bit     step_issued = 1'b0;
  bit     hold_next = 1'b0;
  bit     hold_modelled = 1'b0;
  int     fifo_words = 0;
  bit     output_full = 1'b0;
  bit     ready_sampled = 1'b0;
  longint push_steps [$];
  int     push_word = 0;
  longint hold_count = 0;
  longint hold_blocked = 0;                   // gain writes refused only because of a hold edge

  // HELD WORDS MODEL
  // held_total counts every held word since the start and is never cleared. The register is
  // held_total - base, saturated, where base is only known to lie in a range after a clear
  // whose access edge is uncertain. Reads narrow the range again.
  longint  held_total = 0;
  longint  held_base_low = 0;
  longint  held_base_high = 0;
  bit      held_due = 1'b0;
  int      held_reads = 0;
  longint  held_history_total [0:HISTORY-1];
  realtime held_history_time [0:HISTORY-1];
  longint  access_total_from;
  longint  access_total_to;
  gain_flood_t gain_flood = FLOOD_OFF;
  int      flood_word = 0;

  // RESET OF THE MODEL
  function automatic void model_core_reset();
    tx_enable = 1'b0;
    interp_step = '0;
    rx_loaded = '0;
    tx_loaded = '0;
    error_bits = '0;
    sweep_count = '0;
    position_a = '0;
    position_w = '0;
    latched_a = '0;
    latched_w = '0;
    latched_rx_ok = 1'b0;
    latched_tx_ok = 1'b0;
    latched_rx_started = 1'b0;
    coef_enabled = 1'b0;
    first_coef_sweep = -1;
    rx_started = 1'b0;
    rx_valid = '0;
    rx_active = 1'b0;
    rx_build_pending = 1'b0;
    tx_started = 1'b0;
    tx_valid = '0;
    tx_active = 1'b0;
    tx_build_pending = 1'b0;
    for (int index = 0; index < 2; index++) begin
      rx_half_position[index] = '0;
      tx_half_position[index] = '0;
    end
    for (int index = 0; index < 4; index++) sweep_enabled[index] = 1'b0;
    power_state = POWER_OFF;
    tx_reset_left = 0;
    drain_end_edge = 0;
    gain_pending.delete();
    gain_ready_next = 1'b0;
    first_take_edge = -1;
    checked_gains.delete();
    checked_mode.delete();
    checked_position.delete();
    last_checked_sweep = -1;
    last_checked_tap = -1;
    last_tap_valid = 1'b0;
    step_index = -1;
    hold_edge = 1'b0;
    step_issued = 1'b0;
    hold_next = 1'b0;
    fifo_words = 0;
    output_full = 1'b0;
    push_steps.delete();
    push_word = 0;
    held_due = 1'b0;
    held_base_low = held_total;
    held_base_high = held_total;
  endfunction

  function automatic void clear_transmit_state();
    tx_loaded = '0;
    tx_started = 1'b0;
    tx_valid = '0;
    tx_active = 1'b0;
    tx_build_pending = 1'b0;
  endfunction

  // REGISTER VALUES
  function automatic logic [31:0] model_status();
    logic [31:0] value = '0;
    value[0] = rx_started;
    value[1] = tx_started;
    value[3:2] = rx_valid;
    value[5:4] = tx_valid;
    value[6] = rx_active;
    value[7] = tx_active;
    value[10:8] = power_state;
    value[11] = (power_state == POWER_ACTIVE);
    value[12] = coef_enabled;
    return value;
  endfunction

  function automatic logic [31:0] model_register(logic [11:0] addr);
    case (addr)
      REG_ID:          return ID_RELEASE;
      REG_CONTROL:     return {31'b0, tx_enable};
      REG_INTERP_STEP: return {19'b0, interp_step};
      REG_DROP_LOADED: return {24'b0, tx_loaded, rx_loaded};
      REG_POSITION:    return {14'b0, position_a, 3'b0, position_w};
      REG_STATUS:      return model_status();
      REG_ERROR:       return {28'b0, error_bits};
      REG_SWEEP_COUNT: return {16'b0, sweep_count};
      default:         return '0;
    endcase
  endfunction

  function automatic logic [31:0] written_value(logic [11:0] addr, logic [31:0] data);
    if (addr == REG_CONTROL) return {31'b0, data[0]};
    return {19'b0, (data[12:0] > 13'd4096) ? 13'd4096 : data[12:0]};
  endfunction

  function automatic bit slot_in_use(logic [1:0] slot);
    return slot == position_a || slot == position_a + 2'd1 || slot == latched_a || slot == latched_a + 2'd1;
  endfunction

  function automatic logic [1:0] model_write(logic [11:0] addr, logic [31:0] data);
    bit transmit_off = (power_state == POWER_OFF || power_state == POWER_RESET);
    if (addr <= 12'h007) alternate_valid[addr[2:0]] = 1'b0;
    if (addr[11:8] == REG_RX_ROOTS) begin
      if (rx_started && slot_in_use(addr[7:6])) begin
        error_bits[0] = 1'b1;
        return OP_REFUSED;
      end
      rx_loaded[addr[7:6]] = 1'b0;
      return OP_DONE;
    end
    if (addr[11:8] == REG_TX_ROOTS) begin
      if (transmit_off || (tx_started && slot_in_use(addr[7:6]))) begin
        error_bits[0] = 1'b1;
        return OP_REFUSED;
      end
      tx_loaded[addr[7:6]] = 1'b0;
      return OP_DONE;
    end
    case (addr)
      REG_CONTROL: tx_enable = data[0];
      REG_INTERP_STEP: interp_step = (data[12:0] > 13'd4096) ? 13'd4096 : data[12:0];
      REG_DROP_LOADED: begin
        if (data[7:4] != 4'b0 && transmit_off) begin
          error_bits[0] = 1'b1;
          return OP_REFUSED;
        end
        rx_loaded = rx_loaded | data[3:0];
        tx_loaded = tx_loaded | data[7:4];
      end
      REG_ERROR: error_bits = error_bits & ~data[3:0];
      HELD_WORDS_ADDRESS: begin
        held_base_low = access_total_from;
        held_base_high = access_total_to;
      end
      REG_ID, REG_POSITION, REG_STATUS, REG_SWEEP_COUNT: fail("bench error: write to a read-only register");
      default: begin
        error_bits[3] = 1'b1;
        return OP_REFUSED;
      end
    endcase
    return OP_DONE;
  endfunction

  // GAIN PORT RULES
  function automatic bit gain_write_allowed(logic [9:0] addr);
    int tap = int'(addr[9:5]);
    int reading;
    int step;
    if (step_index < 0) return 1'b1;
    reading = int'((step_index / T) % TAPS);
    step = int'(step_index % T);
    if (reading == tap) return 1'b0;
    if (reading % 4 == tap % 4) begin
      if (COLUMNS == 4 || step % 2 == 0) return 1'b0;
      if (hold_edge) begin
        hold_blocked++;
        return 1'b0;
      end
    end
    if (addr[4:0] == 5'd0 && tap == (reading + 1) % TAPS && step >= T - 33) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int match_gains(int tap);
    for (int set = 0; set < gain_set_count; set++) begin
      bit same = 1'b1;
      for (int word = 0; word < WORDS; word++) begin
        int line = tap * 32 + word;
        if (!gain_known[line] || gain_shadow[line] !== gain_sets[set * 1024 + line]) same = 1'b0;
      end
      if (same) return set;
    end
    return -1;
  endfunction

  // A word taken at edge f or f + 1, after rst_n is sampled low at f, or one that waits at the
  // reset, may still reach its bank, so one that differs leaves its line unknown. From f + 2 the
  // port takes nothing.
  function automatic void gain_word_lost(gain_word_t word);
    if (!gain_known[word.addr] || gain_shadow[word.addr] !== word.data) gain_known[word.addr] = 1'b0;
  endfunction

  function automatic void gain_edge();
    bit expected_ready;
    bit check_ready = 1'b0;
    if (core_up) begin
      check_ready = 1'b1;
      expected_ready = (edge_index <= 2) ? 1'b0 : gain_ready_next;
    end else if (core_reset_seen && cycle >= reset_low_cycle + 2) begin
      check_ready = 1'b1;
      expected_ready = 1'b0;
    end
    if (check_ready && gain_ready !== expected_ready) begin
      fail($sformatf("gain_ready is %b, expected %b (%0d words waiting%s)", gain_ready, expected_ready,
                     gain_pending.size(), reset_first_edge() ? ", first edge of the core reset" : ""));
    end

    // held word count at t + 2
    if (core_up && held_due) held_total++;
    held_due = 1'b0;

    if (core_up && gain_pending.size() > 0 && gain_pending[0].taken < edge_index &&
        gain_write_allowed(gain_pending[0].addr)) begin
      gain_shadow[gain_pending[0].addr] = gain_pending[0].data;
      gain_known[gain_pending[0].addr] = 1'b1;
      void'(gain_pending.pop_front());
    end
    foreach (gain_pending[index]) begin
      if (core_up && gain_pending[index].taken == edge_index - 1) held_due = 1'b1;
    end

    if (gain_valid === 1'b1 && gain_ready === 1'b1) begin
      gain_word_t word;
      if (!core_up && cycle >= reset_low_cycle + 2) fail("gain word taken during the core reset");
      if (gain_pending.size() >= 2) fail("gain word taken with both port registers full");
      if (gain_offers.size() == 0) begin
        fail("bench error: gain word taken with nothing offered");
      end else begin
        word.addr = gain_offers[0].addr;
        word.data = gain_offers[0].data;
        word.taken = edge_index;
        void'(gain_offers.pop_front());
        if (core_up) gain_pending.push_back(word);
        else gain_word_lost(word);
        last_take_cycle = cycle;
        last_take_addr = word.addr;
        if (first_take_edge < 0) first_take_edge = edge_index;
      end
    end

    gain_ready_next = !(gain_pending.size() > 0 && gain_pending[0].taken <= edge_index - 1);
  endfunction

  // POWER RULES
  function automatic void power_window(power_state_t previous, power_state_t after);
    if (verbose) $display("cycle %0d edge %0d: model power %0d -> %0d", cycle, edge_index, previous, after);
    if (previous == POWER_DRAIN) begin
      power_free_from.push_back(cycle - DRAIN_EDGES - 3);
      power_free_to.push_back(cycle + 48);
    end else begin
      power_free_from.push_back(cycle - 3);
      power_free_to.push_back(cycle + 6);
    end
  endfunction

  function automatic void taint_in_flight();
    for (int index = 0; index < expected_taps.size(); index++) begin
      if (expected_taps[index].mode == 0 && expected_taps[index].r_cycle + T + 48 >= cycle) begin
        expected_taps[index].tainted = 1'b1;
      end
    end
    for (int sweep = 0; sweep < 4; sweep++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (sweep_taps[sweep][tap].mode == 0 && sweep_taps[sweep][tap].r_cycle + T + 48 >= cycle) begin
          sweep_taps[sweep][tap].tainted = 1'b1;
        end
      end
    end
  endfunction

  function automatic void power_edge();
    power_state_t previous = power_state;
    bit request = request_history[(cycle - 2) % 8];
    bit rail = rail_history[(cycle - 2) % 8];
    if (edge_index < 2) return;
    if (power_state != POWER_OFF && !rail) begin
      if (power_state == POWER_ACTIVE || power_state == POWER_DRAIN) taint_in_flight();
      power_state = POWER_OFF;
      error_bits[2] = 1'b1;
    end else begin
      case (power_state)
        POWER_OFF: begin
          if (!request && rail) begin
            power_state = POWER_RESET;
            tx_reset_left = TX_RESET_CYCLES;
          end
        end
        POWER_RESET: begin
          tx_reset_left--;
          if (tx_reset_left == 0) power_state = POWER_IDLE;
        end
        POWER_IDLE: if (request) power_state = POWER_OFF;
        POWER_DRAIN: if (edge_index >= drain_end_edge) power_state = request ? POWER_OFF : POWER_IDLE;
        default: ;
      endcase
    end
    if (power_state != previous) power_window(previous, power_state);
  endfunction

  // SWEEP RULES
  function automatic void apply_step(int next);
    if (next < WEIGHT_ONE) begin
      position_w = 13'(next);
    end else if (rx_loaded[position_a + 2'd2] && (!tx_started || tx_loaded[position_a + 2'd2])) begin
      rx_loaded[position_a] = 1'b0;
      tx_loaded[position_a] = 1'b0;
      position_a = position_a + 2'd1;
      position_w = 13'(next - WEIGHT_ONE);
    end else begin
      position_w = 13'(WEIGHT_ONE);
      error_bits[1] = 1'b1;
    end
  endfunction

  function automatic bit boundary_write_waiting();
    logic [1:0] slot = position_a + 2'd2;
    if (boundary_tag < 0 || boundary_byte6 > $realtime || boundary_addr[7:6] != slot) return 1'b0;
    if (boundary_addr[11:8] == REG_TX_ROOTS && !tx_started) return 1'b0;
    return rx_loaded[slot] && (!tx_started || tx_loaded[slot]);
  endfunction

  function automatic void step_position();
    int next = int'(position_w) + int'(interp_step);
    if (boundary_open) fail("bench error: the step of the last boundary is still open");
    if (next >= WEIGHT_ONE && boundary_write_waiting()) begin
      boundary_open = 1'b1;
      boundary_sum = next;
    end else begin
      apply_step(next);
    end
  endfunction

  function automatic void transmit_sweep_boundary(int sweep);
    if (tx_build_pending) begin
      tx_valid[tx_build_half] = tx_build_ok;
      tx_half_position[tx_build_half] = tx_build_position;
      tx_build_pending = 1'b0;
    end
    if (tx_valid[!tx_active]) tx_active = !tx_active;
    latched_a = position_a;
    latched_w = position_w;
    latched_rx_ok = rx_loaded[position_a] && rx_loaded[position_a + 2'd1];
    latched_tx_ok = tx_loaded[position_a] && tx_loaded[position_a + 2'd1];
    latched_rx_started = rx_started;
    if (tx_started) begin
      tx_build_pending = 1'b1;
      tx_build_half = !tx_active;
      tx_valid[tx_build_half] = 1'b0;
      tx_build_ok = latched_tx_ok;
      tx_build_position = {latched_a, latched_w};
    end
    if (rx_started) step_position();
    sweep_count = sweep_count + 16'd1;
    sweep_enabled[sweep % 4] = 1'b0;
  endfunction

  function automatic void release_tap(int sweep, int tap);
    tap_entry_t entry = sweep_taps[sweep % 4][tap];
    if (!sweep_enabled[sweep % 4]) return;
    entry.rx_position = sweep_rx_position[sweep % 4];
    entry.position = position_index(entry.rx_position);
    entry.unknown = 0;
    if (entry.position < 0) entry.unknown = 1;
    if (entry.mode == 0 && (!entry.tx_ok || entry.tx_position != entry.rx_position)) entry.unknown = 2;
    if (entry.gains < 0) entry.unknown = 3;
    expected_taps.push_back(entry);
    push_steps.push_back(entry.first_step);
  endfunction

  function automatic void receive_sweep_boundary(int sweep);
    if (rx_build_pending) begin
      rx_valid[rx_build_half] = rx_build_ok;
      rx_half_position[rx_build_half] = rx_build_position;
      rx_build_pending = 1'b0;
    end
    if (rx_valid[!rx_active]) rx_active = !rx_active;
    if (latched_rx_started) begin
      rx_build_pending = 1'b1;
      rx_build_half = !rx_active;
      rx_valid[rx_build_half] = 1'b0;
      rx_build_ok = latched_rx_ok;
      rx_build_position = {latched_a, latched_w};
    end
    coef_enabled = rx_valid[rx_active];
    sweep_enabled[sweep % 4] = coef_enabled;
    sweep_rx_position[sweep % 4] = rx_half_position[rx_active];
    if (coef_enabled && first_coef_sweep < 0) first_coef_sweep = sweep;
    release_tap(sweep, 0);
    release_tap(sweep, 1);
  endfunction

  function automatic void tap_boundary();
    int slot = int'(step_index / T);
    int sweep = slot / TAPS;
    int tap = slot % TAPS;
    bit request = request_history[(cycle - 2) % 8];
    power_state_t previous;
    tap_entry_t entry;
    if (tap == 0) transmit_sweep_boundary(sweep);
    previous = power_state;
    if (power_state == POWER_ACTIVE && (request || !tx_enable)) begin
      power_state = POWER_DRAIN;
      drain_end_edge = edge_index + DRAIN_EDGES;
    end else if (power_state == POWER_IDLE && tap == 0 && tx_enable && !request && tx_valid[tx_active]) begin
      power_state = POWER_ACTIVE;
    end
    if (power_state != previous) power_window(previous, power_state);
    entry.sweep = sweep;
    entry.tap = tap;
    entry.mode = (power_state == POWER_ACTIVE) ? 0 : 1;
    entry.gains = match_gains(tap);
    entry.position = -1;
    entry.tainted = 1'b0;
    entry.unknown = 0;
    entry.r_cycle = cycle;
    entry.first_step = step_index;
    entry.tx_position = tx_half_position[tx_active];
    entry.tx_ok = tx_valid[tx_active];
    entry.rx_position = '0;
    sweep_taps[sweep % 4][tap] = entry;
    if (tap >= 2) release_tap(sweep, tap);
  endfunction

  function automatic void update_started();
    if (rx_loaded[position_a] && rx_loaded[position_a + 2'd1]) rx_started = 1'b1;
    if (power_state == POWER_OFF || power_state == POWER_RESET) begin
      clear_transmit_state();
    end else if (tx_loaded[position_a] && tx_loaded[position_a + 2'd1]) begin
      tx_started = 1'b1;
    end
  endfunction

  // ROOT STORE MODEL
  // Once a case writes roots of its own, coefficients are computed from the roots that the
  // stores should hold, with the arithmetic of the reference model (root_model).
  root_model   model = new();
  bit          roots_changed = 1'b0;
  bit          root_probe = 1'b0;              // words kept for the root trials, checked once resolved
  int          root_trial_tag = -1;
  logic [63:0] probe_words [0:TAPS-1][0:WORDS-1];
  bit          probe_filled [0:TAPS-1][0:WORDS-1];
  tap_entry_t  probe_entry [0:TAPS-1];

  function automatic logic [31:0] model_element(tap_entry_t entry, int row, int column);
    return model.element(entry.gains, entry.tap, entry.mode, positions[entry.position], row, column);
  endfunction

  function automatic logic [63:0] model_word(tap_entry_t entry, int word);
    return {model_element(entry, word / 4, 2 * (word % 4) + 1), model_element(entry, word / 4, 2 * (word % 4))};
  endfunction

  // The model must give the case's own words from the case's roots before it stands in for them.
  function automatic void root_model_start();
    tap_entry_t entry;
    model.gains = new[GAIN_DEPTH];
    for (int index = 0; index < GAIN_DEPTH; index++) model.gains[index] = gain_sets[index];
    for (int index = 0; index < 256; index++) begin
      model.roots[0][index] = drops_rx[index];
      model.roots[1][index] = drops_tx[index];
    end
    for (int line = 0; line < position_count * gain_set_count * 2 * 1024; line++) begin
      entry.position = line / (gain_set_count * 2048);
      entry.gains = (line / 2048) % gain_set_count;
      entry.mode = (line / 1024) % 2;
      entry.tap = (line / 32) % TAPS;
      if (model_word(entry, line % 32) !== expect_words[line]) begin
        fail($sformatf("bench error: root model gives %h for word %0d of tap %0d mode %0d, the case %h",
                       model_word(entry, line % 32), line % 32, entry.tap, entry.mode, expect_words[line]));
        return;
      end
    end
  endfunction

  // COEFFICIENT CHECKS
  function automatic int expect_line(tap_entry_t entry, int word);
    return ((entry.position * gain_set_count + entry.gains) * 2 + entry.mode) * 1024 + entry.tap * 32 + word;
  endfunction

  function automatic logic [63:0] expected_word(tap_entry_t entry, int word);
    if (roots_changed) return model_word(entry, word);
    return expect_words[expect_line(entry, word)];
  endfunction

  function automatic void take_coefficient();
    tap_entry_t entry;
    int latency;
    if (expected_taps.size() == 0) begin
      fail($sformatf("coefficient word not expected (tap %0d index %0d)", coef_tap, coef_index));
      return;
    end
    entry = expected_taps[0];
    if (coef_tap !== 5'(entry.tap) || coef_index !== 5'(coef_word) || coef_last !== (coef_word == 31)) begin
      fail($sformatf("coefficient tags tap %0d index %0d last %b, expected tap %0d index %0d of sweep %0d",
                     coef_tap, coef_index, coef_last, entry.tap, coef_word, entry.sweep));
      return;
    end
    if (entry.unknown != 0) begin
      fail($sformatf("bench cannot predict tap %0d of sweep %0d (reason %0d)", entry.tap, entry.sweep,
                     entry.unknown));
      return;
    end
    if (root_probe) begin
      if (!entry.tainted) begin
        probe_words[entry.tap][coef_word] = coef_data;
        probe_filled[entry.tap][coef_word] = 1'b1;
        probe_entry[entry.tap] = entry;
      end
    end else if (!entry.tainted && coef_data !== expected_word(entry, coef_word)) begin
      fail($sformatf("tap %0d sweep %0d word %0d is %h, expected %h (position %0d gains %0d mode %0d)",
                     entry.tap, entry.sweep, coef_word, coef_data, expected_word(entry, coef_word),
                     entry.position, entry.gains, entry.mode));
      return;
    end
    if (!backpressure_mode) begin
      latency = int'(cycle - entry.r_cycle);
      if (offsets_known && latency != word_offset[coef_word]) begin
        fail($sformatf("word %0d of tap %0d came %0d cycles after R(n), expected %0d", coef_word, entry.tap,
                       latency, word_offset[coef_word]));
      end
      learn_offset[coef_word] = latency;
      if (coef_word == 31) begin
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("tap %0d latency %0d cycles over the limit %0d", entry.tap, latency, LATENCY_LIMIT));
        end
        if (latency > latency_max) latency_max = latency;
        if (last_tap_valid && entry.r_cycle == last_tap_r + T && int'(cycle - last_tap_cycle) > period_max) begin
          period_max = int'(cycle - last_tap_cycle);
        end
        last_tap_valid = 1'b1;
        last_tap_r = entry.r_cycle;
        last_tap_cycle = cycle;
        if (!offsets_known) begin
          word_offset = learn_offset;
          offsets_known = 1'b1;
        end
      end
    end
    coef_word++;
    if (coef_word == WORDS) begin
      checked_gains[entry.sweep * TAPS + entry.tap] = entry.gains;
      checked_mode[entry.sweep * TAPS + entry.tap] = entry.mode;
      checked_position[entry.sweep * TAPS + entry.tap] = entry.position;
      last_checked_sweep = entry.sweep;
      last_checked_tap = entry.tap;
      void'(expected_taps.pop_front());
      if (!hold_modelled && push_steps.size() > 0) void'(push_steps.pop_front());
      coef_word = 0;
    end
  endfunction

  function automatic void coefficient_edge();
    bit after_reset = core_reset_seen && cycle >= first_reset_cycle + 4;
    bit quiet = !core_up || cycle < reset_low_cycle + 4 || coef_flush_pending;
    if (coef_flush_pending && cycle >= coef_flush_cycle) begin
      expected_taps.delete();
      coef_word = 0;
      coef_flush_pending = 1'b0;
    end
    if (after_reset && $isunknown(coef_valid)) fail("coef_valid is unknown");
    if (core_reset_seen && !core_up && cycle >= reset_low_cycle + 2 && coef_valid !== 1'b0) begin
      fail($sformatf("coef_valid is %b during the core reset%s", coef_valid,
                     reset_first_edge() ? ", at its first edge" : ""));
    end
    if (coef_stalled && core_up && !quiet) begin
      if (coef_valid !== 1'b1 || coef_data !== stalled_data || coef_tap !== stalled_tap ||
          coef_index !== stalled_index || coef_last !== stalled_last) begin
        fail("coefficient word changed while coef_ready was low");
      end
    end
    if (coef_valid === 1'b1 && coef_ready === 1'b1 && after_reset) begin
      take_coefficient();
    end else if (!backpressure_mode && !quiet && expected_taps.size() > 0) begin
      longint due = offsets_known ? expected_taps[0].r_cycle + word_offset[coef_word] :
                                    expected_taps[0].r_cycle + LATENCY_LIMIT - (31 - coef_word);
      if (cycle >= due) begin
        fail($sformatf("word %0d of tap %0d of sweep %0d missing", coef_word, expected_taps[0].tap,
                       expected_taps[0].sweep));
      end
    end
    coef_stalled = (coef_valid === 1'b1 && coef_ready !== 1'b1);
    coef_valid_seen = coef_valid;
    stalled_data = coef_data;
    stalled_tap = coef_tap;
    stalled_index = coef_index;
    stalled_last = coef_last;
  endfunction

  // SCHEDULE AND PACKER
  function automatic void schedule_edge();
    hold_edge = core_up && hold_next;
    step_issued = core_up && edge_index >= FIRST_READ_EDGE && !hold_edge;
    if (step_issued) step_index++;
    if (hold_edge) hold_count++;
  endfunction

  // The model starts once the word offsets are known. Until then coef_ready must stay high, so
  // that hold cannot rise. Each word enters the FIFO at a fixed step count after R(n) of its tap,
  // two edges before it would leave without back-pressure.
  function automatic void packer_edge();
    bit ready = (coef_ready === 1'b1);
    bit push = 1'b0;
    bit pop;
    if (!core_up) return;
    if (!hold_modelled) begin
      if (!ready) fail("bench error: coef_ready low before the word offsets are known");
      if (offsets_known) begin
        if (push_steps.size() > 0 && step_index >= push_steps[0] + word_offset[0] - 2) begin
          fail("bench error: words of the next tap reached the FIFO before the offsets were known");
        end
        hold_modelled = 1'b1;
        fifo_words = 0;
        output_full = 1'b0;
        push_word = 0;
        ready_sampled = ready;
      end
      return;
    end

    if (cycle >= reset_low_cycle + 4 && !coef_flush_pending && coef_valid !== output_full) begin
      fail($sformatf("coef_valid is %b, the packer model expects %b (%0d words in the FIFO, hold %b)", coef_valid,
                     output_full, fifo_words, hold_edge));
    end
    if (!hold_edge && push_steps.size() > 0 && step_index == push_steps[0] + word_offset[push_word] - 2) begin
      push = 1'b1;
      push_word++;
      if (push_word == WORDS) begin
        push_word = 0;
        void'(push_steps.pop_front());
      end
    end
    pop = fifo_words > 0 && (!output_full || ready);
    hold_next = fifo_words >= 2 && !ready_sampled;
    fifo_words = fifo_words + int'(push) - int'(pop);
    if (fifo_words > 4) fail("the packer FIFO model holds more than four words");
    if (pop) output_full = 1'b1;
    else if (ready) output_full = 1'b0;
    ready_sampled = ready;
  endfunction

  // HELD WORDS RULES
  // held_total after the last core edge before the given time, or after the edge before that
  function automatic longint held_total_at(realtime moment, int earlier = 0);
    for (int back = 0; back < HISTORY - 2; back++) begin
      longint at = cycle - back;
      if (at - earlier < 1) break;
      if (held_history_time[at % HISTORY] < moment) return held_history_total[(at - earlier) % HISTORY];
    end
    fail("bench error: ring access older than the held word history");
    return held_total;
  endfunction

  function automatic longint held_saturated(longint count);
    if (count < 0) return 0;
    return (count > HELD_LIMIT) ? HELD_LIMIT : count;
  endfunction

  function automatic longint held_low_value();
    return held_saturated(held_total - held_base_high);
  endfunction

  // POWER OUTPUT CHECKS
  function automatic void power_output_edge();
    int slot = int'(cycle % 16);
    longint checked = cycle - POWER_CHECK_DELAY;
    int checked_slot = int'(checked % 16);
    bit free = 1'b0;
    if (core_reset_seen && cycle >= first_reset_cycle + 4) begin
      if ($isunknown(pwr_tx_off_ack)) fail("pwr_tx_off_ack is unknown");
      if ($isunknown(pwr_tx_active)) fail("pwr_tx_active is unknown");
      if ($isunknown(gain_ready)) fail("gain_ready is unknown");
    end
    expected_ack_history[slot] = (power_state == POWER_OFF) && (pwr_tx_off_req === 1'b1);
    expected_active_history[slot] = (power_state == POWER_ACTIVE);
    if (verbose && (pwr_tx_off_ack !== seen_ack_history[(slot + 15) % 16] ||
                    pwr_tx_active !== seen_active_history[(slot + 15) % 16])) begin
      $display("cycle %0d edge %0d: pwr_tx_off_ack %b pwr_tx_active %b", cycle, edge_index, pwr_tx_off_ack, pwr_tx_active);
    end
    seen_ack_history[slot] = pwr_tx_off_ack;
    seen_active_history[slot] = pwr_tx_active;
    while (power_free_to.size() > 0 && power_free_to[0] < checked) begin
      void'(power_free_from.pop_front());
      void'(power_free_to.pop_front());
    end
    for (int index = 0; index < power_free_to.size(); index++) begin
      if (checked >= power_free_from[index] && checked <= power_free_to[index]) free = 1'b1;
    end
    if (!core_reset_seen || checked < first_reset_cycle) free = 1'b1;
    if (!free && seen_active_history[checked_slot] !== expected_active_history[checked_slot]) begin
      fail($sformatf("pwr_tx_active was %b at cycle %0d, expected %b", seen_active_history[checked_slot], checked,
                     expected_active_history[checked_slot]));
    end
    if (!free && seen_ack_history[checked_slot] !== expected_ack_history[checked_slot]) begin
      fail($sformatf("pwr_tx_off_ack was %b at cycle %0d, expected %b", seen_ack_history[checked_slot], checked,
                     expected_ack_history[checked_slot]));
    end
  endfunction

  // CORE EDGE
  int reads_collecting [$];
  logic [31:0] read_candidates [0:TAGS-1][0:7];
  int read_candidate_count [0:TAGS-1];
  logic [11:0] access_addr [0:TAGS-1];

  function automatic void collect_read(int tag);
    logic [31:0] value = model_register(access_addr[tag % TAGS]);
    int slot = tag % TAGS;
    for (int index = 0; index < read_candidate_count[slot]; index++) begin
      if (read_candidates[slot][index] == value) return;
    end
    if (read_candidate_count[slot] < 8) begin
      read_candidates[slot][read_candidate_count[slot]] = value;
      read_candidate_count[slot]++;
    end
  endfunction

  function automatic void core_edge();
    cycle++;
    core_edge_time = $realtime;
    if (clock_stop_to.size() > 0 && clock_stop_to[clock_stop_to.size() - 1] == OPEN_END) begin
      clock_stop_to[clock_stop_to.size() - 1] = $realtime;
    end
    if (rst_n !== 1'b1) begin
      if (core_up || !core_reset_seen) begin
        int record = reset_record_count % 8;
        reset_fuzzy_from[record] = $realtime - clk_period;
        reset_definite_from[record] = $realtime + 3.0 * clk_period;
        reset_fuzzy_to[record] = OPEN_END;
        reset_definite_to[record] = OPEN_END;
        reset_record_count++;
        reset_low_cycle = cycle;
        if (first_reset_cycle < 0) first_reset_cycle = cycle;
        foreach (gain_pending[index]) gain_word_lost(gain_pending[index]);
        model_core_reset();
        coef_flush_pending = 1'b1;
        coef_flush_cycle = cycle + 3;
        power_free_from.push_back(cycle - 1);
        power_free_to.push_back(64'sh3fff_ffff_ffff_ffff);
      end
      core_reset_seen = 1'b1;
      core_up = 1'b0;
      edge_index = -1;
    end else if (core_reset_seen && !core_up) begin
      int record = (reset_record_count - 1) % 8;
      core_up = 1'b1;
      edge0_cycle = cycle;
      edge_index = 0;
      reset_definite_to[record] = $realtime;
      reset_fuzzy_to[record] = $realtime + 3.0 * clk_period;
      for (int index = 0; index < power_free_to.size(); index++) begin
        if (power_free_to[index] == 64'sh3fff_ffff_ffff_ffff) power_free_to[index] = cycle + 8;
      end
    end else if (core_up) begin
      edge_index = int'(cycle - edge0_cycle);
    end
    request_history[cycle % 8] = (pwr_tx_off_req === 1'b1);
    rail_history[cycle % 8] = (pwr_tx_rail_good === 1'b1);

    schedule_edge();
    gain_edge();
    held_history_total[cycle % HISTORY] = held_total;
    held_history_time[cycle % HISTORY] = $realtime;
    if (core_up) begin
      update_started();
      power_edge();
      update_started();
      if (step_issued && step_index % T == 0) tap_boundary();
      if (step_issued && step_index >= RX_BOUNDARY_EDGES && (step_index - RX_BOUNDARY_EDGES) % SWEEP_EDGES == 0) begin
        receive_sweep_boundary(int'((step_index - RX_BOUNDARY_EDGES) / SWEEP_EDGES));
      end
    end
    if (verbose && cycle % 4096 == 0) begin
      $display("%0t cycle %0d edge %0d state %0d position %0d/%0d queue %0d checked %0d/%0d ring %0d frames %0d", $realtime,
               cycle, edge_index, power_state, position_a, position_w, expected_taps.size(), last_checked_sweep,
               last_checked_tap, ring_cycle, ring_queue.size());
    end
    coefficient_edge();
    packer_edge();
    power_output_edge();
    foreach (reads_collecting[index]) collect_read(reads_collecting[index]);
  endfunction

  always @(posedge clk) core_edge();

  // CORE DRIVERS
  function automatic bit next_coef_ready();
    case (ready_pattern)
      1: return random_range(0, 99) < ready_percent;
      2: begin
        ready_phase = (ready_phase + 1) % 500;
        return ready_phase >= 300;
      end
      3: return cycle[0];
      4: begin
        ready_phase = (ready_phase + 1) % 48;
        return ready_phase >= 40;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    #0.1;
    while (gain_bursts.size() > 0) expand_gain_burst(gain_bursts.pop_front());
    if (gain_flood != FLOOD_OFF && gain_offers.size() == 0) gain_offers.push_back(flood_offer());
    if (gain_offers.size() > 0) begin
      gain_valid = 1'b1;
      gain_addr = gain_offers[0].addr;
      gain_data = gain_offers[0].data;
    end else begin
      gain_valid = 1'b0;
    end
    coef_ready = next_coef_ready();
  end

  // RING DRIVER
  typedef struct packed {
    logic [1:0]  op;
    logic [5:0]  hop;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  length;
    logic        register_class;
    logic [6:0]  roots;                        // a drop load of this many root writes when not zero
    logic        transmit;
    logic [1:0]  slot;
    logic [3:0]  dense;
    int          tag;
  } ring_frame_t;

  ring_frame_t ring_queue [$];
  int          ring_next_tag = 0;
  longint      ring_last_start = -1000;
  int          ring_send_position = 0;
  int          ring_job_position = 0;
  ring_frame_t ring_sending;
  bit          ring_busy = 1'b0;
  bit          ring_send_in_reset = 1'b0;
  int          ring_start_tag [0:255];
  longint      ring_start_cycle [0:255];
  int          ring_started_tag [0:TAGS-1];
  longint      ring_started_cycle [0:TAGS-1];
  int          ring_done_tag [0:TAGS-1];
  int          ring_refused_responses = 0;
  logic [1:0]  ring_response_op [0:TAGS-1];
  logic [5:0]  ring_response_hop [0:TAGS-1];
  logic [31:0] ring_response_data [0:TAGS-1];

  function automatic int ring_post(logic [1:0] op, logic [5:0] hop, logic [11:0] addr, logic [31:0] data,
                                   bit register_class, int length = 7);
    ring_frame_t frame;
    frame.op = op;
    frame.hop = hop;
    frame.addr = addr;
    frame.data = data;
    frame.length = 4'(length);
    frame.register_class = register_class;
    frame.roots = '0;
    frame.transmit = 1'b0;
    frame.slot = '0;
    frame.dense = '0;
    frame.tag = ring_next_tag;
    ring_next_tag++;
    ring_queue.push_back(frame);
    return frame.tag;
  endfunction

  // The first dense roots of the slot are written with extra bits set, then every root with its
  // own value, so that a memory that ORs writes shows up in the coefficients.
  function automatic int ring_post_drop(bit transmit, int slot, int dense);
    ring_frame_t frame;
    frame = '0;
    frame.roots = 7'(64 + dense);
    frame.transmit = transmit;
    frame.slot = 2'(slot);
    frame.dense = 4'(dense);
    frame.tag = ring_next_tag;
    ring_next_tag += 64 + dense;
    ring_queue.push_back(frame);
    return frame.tag;
  endfunction

  function automatic ring_frame_t root_frame(ring_frame_t job, int position);
    ring_frame_t frame;
    int root = (position < int'(job.dense)) ? position : position - int'(job.dense);
    logic [31:0] value = job.transmit ? drops_tx[int'(job.slot) * 64 + root] : drops_rx[int'(job.slot) * 64 + root];
    frame = '0;
    frame.op = OP_WRITE;
    frame.addr = {job.transmit ? REG_TX_ROOTS : REG_RX_ROOTS, job.slot, 6'(root)};
    frame.data = (position < int'(job.dense)) ? (value | 32'h0555_0555) : value;
    frame.length = 4'd7;
    frame.tag = job.tag + position;
    return frame;
  endfunction

  function automatic logic [7:0] frame_byte(ring_frame_t frame, int index);
    case (index)
      0: return {frame.op, frame.hop};
      1: return {4'b0, frame.addr[11:8]};
      2: return frame.addr[7:0];
      3: return frame.data[31:24];
      4: return frame.data[23:16];
      5: return frame.data[15:8];
      6: return frame.data[7:0];
      default: return 8'h5a;
    endcase
  endfunction

  function automatic bit register_window_safe();
    real ratio = ring_period / clk_period;
    int window_start;
    int window_end;
    int boundary;
    if (!core_up) return 1'b1;
    window_start = edge_index + int'(6.0 * ratio) - 2;
    window_end = edge_index + int'(17.0 * ratio) + 4;
    boundary = window_start - ZONE_AFTER - FIRST_READ_EDGE;
    boundary = (boundary <= 0) ? FIRST_READ_EDGE : FIRST_READ_EDGE + ((boundary + T - 1) / T) * T;
    return boundary - ZONE_BEFORE > window_end;
  endfunction

  always @(posedge ring_clk) begin
    #1.0;
    if (ring_busy) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame_byte(ring_sending, ring_send_position);
      ring_send_position++;
      if (ring_send_position == int'(ring_sending.length)) ring_busy = 1'b0;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      if (ring_queue.size() > 0 && ring_cycle + 1 - ring_last_start >= RING_LATENCY &&
          (ring_send_in_reset || (ring_up && ring_cycle + 1 >= ring_high_cycle + 3)) &&
          (!ring_queue[0].register_class || register_window_safe())) begin
        if (ring_queue[0].roots != 7'd0) begin
          ring_sending = root_frame(ring_queue[0], ring_job_position);
          ring_job_position++;
          if (ring_job_position == int'(ring_queue[0].roots)) begin
            void'(ring_queue.pop_front());
            ring_job_position = 0;
          end
        end else begin
          ring_sending = ring_queue.pop_front();
        end
        ring_last_start = ring_cycle + 1;
        ring_start_tag[(ring_cycle + 1) % 256] = ring_sending.tag;
        ring_start_cycle[(ring_cycle + 1) % 256] = ring_cycle + 1;
        ring_started_tag[ring_sending.tag % TAGS] = ring_sending.tag;
        ring_started_cycle[ring_sending.tag % TAGS] = ring_cycle + 1;
        ring_in_valid = 1'b1;
        ring_in_data = frame_byte(ring_sending, 0);
        if (verbose) $display("ring %0d edge %0d: frame %0d starts, op %0d hop %0d addr %h data %h", ring_cycle + 1, edge_index,
                              ring_sending.tag, ring_sending.op, ring_sending.hop, ring_sending.addr, ring_sending.data);
        ring_send_position = 1;
        ring_busy = (ring_sending.length > 1);
      end
    end
  end

  // RING MONITOR
  bit          ring_expect_valid [0:63];
  logic [7:0]  ring_expect_byte [0:63];
  int          ring_expect_tag [0:63];
  int          ring_expect_index [0:63];
  bit          ring_expect_response [0:63];
  logic [7:0]  run_bytes [0:7];
  int          run_length = 0;
  bit          run_aborted = 1'b0;
  longint      run_start = 0;
  logic [1:0]  access_op [0:TAGS-1];
  logic [31:0] access_wdata [0:TAGS-1];
  realtime     access_t6 [0:TAGS-1];
  logic [1:0]  access_allowed [0:TAGS-1];     // bit 0 op 2 allowed, bit 1 op 3 allowed
  bit          access_resolved [0:TAGS-1];
  longint      held_from [0:TAGS-1];          // held_total over the access edge range
  longint      held_to [0:TAGS-1];
  longint      held_read_low [0:TAGS-1];      // base range when the read was resolved
  longint      held_read_high [0:TAGS-1];
  int          held_read_resets [0:TAGS-1];
  logic [7:0]  out_collect [0:TAGS-1][0:6];
  int          pending_accesses [$];

  function automatic void ring_schedule(longint at_cycle, logic [7:0] value, int tag, int index, bit response);
    int slot = int'(at_cycle % 64);
    if (verbose && index == 0) $display("ring %0d: frame %0d byte 0 due at %0d", ring_cycle, tag, at_cycle);
    if (ring_expect_valid[slot]) fail("bench error: two ring bytes expected in one cycle");
    ring_expect_valid[slot] = 1'b1;
    ring_expect_byte[slot] = value;
    ring_expect_tag[slot] = tag;
    ring_expect_index[slot] = index;
    ring_expect_response[slot] = response;
  endfunction

  function automatic void mark_uncertain(int tag);
    int slot = tag % TAGS;
    logic [11:0] addr = access_addr[slot];
    if (access_op[slot] != OP_WRITE || access_resolved[slot]) return;
    if (addr == REG_CONTROL || addr == REG_INTERP_STEP) begin
      alternate_valid[addr[2:0]] = 1'b1;
      alternate_data[addr[2:0]] = access_wdata[slot];
    end else if (addr == HELD_WORDS_ADDRESS) begin
      held_base_high = held_total;
    end else if (tag == root_trial_tag) begin
      // read back through the coefficients
    end else begin
      fail($sformatf("bench error: write to %h may or may not have been done", addr));
    end
  endfunction

  function automatic void frame_complete(bit cut);
    int tag = -1;
    logic [1:0] op = run_bytes[0][7:6];
    logic [5:0] hop = run_bytes[0][5:0];
    logic [11:0] addr = {run_bytes[1][3:0], run_bytes[2]};
    logic [31:0] data = {run_bytes[3], run_bytes[4], run_bytes[5], run_bytes[6]};
    int slot;
    if (ring_start_cycle[run_start % 256] == run_start) tag = ring_start_tag[run_start % 256];
    if (tag < 0) begin
      fail("bench error: ring frame not sent by the bench");
      return;
    end
    slot = tag % TAGS;
    if (op <= OP_READ && hop == 6'd0) begin
      access_op[slot] = op;
      access_addr[slot] = addr;
      access_wdata[slot] = data;
      access_t6[slot] = ring_edge_time[(run_start + 6) % 64];
      access_resolved[slot] = 1'b0;
      access_allowed[slot] = 2'b11;
      if (cut) begin
        mark_uncertain(tag);
        return;
      end
      pending_accesses.push_back(tag);
      if (op == OP_READ) begin
        read_candidate_count[slot] = 0;
        collect_read(tag);
        reads_collecting.push_back(tag);
      end
      for (int index = 0; index < 7; index++) ring_schedule(run_start + RING_LATENCY + index, 8'h00, tag, index, 1'b1);
    end else if (!cut) begin
      for (int index = 0; index < 7; index++) begin
        logic [7:0] value = run_bytes[index];
        if (index == 0 && op <= OP_READ) value = {op, hop - 6'd1};
        ring_schedule(run_start + RING_LATENCY + index, value, tag, index, 1'b0);
      end
    end
  endfunction

  function automatic void stop_collecting(int tag);
    for (int index = 0; index < reads_collecting.size(); index++) begin
      if (reads_collecting[index] == tag) begin
        reads_collecting.delete(index);
        return;
      end
    end
  endfunction

  // Op 2 means that the write came before the boundary, op 3 that it came after.
  function automatic logic [1:0] boundary_write(int slot, bit write_first);
    logic [1:0] op;
    boundary_open = 1'b0;
    if (write_first) begin
      op = model_write(access_addr[slot], access_wdata[slot]);
      apply_step(boundary_sum);
    end else begin
      apply_step(boundary_sum);
      op = model_write(access_addr[slot], access_wdata[slot]);
    end
    return op;
  endfunction

  function automatic void resolve_access(int tag, logic [1:0] response_op);
    int slot = tag % TAGS;
    int overlap = core_reset_overlap(access_t6[slot], $realtime);
    int stopped = clock_stop_overlap(access_t6[slot], $realtime);
    bit at_boundary = (tag == boundary_tag);
    logic [1:0] op;
    access_resolved[slot] = 1'b1;
    if (at_boundary) boundary_tag = -1;
    if (access_addr[slot] == HELD_WORDS_ADDRESS) begin
      held_from[slot] = held_total_at(access_t6[slot]);
      held_to[slot] = held_total_at($realtime, 1);
      held_read_low[slot] = held_base_low;
      held_read_high[slot] = held_base_high;
      held_read_resets[slot] = reset_record_count;
      access_total_from = held_from[slot];
      access_total_to = held_to[slot];
    end
    for (int index = 0; index < pending_accesses.size(); index++) begin
      if (pending_accesses[index] == tag) begin
        pending_accesses.delete(index);
        break;
      end
    end
    if (access_op[slot] == OP_READ) begin
      collect_read(tag);
      stop_collecting(tag);
    end
    if (overlap == 2) begin
      access_allowed[slot] = 2'b10;
    end else if (overlap == 1) begin
      access_allowed[slot] = 2'b11;
      access_resolved[slot] = 1'b0;
      mark_uncertain(tag);
      access_resolved[slot] = 1'b1;
    end else if (stopped == 2) begin
      access_allowed[slot] = 2'b10;
    end else if (stopped == 1 && response_op !== OP_DONE) begin
      access_allowed[slot] = 2'b10;
      access_resolved[slot] = 1'b0;
      mark_uncertain(tag);
      access_resolved[slot] = 1'b1;
    end else begin
      if (access_op[slot] == OP_WRITE && at_boundary && boundary_open) begin
        op = boundary_write(slot, response_op === OP_DONE);
      end else if (access_op[slot] == OP_WRITE) begin
        op = model_write(access_addr[slot], access_wdata[slot]);
      end else if (access_addr[slot] <= REG_SWEEP_COUNT || access_addr[slot] == HELD_WORDS_ADDRESS) begin
        op = OP_DONE;
      end else begin
        error_bits[3] = 1'b1;
        op = OP_REFUSED;
      end
      access_allowed[slot] = (op == OP_DONE) ? 2'b01 : 2'b10;
    end
  endfunction

  // The read may have been done at any edge of its range, so it accepts every count that the
  // model held there, and the value returned then narrows the base range.
  function automatic void held_check_read(int slot, logic [31:0] data);
    longint low = held_saturated(held_from[slot] - held_read_high[slot]);
    longint high = held_saturated(held_to[slot] - held_read_low[slot]);
    longint value = longint'(data);
    if ($isunknown(data) || value < low || value > high) begin
      fail($sformatf("HELD_WORDS read %h, expected %0d to %0d", data, low, high));
      return;
    end
    held_reads++;
    if (held_read_resets[slot] != reset_record_count) return;
    if (value < HELD_LIMIT) begin
      if (held_from[slot] - value > held_base_low) held_base_low = held_from[slot] - value;
      if (held_to[slot] - value < held_base_high) held_base_high = held_to[slot] - value;
    end else if (held_to[slot] - HELD_LIMIT < held_base_high) begin
      held_base_high = held_to[slot] - HELD_LIMIT;
    end
  endfunction

  // READ DURING A CLOCK STOP
  function automatic void clock_stop_read_check(logic [1:0] op, logic [31:0] data);
    if (verbose) $display("clock stop %0d edges after byte 6 of a read: op %0d, data %h", clock_stop_read_edges, op,
                          data);
    if (!(op === OP_DONE && data === clock_stop_read_value) && !(op === OP_REFUSED && data === 32'b0)) begin
      fail($sformatf("read with clk stopped %0d edges after byte 6: op %0d, data %h, expected op 2 with %h or op 3 with 0",
                     clock_stop_read_edges, op, data, clock_stop_read_value));
    end
  endfunction

  function automatic void finish_response(int tag);
    int slot = tag % TAGS;
    logic [1:0] op = out_collect[slot][0][7:6];
    logic [11:0] addr = access_addr[slot];
    logic [31:0] data = {out_collect[slot][3], out_collect[slot][4], out_collect[slot][5], out_collect[slot][6]};
    bit matched = 1'b0;
    if (tag == clock_stop_read_tag) clock_stop_read_check(op, data);
    if (access_op[slot] == OP_WRITE) begin
      if (data !== access_wdata[slot]) fail($sformatf("write response to %h carries %h, expected %h", addr, data,
                                                      access_wdata[slot]));
    end else if (op == OP_REFUSED) begin
      if (data !== 32'b0) fail($sformatf("refused read of %h carries %h", addr, data));
    end else if (addr == HELD_WORDS_ADDRESS) begin
      held_check_read(slot, data);
    end else begin
      for (int index = 0; index < read_candidate_count[slot]; index++) begin
        if (data === read_candidates[slot][index]) matched = 1'b1;
      end
      if (addr <= 12'h007 && alternate_valid[addr[2:0]]) begin
        logic [31:0] other = written_value(addr, alternate_data[addr[2:0]]);
        if (!matched && data === other) begin
          void'(model_write(addr, alternate_data[addr[2:0]]));
          matched = 1'b1;
        end
        alternate_valid[addr[2:0]] = 1'b0;
      end
      if (!matched) fail($sformatf("read of %h returned %h, expected %h", addr, data, read_candidates[slot][0]));
    end
    if (verbose) $display("ring %0d: frame %0d answered op %0d data %h", ring_cycle, tag, op, data);
    ring_response_op[slot] = op;
    ring_response_hop[slot] = out_collect[slot][0][5:0];
    ring_response_data[slot] = data;
    ring_done_tag[slot] = tag;
    if (op == OP_REFUSED) ring_refused_responses++;
  endfunction

  function automatic void ring_reset_begin();
    for (int offset = 1; offset < 64; offset++) ring_expect_valid[int'((ring_cycle + offset) % 64)] = 1'b0;
    foreach (pending_accesses[index]) mark_uncertain(pending_accesses[index]);
    foreach (pending_accesses[index]) begin
      access_resolved[pending_accesses[index] % TAGS] = 1'b1;
      stop_collecting(pending_accesses[index]);
    end
    pending_accesses.delete();
  endfunction

  function automatic void ring_edge();
    bit in_valid = (ring_in_valid === 1'b1);
    logic [7:0] in_byte = ring_in_data;
    bit fuzzy;
    bit definite;
    int slot;
    ring_cycle++;
    ring_edge_time[ring_cycle % 64] = $realtime;
    ring_valid_seen = ring_out_valid;
    fuzzy = ring_reset_seen && ring_cycle >= ring_low_cycle + 1 && (!ring_up || ring_cycle <= ring_high_cycle + 2);
    definite = ring_reset_seen && ring_cycle >= ring_low_cycle + 2 && (!ring_up || ring_cycle <= ring_high_cycle + 1);

    // input frames
    if (fuzzy) begin
      if (run_length == 7 && !run_aborted && !in_valid) frame_complete(1'b1);
      run_length = 0;
      run_aborted = in_valid;
    end else if (in_valid) begin
      if (run_length < 8) run_bytes[run_length] = in_byte;
      if (run_length == 0) run_start = ring_cycle;
      run_length++;
    end else begin
      if (run_length == 7 && !run_aborted) frame_complete(1'b0);
      run_length = 0;
      run_aborted = 1'b0;
    end

    // reset
    if (ring_rst_n !== 1'b1) begin
      if (ring_up || !ring_reset_seen) begin
        ring_low_cycle = ring_cycle;
        if (first_ring_reset_cycle < 0) first_ring_reset_cycle = ring_cycle;
        ring_reset_begin();
      end
      ring_reset_seen = 1'b1;
      ring_up = 1'b0;
    end else if (ring_reset_seen && !ring_up) begin
      ring_up = 1'b1;
      ring_high_cycle = ring_cycle;
    end

    // output bytes
    slot = int'(ring_cycle % 64);
    if (ring_reset_seen && ring_cycle >= first_ring_reset_cycle + 4 && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown");
    end
    if (!ring_reset_seen || ring_cycle < first_ring_reset_cycle + 4) begin
      ring_expect_valid[slot] = 1'b0;
    end else if (fuzzy) begin
      if (definite && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b during the ring reset, %0d ring edges after ring_rst_n was sampled low",
                       ring_out_valid, ring_cycle - ring_low_cycle));
      end
      ring_expect_valid[slot] = 1'b0;
    end else if (ring_expect_valid[slot]) begin
      int tag = ring_expect_tag[slot];
      int index = ring_expect_index[slot];
      ring_expect_valid[slot] = 1'b0;
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring byte %0d of frame %0d missing", index, tag));
      end else if (ring_expect_response[slot]) begin
        if (index == 0) resolve_access(tag, ring_out_data[7:6]);
        out_collect[tag % TAGS][index] = ring_out_data;
        case (index)
          0: begin
            if (ring_out_data[5:0] !== 6'd0 || ring_out_data[7:6] === OP_WRITE || ring_out_data[7:6] === OP_READ ||
                (ring_out_data[7:6] === OP_DONE && !access_allowed[tag % TAGS][0]) ||
                (ring_out_data[7:6] === OP_REFUSED && !access_allowed[tag % TAGS][1])) begin
              fail($sformatf("response to %h has command %h, allowed ops %b", access_addr[tag % TAGS], ring_out_data,
                             access_allowed[tag % TAGS]));
            end
          end
          1: if (ring_out_data !== {4'b0, access_addr[tag % TAGS][11:8]}) fail("response address byte 1 wrong");
          2: if (ring_out_data !== access_addr[tag % TAGS][7:0]) fail("response address byte 2 wrong");
          6: finish_response(tag);
          default: ;
        endcase
      end else begin
        if (ring_out_data !== ring_expect_byte[slot]) begin
          fail($sformatf("forwarded byte %0d of frame %0d is %h, expected %h", index, tag, ring_out_data,
                         ring_expect_byte[slot]));
        end
        out_collect[tag % TAGS][index] = ring_out_data;
        if (index == 6) begin
          ring_response_op[tag % TAGS] = out_collect[tag % TAGS][0][7:6];
          ring_response_hop[tag % TAGS] = out_collect[tag % TAGS][0][5:0];
          ring_response_data[tag % TAGS] = {out_collect[tag % TAGS][3], out_collect[tag % TAGS][4],
                                            out_collect[tag % TAGS][5], out_collect[tag % TAGS][6]};
          ring_done_tag[tag % TAGS] = tag;
        end
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail($sformatf("unexpected ring byte %h", ring_out_data));
    end
  endfunction

  always @(posedge ring_clk) ring_edge();

  // SEQUENCING
  task automatic next_edge();
    @(posedge clk);
    #0.02;
  endtask

  task automatic wait_edges(int count);
    repeat (count) next_edge();
  endtask

  task automatic ring_next();
    @(posedge ring_clk);
    #0.5;
  endtask

  task automatic wait_edge(int target);
    longint guard = 0;
    while (!(core_up && edge_index >= target)) begin
      next_edge();
      guard++;
      if (guard > 40 * SWEEP_EDGES) begin
        fail($sformatf("timeout waiting for edge %0d", target));
        return;
      end
    end
  endtask

  // Step s of a tap, counted in steps read, so that hold edges move the target with the schedule.
  task automatic wait_step(int sweep, int tap, int step);
    longint target = longint'(sweep * TAPS + tap) * T + step;
    longint guard = 0;
    if (core_up && step_index > target) fail($sformatf("bench error: step %0d of tap %0d of sweep %0d has passed", step, tap,
                                                       sweep));
    while (!(core_up && step_index >= target)) begin
      next_edge();
      guard++;
      if (guard > 80 * SWEEP_EDGES) begin
        fail($sformatf("timeout waiting for step %0d of tap %0d of sweep %0d", step, tap, sweep));
        return;
      end
    end
  endtask

  task automatic wait_first_sweep(output int sweep);
    longint guard = 0;
    while (first_coef_sweep < 0) begin
      next_edge();
      guard++;
      if (guard > 4 * SWEEP_EDGES) begin
        fail("no coefficient sweep was enabled");
        sweep = 0;
        return;
      end
    end
    sweep = first_coef_sweep;
  endtask

  task automatic wait_checked(int sweep, int tap);
    longint guard = 0;
    int seen = last_checked_sweep * TAPS + last_checked_tap;
    while (last_checked_sweep < sweep || (last_checked_sweep == sweep && last_checked_tap < tap)) begin
      next_edge();
      guard++;
      if (last_checked_sweep * TAPS + last_checked_tap != seen) begin
        seen = last_checked_sweep * TAPS + last_checked_tap;
        guard = 0;
      end
      if (guard > 3 * SWEEP_EDGES) begin
        fail($sformatf("timeout waiting for tap %0d of sweep %0d", tap, sweep));
        return;
      end
    end
  endtask

  task automatic wait_ack(bit value);
    int guard = 0;
    while (pwr_tx_off_ack !== value) begin
      next_edge();
      guard++;
      if (guard > 2 * T) begin
        fail($sformatf("pwr_tx_off_ack did not become %b", value));
        return;
      end
    end
  endtask

  task automatic wait_active(bit value);
    int guard = 0;
    while (pwr_tx_active !== value) begin
      next_edge();
      guard++;
      if (guard > 4 * SWEEP_EDGES) begin
        fail($sformatf("pwr_tx_active did not become %b", value));
        return;
      end
    end
  endtask

  task automatic drive_power(bit request, bit rail);
    @(posedge clk);
    #0.1;
    pwr_tx_off_req = request;
    pwr_tx_rail_good = rail;
    #0.0;
  endtask

  task automatic core_reset_pulse(int length);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int length);
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    repeat (length) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
  endtask

  // GAIN STREAM
  function automatic void gain_burst(int tap, int set, int first = 0, int last = 31);
    gain_burst_t burst;
    burst.tap = 5'(tap);
    burst.set = 3'(set);
    burst.first = 5'(first);
    burst.last = 5'(last);
    gain_bursts.push_back(burst);
  endfunction

  function automatic void expand_gain_burst(gain_burst_t burst);
    for (int word = int'(burst.first); word <= int'(burst.last); word++) begin
      gain_offer_t offer;
      offer.addr = {burst.tap, 5'(word)};
      offer.data = gain_sets[int'(burst.set) * 1024 + int'(burst.tap) * 32 + word];
      gain_offers.push_back(offer);
    end
  endfunction

  // Flood words rewrite the value that the bank already holds, so the coefficients do not move.
  // Held flood words go to the bank being read and idle ones to a bank two taps ahead.
  function automatic gain_offer_t flood_offer();
    gain_offer_t offer;
    int tap = (current_tap() + ((gain_flood == FLOOD_HELD) ? 4 : 2)) % TAPS;
    int line = tap * 32 + flood_word;
    flood_word = (flood_word + 1) % WORDS;
    offer.addr = 10'(line);
    offer.data = gain_known[line] ? gain_shadow[line] : gain_sets[line];
    return offer;
  endfunction

  function automatic bit gain_stream_idle();
    return gain_bursts.size() == 0 && gain_offers.size() == 0 && gain_pending.size() == 0;
  endfunction

  task automatic gain_wait_idle();
    int guard = 0;
    while (!gain_stream_idle()) begin
      next_edge();
      guard++;
      if (guard > 2 * SWEEP_EDGES) begin
        fail("gain stream did not drain");
        return;
      end
    end
  endtask

  // RING ACCESSES
  task automatic ring_wait(int tag);
    int guard = 0;
    while (ring_done_tag[tag % TAGS] != tag) begin
      ring_next();
      guard++;
      if (guard > 20000) begin
        fail($sformatf("ring frame %0d got no answer", tag));
        return;
      end
    end
  endtask

  task automatic ring_transfer(logic [1:0] op, logic [5:0] hop, logic [11:0] addr, logic [31:0] data,
                               output logic [1:0] response_op, output logic [31:0] response_data);
    int tag = ring_post(op, hop, addr, data, addr <= 12'h007 && hop == 6'd0);
    ring_wait(tag);
    response_op = ring_response_op[tag % TAGS];
    response_data = ring_response_data[tag % TAGS];
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [1:0] op;
    logic [31:0] value;
    ring_transfer(OP_WRITE, 6'd0, addr, data, op, value);
    if (op !== OP_DONE) fail($sformatf("write of %h to %h answered with op %0d", data, addr, op));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] op;
    ring_transfer(OP_READ, 6'd0, addr, 32'b0, op, data);
    if (op !== OP_DONE) fail($sformatf("read of %h answered with op %0d", addr, op));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) fail($sformatf("register %h is %h, expected %h", addr, value, expected));
  endtask

  task automatic expect_refused(logic [1:0] op, logic [11:0] addr, logic [31:0] data);
    logic [1:0] response_op;
    logic [31:0] response_data;
    ring_transfer(op, 6'd0, addr, data, response_op, response_data);
    if (response_op !== OP_REFUSED) fail($sformatf("access to %h answered with op %0d, expected 3", addr, response_op));
  endtask

  task automatic load_drop(bit transmit, int slot, int dense = 0);
    int refused = ring_refused_responses;
    int tag = ring_post_drop(transmit, slot, dense);
    ring_wait(tag + 63 + dense);
    if (ring_refused_responses != refused) fail($sformatf("root writes to slot %0d refused", slot));
  endtask

  // HELD WORDS ACCESSES
  task automatic held_read(output logic [31:0] value);
    reg_read(HELD_WORDS_ADDRESS, value);
  endtask

  task automatic held_expect(longint expected, string scenario);
    logic [31:0] value;
    reg_read(HELD_WORDS_ADDRESS, value);
    if (value !== 32'(expected)) fail($sformatf("HELD_WORDS is %0d after %s, expected %0d", value, scenario, expected));
  endtask

  task automatic held_clear();
    reg_write(HELD_WORDS_ADDRESS, random_word());
  endtask

  // Once the stream is idle and its last held word has counted, a read leaves the model exact.
  task automatic held_settle();
    gain_wait_idle();
    wait_edges(4);
  endtask

  // COMMON SETUP
  task automatic start_traffic(bit enable, logic [3:0] rx_mask, logic [3:0] tx_mask, int dense_count = 0);
    for (int tap = 0; tap < TAPS; tap++) gain_burst((tap + 2) % TAPS, 0);
    reg_write(REG_INTERP_STEP, 32'(step_param));
    reg_write(REG_CONTROL, {31'b0, enable});
    for (int slot = 0; slot < 4; slot++) if (rx_mask[slot]) load_drop(1'b0, slot, (slot == 1) ? dense_count : 0);
    for (int slot = 0; slot < 4; slot++) if (tx_mask[slot]) load_drop(1'b1, slot, (slot == 0) ? dense_count : 0);
    gain_wait_idle();
    reg_write(REG_DROP_LOADED, {24'b0, tx_mask, rx_mask});
  endtask

  task automatic restart_traffic(bit enable);
    wait_edges(40);
    reg_write(REG_INTERP_STEP, 32'(step_param));
    reg_write(REG_CONTROL, {31'b0, enable});
    reg_write(REG_DROP_LOADED, {24'b0, tx_start_mask, rx_start_mask});
  endtask

  function automatic int checked_key(int sweep, int tap);
    return sweep * TAPS + tap;
  endfunction

  function automatic void expect_choice(int sweep, int tap, int gains, int mode);
    int key = checked_key(sweep, tap);
    if (!checked_gains.exists(key)) begin
      fail($sformatf("tap %0d of sweep %0d was never checked", tap, sweep));
    end else if ((gains >= 0 && checked_gains[key] != gains) || (mode >= 0 && checked_mode[key] != mode)) begin
      fail($sformatf("tap %0d of sweep %0d used gains %0d mode %0d, scenario needs gains %0d mode %0d", tap, sweep,
                     checked_gains[key], checked_mode[key], gains, mode));
    end
  endfunction

  // WORKLOAD
  task automatic workload_stream(int first, int sweeps);
    for (int sweep = first; sweep < first + sweeps; sweep++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        int target = (tap + TAPS - 4) % TAPS;
        int set = (tap >= 4) ? sweep + 1 - first : sweep - first;
        if (sweep == first && tap < 4) continue;
        wait_edge(tap_edge(sweep, tap) + 1);
        gain_burst(target, (set < gain_set_count) ? set : gain_set_count - 1);
      end
    end
  endtask

  task automatic run_workload();
    int first;
    start_traffic(1'b1, rx_start_mask, tx_start_mask);
    wait_first_sweep(first);
    fork
      workload_stream(first, position_count);
    join_none
    wait_checked(first + position_count - 1, TAPS - 1);
    for (int sweep = 0; sweep < position_count; sweep++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        expect_choice(first + sweep, tap, (sweep < gain_set_count) ? sweep : gain_set_count - 1, 0);
      end
    end
    $display("FIGURE columns %0d", COLUMNS);
    $display("FIGURE tap_period_cycles %0d", period_max);
    if (period_max * COLUMNS > 512 || period_max == 0) begin
      fail($sformatf("tap period %0d cycles at %0d columns is over 512", period_max, COLUMNS));
    end
  endtask

  // TRANSMIT SIDE SWITCHED OFF
  task automatic run_tx_off();
    int first;
    int enable_sweep;
    int return_sweep = -1;
    int last_sweep;
    logic [31:0] position;
    logic [1:0] slot;
    start_traffic(1'b1, rx_start_mask, tx_start_mask);
    wait_first_sweep(first);

    // power-down in mid tap
    wait_edge(tap_edge(first, 10) + 100);
    drive_power(1'b1, 1'b1);
    wait_ack(1'b1);
    if (edge_index < tap_edge(first, 11)) fail("pwr_tx_off_ack rose before the tap boundary");
    reg_write(REG_CONTROL, 32'd0);
    reg_read(REG_DROP_LOADED, position);
    if (position[7:4] != 4'b0) fail("transmit slots still marked loaded in OFF");
    drive_power(1'b1, 1'b0);
    wait_edges(300);
    drive_power(1'b1, 1'b1);
    wait_edges(50);
    if (pwr_tx_off_ack !== 1'b1) fail("pwr_tx_off_ack fell while the request was high");
    drive_power(1'b0, 1'b1);
    wait_ack(1'b0);
    wait_edges(40);

    // reload the transmit drops of the current position
    reg_read(REG_POSITION, position);
    slot = position[17:16];
    for (int index = 0; index < 3; index++) load_drop(1'b1, int'(slot + 2'(index)));
    reg_write(REG_DROP_LOADED, {24'b0, 4'(1 << slot) | 4'(1 << (slot + 2'd1)) | 4'(1 << (slot + 2'd2)), 4'b0});
    enable_sweep = (current_tap() < 23) ? current_sweep() : current_sweep() + 1;
    wait_edge(tap_edge(enable_sweep, 23) + 60);
    reg_write(REG_CONTROL, 32'd1);

    last_sweep = first + ((position_count < 10) ? position_count : 10) - 1;
    if (last_sweep < enable_sweep + 3) last_sweep = enable_sweep + 3;
    wait_checked(last_sweep, TAPS - 1);
    expect_choice(first, 10, -1, 0);
    for (int sweep = first; sweep <= last_sweep; sweep++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        int key = checked_key(sweep, tap);
        if (return_sweep < 0 && (sweep > first || tap > 10) && checked_mode.exists(key) && checked_mode[key] == 0) begin
          return_sweep = sweep;
          if (tap != 0) fail($sformatf("transmit path returned at tap %0d of sweep %0d", tap, sweep));
        end
        if (return_sweep < 0 && (sweep > first || tap > 10)) expect_choice(sweep, tap, -1, 1);
        if (return_sweep >= 0) expect_choice(sweep, tap, -1, 0);
      end
    end
    if (return_sweep <= enable_sweep) fail($sformatf("transmit path returned at sweep %0d, enabled in sweep %0d",
                                                     return_sweep, enable_sweep));
  endtask

  // IDENTITY TRANSMIT ROOT
  task automatic run_identity();
    int first;
    for (int position = 0; position < position_count; position++) begin
      for (int set = 0; set < gain_set_count; set++) begin
        for (int line = 0; line < 1024; line++) begin
          if (expect_words[((position * gain_set_count + set) * 2) * 1024 + line] !==
              expect_words[((position * gain_set_count + set) * 2 + 1) * 1024 + line]) begin
            fail("case data: the identity root gives different words in the two modes");
            return;
          end
        end
      end
    end
    start_traffic(1'b1, rx_start_mask, tx_start_mask, 8);
    wait_first_sweep(first);
    wait_edge(tap_edge(first, 6) + 8);
    gain_burst(5, 1);
    wait_edge(tap_edge(first, 18) + 8);
    gain_burst(17, 1);
    wait_edge(tap_edge(first + 1, 8) + 60);
    reg_write(REG_CONTROL, 32'd0);
    wait_edge(tap_edge(first + 2, 12) + 60);
    reg_write(REG_CONTROL, 32'd1);
    wait_checked(first + 3, TAPS - 1);
    expect_choice(first, 5, 0, 0);
    expect_choice(first, 17, 0, 0);
    expect_choice(first + 1, 5, 1, 0);
    expect_choice(first + 1, 17, 1, -1);
    expect_choice(first + 2, 0, -1, 1);
    expect_choice(first + 3, 0, -1, 0);
  endtask

  // GAIN CONFLICTS
  task automatic run_conflicts();
    int first;
    start_traffic(1'b1, rx_start_mask, tx_start_mask);
    wait_first_sweep(first);

    // other banks and the bank being read
    wait_edge(tap_edge(first, 8) + 2);
    gain_burst(1, 1);
    gain_burst(12, 1);

    // the tap being read, with a burst for another tap behind it
    wait_edge(tap_edge(first, 20) + 40);
    gain_burst(20, 1);
    gain_burst(2, 1);

    // a burst that starts 16 cycles before its window
    wait_edge(tap_edge(first, 26) - 17);
    if (!gain_stream_idle()) fail("bench error: gain stream busy before tap 26");
    gain_burst(26, 1);

    // a burst with a gap across R(n)
    wait_edge(tap_edge(first, 29) - 41);
    if (!gain_stream_idle()) fail("bench error: gain stream busy before tap 29");
    gain_burst(29, 1, 0, 15);
    wait_edge(tap_edge(first, 29) + 3);
    gain_burst(29, 1, 16, 31);

    wait_checked(first + 1, TAPS - 1);
    expect_choice(first, 1, 0, -1);
    expect_choice(first, 12, 1, -1);
    expect_choice(first, 20, 0, -1);
    expect_choice(first, 2, 0, -1);
    expect_choice(first, 26, 0, -1);
    expect_choice(first, 29, 2, -1);
    expect_choice(first + 1, 1, 1, -1);
    expect_choice(first + 1, 2, 1, -1);
    expect_choice(first + 1, 12, 1, -1);
    expect_choice(first + 1, 20, 1, -1);
    expect_choice(first + 1, 26, 1, -1);
    expect_choice(first + 1, 29, 1, -1);

    run_held_cases(first + 3);
    run_saturation();
    run_held_backpressure();
  endtask

  // Counts of single bursts at COLUMNS = 2 without hold. Word 0 of the tap 4 burst is taken at an
  // even edge, which gives 21 held words, and 22 one edge later.
  task automatic run_held_cases(int sweep);
    held_settle();
    held_clear();
    wait_step(sweep, 0, 9);
    gain_burst(4, 1);
    held_settle();
    if (COLUMNS == 2) held_expect(21, "a tap 4 burst during tap 0");

    held_clear();
    wait_step(sweep, 2, 40);
    gain_burst(2, 0);
    wait_step(sweep, 3, 8);
    held_settle();
    held_expect(2, "a tap 2 burst in its own window");

    held_clear();
    wait_step(sweep, 4, T - 30);
    gain_burst(5, 1);
    held_settle();
    held_expect(2, "a tap 5 burst whose word 0 is taken 29 edges before its window");

    wait_checked(sweep + 1, TAPS - 1);
    expect_choice(sweep, 4, 1, -1);
    expect_choice(sweep, 2, 1, -1);
    expect_choice(sweep + 1, 2, 0, -1);
    expect_choice(sweep, 5, 0, -1);
    expect_choice(sweep + 1, 5, 1, -1);
  endtask

  // Held words at a third of the edges take about 200,000 edges to reach 0xFFFF.
  task automatic run_saturation();
    logic [31:0] value;
    longint guard = 0;
    held_clear();
    gain_flood = FLOOD_HELD;
    while (held_total - held_base_high < HELD_LIMIT + 256 && guard < 80) begin
      wait_edges(random_range(6000, 12000));
      held_read(value);
      guard++;
    end
    held_expect(HELD_LIMIT, "saturation");
    wait_edges(3000);
    held_expect(HELD_LIMIT, "more held words at saturation");

    // clear while words count
    held_clear();
    if (held_base_low == held_base_high) fail("no held word counted within the access range of the clear");
    held_read(value);
    gain_flood = FLOOD_OFF;
    held_settle();
    held_read(value);
    if (value > 32'd100) fail($sformatf("HELD_WORDS is %0d after the clear at saturation", value));
  endtask

  function automatic int used_set(int sweep, int tap);
    int key = checked_key(sweep, tap);
    if (!checked_gains.exists(key)) begin
      fail($sformatf("tap %0d of sweep %0d was never checked", tap, sweep));
      return 0;
    end
    return checked_gains[key];
  endfunction

  // Updates under back-pressure: one ahead of the word-0 limit, one behind it, one on the bank
  // being read and one in its own window, with the tap choices predicted in reader steps.
  task automatic run_held_backpressure();
    logic [31:0] value;
    int sweep = current_sweep() + 1;
    int late_old;
    int window_old;
    int early_set;
    int late_set;
    int bank_set;
    int window_set;
    backpressure_mode = 1'b1;
    backpressure_used = 1'b1;
    ready_pattern = 4;
    wait_checked(sweep - 1, TAPS - 1);
    late_old = used_set(sweep - 1, 16);
    window_old = used_set(sweep - 1, 28);
    early_set = (used_set(sweep - 1, 8) == 1) ? 0 : 1;
    late_set = (late_old == 1) ? 0 : 1;
    bank_set = (used_set(sweep - 1, 24) == 1) ? 0 : 1;
    window_set = (window_old == 1) ? 0 : 1;
    held_clear();
    wait_step(sweep, 7, T - 45);
    gain_burst(8, early_set);
    wait_step(sweep, 15, T - 20);
    gain_burst(16, late_set);
    wait_step(sweep, 17, 60);
    held_read(value);
    wait_step(sweep, 20, 30);
    gain_burst(24, bank_set);
    wait_step(sweep, 21, 10);
    held_read(value);
    wait_step(sweep, 28, 60);
    gain_burst(28, window_set);
    wait_step(sweep, 29, 60);
    held_settle();
    held_read(value);
    wait_checked(sweep + 1, TAPS - 1);
    ready_pattern = 0;
    expect_choice(sweep, 8, early_set, -1);
    expect_choice(sweep, 16, late_old, -1);
    expect_choice(sweep + 1, 16, late_set, -1);
    expect_choice(sweep, 24, bank_set, -1);
    expect_choice(sweep, 28, window_old, -1);
    expect_choice(sweep + 1, 28, window_set, -1);
    if (hold_blocked == 0) fail("no gain write met a hold edge");
  endtask

  // BACK-PRESSURE
  bit held_traffic_done = 1'b0;

  // Bursts rewrite set 0, so only the held word count and gain_ready show the hold edges. Each
  // sweep has a burst on the bank being read, one in its own window, one whose word 0 meets the
  // word-0 limit, and a clear while a burst counts.
  task automatic held_traffic(int first, int sweeps);
    logic [31:0] value;
    for (int sweep = first; sweep < first + sweeps; sweep++) begin
      int tap = random_range(3, 5);
      wait_step(sweep, tap, random_range(0, 60));
      gain_burst(tap + 4, 0);
      wait_step(sweep, tap + 8, random_range(0, 120));
      gain_burst(tap + 8, 0);
      wait_step(sweep, tap + 15, T - 33 + random_range(-8, 6));
      gain_burst(tap + 16, 0);
      wait_step(sweep, tap + 20, random_range(0, 100));
      held_read(value);
      wait_step(sweep, tap + 22, random_range(0, 20));
      gain_burst(tap + 26, 0);
      wait_step(sweep, tap + 22, 40);
      held_clear();
      held_read(value);
      wait_step(sweep, tap + 24, random_range(0, 100));
      held_read(value);
    end
    held_traffic_done = 1'b1;
  endtask

  task automatic run_backpressure();
    int first;
    int sweeps = position_count;
    start_traffic(1'b1, rx_start_mask, tx_start_mask);
    wait_first_sweep(first);
    wait_checked(first, 0);
    backpressure_mode = 1'b1;
    backpressure_used = 1'b1;
    fork
      held_traffic(first, sweeps);
    join_none
    for (int sweep = 0; sweep < sweeps; sweep++) begin
      case (sweep % 7)
        0: begin ready_pattern = 1; ready_percent = 50; end
        1: begin ready_pattern = 2; end
        2: begin ready_pattern = 1; ready_percent = 15; end
        3: begin ready_pattern = 3; end
        4: begin ready_pattern = 4; end
        5: begin ready_pattern = 1; ready_percent = 90; end
        default: begin ready_pattern = 1; ready_percent = 30; end
      endcase
      wait_checked(first + sweep, TAPS - 1);
    end
    ready_pattern = 0;
    if (!held_traffic_done) fail("held word traffic did not finish");
    if (hold_blocked == 0) fail("no gain write met a hold edge");
  endtask

  // CLOCK STOP DURING A RING ACCESS
  task automatic stop_clock();
    clk_running = 1'b0;
    clock_stop_from.push_back(core_edge_time);
    clock_stop_to.push_back(OPEN_END);
  endtask

  // clk stops the given number of edges after byte 6 of a write has entered, and stays stopped
  // through the whole window of a second write.
  task automatic clock_stop_trial(int stop_edges);
    int tag;
    int late_tag;
    realtime byte6;
    logic [1:0] op;
    logic [31:0] value;
    logic [31:0] again;
    reg_write(REG_INTERP_STEP, 32'h0000_0111);
    tag = ring_post(OP_WRITE, 6'd0, REG_INTERP_STEP, 32'h0000_0222, 1'b0);
    while (ring_started_tag[tag % TAGS] != tag) next_edge();
    byte6 = ring_edge_time[(ring_started_cycle[tag % TAGS] - 1) % 64] + 7.0 * ring_period;
    while (core_edge_time < byte6) next_edge();
    wait_edges(stop_edges - 1);
    stop_clock();
    late_tag = ring_post(OP_WRITE, 6'd0, REG_INTERP_STEP, 32'h0000_0333, 1'b0);
    ring_wait(tag);
    ring_wait(late_tag);
    repeat (20) ring_next();
    clk_running = 1'b1;

    wait_edges(200);
    reg_read(REG_INTERP_STEP, value);
    wait_edges(200);
    reg_read(REG_INTERP_STEP, again);
    op = ring_response_op[tag % TAGS];
    if (verbose) $display("clock stop %0d edges after byte 6: op %0d, INTERP_STEP %h", stop_edges, op, value);
    if (ring_response_op[late_tag % TAGS] !== OP_REFUSED) begin
      fail($sformatf("write sent while clk was stopped answered with op %0d", ring_response_op[late_tag % TAGS]));
    end
    if (value !== 32'h0000_0111 && value !== 32'h0000_0222) begin
      fail($sformatf("INTERP_STEP is %h after clk stopped %0d edges after byte 6", value, stop_edges));
    end
    if (op === OP_DONE && value !== 32'h0000_0222) fail("write answered with op 2 was not carried out");
    if (again !== value) fail($sformatf("INTERP_STEP changed from %h to %h after clk ran again", value, again));

    reg_write(REG_INTERP_STEP, 32'h0000_0400 + 32'(stop_edges));
    reg_expect(REG_INTERP_STEP, 32'h0000_0400 + 32'(stop_edges));
  endtask

  // clk stops the given number of edges after byte 6 of a read and stays stopped until the
  // response has left. The write just before it leaves zero in the core's response register,
  // so a response taken before its data is loaded reads zero instead of the register value.
  task automatic clock_stop_read_trial(int stop_edges);
    logic [31:0] value = 32'h0000_0500 + 32'(stop_edges);
    realtime byte6;
    int tag;
    reg_write(REG_INTERP_STEP, value);
    tag = ring_post(OP_READ, 6'd0, REG_INTERP_STEP, 32'b0, 1'b0);
    clock_stop_read_tag = tag;
    clock_stop_read_edges = stop_edges;
    clock_stop_read_value = value;
    while (ring_started_tag[tag % TAGS] != tag) next_edge();
    byte6 = ring_edge_time[(ring_started_cycle[tag % TAGS] - 1) % 64] + 7.0 * ring_period;
    while (core_edge_time < byte6) next_edge();
    wait_edges(stop_edges - 1);
    stop_clock();
    ring_wait(tag);
    clk_running = 1'b1;
    clock_stop_read_tag = -1;

    // a delayed access is answered within 10 ring_clk cycles
    wait_edges(100);
  endtask

  // ROOT WRITES AT THE ADVANCING BOUNDARY
  // Core reset, then INTERP_STEP 4096 with slots 0 and 1 loaded on both sides, so the position
  // holds at (0, 4096) and the transmit side becomes active.
  task automatic boundary_restart();
    int first;
    core_reset_pulse(8);
    wait_edges(40);
    reg_write(REG_INTERP_STEP, 32'd4096);
    reg_write(REG_CONTROL, 32'd1);
    reg_write(REG_DROP_LOADED, {24'b0, tx_start_mask, rx_start_mask});
    wait_first_sweep(first);
    wait_active(1'b1);
  endtask

  // Byte 6 of a root write to slot 2 enters offset edges before the next transmit sweep
  // boundary, and boundary_lead ahead of a clk edge. To put it there, one low phase of ring_clk
  // is stretched while the ring is idle. The write carries the root that the slot already
  // holds, so the coefficients stay predictable whichever order is taken.
  task automatic boundary_trial(bit transmit, int offset, output logic [1:0] op);
    logic [11:0] addr = {transmit ? REG_TX_ROOTS : REG_RX_ROOTS, 2'd2, 6'd19};
    logic [31:0] data = transmit ? drops_tx[2 * 64 + 19] : drops_rx[2 * 64 + 19];
    longint  boundary_step;
    realtime period;
    realtime byte6;
    realtime entered;
    int      lead;
    int      tag;
    logic [31:0] position;
    logic [31:0] errors;

    boundary_step = longint'(current_sweep() + 1) * SWEEP_EDGES;
    if (step_index > boundary_step - 1500) boundary_step += SWEEP_EDGES;
    if (pwr_tx_active !== 1'b1) fail("transmit side not active before a root write at the boundary");
    reg_expect(REG_POSITION, 32'h0000_1000);
    reg_write(REG_ERROR, 32'h0000_000f);
    reg_write(REG_DROP_LOADED, 32'h0000_0044);
    if (step_index > boundary_step - offset - 140) fail("bench error: slot 2 marked loaded too late");
    while (step_index < boundary_step - offset - 140) next_edge();

    ring_next();
    period = ring_edge_time[ring_cycle % 64] - ring_edge_time[(ring_cycle - 1) % 64];
    byte6 = core_edge_time + real'(boundary_step - step_index - offset) * clk_period - boundary_lead;
    lead = int'($floor((byte6 - ring_edge_time[ring_cycle % 64]) / period));
    if (lead < 8) fail("bench error: too little time to place the root write");
    ring_stretch = byte6 - ring_edge_time[ring_cycle % 64] - real'(lead) * period;
    repeat (lead - 7) ring_next();
    boundary_addr = addr;
    boundary_byte6 = byte6;
    tag = ring_post(OP_WRITE, 6'd0, addr, data, 1'b0);
    boundary_tag = tag;
    ring_wait(tag);
    op = ring_response_op[tag % TAGS];
    entered = ring_edge_time[(ring_started_cycle[tag % TAGS] + 6) % 64];
    if (entered - byte6 > 0.01 || byte6 - entered > 0.01) begin
      fail($sformatf("bench error: byte 6 of the root write entered at %0t, %0t was due", entered, byte6));
    end

    reg_read(REG_POSITION, position);
    reg_read(REG_ERROR, errors);
    if (verbose) $display("root write %h %0d edges before the boundary: op %0d, POSITION %h, ERROR %h", addr, offset, op,
                          position, errors);
    if (op === OP_DONE && (position !== 32'h0000_1000 || errors !== 32'h0000_0002)) begin
      fail($sformatf("root write %h %0d edges before the boundary answered op 2, then POSITION %h ERROR %h", addr, offset,
                     position, errors));
    end else if (op === OP_REFUSED && (position !== 32'h0001_1000 || errors !== 32'h0000_0001)) begin
      fail($sformatf("root write %h %0d edges before the boundary answered op 3, then POSITION %h ERROR %h", addr, offset,
                     position, errors));
    end
  endtask

  // A coarse pass finds an offset at which the write is refused, and a fine pass then tries
  // every offset above it, so that one trial puts the access edge on the boundary itself.
  task automatic boundary_writes(bit transmit);
    int refused_at = -1;
    int sweep;
    logic [1:0] op;
    boundary_restart();
    for (int offset = 60; offset >= 0 && refused_at < 0; offset -= 6) begin
      boundary_trial(transmit, offset, op);
      if (op === OP_REFUSED) refused_at = offset;
    end
    if (refused_at < 0) begin
      fail("no root write was refused at the boundary");
      return;
    end

    boundary_restart();
    for (int offset = refused_at + 5; offset > refused_at; offset--) begin
      boundary_trial(transmit, offset, op);
      if (op === OP_REFUSED) break;
    end

    sweep = current_sweep();
    wait_checked(sweep + 2, TAPS - 1);
    for (int tap = 0; tap < TAPS; tap++) expect_choice(sweep + 2, tap, -1, 0);
  endtask

  // REGISTER RING
  localparam logic [11:0] UNMAPPED [5] = '{12'h009, 12'h00f, 12'h010, 12'h7ff, 12'ha00};

  task automatic run_ring();
    int first;
    int mark_sweep;
    logic [1:0] op;
    logic [31:0] value;

    // register map
    reg_expect(REG_ID, ID_RELEASE);
    reg_write(REG_CONTROL, 32'hffff_ffff);
    reg_expect(REG_CONTROL, 32'd1);
    reg_write(REG_CONTROL, 32'd0);
    reg_expect(REG_CONTROL, 32'd0);
    reg_write(REG_INTERP_STEP, 32'h0000_1fff);
    reg_expect(REG_INTERP_STEP, 32'd4096);
    reg_write(REG_INTERP_STEP, 32'd4097);
    reg_expect(REG_INTERP_STEP, 32'd4096);
    reg_write(REG_INTERP_STEP, 32'd4095);
    reg_expect(REG_INTERP_STEP, 32'd4095);
    reg_expect(REG_POSITION, 32'd0);
    reg_expect(REG_DROP_LOADED, 32'd0);
    reg_expect(REG_ERROR, 32'd0);
    reg_read(REG_STATUS, value);
    reg_read(REG_SWEEP_COUNT, value);

    // write-only and unmapped addresses
    expect_refused(OP_READ, 12'h800, 32'd0);
    reg_expect(REG_ERROR, 32'd8);
    reg_write(REG_ERROR, 32'd8);
    reg_expect(REG_ERROR, 32'd0);
    expect_refused(OP_READ, 12'h9ff, 32'd0);
    expect_refused(OP_READ, 12'h7ff, 32'd0);
    expect_refused(OP_READ, 12'ha00, 32'd0);
    expect_refused(OP_READ, 12'hfff, 32'd0);
    expect_refused(OP_WRITE, 12'h123, 32'h1234_5678);
    reg_expect(REG_ERROR, 32'd8);
    reg_write(REG_ERROR, 32'hffff_ffff);
    reg_expect(REG_ERROR, 32'd0);

    // release 1.2 map
    held_expect(0, "the core reset");
    held_clear();
    held_expect(0, "a clear with no held word");
    reg_expect(REG_ID, ID_RELEASE);
    reg_read(REG_SWEEP_COUNT, value);
    reg_expect(REG_ERROR, 32'd0);
    foreach (UNMAPPED[index]) begin
      expect_refused(OP_READ, UNMAPPED[index], 32'd0);
      reg_expect(REG_ERROR, 32'd8);
      reg_write(REG_ERROR, 32'd8);
      expect_refused(OP_WRITE, UNMAPPED[index], 32'h8765_4321 ^ 32'(UNMAPPED[index]));
      reg_expect(REG_ERROR, 32'd8);
      reg_write(REG_ERROR, 32'd8);
    end
    reg_expect(REG_ERROR, 32'd0);
    reg_expect(REG_ID, ID_RELEASE);
    held_expect(0, "accesses to unmapped addresses");

    // frames for other nodes and responses pass through
    ring_transfer(OP_READ, 6'd1, REG_STATUS, 32'h0, op, value);
    ring_transfer(OP_WRITE, 6'd5, REG_CONTROL, 32'hcafe_0001, op, value);
    ring_transfer(OP_READ, 6'd63, 12'h9ab, 32'h0102_0304, op, value);
    ring_transfer(OP_DONE, 6'd3, REG_ID, 32'h5343_0201, op, value);
    ring_transfer(OP_REFUSED, 6'd0, REG_CONTROL, 32'h0000_0001, op, value);
    if (op !== OP_REFUSED || value !== 32'd1) fail("response frame with hop 0 was changed");
    reg_expect(REG_CONTROL, 32'd0);

    // runs of other lengths are dropped
    void'(ring_post(OP_WRITE, 6'd0, REG_CONTROL, 32'd1, 1'b0, 1));
    void'(ring_post(OP_WRITE, 6'd0, REG_CONTROL, 32'd1, 1'b0, 6));
    void'(ring_post(OP_WRITE, 6'd0, REG_CONTROL, 32'd1, 1'b0, 8));
    reg_expect(REG_CONTROL, 32'd0);

    // clk stopped during a write
    for (int stop_edges = 10; stop_edges <= 40; stop_edges++) clock_stop_trial(stop_edges);

    // clk stopped during a read
    for (int stop_edges = 10; stop_edges <= 40; stop_edges++) clock_stop_read_trial(stop_edges);
    reg_write(REG_INTERP_STEP, 32'(step_param));

    // traffic from slots 0 and 1
    start_traffic(1'b1, rx_start_mask, tx_start_mask);
    wait_first_sweep(first);
    reg_read(REG_STATUS, value);
    expect_refused(OP_WRITE, {REG_RX_ROOTS, 2'd0, 6'd5}, 32'h0fff_0fff);
    reg_read(REG_ERROR, value);
    if (!value[0]) fail("ERROR[0] not set by a refused root write");
    expect_refused(OP_WRITE, {REG_TX_ROOTS, 2'd1, 6'd9}, 32'h0800_0800);
    reg_expect(REG_DROP_LOADED, {24'b0, tx_start_mask, rx_start_mask});
    reg_write(REG_ERROR, 32'd1);
    reg_write({REG_RX_ROOTS, 2'd3, 6'd0}, 32'h0123_0456);

    // the weight runs out with no newer drop
    wait_edge(tap_edge(first + 1, 2) + 60);
    reg_expect(REG_POSITION, 32'd4096);
    reg_read(REG_ERROR, value);
    if (!value[1]) fail("ERROR[1] not set when the weight reached 4096");
    reg_write(REG_ERROR, 32'd2);
    reg_read(REG_ERROR, value);
    if (value[1]) fail("ERROR[1] not cleared");
    wait_edge(tap_edge(first + 2, 2) + 60);
    reg_read(REG_ERROR, value);
    if (!value[1]) fail("ERROR[1] not set again by the held weight");
    reg_read(REG_SWEEP_COUNT, value);

    // slot 2 written during the interpolator read bursts
    wait_edge(tap_edge(current_sweep() + 1, 1));
    load_drop(1'b0, 2);
    wait_edge(tap_edge(current_sweep() + 1, 0) - 30);
    load_drop(1'b1, 2);
    reg_write(REG_DROP_LOADED, 32'h0000_0044);
    mark_sweep = current_sweep();
    reg_read(REG_STATUS, value);
    wait_checked(mark_sweep + 4, TAPS - 1);
    if (!checked_position.exists(checked_key(mark_sweep + 4, 0)) ||
        checked_position[checked_key(mark_sweep + 3, 0)] != position_index({2'd1, 13'd2048}) ||
        checked_position[checked_key(mark_sweep + 4, 0)] != position_index({2'd1, 13'd4096})) begin
      fail("the position did not advance to drop 1 after slot 2 was loaded");
    end
    reg_expect(REG_POSITION, {14'b0, 2'd1, 3'b0, 13'd4096});
    reg_read(REG_STATUS, value);

    // root writes to slot a + 2 at the boundary that advances the position
    boundary_lead = 0.001 * real'(random_range(100, 700));
    boundary_writes(1'b0);
    boundary_writes(1'b1);
  endtask

  // RESETS
  task automatic check_power_on();
    logic [31:0] value;
    reg_expect(REG_ID, ID_RELEASE);
    reg_expect(REG_CONTROL, 32'd0);
    reg_expect(REG_INTERP_STEP, 32'd0);
    reg_expect(REG_DROP_LOADED, 32'd0);
    reg_expect(REG_POSITION, 32'd0);
    reg_expect(REG_ERROR, 32'd0);
    held_expect(0, "power-on");
    reg_read(REG_SWEEP_COUNT, value);
    reg_read(REG_STATUS, value);
    if (value[7:0] !== 8'd0 || value[12:11] !== 2'd0) fail($sformatf("STATUS is %h after power-on", value));
    reg_write({REG_RX_ROOTS, 8'h00}, 32'h0000_0400);
  endtask

  task automatic ring_transfer_trials();
    logic [31:0] value;
    for (int offset = 16; offset <= 64; offset++) begin
      int tag;
      int value_written = 100 + offset;
      bit is_write = (offset % 2 == 0);
      tag = ring_post(is_write ? OP_WRITE : OP_READ, 6'd0, is_write ? REG_INTERP_STEP : REG_ID,
                      is_write ? 32'(value_written) : 32'd0, 1'b0);
      while (ring_started_tag[tag % TAGS] != tag) next_edge();
      wait_edges(offset);
      core_reset_pulse(8);
      ring_wait(tag);
      wait_edges(6);
      if (is_write) begin
        reg_read(REG_INTERP_STEP, value);
        if (value != 32'd0 && value != 32'(value_written)) fail($sformatf("INTERP_STEP is %0d after trial %0d", value,
                                                                          offset));
      end
    end
    for (int offset = 0; offset <= 24; offset++) begin
      int tag;
      logic [31:0] previous = model_register(REG_INTERP_STEP);
      tag = ring_post(OP_WRITE, 6'd0, REG_INTERP_STEP, 32'(200 + offset), 1'b0);
      while (ring_started_tag[tag % TAGS] != tag) ring_next();
      while (ring_cycle < ring_started_cycle[tag % TAGS] + offset - 1) ring_next();
      ring_reset_pulse(8);
      repeat (4) ring_next();
      reg_read(REG_INTERP_STEP, value);
      if (value != previous && value != 32'(200 + offset)) fail($sformatf("INTERP_STEP is %0d after ring trial %0d",
                                                                        value, offset));
    end
  endtask

  task automatic ring_first_frame(logic [11:0] addr = REG_ID);
    int tag;
    repeat (3) ring_next();
    tag = ring_post(OP_READ, 6'd0, addr, 32'd0, 1'b0);
    ring_wait(tag);
    if (ring_started_cycle[tag % TAGS] != ring_high_cycle + 3) fail("first frame after the ring reset was late");
    if (ring_response_op[tag % TAGS] !== OP_DONE) fail("first frame after the ring reset was not answered");
  endtask

  task automatic core_reset_with_gain(int length, int tap = 9);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.02;
    gain_burst(tap, 0);
    repeat (length - 4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait_edge(8);
    if (first_take_edge != 3) fail($sformatf("first gain word after the core reset taken at edge %0d", first_take_edge));
  endtask

  // The reset is placed so that edge 2, the first edge out of reset, falls just after byte 6 of
  // a read of HELD_WORDS has entered, so the read is done there or later, or refused.
  task automatic core_reset_with_read(int length);
    int tag = ring_post(OP_READ, 6'd0, HELD_WORDS_ADDRESS, 32'd0, 1'b0);
    realtime byte6;
    while (ring_started_tag[tag % TAGS] != tag) next_edge();
    byte6 = ring_edge_time[(ring_started_cycle[tag % TAGS] - 1) % 64] + 7.0 * ring_period;
    while ($realtime + real'(length + 4) * clk_period < byte6) next_edge();
    core_reset_with_gain(length);
    ring_wait(tag);
    if (verbose) $display("read of HELD_WORDS after the core reset: op %0d data %h", ring_response_op[tag % TAGS],
                          ring_response_data[tag % TAGS]);
  endtask

  // Frames for this node arrive every RING_LATENCY ring cycles through a core reset of about
  // 1,000 ns, and edge 2 is placed so that byte 0 of the INTERP_STEP write after them enters
  // offset ns after it, or up to one clk period less. Down to -25 ns the write's byte 6 still
  // enters after the release, and at the top offsets the last frame of the train has its whole
  // window after the release too, so the model expects op 2 for both.
  task automatic long_reset_trial(int offset);
    localparam int TRAIN_FRAMES = 13;
    logic [31:0] step_value = 32'h0000_0300 + 32'(offset);
    int          train [$];
    int          last_tag;
    int          write_tag;
    int          read_tag;
    realtime     byte0;
    realtime     release_time;
    realtime     measured;

    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    for (int index = 0; index < TRAIN_FRAMES; index++) begin
      if (index % 2 == 0) train.push_back(ring_post(OP_READ, 6'd0, REG_ID, 32'd0, 1'b0));
      else train.push_back(ring_post(OP_WRITE, 6'd0, REG_INTERP_STEP, 32'h0000_0200 + 32'(index), 1'b0));
    end
    write_tag = ring_post(OP_WRITE, 6'd0, REG_INTERP_STEP, step_value, 1'b0);
    read_tag = ring_post(OP_READ, 6'd0, REG_INTERP_STEP, 32'd0, 1'b0);

    // release
    last_tag = train[TRAIN_FRAMES - 1];
    while (ring_started_tag[last_tag % TAGS] != last_tag) next_edge();
    byte0 = ring_edge_time[(ring_started_cycle[last_tag % TAGS] - 1) % 64] + real'(RING_LATENCY + 1) * ring_period;
    if (core_edge_time + 3.0 * clk_period >= byte0 - real'(offset)) begin
      fail("bench error: no time left to place the release");
    end
    while (core_edge_time + 3.0 * clk_period < byte0 - real'(offset)) next_edge();
    #0.08;
    rst_n = 1'b1;
    wait_edge(2);
    release_time = core_edge_time;

    // frames after the release
    ring_wait(write_tag);
    ring_wait(read_tag);
    measured = ring_edge_time[ring_started_cycle[write_tag % TAGS] % 64] - release_time;
    if (verbose) $display("long core reset, byte 0 %0.2f ns after edge 2: write op %0d, read op %0d data %h", measured,
                          ring_response_op[write_tag % TAGS], ring_response_op[read_tag % TAGS],
                          ring_response_data[read_tag % TAGS]);
    if (measured > real'(offset) + 0.01 || measured < real'(offset) - clk_period - 0.01) begin
      fail($sformatf("bench error: byte 0 entered %0.2f ns after edge 2, %0d ns was due", measured, offset));
    end
    if (ring_response_op[write_tag % TAGS] !== OP_DONE) begin
      fail($sformatf("INTERP_STEP write with byte 0 %0.2f ns after the core release answered op %0d", measured,
                     ring_response_op[write_tag % TAGS]));
    end
    if (ring_response_op[read_tag % TAGS] !== OP_DONE || ring_response_data[read_tag % TAGS] !== step_value) begin
      fail($sformatf("INTERP_STEP read after the core release answered op %0d with %h, expected op 2 with %h",
                     ring_response_op[read_tag % TAGS], ring_response_data[read_tag % TAGS], step_value));
    end
  endtask

  task automatic expect_gain_every_edge(int edges, string after);
    repeat (edges) begin
      next_edge();
      if (last_take_cycle != cycle) fail($sformatf("no gain word taken at cycle %0d after %s", cycle, after));
    end
  endtask

  // ROOT WRITES MET BY A CORE RESET
  // Trial t writes one root of slot 0 while the side is not started, and the synchronized core
  // reset first takes hold t - 12 edges after the write's access edge. The trials of a batch are
  // read back together through the coefficients after one restart, two to a line of the matrix
  // (a receive root row, a transmit root column), because each restart takes two sweeps.
  localparam int ROOT_TRIALS = 25;
  localparam int ROOT_BATCH = 16;
  localparam int REQUEST_RING_EDGES = 9;       // byte 0 entering to the request rising
  localparam int REQUEST_TO_ACCESS = 5;        // first clk edge that samples the request to the access edge
  localparam int PLAN_EDGES = 100;             // clk edges from placing a trial to its request

  logic [11:0] trial_address [0:ROOT_TRIALS-1];
  logic [31:0] trial_old [0:ROOT_TRIALS-1];
  logic [31:0] trial_new [0:ROOT_TRIALS-1];
  int          trial_tag [0:ROOT_TRIALS-1];
  int          trial_seen [0:ROOT_TRIALS-1];  // 0 old root, 1 new root, 2 neither, 3 not told apart

  function automatic int trial_line(int trial);
    return (trial % ROOT_BATCH) % 8;
  endfunction

  function automatic logic [11:0] trial_root_address(bit transmit, int trial);
    logic [2:0] line = 3'(trial_line(trial));
    logic [2:0] other = ((trial % ROOT_BATCH) < 8) ? 3'd3 : 3'd4;
    if (transmit) return {REG_TX_ROOTS, 2'd0, other, line};
    return {REG_RX_ROOTS, 2'd0, line, other};
  endfunction

  // The ring node takes a frame at ring edge k + 8 for byte 0 at k and raises the request at
  // k + 9. That edge is put a random lead ahead of a clk edge, so the access edge is five clk
  // edges after it: two synchronizer stages, then the third edge with the request level high.
  task automatic root_reset_trial(bit transmit, int trial);
    int          reset_edge = trial - ROOT_TRIALS / 2;
    logic [11:0] address = trial_root_address(transmit, trial);
    realtime     period;
    realtime     lead_time;
    realtime     request_time;
    realtime     raised;
    longint      access_cycle;
    int          lead;
    int          tag;

    trial_address[trial] = address;
    trial_old[trial] = model.roots[transmit][address[7:0]];
    trial_new[trial] = trial_old[trial] ^ 32'h0400_0400;  // 1.0 away in both parts

    ring_next();
    period = ring_edge_time[ring_cycle % 64] - ring_edge_time[(ring_cycle - 1) % 64];
    lead_time = 0.001 * real'(random_range(100, 700));
    request_time = core_edge_time + real'(PLAN_EDGES) * clk_period - lead_time;
    access_cycle = cycle + PLAN_EDGES + REQUEST_TO_ACCESS;
    lead = int'($floor((request_time - ring_edge_time[ring_cycle % 64]) / period));
    if (lead < REQUEST_RING_EDGES + 1) fail("bench error: too little time to place the root write");
    ring_stretch = request_time - ring_edge_time[ring_cycle % 64] - real'(lead) * period;
    repeat (lead - REQUEST_RING_EDGES - 1) ring_next();
    tag = ring_post(OP_WRITE, 6'd0, address, trial_new[trial], 1'b0);
    trial_tag[trial] = tag;
    root_trial_tag = tag;

    while (cycle < access_cycle + reset_edge - 4) next_edge();
    core_reset_pulse(8);
    ring_wait(tag);
    root_trial_tag = -1;
    raised = ring_edge_time[(ring_started_cycle[tag % TAGS] + REQUEST_RING_EDGES) % 64];
    if (raised - request_time > 0.01 || request_time - raised > 0.01) begin
      fail($sformatf("bench error: the request of root write %h rose at %0t, %0t was due", address, raised,
                     request_time));
    end
  endtask

  // Every kept word of the line matches the model.
  function automatic bit line_matches(bit transmit, int line);
    int compared = 0;
    for (int element = 0; element < TAPS * 64; element++) begin
      int tap = element / 64;
      int row = (element / 8) % 8;
      int column = element % 8;
      int word = row * 4 + column / 2;
      if (probe_filled[tap][word] && (transmit ? column : row) == line) begin
        if (model_element(probe_entry[tap], row, column) !== probe_words[tap][word][32 * (column % 2) +: 32]) return 1'b0;
        compared++;
      end
    end
    return compared > 0;
  endfunction

  // Exactly one choice of old and new roots for the trials of a line must give its words.
  function automatic void resolve_root_trials(bit transmit, int first, int last);
    for (int line = 0; line < 8; line++) begin
      int members [$];
      int found = 0;
      int fits = 0;
      for (int trial = first; trial <= last; trial++) if (trial_line(trial) == line) members.push_back(trial);
      for (int choice = 0; choice < (1 << members.size()); choice++) begin
        foreach (members[index]) begin
          int trial = members[index];
          model.roots[transmit][trial_address[trial][7:0]] = choice[index] ? trial_new[trial] : trial_old[trial];
        end
        if (line_matches(transmit, line)) begin
          found = choice;
          fits++;
        end
      end
      foreach (members[index]) begin
        int trial = members[index];
        trial_seen[trial] = (fits == 0) ? 2 : (fits > 1) ? 3 : int'(found[index]);
        model.roots[transmit][trial_address[trial][7:0]] = (trial_seen[trial] == 1) ? trial_new[trial] : trial_old[trial];
      end
    end
  endfunction

  function automatic string reset_edge_text(int trial);
    int reset_edge = trial - ROOT_TRIALS / 2;
    return $sformatf("%s%0d", (reset_edge < 0) ? "-" : "+", (reset_edge < 0) ? -reset_edge : reset_edge);
  endfunction

  function automatic void judge_root_trials(bit transmit, int first, int last);
    string seen_name [4] = '{"old", "new", "neither", "unclear"};
    string side = "receive";
    if (transmit) side = "transmit";
    for (int trial = first; trial <= last; trial++) begin
      logic [1:0] op = ring_response_op[trial_tag[trial] % TAGS];
      $display("%s root %h, core reset from access edge %s: op %0d, %s root", side, trial_address[trial],
               reset_edge_text(trial), op, seen_name[trial_seen[trial]]);
    end
    for (int trial = first; trial <= last; trial++) begin
      logic [1:0] op = ring_response_op[trial_tag[trial] % TAGS];
      if (trial_seen[trial] == 3) begin
        fail($sformatf("bench error: the coefficients do not tell root write %h apart", trial_address[trial]));
      end else if (!(op === OP_DONE && trial_seen[trial] == 1) && !(op === OP_REFUSED && trial_seen[trial] == 0)) begin
        fail($sformatf("root write %h with the core reset from access edge %s answered op %0d, %s root in the store",
                       trial_address[trial], reset_edge_text(trial), op, seen_name[trial_seen[trial]]));
      end
    end
    for (int line = 0; line < TAPS * WORDS; line++) begin
      int tap = line / WORDS;
      int word = line % WORDS;
      if (probe_filled[tap][word] && probe_words[tap][word] !== model_word(probe_entry[tap], word)) begin
        fail($sformatf("tap %0d word %0d is %h after the root writes, expected %h", tap, word, probe_words[tap][word],
                       model_word(probe_entry[tap], word)));
      end
      probe_filled[tap][word] = 1'b0;
    end
  endfunction

  // A core reset first stops the side, so that slot 0 takes writes. Taps 0 to 3 of the first
  // sweep after the restart read the batch back.
  task automatic root_reset_sweep(bit transmit);
    int first;
    for (int start = 0; start < ROOT_TRIALS; start += ROOT_BATCH) begin
      int last = (start + ROOT_BATCH > ROOT_TRIALS) ? ROOT_TRIALS - 1 : start + ROOT_BATCH - 1;
      core_reset_pulse(8);
      wait_edges(40);
      root_probe = 1'b1;
      for (int trial = start; trial <= last; trial++) root_reset_trial(transmit, trial);
      restart_traffic(1'b1);
      wait_first_sweep(first);
      wait_checked(first, 3);
      root_probe = 1'b0;
      roots_changed = 1'b1;
      resolve_root_trials(transmit, start, last);
      judge_root_trials(transmit, start, last);
    end
  endtask

  // RING RESET MET BY A FORWARDED FRAME
  // A read for the node three hops on passes through, and ring_rst_n falls a fraction of a
  // ring_clk period after edge f - 1. The ring reset clears the node at f + 2, the edge at which
  // byte index of the frame would leave, or the edge after the frame for index 7.
  localparam real RESET_PHASES [4] = '{0.1, 0.35, 0.6, 0.85};

  int ring_byte_trials = 0;

  task automatic ring_byte_trial(int index, real phase);
    int     tag = ring_post(OP_READ, 6'd3, REG_ID, 32'd0, 1'b0);
    longint clear_cycle;

    while (ring_started_tag[tag % TAGS] != tag) ring_next();
    clear_cycle = ring_started_cycle[tag % TAGS] + RING_LATENCY + index;
    while (ring_cycle < clear_cycle - 3) ring_next();
    #(phase * ring_period - 0.5);
    ring_rst_n = 1'b0;

    // edges f and f + 1
    repeat (2) ring_next();
    if (index > 0 && ring_valid_seen !== 1'b1) begin
      fail($sformatf("byte %0d of a forwarded frame missing at the edge before the ring reset clears the node",
                     index - 1));
    end

    // edge f + 2
    ring_next();
    if (ring_valid_seen !== 1'b0) begin
      fail($sformatf("ring_out_valid is %b at the edge at which the ring reset clears the node (byte %0d, phase %0.2f)",
                     ring_valid_seen, index, phase));
    end

    repeat (5) @(posedge ring_clk);
    #(phase * ring_period);
    ring_rst_n = 1'b1;
    ring_byte_trials++;
  endtask

  task automatic ring_byte_trials_all();
    for (int index = 0; index <= FRAME_BYTES; index++) begin
      foreach (RESET_PHASES[phase]) ring_byte_trial(index, RESET_PHASES[phase]);
    end
    ring_first_frame();
  endtask

  // CORE RESET MET BY A GAIN TRAIN
  // A train is two bursts sent back to back, for taps r - 14 and r - 13 while tap r is read.
  // Both banks stay free, and the port takes a word at every edge. rst_n falls a fraction of a
  // clk period after edge f - 1, so that the core reset takes hold at f + 2 when a coefficient
  // word is due and word position of the train is offered (64 is the edge after the train).
  // The next bring-up reads both taps back.
  localparam int TRAIN_WORDS = 2 * WORDS;
  localparam int GAIN_QUARTER = 8192;

  int train_taps [0:1];
  int train_sets [0:1];
  bit train_open = 1'b0;
  int train_trials = 0;

  // The resets case holds one gain set. The trials add a second one of random gains at a
  // quarter of full scale, whose coefficients come from the root model.
  function automatic void add_gain_set();
    for (int line = 0; line < TAPS * WORDS; line++) begin
      logic [63:0] value;
      for (int part = 0; part < 4; part++) value[16 * part +: 16] = 16'(random_range(-GAIN_QUARTER, GAIN_QUARTER - 1));
      if (value == gain_sets[line]) value[0] = !value[0];
      gain_sets[1024 + line] = value;
      model.gains[1024 + line] = value;
    end
    gain_set_count = 2;
  endfunction

  function automatic logic [9:0] train_addr(int position);
    return {5'(train_taps[position / WORDS]), 5'(position % WORDS)};
  endfunction

  // The roots of slot 0 stay in the store through the core reset.
  task automatic train_bring_up();
    int first;
    wait_edge(40);
    reg_write(REG_INTERP_STEP, 32'd0);
    reg_write(REG_DROP_LOADED, 32'h0000_0003);
    wait_first_sweep(first);
    if (!train_open) return;
    wait_checked(first, train_taps[1]);
    for (int index = 0; index < 2; index++) expect_choice(first, train_taps[index], train_sets[index], 1);
    train_open = 1'b0;
  endtask

  task automatic gain_train_trial(int position, real phase);
    int     first = first_coef_sweep;
    int     tap = 16 + random_range(0, 7);
    int     target = tap_edge(first, tap) + TRAIN_WORDS + 2 + random_range(0, T / 4);
    int     reset_edge = -1;
    int     coefficient_tap = 0;
    int     coefficient_word = 0;
    longint reset_cycle;
    longint start_cycle;

    train_taps[0] = tap - 14;
    train_taps[1] = tap - 13;
    for (int index = 0; index < 2; index++) train_sets[index] = (match_gains(train_taps[index]) == 1) ? 0 : 1;
    if (position < TRAIN_WORDS) begin
      int line = int'(train_addr(position));
      if (!gain_known[line] || gain_shadow[line] === gain_sets[train_sets[position / WORDS] * 1024 + line]) begin
        fail($sformatf("bench error: word %0d of the train does not change its bank", position));
      end
    end
    if (!core_up || !offsets_known || first < 0 || edge_index >= tap_edge(first, tap) || !gain_stream_idle()) begin
      fail("bench error: no room for a gain train before tap r");
    end

    // coefficient word due at f + 2
    for (int n = tap - 4; n <= tap; n++) begin
      for (int word = 0; word < WORDS; word++) begin
        int leave = tap_edge(first, n) + word_offset[word];
        if (leave >= target && (reset_edge < 0 || leave < reset_edge)) begin
          reset_edge = leave;
          coefficient_tap = n;
          coefficient_word = word;
        end
      end
    end
    if (reset_edge < 0 || reset_edge >= tap_edge(first, tap + 2)) begin
      fail("bench error: no coefficient word after the train");
    end
    reset_cycle = edge0_cycle + reset_edge;
    start_cycle = reset_cycle - position;

    fork
      begin
        while (cycle < start_cycle - 1) next_edge();
        gain_burst(train_taps[0], train_sets[0]);
        gain_burst(train_taps[1], train_sets[1]);
      end
      begin
        while (cycle < reset_cycle - 3) next_edge();
        #(phase * clk_period - 0.02);
        rst_n = 1'b0;

        // edges f and f + 1
        for (int back = 2; back >= 1; back--) begin
          next_edge();
          if (position - back >= 0 && position - back < TRAIN_WORDS &&
              (last_take_cycle != cycle || last_take_addr !== train_addr(position - back))) begin
            fail($sformatf("word %0d of the train not taken %0d edges before the core reset takes hold",
                           position - back, back));
          end
        end
        if (expected_taps.size() == 0 || expected_taps[0].sweep != first || expected_taps[0].tap != coefficient_tap ||
            coef_word != coefficient_word) begin
          fail($sformatf("bench error: word %0d of tap %0d is not the next coefficient word", coefficient_word,
                         coefficient_tap));
        end

        // edge f + 2
        next_edge();
        if (position < TRAIN_WORDS && (gain_valid !== 1'b1 || gain_addr !== train_addr(position))) begin
          fail($sformatf("bench error: word %0d of the train not offered at the first edge of the core reset",
                         position));
        end
        if (last_take_cycle == cycle) begin
          fail($sformatf("word %0d of the train taken at the first edge of the core reset (phase %0.2f)", position,
                         phase));
        end
        if (coef_valid_seen !== 1'b0) begin
          fail($sformatf("coef_valid is %b at the first edge of the core reset, word %0d of tap %0d due (phase %0.2f)",
                         coef_valid_seen, coefficient_word, coefficient_tap, phase));
        end

        repeat (5) @(posedge clk);
        #(phase * clk_period);
        rst_n = 1'b1;
      end
    join

    // word refused at f + 2, taken at edge 3
    wait_edge(3);
    if (position < TRAIN_WORDS && (first_take_edge != 3 || last_take_addr !== train_addr(position))) begin
      fail($sformatf("word %0d of the train, refused at the first edge of the core reset, not taken at edge 3",
                     position));
    end

    // Every word taken up to edge f + 1 reaches its free bank by f + 2, so the taps are
    // expected to hold the whole train.
    gain_wait_idle();
    for (int index = 0; index < 2; index++) begin
      for (int word = 0; word < WORDS; word++) begin
        int line = train_taps[index] * WORDS + word;
        gain_shadow[line] = gain_sets[train_sets[index] * 1024 + line];
        gain_known[line] = 1'b1;
      end
    end
    train_open = 1'b1;
    train_trials++;
  endtask

  // Five positions at every phase, and every third position at one phase, starting from a
  // position that the seed gives.
  task automatic gain_train_trials_all();
    int fixed [5] = '{0, WORDS / 2, WORDS - 1, WORDS, TRAIN_WORDS};
    add_gain_set();
    core_reset_pulse(8);
    train_bring_up();
    foreach (fixed[index]) begin
      foreach (RESET_PHASES[phase]) begin
        gain_train_trial(fixed[index], RESET_PHASES[phase]);
        train_bring_up();
      end
    end
    for (int position = int'((seed - 1) % 3); position <= TRAIN_WORDS; position += 3) begin
      if (position inside {fixed}) continue;
      gain_train_trial(position, RESET_PHASES[position % 4]);
      train_bring_up();
    end
    $display("core resets met by a gain train %0d, ring resets met by a forwarded frame %0d", train_trials,
             ring_byte_trials);
  endtask

  task automatic run_resets();
    int first;
    int tag;
    longint counted;
    int tags [$];
    logic [1:0] op;
    logic [31:0] value;

    check_power_on();
    ring_transfer_trials();
    ring_reset_pulse(8);
    ring_first_frame();

    // long core resets ending inside a frame train
    for (int offset = -25; offset <= 60; offset += 5) long_reset_trial(offset);

    // whole frames sent while the ring side is held in reset
    reg_write(REG_CONTROL, 32'd1);
    ring_next();
    #0.5;
    ring_rst_n = 1'b0;
    repeat (4) ring_next();
    ring_send_in_reset = 1'b1;
    void'(ring_post(OP_WRITE, 6'd0, REG_CONTROL, 32'd0, 1'b0));
    void'(ring_post(OP_READ, 6'd4, REG_ID, 32'd0, 1'b0));
    repeat (40) ring_next();
    ring_send_in_reset = 1'b0;
    ring_reset_pulse(8);
    ring_first_frame();
    reg_expect(REG_CONTROL, 32'd1);
    reg_write(REG_CONTROL, 32'd0);

    start_traffic(1'b1, rx_start_mask, tx_start_mask);
    wait_first_sweep(first);

    // ring reset alone, while words are held and a read of HELD_WORDS is in flight
    wait_edge(tap_edge(first, random_range(1, 12)) + random_range(0, T - 1));
    gain_flood = FLOOD_HELD;
    void'(ring_post(OP_READ, 6'd2, REG_ID, 32'd0, 1'b0));
    tag = ring_post(OP_READ, 6'd0, HELD_WORDS_ADDRESS, 32'd0, 1'b0);
    while (ring_started_tag[tag % TAGS] != tag) ring_next();
    repeat (random_range(5, 20)) ring_next();
    counted = held_low_value();
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    repeat (7) @(posedge ring_clk);
    gain_flood = FLOOD_FREE;
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    fork
      begin
        expect_gain_every_edge(16, "the ring reset");
        gain_flood = FLOOD_HELD;
      end
      ring_first_frame(HELD_WORDS_ADDRESS);
    join
    gain_flood = FLOOD_OFF;
    held_settle();
    held_read(value);
    if (value < 32'(counted) || counted == 0) fail($sformatf("HELD_WORDS is %0d after the ring reset, %0d before", value,
                                                             counted));
    repeat (random_range(0, 3)) ring_next();
    wait_edges(1);
    reg_expect(REG_CONTROL, 32'd1);
    reg_expect(REG_DROP_LOADED, {24'b0, tx_start_mask, rx_start_mask});
    reg_read(REG_STATUS, value);
    wait_checked(first + 1, random_range(0, 20));

    // core reset alone, while words are held
    wait_edges(random_range(0, 2 * T));
    void'(ring_post(OP_READ, 6'd3, REG_ID, 32'd0, 1'b0));
    wait_edges(random_range(0, 40));
    gain_flood = FLOOD_HELD;
    counted = held_low_value();
    core_reset_with_read(8);
    gain_flood = FLOOD_OFF;
    held_settle();
    held_read(value);
    if (counted == 0) fail("no held word before the core reset");
    restart_traffic(1'b1);
    wait_first_sweep(first);
    wait_checked(first, random_range(8, 30));

    // long core reset with requests for this node, then both resets together
    wait_edges(random_range(0, T));
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    wait_edges(4);
    tags.push_back(ring_post(OP_READ, 6'd0, REG_ID, 32'd0, 1'b0));
    tags.push_back(ring_post(OP_WRITE, 6'd0, REG_CONTROL, 32'd1, 1'b0));
    tags.push_back(ring_post(OP_READ, 6'd2, REG_STATUS, 32'd0, 1'b0));
    tags.push_back(ring_post(OP_READ, 6'd0, REG_STATUS, 32'd0, 1'b0));
    tags.push_back(ring_post(OP_READ, 6'd0, HELD_WORDS_ADDRESS, 32'd0, 1'b0));
    tags.push_back(ring_post(OP_WRITE, 6'd0, HELD_WORDS_ADDRESS, 32'h0000_0005, 1'b0));
    foreach (tags[index]) ring_wait(tags[index]);
    if (ring_response_op[tags[0] % TAGS] !== OP_REFUSED || ring_response_op[tags[1] % TAGS] !== OP_REFUSED ||
        ring_response_op[tags[3] % TAGS] !== OP_REFUSED || ring_response_op[tags[4] % TAGS] !== OP_REFUSED ||
        ring_response_op[tags[5] % TAGS] !== OP_REFUSED) begin
      fail("a request during the core reset was not answered with op 3");
    end
    if (ring_response_op[tags[2] % TAGS] !== OP_READ || ring_response_hop[tags[2] % TAGS] !== 6'd1) begin
      fail("a request for another node was not forwarded during the core reset");
    end
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait_edges(random_range(20, 200));
    fork
      core_reset_with_gain(8, 0);
      ring_reset_pulse(8);
    join
    ring_first_frame(HELD_WORDS_ADDRESS);
    held_settle();
    held_expect(2, "a tap 0 burst taken from edge 3");
    restart_traffic(1'b1);
    wait_first_sweep(first);
    reg_expect(REG_CONTROL, 32'd1);
    wait_checked(first, TAPS - 1);

    // root writes met by a core reset
    root_model_start();
    root_reset_sweep(1'b0);
    root_reset_sweep(1'b1);

    // outputs at the first edge of each reset
    ring_byte_trials_all();
    gain_train_trials_all();
  endtask

  // POWER HANDSHAKE
  // Power-up runs the transmit reset for 16 edges from about two edges after the request falls.
  // A read of HELD_WORDS is placed so that its byte 6 enters as that reset ends, and gain words
  // are taken at every edge around the end.
  task automatic power_up_with_read();
    int tag = ring_post(OP_READ, 6'd0, HELD_WORDS_ADDRESS, 32'd0, 1'b0);
    realtime byte6;
    int guard = 0;
    while (ring_started_tag[tag % TAGS] != tag) next_edge();
    byte6 = ring_edge_time[(ring_started_cycle[tag % TAGS] - 1) % 64] + 7.0 * ring_period;
    while ($realtime + real'(TX_RESET_CYCLES + 5) * clk_period < byte6) next_edge();
    drive_power(1'b0, 1'b1);
    while (power_state != POWER_RESET && guard < 64) begin
      next_edge();
      guard++;
    end
    wait_edges(TX_RESET_CYCLES - 8);
    gain_flood = FLOOD_FREE;
    while (power_state != POWER_IDLE && guard < 128) begin
      next_edge();
      guard++;
    end
    if (verbose) $display("transmit reset ends at %0t, byte 6 of the read at %0t", $realtime, byte6);
    if (last_take_cycle != cycle) fail("no gain word taken at the edge at which the transmit reset ends");
    expect_gain_every_edge(8, "the transmit reset");
    gain_flood = FLOOD_HELD;
    ring_wait(tag);
  endtask

  task automatic run_power();
    int first;
    int sweep;
    longint counted;
    logic [31:0] value;
    start_traffic(1'b1, rx_start_mask, tx_start_mask);
    wait_first_sweep(first);

    // request withdrawn before it acts
    wait_edge(tap_edge(first, 5) + 60);
    drive_power(1'b1, 1'b1);
    wait_edge(tap_edge(first, 5) + 160);
    drive_power(1'b0, 1'b1);
    if (pwr_tx_off_ack !== 1'b0 || pwr_tx_active !== 1'b1) fail("a withdrawn request changed the power outputs");

    // request that acts, withdrawn after ack with the rail up, while words are held
    wait_edge(tap_edge(first, 9) + 100);
    gain_flood = FLOOD_HELD;
    drive_power(1'b1, 1'b1);
    wait_ack(1'b1);
    if (pwr_tx_active !== 1'b0) fail("pwr_tx_active high with pwr_tx_off_ack");
    expect_refused(OP_WRITE, REG_DROP_LOADED, 32'h0000_0030);
    expect_refused(OP_WRITE, {REG_TX_ROOTS, 2'd2, 6'd0}, 32'h0400_0400);
    reg_expect(REG_ERROR, 32'd1);
    reg_write(REG_ERROR, 32'd1);
    reg_read(REG_STATUS, value);
    wait_edges(100);
    counted = held_low_value();
    power_up_with_read();
    wait_ack(1'b0);
    gain_flood = FLOOD_OFF;
    held_settle();
    held_read(value);
    if (value < 32'(counted) || counted == 0) fail($sformatf("HELD_WORDS is %0d after the transmit reset, %0d before",
                                                             value, counted));
    wait_edges(40);
    reg_read(REG_STATUS, value);
    reg_write(REG_DROP_LOADED, {24'b0, tx_start_mask, 4'b0});
    wait_active(1'b1);

    // rail falls and returns while the request stays high
    wait_edge(tap_edge(current_sweep(), current_tap() + 1) + 100);
    drive_power(1'b1, 1'b1);
    wait_ack(1'b1);
    drive_power(1'b1, 1'b0);
    wait_edges(200);
    drive_power(1'b1, 1'b1);
    wait_edges(300);
    if (pwr_tx_off_ack !== 1'b1) fail("power-up started while the request was high");
    reg_read(REG_STATUS, value);
    reg_expect(REG_ERROR, 32'd0);
    drive_power(1'b0, 1'b1);
    wait_ack(1'b0);
    wait_edges(40);
    for (int slot = 0; slot < 4; slot++) if (tx_start_mask[slot]) load_drop(1'b1, slot);
    reg_write(REG_DROP_LOADED, {24'b0, tx_start_mask, 4'b0});
    wait_active(1'b1);

    // rail falls while ACTIVE
    sweep = current_sweep();
    wait_edge(tap_edge(sweep, current_tap() + 1) + 120);
    drive_power(1'b0, 1'b0);
    wait_active(1'b0);
    wait_edges(8);
    if (pwr_tx_off_ack !== 1'b0) fail("pwr_tx_off_ack rose after a rail loss without a request");
    wait_edges(60);
    reg_expect(REG_ERROR, 32'd4);
    reg_write(REG_ERROR, 32'd4);
    drive_power(1'b0, 1'b1);
    wait_ack(1'b0);
    sweep = current_sweep();
    wait_checked(sweep + 1, TAPS - 1);
    expect_choice(sweep + 1, 0, -1, 1);
    for (int tap = 0; tap < TAPS; tap++) begin
      expect_choice(first, tap, -1, (tap < 10) ? 0 : 1);
    end
  endtask

  // MAIN
  task automatic finish_pass();
    if (finished) return;
    if (!backpressure_used) $display("FIGURE tap_latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT) fail($sformatf("tap latency %0d over %0d", latency_max, LATENCY_LIMIT));
    $display("held words %0d, reads of HELD_WORDS %0d, hold edges %0d, gain writes refused by a hold edge alone %0d",
             held_total, held_reads, hold_count, hold_blocked);
    finished = 1'b1;
    if (error_count > 0) $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string period_text;
    bit power_on;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_path)) case_path = "tests/cases";
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    verbose = $test$plusargs("verbose");
    case_path = {case_path, "/", test_name};
    power_on = (test_name == "resets" || test_name == "power_on");
    if ($value$plusargs("period_ns=%s", period_text)) clk_period = period_text.atoreal();
    else clk_period = 0.941;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    for (int index = 0; index < test_name.len(); index++) random_state = random_state * 31 + test_name[index];
    void'(random_word());
    clk_high = real'(int'(clk_period * 500.0)) / 1000.0;
    ring_period = 5.0 + 0.001 * real'(random_range(0, 9));
    ring_phase = 0.001 * real'(random_range(0, 4999));
    // The first resets run and the power-on test put the first ring_clk edge where the
    // power-on race was found; the other resets runs keep a random phase.
    if (test_name == "power_on" || (test_name == "resets" && seed == 1)) ring_phase = 4.5;
    if (verbose) $display("clock %0f high %0f ring %0f phase %0f", clk_period, clk_high, ring_period, ring_phase);
    for (int index = 0; index < 256; index++) ring_start_cycle[index] = -1;
    for (int index = 0; index < TAGS; index++) begin
      ring_started_tag[index] = -1;
      ring_done_tag[index] = -1;
    end
    for (int index = 0; index < 64; index++) ring_expect_valid[index] = 1'b0;
    for (int index = 0; index < 1024; index++) gain_known[index] = 1'b0;
    for (int index = 0; index < 8; index++) alternate_valid[index] = 1'b0;
    for (int sweep = 0; sweep < 4; sweep++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        sweep_taps[sweep][tap].mode = 1;
        sweep_taps[sweep][tap].r_cycle = 0;
        sweep_taps[sweep][tap].tainted = 1'b0;
      end
    end
    model_core_reset();
    if (test_name != "power_on") load_case();
    if (verbose) $display("case loaded");

    fork
      forever begin
        #(clk_period - clk_high);
        if (clk_running) clk = 1'b1;
        #(clk_high);
        clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2.0);
          ring_clk = 1'b0;
          #(ring_period / 2.0);
          if (ring_stretch > 0.0) begin
            #(ring_stretch);
            ring_stretch = 0.0;
          end
        end
      end
      begin
        case (test_name)
          "conflicts": #600000.0;
          "ring":      #1000000.0;
          "resets":    #1500000.0;
          default:     #300000.0;
        endcase
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    join_none

    // Both resets are low from time 0, before the first edge of either clock, and each ends at
    // its minimum length. The core then leaves reset before the ring reset has reached the ring
    // node, whose power-up state may hold a request.
    if (power_on) begin
      fork
        begin
          repeat (8) @(posedge clk);
          #0.1;
          rst_n = 1'b1;
        end
        begin
          repeat (8) @(posedge ring_clk);
          #1.0;
          ring_rst_n = 1'b1;
        end
      join
    end else begin
      repeat (12) @(posedge ring_clk);
      #1.0;
      ring_rst_n = 1'b1;
      repeat (4) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
    end
    wait_edges(2);
    if (verbose) $display("reset released");

    case (test_name)
      "workload":     run_workload();
      "tx_off":       run_tx_off();
      "identity":     run_identity();
      "conflicts":    run_conflicts();
      "backpressure": run_backpressure();
      "ring":         run_ring();
      "resets":       run_resets();
      "power":        run_power();
      "power_on":     check_power_on();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
