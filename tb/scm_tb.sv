`timescale 1ns/1ps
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

  function automatic int tap_edge(int sweep, int tap);
    return FIRST_READ_EDGE + (sweep * TAPS + tap) * T;
  endfunction

  function automatic int current_sweep();
    if (edge_index < FIRST_READ_EDGE) return 0;
    return (edge_index - FIRST_READ_EDGE) / SWEEP_EDGES;
  endfunction

  function automatic int current_tap();
    if (edge_index < FIRST_READ_EDGE) return 0;
    return ((edge_index - FIRST_READ_EDGE) / T) % TAPS;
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

  gain_word_t  gain_pending [$];
  gain_offer_t gain_offers [$];
  gain_burst_t gain_bursts [$];
  logic [63:0] gain_shadow [0:1023];
  bit          gain_known [0:1023];
  bit          gain_ready_next;
  int          first_take_edge;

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
      REG_ID:          return ID_VALUE;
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
      REG_ID, REG_POSITION, REG_STATUS, REG_SWEEP_COUNT: fail("bench error: write to a read-only register");
      default: begin
        error_bits[3] = 1'b1;
        return OP_REFUSED;
      end
    endcase
    return OP_DONE;
  endfunction

  // GAIN PORT RULES
  function automatic int next_window(int at_edge, int tap);
    int sweep;
    if (at_edge < FIRST_READ_EDGE) return tap_edge(0, tap);
    sweep = (at_edge - FIRST_READ_EDGE) / SWEEP_EDGES;
    if (tap_edge(sweep, tap) + T > at_edge) return tap_edge(sweep, tap);
    return tap_edge(sweep + 1, tap);
  endfunction

  function automatic bit gain_write_allowed(int at_edge, logic [9:0] addr);
    int tap = int'(addr[9:5]);
    int reading = -1;
    int offset = 0;
    if (at_edge >= FIRST_READ_EDGE) begin
      reading = ((at_edge - FIRST_READ_EDGE) / T) % TAPS;
      offset = (at_edge - FIRST_READ_EDGE) % T;
    end
    if (reading == tap) return 1'b0;
    if (reading >= 0 && reading % 4 == tap % 4 && (COLUMNS == 4 || offset % 2 == 0)) return 1'b0;
    if (addr[4:0] == 5'd0 && at_edge >= next_window(at_edge, tap) - 33) return 1'b0;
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

  function automatic void gain_edge();
    bit expected_ready;
    bit check_ready = 1'b0;
    if (core_up) begin
      check_ready = 1'b1;
      expected_ready = (edge_index <= 2) ? 1'b0 : gain_ready_next;
    end else if (core_reset_seen && cycle >= reset_low_cycle + 4) begin
      check_ready = 1'b1;
      expected_ready = 1'b0;
    end
    if (check_ready && gain_ready !== expected_ready) begin
      fail($sformatf("gain_ready is %b, expected %b (%0d words waiting)", gain_ready, expected_ready,
                     gain_pending.size()));
    end

    if (core_up && gain_pending.size() > 0 && gain_pending[0].taken < edge_index &&
        gain_write_allowed(edge_index, gain_pending[0].addr)) begin
      gain_shadow[gain_pending[0].addr] = gain_pending[0].data;
      gain_known[gain_pending[0].addr] = 1'b1;
      void'(gain_pending.pop_front());
    end

    if (gain_valid === 1'b1 && gain_ready === 1'b1) begin
      gain_word_t word;
      if (!core_up) fail("gain word taken during the core reset");
      if (gain_pending.size() >= 2) fail("gain word taken with both port registers full");
      if (gain_offers.size() == 0) begin
        fail("bench error: gain word taken with nothing offered");
      end else begin
        word.addr = gain_offers[0].addr;
        word.data = gain_offers[0].data;
        word.taken = edge_index;
        void'(gain_offers.pop_front());
        if (core_up) gain_pending.push_back(word);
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
  function automatic void step_position();
    int next = int'(position_w) + int'(interp_step);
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
    int slot = (edge_index - FIRST_READ_EDGE) / T;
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

  // COEFFICIENT CHECKS
  function automatic int expect_line(tap_entry_t entry, int word);
    return ((entry.position * gain_set_count + entry.gains) * 2 + entry.mode) * 1024 + entry.tap * 32 + word;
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
    if (!entry.tainted && coef_data !== expect_words[expect_line(entry, coef_word)]) begin
      fail($sformatf("tap %0d sweep %0d word %0d is %h, expected %h (position %0d gains %0d mode %0d)",
                     entry.tap, entry.sweep, coef_word, coef_data, expect_words[expect_line(entry, coef_word)],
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
    if (coef_stalled && core_up && !quiet) begin
      if (coef_valid !== 1'b1 || coef_data !== stalled_data || coef_tap !== stalled_tap ||
          coef_index !== stalled_index || coef_last !== stalled_last) begin
        fail("coefficient word changed while coef_ready was low");
      end
    end
    if (coef_valid === 1'b1 && coef_ready === 1'b1) begin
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
    stalled_data = coef_data;
    stalled_tap = coef_tap;
    stalled_index = coef_index;
    stalled_last = coef_last;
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

    gain_edge();
    if (core_up) begin
      update_started();
      power_edge();
      update_started();
      if (edge_index >= FIRST_READ_EDGE && (edge_index - FIRST_READ_EDGE) % T == 0) tap_boundary();
      if (edge_index >= FIRST_READ_EDGE + RX_BOUNDARY_EDGES &&
          (edge_index - FIRST_READ_EDGE - RX_BOUNDARY_EDGES) % SWEEP_EDGES == 0) begin
        receive_sweep_boundary((edge_index - FIRST_READ_EDGE - RX_BOUNDARY_EDGES) / SWEEP_EDGES);
      end
    end
    if (verbose && cycle % 4096 == 0) begin
      $display("%0t cycle %0d edge %0d state %0d position %0d/%0d queue %0d checked %0d/%0d ring %0d frames %0d", $realtime,
               cycle, edge_index, power_state, position_a, position_w, expected_taps.size(), last_checked_sweep,
               last_checked_tap, ring_cycle, ring_queue.size());
    end
    coefficient_edge();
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

  function automatic void resolve_access(int tag);
    int slot = tag % TAGS;
    int overlap = core_reset_overlap(access_t6[slot], $realtime);
    logic [1:0] op;
    access_resolved[slot] = 1'b1;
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
    end else begin
      if (access_op[slot] == OP_WRITE) begin
        op = model_write(access_addr[slot], access_wdata[slot]);
      end else if (access_addr[slot] <= REG_SWEEP_COUNT) begin
        op = OP_DONE;
      end else begin
        error_bits[3] = 1'b1;
        op = OP_REFUSED;
      end
      access_allowed[slot] = (op == OP_DONE) ? 2'b01 : 2'b10;
    end
  endfunction

  function automatic void finish_response(int tag);
    int slot = tag % TAGS;
    logic [1:0] op = out_collect[slot][0][7:6];
    logic [11:0] addr = access_addr[slot];
    logic [31:0] data = {out_collect[slot][3], out_collect[slot][4], out_collect[slot][5], out_collect[slot][6]};
    bit matched = 1'b0;
    if (access_op[slot] == OP_WRITE) begin
      if (data !== access_wdata[slot]) fail($sformatf("write response to %h carries %h, expected %h", addr, data,
                                                      access_wdata[slot]));
    end else if (op == OP_REFUSED) begin
      if (data !== 32'b0) fail($sformatf("refused read of %h carries %h", addr, data));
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
    fuzzy = ring_reset_seen && ring_cycle >= ring_low_cycle + 1 && (!ring_up || ring_cycle <= ring_high_cycle + 2);
    definite = ring_reset_seen && ring_cycle >= ring_low_cycle + 4 && (!ring_up || ring_cycle <= ring_high_cycle + 1);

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
      if (definite && ring_out_valid !== 1'b0) fail("ring_out_valid high during the ring reset");
      ring_expect_valid[slot] = 1'b0;
    end else if (ring_expect_valid[slot]) begin
      int tag = ring_expect_tag[slot];
      int index = ring_expect_index[slot];
      ring_expect_valid[slot] = 1'b0;
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring byte %0d of frame %0d missing", index, tag));
      end else if (ring_expect_response[slot]) begin
        if (index == 0) resolve_access(tag);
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
  endtask

  // BACK-PRESSURE
  task automatic run_backpressure();
    int first;
    int sweeps = position_count;
    start_traffic(1'b1, rx_start_mask, tx_start_mask);
    wait_first_sweep(first);
    backpressure_mode = 1'b1;
    backpressure_used = 1'b1;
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
  endtask

  // REGISTER RING
  task automatic run_ring();
    int first;
    int mark_sweep;
    logic [1:0] op;
    logic [31:0] value;

    // register map
    reg_expect(REG_ID, ID_VALUE);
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
    expect_refused(OP_READ, 12'h008, 32'd0);
    expect_refused(OP_READ, 12'h7ff, 32'd0);
    expect_refused(OP_READ, 12'ha00, 32'd0);
    expect_refused(OP_READ, 12'hfff, 32'd0);
    expect_refused(OP_WRITE, 12'h123, 32'h1234_5678);
    reg_expect(REG_ERROR, 32'd8);
    reg_write(REG_ERROR, 32'hffff_ffff);
    reg_expect(REG_ERROR, 32'd0);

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
  endtask

  // RESETS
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

  task automatic ring_first_frame();
    int tag;
    repeat (3) ring_next();
    tag = ring_post(OP_READ, 6'd0, REG_ID, 32'd0, 1'b0);
    ring_wait(tag);
    if (ring_started_cycle[tag % TAGS] != ring_high_cycle + 3) fail("first frame after the ring reset was late");
    if (ring_response_op[tag % TAGS] !== OP_DONE) fail("first frame after the ring reset was not answered");
  endtask

  task automatic core_reset_with_gain(int length);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.02;
    gain_burst(9, 0);
    repeat (length - 4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait_edge(8);
    if (first_take_edge != 3) fail($sformatf("first gain word after the core reset taken at edge %0d", first_take_edge));
  endtask

  task automatic run_resets();
    int first;
    int tags [$];
    logic [1:0] op;
    logic [31:0] value;

    ring_transfer_trials();
    ring_reset_pulse(8);
    ring_first_frame();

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

    // ring reset alone
    wait_edge(tap_edge(first, random_range(1, 12)) + random_range(0, T - 1));
    void'(ring_post(OP_READ, 6'd2, REG_ID, 32'd0, 1'b0));
    repeat (random_range(2, 20)) ring_next();
    ring_reset_pulse(8);
    repeat (random_range(0, 3)) ring_next();
    wait_edges(1);
    reg_expect(REG_CONTROL, 32'd1);
    reg_expect(REG_DROP_LOADED, {24'b0, tx_start_mask, rx_start_mask});
    reg_read(REG_STATUS, value);
    wait_checked(first + 1, random_range(0, 20));

    // core reset alone
    wait_edges(random_range(0, 2 * T));
    void'(ring_post(OP_READ, 6'd3, REG_ID, 32'd0, 1'b0));
    wait_edges(random_range(0, 40));
    core_reset_with_gain(8);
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
    foreach (tags[index]) ring_wait(tags[index]);
    if (ring_response_op[tags[0] % TAGS] !== OP_REFUSED || ring_response_op[tags[1] % TAGS] !== OP_REFUSED ||
        ring_response_op[tags[3] % TAGS] !== OP_REFUSED) begin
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
      core_reset_with_gain(8);
      ring_reset_pulse(8);
    join
    ring_first_frame();
    restart_traffic(1'b1);
    wait_first_sweep(first);
    reg_expect(REG_CONTROL, 32'd1);
    wait_checked(first, TAPS - 1);
  endtask

  // POWER HANDSHAKE
  task automatic run_power();
    int first;
    int sweep;
    logic [31:0] value;
    start_traffic(1'b1, rx_start_mask, tx_start_mask);
    wait_first_sweep(first);

    // request withdrawn before it acts
    wait_edge(tap_edge(first, 5) + 60);
    drive_power(1'b1, 1'b1);
    wait_edge(tap_edge(first, 5) + 160);
    drive_power(1'b0, 1'b1);
    if (pwr_tx_off_ack !== 1'b0 || pwr_tx_active !== 1'b1) fail("a withdrawn request changed the power outputs");

    // request that acts, withdrawn after ack with the rail up
    wait_edge(tap_edge(first, 9) + 100);
    drive_power(1'b1, 1'b1);
    wait_ack(1'b1);
    if (pwr_tx_active !== 1'b0) fail("pwr_tx_active high with pwr_tx_off_ack");
    expect_refused(OP_WRITE, REG_DROP_LOADED, 32'h0000_0030);
    expect_refused(OP_WRITE, {REG_TX_ROOTS, 2'd2, 6'd0}, 32'h0400_0400);
    reg_expect(REG_ERROR, 32'd1);
    reg_write(REG_ERROR, 32'd1);
    reg_read(REG_STATUS, value);
    wait_edges(100);
    drive_power(1'b0, 1'b1);
    wait_ack(1'b0);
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
    finished = 1'b1;
    if (error_count > 0) $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string period_text;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_path)) case_path = "tests/cases";
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    verbose = $test$plusargs("verbose");
    case_path = {case_path, "/", test_name};
    if ($value$plusargs("period_ns=%s", period_text)) clk_period = period_text.atoreal();
    else clk_period = 0.941;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    for (int index = 0; index < test_name.len(); index++) random_state = random_state * 31 + test_name[index];
    void'(random_word());
    clk_high = real'(int'(clk_period * 500.0)) / 1000.0;
    ring_period = 5.0 + 0.001 * real'(random_range(0, 9));
    ring_phase = 0.001 * real'(random_range(0, 4999));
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
    load_case();
    if (verbose) $display("case loaded");

    fork
      forever begin
        #(clk_period - clk_high);
        clk = 1'b1;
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
        end
      end
      begin
        #(300000.0);
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    join_none

    repeat (12) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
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
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
