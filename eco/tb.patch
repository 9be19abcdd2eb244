--- a/tb/scm_tb.sv
+++ b/tb/scm_tb.sv
@@ -13,6 +13,12 @@
   localparam int TAGS = 4096;
   localparam logic [63:0] UNFILLED = 64'hdead_beef_0bad_f00d;
 
+  // RELEASE 1.2 REGISTERS
+  localparam logic [31:0] ID_RELEASE = {16'h5343, 8'(COLUMNS), 8'h02};
+  localparam logic [11:0] HELD_WORDS_ADDRESS = 12'h008;
+  localparam longint HELD_LIMIT = 64'h0000_ffff;
+  localparam int HISTORY = 256;                 // core edges kept for ring access ranges
+
   // The bench runs its own copy of the sweep rules at these nominal edges. Only STATUS reads and
   // the DRAIN length depend on them, and register accesses keep clear of every tap boundary.
   localparam int DRAIN_EDGES = ARRAY_LATENCY + 3;
@@ -196,13 +202,13 @@
   endfunction
 
   function automatic int current_sweep();
-    if (edge_index < FIRST_READ_EDGE) return 0;
-    return (edge_index - FIRST_READ_EDGE) / SWEEP_EDGES;
+    if (step_index < 0) return 0;
+    return int'(step_index / SWEEP_EDGES);
   endfunction
 
   function automatic int current_tap();
-    if (edge_index < FIRST_READ_EDGE) return 0;
-    return ((edge_index - FIRST_READ_EDGE) / T) % TAPS;
+    if (step_index < 0) return 0;
+    return int'((step_index / T) % TAPS);
   endfunction
 
   // 0 no overlap, 1 partial overlap, 2 inside a core reset
@@ -285,6 +291,12 @@
     logic [4:0] last;
   } gain_burst_t;
 
+  typedef enum int {
+    FLOOD_OFF,
+    FLOOD_HELD,                               // words for the bank being read, most of them held
+    FLOOD_FREE                                // words for an idle bank, one taken every edge
+  } gain_flood_t;
+
   gain_word_t  gain_pending [$];
   gain_offer_t gain_offers [$];
   gain_burst_t gain_bursts [$];
@@ -292,6 +304,7 @@
   bit          gain_known [0:1023];
   bit          gain_ready_next;
   int          first_take_edge;
+  longint      last_take_cycle = -1;
 
   // COEFFICIENT MODEL
   typedef struct {
@@ -303,6 +316,7 @@
     bit          tainted;
     int          unknown;
     longint      r_cycle;
+    longint      first_step;
     logic [14:0] tx_position;
     bit          tx_ok;
     logic [14:0] rx_position;
@@ -340,6 +354,39 @@
   int     ready_percent = 100;
   int     ready_phase = 0;
 
+  // SCHEDULE AND HOLD MODEL
+  // The bench counts the steps read so far, so that tap boundaries and the gain rules follow
+  // hold edges. Hold is predicted from the packer FIFO, which receives each word a fixed number
+  // of steps after R(n), taken from the offsets learned without back-pressure.
+  longint step_index = -1;                    // step read at this edge over the whole run
+  bit     hold_edge = 1'b0;                   // this edge repeats the step of the edge before
+  bit     step_issued = 1'b0;
+  bit     hold_next = 1'b0;
+  bit     hold_modelled = 1'b0;
+  int     fifo_words = 0;
+  bit     output_full = 1'b0;
+  bit     ready_sampled = 1'b0;
+  longint push_steps [$];
+  int     push_word = 0;
+  longint hold_count = 0;
+  longint hold_blocked = 0;                   // gain writes refused only because of a hold edge
+
+  // HELD WORDS MODEL
+  // held_total counts every held word since the start and is never cleared. The register is
+  // held_total - base, saturated, where base is only known to lie in a range after a clear
+  // whose access edge is uncertain. Reads narrow the range again.
+  longint  held_total = 0;
+  longint  held_base_low = 0;
+  longint  held_base_high = 0;
+  bit      held_due = 1'b0;
+  int      held_reads = 0;
+  longint  held_history_total [0:HISTORY-1];
+  realtime held_history_time [0:HISTORY-1];
+  longint  access_total_from;
+  longint  access_total_to;
+  gain_flood_t gain_flood = FLOOD_OFF;
+  int      flood_word = 0;
+
   // RESET OF THE MODEL
   function automatic void model_core_reset();
     tx_enable = 1'b0;
@@ -382,6 +429,17 @@
     last_checked_sweep = -1;
     last_checked_tap = -1;
     last_tap_valid = 1'b0;
+    step_index = -1;
+    hold_edge = 1'b0;
+    step_issued = 1'b0;
+    hold_next = 1'b0;
+    fifo_words = 0;
+    output_full = 1'b0;
+    push_steps.delete();
+    push_word = 0;
+    held_due = 1'b0;
+    held_base_low = held_total;
+    held_base_high = held_total;
   endfunction
 
   function automatic void clear_transmit_state();
@@ -409,7 +467,7 @@
 
   function automatic logic [31:0] model_register(logic [11:0] addr);
     case (addr)
-      REG_ID:          return ID_VALUE;
+      REG_ID:          return ID_RELEASE;
       REG_CONTROL:     return {31'b0, tx_enable};
       REG_INTERP_STEP: return {19'b0, interp_step};
       REG_DROP_LOADED: return {24'b0, tx_loaded, rx_loaded};
@@ -461,6 +519,10 @@
         tx_loaded = tx_loaded | data[7:4];
       end
       REG_ERROR: error_bits = error_bits & ~data[3:0];
+      HELD_WORDS_ADDRESS: begin
+        held_base_low = access_total_from;
+        held_base_high = access_total_to;
+      end
       REG_ID, REG_POSITION, REG_STATUS, REG_SWEEP_COUNT: fail("bench error: write to a read-only register");
       default: begin
         error_bits[3] = 1'b1;
@@ -471,25 +533,22 @@
   endfunction
 
   // GAIN PORT RULES
-  function automatic int next_window(int at_edge, int tap);
-    int sweep;
-    if (at_edge < FIRST_READ_EDGE) return tap_edge(0, tap);
-    sweep = (at_edge - FIRST_READ_EDGE) / SWEEP_EDGES;
-    if (tap_edge(sweep, tap) + T > at_edge) return tap_edge(sweep, tap);
-    return tap_edge(sweep + 1, tap);
-  endfunction
-
-  function automatic bit gain_write_allowed(int at_edge, logic [9:0] addr);
+  function automatic bit gain_write_allowed(logic [9:0] addr);
     int tap = int'(addr[9:5]);
-    int reading = -1;
-    int offset = 0;
-    if (at_edge >= FIRST_READ_EDGE) begin
-      reading = ((at_edge - FIRST_READ_EDGE) / T) % TAPS;
-      offset = (at_edge - FIRST_READ_EDGE) % T;
-    end
+    int reading;
+    int step;
+    if (step_index < 0) return 1'b1;
+    reading = int'((step_index / T) % TAPS);
+    step = int'(step_index % T);
     if (reading == tap) return 1'b0;
-    if (reading >= 0 && reading % 4 == tap % 4 && (COLUMNS == 4 || offset % 2 == 0)) return 1'b0;
-    if (addr[4:0] == 5'd0 && at_edge >= next_window(at_edge, tap) - 33) return 1'b0;
+    if (reading % 4 == tap % 4) begin
+      if (COLUMNS == 4 || step % 2 == 0) return 1'b0;
+      if (hold_edge) begin
+        hold_blocked++;
+        return 1'b0;
+      end
+    end
+    if (addr[4:0] == 5'd0 && tap == (reading + 1) % TAPS && step >= T - 33) return 1'b0;
     return 1'b1;
   endfunction
 
@@ -505,13 +564,19 @@
     return -1;
   endfunction
 
+  // A word taken after rst_n is sampled low but before the synchronized reset acts, or one that
+  // waits at the reset, may still reach its bank, so one that differs leaves its line unknown.
+  function automatic void gain_word_lost(gain_word_t word);
+    if (!gain_known[word.addr] || gain_shadow[word.addr] !== word.data) gain_known[word.addr] = 1'b0;
+  endfunction
+
   function automatic void gain_edge();
     bit expected_ready;
     bit check_ready = 1'b0;
     if (core_up) begin
       check_ready = 1'b1;
       expected_ready = (edge_index <= 2) ? 1'b0 : gain_ready_next;
-    end else if (core_reset_seen && cycle >= reset_low_cycle + 4) begin
+    end else if (core_reset_seen && cycle >= reset_low_cycle + 3) begin
       check_ready = 1'b1;
       expected_ready = 1'b0;
     end
@@ -520,16 +585,23 @@
                      gain_pending.size()));
     end
 
+    // held word count at t + 2
+    if (core_up && held_due) held_total++;
+    held_due = 1'b0;
+
     if (core_up && gain_pending.size() > 0 && gain_pending[0].taken < edge_index &&
-        gain_write_allowed(edge_index, gain_pending[0].addr)) begin
+        gain_write_allowed(gain_pending[0].addr)) begin
       gain_shadow[gain_pending[0].addr] = gain_pending[0].data;
       gain_known[gain_pending[0].addr] = 1'b1;
       void'(gain_pending.pop_front());
     end
+    foreach (gain_pending[index]) begin
+      if (core_up && gain_pending[index].taken == edge_index - 1) held_due = 1'b1;
+    end
 
     if (gain_valid === 1'b1 && gain_ready === 1'b1) begin
       gain_word_t word;
-      if (!core_up) fail("gain word taken during the core reset");
+      if (!core_up && cycle >= reset_low_cycle + 3) fail("gain word taken during the core reset");
       if (gain_pending.size() >= 2) fail("gain word taken with both port registers full");
       if (gain_offers.size() == 0) begin
         fail("bench error: gain word taken with nothing offered");
@@ -539,6 +611,8 @@
         word.taken = edge_index;
         void'(gain_offers.pop_front());
         if (core_up) gain_pending.push_back(word);
+        else gain_word_lost(word);
+        last_take_cycle = cycle;
         if (first_take_edge < 0) first_take_edge = edge_index;
       end
     end
@@ -652,6 +726,7 @@
     if (entry.mode == 0 && (!entry.tx_ok || entry.tx_position != entry.rx_position)) entry.unknown = 2;
     if (entry.gains < 0) entry.unknown = 3;
     expected_taps.push_back(entry);
+    push_steps.push_back(entry.first_step);
   endfunction
 
   function automatic void receive_sweep_boundary(int sweep);
@@ -677,7 +752,7 @@
   endfunction
 
   function automatic void tap_boundary();
-    int slot = (edge_index - FIRST_READ_EDGE) / T;
+    int slot = int'(step_index / T);
     int sweep = slot / TAPS;
     int tap = slot % TAPS;
     bit request = request_history[(cycle - 2) % 8];
@@ -700,6 +775,7 @@
     entry.tainted = 1'b0;
     entry.unknown = 0;
     entry.r_cycle = cycle;
+    entry.first_step = step_index;
     entry.tx_position = tx_half_position[tx_active];
     entry.tx_ok = tx_valid[tx_active];
     entry.rx_position = '0;
@@ -777,6 +853,7 @@
       last_checked_sweep = entry.sweep;
       last_checked_tap = entry.tap;
       void'(expected_taps.pop_front());
+      if (!hold_modelled && push_steps.size() > 0) void'(push_steps.pop_front());
       coef_word = 0;
     end
   endfunction
@@ -813,6 +890,79 @@
     stalled_last = coef_last;
   endfunction
 
+  // SCHEDULE AND PACKER
+  function automatic void schedule_edge();
+    hold_edge = core_up && hold_next;
+    step_issued = core_up && edge_index >= FIRST_READ_EDGE && !hold_edge;
+    if (step_issued) step_index++;
+    if (hold_edge) hold_count++;
+  endfunction
+
+  // The model starts once the word offsets are known. Until then coef_ready must stay high, so
+  // that hold cannot rise. Each word enters the FIFO at a fixed step count after R(n) of its tap,
+  // two edges before it would leave without back-pressure.
+  function automatic void packer_edge();
+    bit ready = (coef_ready === 1'b1);
+    bit push = 1'b0;
+    bit pop;
+    if (!core_up) return;
+    if (!hold_modelled) begin
+      if (!ready) fail("bench error: coef_ready low before the word offsets are known");
+      if (offsets_known) begin
+        if (push_steps.size() > 0 && step_index >= push_steps[0] + word_offset[0] - 2) begin
+          fail("bench error: words of the next tap reached the FIFO before the offsets were known");
+        end
+        hold_modelled = 1'b1;
+        fifo_words = 0;
+        output_full = 1'b0;
+        push_word = 0;
+        ready_sampled = ready;
+      end
+      return;
+    end
+
+    if (cycle >= reset_low_cycle + 4 && !coef_flush_pending && coef_valid !== output_full) begin
+      fail($sformatf("coef_valid is %b, the packer model expects %b (%0d words in the FIFO, hold %b)", coef_valid,
+                     output_full, fifo_words, hold_edge));
+    end
+    if (!hold_edge && push_steps.size() > 0 && step_index == push_steps[0] + word_offset[push_word] - 2) begin
+      push = 1'b1;
+      push_word++;
+      if (push_word == WORDS) begin
+        push_word = 0;
+        void'(push_steps.pop_front());
+      end
+    end
+    pop = fifo_words > 0 && (!output_full || ready);
+    hold_next = fifo_words >= 2 && !ready_sampled;
+    fifo_words = fifo_words + int'(push) - int'(pop);
+    if (fifo_words > 4) fail("the packer FIFO model holds more than four words");
+    if (pop) output_full = 1'b1;
+    else if (ready) output_full = 1'b0;
+    ready_sampled = ready;
+  endfunction
+
+  // HELD WORDS RULES
+  // held_total after the last core edge before the given time, or after the edge before that
+  function automatic longint held_total_at(realtime moment, int earlier = 0);
+    for (int back = 0; back < HISTORY - 2; back++) begin
+      longint at = cycle - back;
+      if (at - earlier < 1) break;
+      if (held_history_time[at % HISTORY] < moment) return held_history_total[(at - earlier) % HISTORY];
+    end
+    fail("bench error: ring access older than the held word history");
+    return held_total;
+  endfunction
+
+  function automatic longint held_saturated(longint count);
+    if (count < 0) return 0;
+    return (count > HELD_LIMIT) ? HELD_LIMIT : count;
+  endfunction
+
+  function automatic longint held_low_value();
+    return held_saturated(held_total - held_base_high);
+  endfunction
+
   // POWER OUTPUT CHECKS
   function automatic void power_output_edge();
     int slot = int'(cycle % 16);
@@ -880,6 +1030,7 @@
         reset_record_count++;
         reset_low_cycle = cycle;
         if (first_reset_cycle < 0) first_reset_cycle = cycle;
+        foreach (gain_pending[index]) gain_word_lost(gain_pending[index]);
         model_core_reset();
         coef_flush_pending = 1'b1;
         coef_flush_cycle = cycle + 3;
@@ -905,15 +1056,17 @@
     request_history[cycle % 8] = (pwr_tx_off_req === 1'b1);
     rail_history[cycle % 8] = (pwr_tx_rail_good === 1'b1);
 
+    schedule_edge();
     gain_edge();
+    held_history_total[cycle % HISTORY] = held_total;
+    held_history_time[cycle % HISTORY] = $realtime;
     if (core_up) begin
       update_started();
       power_edge();
       update_started();
-      if (edge_index >= FIRST_READ_EDGE && (edge_index - FIRST_READ_EDGE) % T == 0) tap_boundary();
-      if (edge_index >= FIRST_READ_EDGE + RX_BOUNDARY_EDGES &&
-          (edge_index - FIRST_READ_EDGE - RX_BOUNDARY_EDGES) % SWEEP_EDGES == 0) begin
-        receive_sweep_boundary((edge_index - FIRST_READ_EDGE - RX_BOUNDARY_EDGES) / SWEEP_EDGES);
+      if (step_issued && step_index % T == 0) tap_boundary();
+      if (step_issued && step_index >= RX_BOUNDARY_EDGES && (step_index - RX_BOUNDARY_EDGES) % SWEEP_EDGES == 0) begin
+        receive_sweep_boundary(int'((step_index - RX_BOUNDARY_EDGES) / SWEEP_EDGES));
       end
     end
     if (verbose && cycle % 4096 == 0) begin
@@ -922,6 +1075,7 @@
                last_checked_tap, ring_cycle, ring_queue.size());
     end
     coefficient_edge();
+    packer_edge();
     power_output_edge();
     foreach (reads_collecting[index]) collect_read(reads_collecting[index]);
   endfunction
@@ -948,6 +1102,7 @@
   always @(posedge clk) begin
     #0.1;
     while (gain_bursts.size() > 0) expand_gain_burst(gain_bursts.pop_front());
+    if (gain_flood != FLOOD_OFF && gain_offers.size() == 0) gain_offers.push_back(flood_offer());
     if (gain_offers.size() > 0) begin
       gain_valid = 1'b1;
       gain_addr = gain_offers[0].addr;
@@ -1117,6 +1272,11 @@
   realtime     access_t6 [0:TAGS-1];
   logic [1:0]  access_allowed [0:TAGS-1];     // bit 0 op 2 allowed, bit 1 op 3 allowed
   bit          access_resolved [0:TAGS-1];
+  longint      held_from [0:TAGS-1];          // held_total over the access edge range
+  longint      held_to [0:TAGS-1];
+  longint      held_read_low [0:TAGS-1];      // base range when the read was resolved
+  longint      held_read_high [0:TAGS-1];
+  int          held_read_resets [0:TAGS-1];
   logic [7:0]  out_collect [0:TAGS-1][0:6];
   int          pending_accesses [$];
 
@@ -1138,6 +1298,8 @@
     if (addr == REG_CONTROL || addr == REG_INTERP_STEP) begin
       alternate_valid[addr[2:0]] = 1'b1;
       alternate_data[addr[2:0]] = access_wdata[slot];
+    end else if (addr == HELD_WORDS_ADDRESS) begin
+      held_base_high = held_total;
     end else begin
       fail($sformatf("bench error: write to %h may or may not have been done", addr));
     end
@@ -1197,6 +1359,15 @@
     int overlap = core_reset_overlap(access_t6[slot], $realtime);
     logic [1:0] op;
     access_resolved[slot] = 1'b1;
+    if (access_addr[slot] == HELD_WORDS_ADDRESS) begin
+      held_from[slot] = held_total_at(access_t6[slot]);
+      held_to[slot] = held_total_at($realtime, 1);
+      held_read_low[slot] = held_base_low;
+      held_read_high[slot] = held_base_high;
+      held_read_resets[slot] = reset_record_count;
+      access_total_from = held_from[slot];
+      access_total_to = held_to[slot];
+    end
     for (int index = 0; index < pending_accesses.size(); index++) begin
       if (pending_accesses[index] == tag) begin
         pending_accesses.delete(index);
@@ -1217,7 +1388,7 @@
     end else begin
       if (access_op[slot] == OP_WRITE) begin
         op = model_write(access_addr[slot], access_wdata[slot]);
-      end else if (access_addr[slot] <= REG_SWEEP_COUNT) begin
+      end else if (access_addr[slot] <= REG_SWEEP_COUNT || access_addr[slot] == HELD_WORDS_ADDRESS) begin
         op = OP_DONE;
       end else begin
         error_bits[3] = 1'b1;
@@ -1227,6 +1398,26 @@
     end
   endfunction
 
+  // The read may have been done at any edge of its range, so it accepts every count that the
+  // model held there, and the value returned then narrows the base range.
+  function automatic void held_check_read(int slot, logic [31:0] data);
+    longint low = held_saturated(held_from[slot] - held_read_high[slot]);
+    longint high = held_saturated(held_to[slot] - held_read_low[slot]);
+    longint value = longint'(data);
+    if ($isunknown(data) || value < low || value > high) begin
+      fail($sformatf("HELD_WORDS read %h, expected %0d to %0d", data, low, high));
+      return;
+    end
+    held_reads++;
+    if (held_read_resets[slot] != reset_record_count) return;
+    if (value < HELD_LIMIT) begin
+      if (held_from[slot] - value > held_base_low) held_base_low = held_from[slot] - value;
+      if (held_to[slot] - value < held_base_high) held_base_high = held_to[slot] - value;
+    end else if (held_to[slot] - HELD_LIMIT < held_base_high) begin
+      held_base_high = held_to[slot] - HELD_LIMIT;
+    end
+  endfunction
+
   function automatic void finish_response(int tag);
     int slot = tag % TAGS;
     logic [1:0] op = out_collect[slot][0][7:6];
@@ -1238,6 +1429,8 @@
                                                       access_wdata[slot]));
     end else if (op == OP_REFUSED) begin
       if (data !== 32'b0) fail($sformatf("refused read of %h carries %h", addr, data));
+    end else if (addr == HELD_WORDS_ADDRESS) begin
+      held_check_read(slot, data);
     end else begin
       for (int index = 0; index < read_candidate_count[slot]; index++) begin
         if (data === read_candidates[slot][index]) matched = 1'b1;
@@ -1391,6 +1584,22 @@
     end
   endtask
 
+  // Step s of a tap, counted in steps read, so that hold edges move the target with the schedule.
+  task automatic wait_step(int sweep, int tap, int step);
+    longint target = longint'(sweep * TAPS + tap) * T + step;
+    longint guard = 0;
+    if (core_up && step_index > target) fail($sformatf("bench error: step %0d of tap %0d of sweep %0d has passed", step, tap,
+                                                       sweep));
+    while (!(core_up && step_index >= target)) begin
+      next_edge();
+      guard++;
+      if (guard > 80 * SWEEP_EDGES) begin
+        fail($sformatf("timeout waiting for step %0d of tap %0d of sweep %0d", step, tap, sweep));
+        return;
+      end
+    end
+  endtask
+
   task automatic wait_first_sweep(output int sweep);
     longint guard = 0;
     while (first_coef_sweep < 0) begin
@@ -1491,6 +1700,18 @@
     end
   endfunction
 
+  // Flood words rewrite the value that the bank already holds, so the coefficients do not move.
+  // Held flood words go to the bank being read and idle ones to a bank two taps ahead.
+  function automatic gain_offer_t flood_offer();
+    gain_offer_t offer;
+    int tap = (current_tap() + ((gain_flood == FLOOD_HELD) ? 4 : 2)) % TAPS;
+    int line = tap * 32 + flood_word;
+    flood_word = (flood_word + 1) % WORDS;
+    offer.addr = 10'(line);
+    offer.data = gain_known[line] ? gain_shadow[line] : gain_sets[line];
+    return offer;
+  endfunction
+
   function automatic bit gain_stream_idle();
     return gain_bursts.size() == 0 && gain_offers.size() == 0 && gain_pending.size() == 0;
   endfunction
@@ -1561,6 +1782,27 @@
     if (ring_refused_responses != refused) fail($sformatf("root writes to slot %0d refused", slot));
   endtask
 
+  // HELD WORDS ACCESSES
+  task automatic held_read(output logic [31:0] value);
+    reg_read(HELD_WORDS_ADDRESS, value);
+  endtask
+
+  task automatic held_expect(longint expected, string scenario);
+    logic [31:0] value;
+    reg_read(HELD_WORDS_ADDRESS, value);
+    if (value !== 32'(expected)) fail($sformatf("HELD_WORDS is %0d after %s, expected %0d", value, scenario, expected));
+  endtask
+
+  task automatic held_clear();
+    reg_write(HELD_WORDS_ADDRESS, random_word());
+  endtask
+
+  // Once the stream is idle and its last held word has counted, a read leaves the model exact.
+  task automatic held_settle();
+    gain_wait_idle();
+    wait_edges(4);
+  endtask
+
   // COMMON SETUP
   task automatic start_traffic(bit enable, logic [3:0] rx_mask, logic [3:0] tx_mask, int dense_count = 0);
     for (int tap = 0; tap < TAPS; tap++) gain_burst((tap + 2) % TAPS, 0);
@@ -1756,16 +1998,165 @@
     expect_choice(first + 1, 20, 1, -1);
     expect_choice(first + 1, 26, 1, -1);
     expect_choice(first + 1, 29, 1, -1);
+
+    run_held_cases(first + 3);
+    run_saturation();
+    run_held_backpressure();
+  endtask
+
+  // Counts of single bursts at COLUMNS = 2 without hold. Word 0 of the tap 4 burst is taken at an
+  // even edge, which gives 21 held words, and 22 one edge later.
+  task automatic run_held_cases(int sweep);
+    held_settle();
+    held_clear();
+    wait_step(sweep, 0, 9);
+    gain_burst(4, 1);
+    held_settle();
+    if (COLUMNS == 2) held_expect(21, "a tap 4 burst during tap 0");
+
+    held_clear();
+    wait_step(sweep, 2, 40);
+    gain_burst(2, 0);
+    wait_step(sweep, 3, 8);
+    held_settle();
+    held_expect(2, "a tap 2 burst in its own window");
+
+    held_clear();
+    wait_step(sweep, 4, T - 30);
+    gain_burst(5, 1);
+    held_settle();
+    held_expect(2, "a tap 5 burst whose word 0 is taken 29 edges before its window");
+
+    wait_checked(sweep + 1, TAPS - 1);
+    expect_choice(sweep, 4, 1, -1);
+    expect_choice(sweep, 2, 1, -1);
+    expect_choice(sweep + 1, 2, 0, -1);
+    expect_choice(sweep, 5, 0, -1);
+    expect_choice(sweep + 1, 5, 1, -1);
+  endtask
+
+  // Held words at a third of the edges take about 200,000 edges to reach 0xFFFF.
+  task automatic run_saturation();
+    logic [31:0] value;
+    longint guard = 0;
+    held_clear();
+    gain_flood = FLOOD_HELD;
+    while (held_total - held_base_high < HELD_LIMIT + 256 && guard < 80) begin
+      wait_edges(random_range(6000, 12000));
+      held_read(value);
+      guard++;
+    end
+    held_expect(HELD_LIMIT, "saturation");
+    wait_edges(3000);
+    held_expect(HELD_LIMIT, "more held words at saturation");
+
+    // clear while words count
+    held_clear();
+    if (held_base_low == held_base_high) fail("no held word counted within the access range of the clear");
+    held_read(value);
+    gain_flood = FLOOD_OFF;
+    held_settle();
+    held_read(value);
+    if (value > 32'd100) fail($sformatf("HELD_WORDS is %0d after the clear at saturation", value));
+  endtask
+
+  function automatic int used_set(int sweep, int tap);
+    int key = checked_key(sweep, tap);
+    if (!checked_gains.exists(key)) begin
+      fail($sformatf("tap %0d of sweep %0d was never checked", tap, sweep));
+      return 0;
+    end
+    return checked_gains[key];
+  endfunction
+
+  // Updates under back-pressure: one ahead of the word-0 limit, one behind it, one on the bank
+  // being read and one in its own window, with the tap choices predicted in reader steps.
+  task automatic run_held_backpressure();
+    logic [31:0] value;
+    int sweep = current_sweep() + 1;
+    int late_old;
+    int window_old;
+    int early_set;
+    int late_set;
+    int bank_set;
+    int window_set;
+    backpressure_mode = 1'b1;
+    backpressure_used = 1'b1;
+    ready_pattern = 4;
+    wait_checked(sweep - 1, TAPS - 1);
+    late_old = used_set(sweep - 1, 16);
+    window_old = used_set(sweep - 1, 28);
+    early_set = (used_set(sweep - 1, 8) == 1) ? 0 : 1;
+    late_set = (late_old == 1) ? 0 : 1;
+    bank_set = (used_set(sweep - 1, 24) == 1) ? 0 : 1;
+    window_set = (window_old == 1) ? 0 : 1;
+    held_clear();
+    wait_step(sweep, 7, T - 45);
+    gain_burst(8, early_set);
+    wait_step(sweep, 15, T - 20);
+    gain_burst(16, late_set);
+    wait_step(sweep, 17, 60);
+    held_read(value);
+    wait_step(sweep, 20, 30);
+    gain_burst(24, bank_set);
+    wait_step(sweep, 21, 10);
+    held_read(value);
+    wait_step(sweep, 28, 60);
+    gain_burst(28, window_set);
+    wait_step(sweep, 29, 60);
+    held_settle();
+    held_read(value);
+    wait_checked(sweep + 1, TAPS - 1);
+    ready_pattern = 0;
+    expect_choice(sweep, 8, early_set, -1);
+    expect_choice(sweep, 16, late_old, -1);
+    expect_choice(sweep + 1, 16, late_set, -1);
+    expect_choice(sweep, 24, bank_set, -1);
+    expect_choice(sweep, 28, window_old, -1);
+    expect_choice(sweep + 1, 28, window_set, -1);
+    if (hold_blocked == 0) fail("no gain write met a hold edge");
   endtask
 
   // BACK-PRESSURE
+  bit held_traffic_done = 1'b0;
+
+  // Bursts rewrite set 0, so only the held word count and gain_ready show the hold edges. Each
+  // sweep has a burst on the bank being read, one in its own window, one whose word 0 meets the
+  // word-0 limit, and a clear while a burst counts.
+  task automatic held_traffic(int first, int sweeps);
+    logic [31:0] value;
+    for (int sweep = first; sweep < first + sweeps; sweep++) begin
+      int tap = random_range(3, 5);
+      wait_step(sweep, tap, random_range(0, 60));
+      gain_burst(tap + 4, 0);
+      wait_step(sweep, tap + 8, random_range(0, 120));
+      gain_burst(tap + 8, 0);
+      wait_step(sweep, tap + 15, T - 33 + random_range(-8, 6));
+      gain_burst(tap + 16, 0);
+      wait_step(sweep, tap + 20, random_range(0, 100));
+      held_read(value);
+      wait_step(sweep, tap + 22, random_range(0, 20));
+      gain_burst(tap + 26, 0);
+      wait_step(sweep, tap + 22, 40);
+      held_clear();
+      held_read(value);
+      wait_step(sweep, tap + 24, random_range(0, 100));
+      held_read(value);
+    end
+    held_traffic_done = 1'b1;
+  endtask
+
   task automatic run_backpressure();
     int first;
     int sweeps = position_count;
     start_traffic(1'b1, rx_start_mask, tx_start_mask);
     wait_first_sweep(first);
+    wait_checked(first, 0);
     backpressure_mode = 1'b1;
     backpressure_used = 1'b1;
+    fork
+      held_traffic(first, sweeps);
+    join_none
     for (int sweep = 0; sweep < sweeps; sweep++) begin
       case (sweep % 7)
         0: begin ready_pattern = 1; ready_percent = 50; end
@@ -1779,9 +2170,13 @@
       wait_checked(first + sweep, TAPS - 1);
     end
     ready_pattern = 0;
+    if (!held_traffic_done) fail("held word traffic did not finish");
+    if (hold_blocked == 0) fail("no gain write met a hold edge");
   endtask
 
   // REGISTER RING
+  localparam logic [11:0] UNMAPPED [5] = '{12'h009, 12'h00f, 12'h010, 12'h7ff, 12'ha00};
+
   task automatic run_ring();
     int first;
     int mark_sweep;
@@ -1789,7 +2184,7 @@
     logic [31:0] value;
 
     // register map
-    reg_expect(REG_ID, ID_VALUE);
+    reg_expect(REG_ID, ID_RELEASE);
     reg_write(REG_CONTROL, 32'hffff_ffff);
     reg_expect(REG_CONTROL, 32'd1);
     reg_write(REG_CONTROL, 32'd0);
@@ -1812,7 +2207,6 @@
     reg_write(REG_ERROR, 32'd8);
     reg_expect(REG_ERROR, 32'd0);
     expect_refused(OP_READ, 12'h9ff, 32'd0);
-    expect_refused(OP_READ, 12'h008, 32'd0);
     expect_refused(OP_READ, 12'h7ff, 32'd0);
     expect_refused(OP_READ, 12'ha00, 32'd0);
     expect_refused(OP_READ, 12'hfff, 32'd0);
@@ -1821,6 +2215,25 @@
     reg_write(REG_ERROR, 32'hffff_ffff);
     reg_expect(REG_ERROR, 32'd0);
 
+    // release 1.2 map
+    held_expect(0, "the core reset");
+    held_clear();
+    held_expect(0, "a clear with no held word");
+    reg_expect(REG_ID, ID_RELEASE);
+    reg_read(REG_SWEEP_COUNT, value);
+    reg_expect(REG_ERROR, 32'd0);
+    foreach (UNMAPPED[index]) begin
+      expect_refused(OP_READ, UNMAPPED[index], 32'd0);
+      reg_expect(REG_ERROR, 32'd8);
+      reg_write(REG_ERROR, 32'd8);
+      expect_refused(OP_WRITE, UNMAPPED[index], 32'h8765_4321 ^ 32'(UNMAPPED[index]));
+      reg_expect(REG_ERROR, 32'd8);
+      reg_write(REG_ERROR, 32'd8);
+    end
+    reg_expect(REG_ERROR, 32'd0);
+    reg_expect(REG_ID, ID_RELEASE);
+    held_expect(0, "accesses to unmapped addresses");
+
     // frames for other nodes and responses pass through
     ring_transfer(OP_READ, 6'd1, REG_STATUS, 32'h0, op, value);
     ring_transfer(OP_WRITE, 6'd5, REG_CONTROL, 32'hcafe_0001, op, value);
@@ -1914,22 +2327,22 @@
     end
   endtask
 
-  task automatic ring_first_frame();
+  task automatic ring_first_frame(logic [11:0] addr = REG_ID);
     int tag;
     repeat (3) ring_next();
-    tag = ring_post(OP_READ, 6'd0, REG_ID, 32'd0, 1'b0);
+    tag = ring_post(OP_READ, 6'd0, addr, 32'd0, 1'b0);
     ring_wait(tag);
     if (ring_started_cycle[tag % TAGS] != ring_high_cycle + 3) fail("first frame after the ring reset was late");
     if (ring_response_op[tag % TAGS] !== OP_DONE) fail("first frame after the ring reset was not answered");
   endtask
 
-  task automatic core_reset_with_gain(int length);
+  task automatic core_reset_with_gain(int length, int tap = 9);
     @(posedge clk);
     #0.1;
     rst_n = 1'b0;
     repeat (4) @(posedge clk);
     #0.02;
-    gain_burst(9, 0);
+    gain_burst(tap, 0);
     repeat (length - 4) @(posedge clk);
     #0.1;
     rst_n = 1'b1;
@@ -1937,8 +2350,31 @@
     if (first_take_edge != 3) fail($sformatf("first gain word after the core reset taken at edge %0d", first_take_edge));
   endtask
 
+  // The reset is placed so that edge 2, the first edge out of reset, falls just after byte 6 of
+  // a read of HELD_WORDS has entered, so the read is done there or later, or refused.
+  task automatic core_reset_with_read(int length);
+    int tag = ring_post(OP_READ, 6'd0, HELD_WORDS_ADDRESS, 32'd0, 1'b0);
+    realtime byte6;
+    while (ring_started_tag[tag % TAGS] != tag) next_edge();
+    byte6 = ring_edge_time[(ring_started_cycle[tag % TAGS] - 1) % 64] + 7.0 * ring_period;
+    while ($realtime + real'(length + 4) * clk_period < byte6) next_edge();
+    core_reset_with_gain(length);
+    ring_wait(tag);
+    if (verbose) $display("read of HELD_WORDS after the core reset: op %0d data %h", ring_response_op[tag % TAGS],
+                          ring_response_data[tag % TAGS]);
+  endtask
+
+  task automatic expect_gain_every_edge(int edges, string after);
+    repeat (edges) begin
+      next_edge();
+      if (last_take_cycle != cycle) fail($sformatf("no gain word taken at cycle %0d after %s", cycle, after));
+    end
+  endtask
+
   task automatic run_resets();
     int first;
+    int tag;
+    longint counted;
     int tags [$];
     logic [1:0] op;
     logic [31:0] value;
@@ -1966,11 +2402,34 @@
     start_traffic(1'b1, rx_start_mask, tx_start_mask);
     wait_first_sweep(first);
 
-    // ring reset alone
+    // ring reset alone, while words are held and a read of HELD_WORDS is in flight
     wait_edge(tap_edge(first, random_range(1, 12)) + random_range(0, T - 1));
+    gain_flood = FLOOD_HELD;
     void'(ring_post(OP_READ, 6'd2, REG_ID, 32'd0, 1'b0));
-    repeat (random_range(2, 20)) ring_next();
-    ring_reset_pulse(8);
+    tag = ring_post(OP_READ, 6'd0, HELD_WORDS_ADDRESS, 32'd0, 1'b0);
+    while (ring_started_tag[tag % TAGS] != tag) ring_next();
+    repeat (random_range(5, 20)) ring_next();
+    counted = held_low_value();
+    @(posedge ring_clk);
+    #1.0;
+    ring_rst_n = 1'b0;
+    repeat (7) @(posedge ring_clk);
+    gain_flood = FLOOD_FREE;
+    @(posedge ring_clk);
+    #1.0;
+    ring_rst_n = 1'b1;
+    fork
+      begin
+        expect_gain_every_edge(16, "the ring reset");
+        gain_flood = FLOOD_HELD;
+      end
+      ring_first_frame(HELD_WORDS_ADDRESS);
+    join
+    gain_flood = FLOOD_OFF;
+    held_settle();
+    held_read(value);
+    if (value < 32'(counted) || counted == 0) fail($sformatf("HELD_WORDS is %0d after the ring reset, %0d before", value,
+                                                             counted));
     repeat (random_range(0, 3)) ring_next();
     wait_edges(1);
     reg_expect(REG_CONTROL, 32'd1);
@@ -1978,11 +2437,17 @@
     reg_read(REG_STATUS, value);
     wait_checked(first + 1, random_range(0, 20));
 
-    // core reset alone
+    // core reset alone, while words are held
     wait_edges(random_range(0, 2 * T));
     void'(ring_post(OP_READ, 6'd3, REG_ID, 32'd0, 1'b0));
     wait_edges(random_range(0, 40));
-    core_reset_with_gain(8);
+    gain_flood = FLOOD_HELD;
+    counted = held_low_value();
+    core_reset_with_read(8);
+    gain_flood = FLOOD_OFF;
+    held_settle();
+    held_read(value);
+    if (counted == 0) fail("no held word before the core reset");
     restart_traffic(1'b1);
     wait_first_sweep(first);
     wait_checked(first, random_range(8, 30));
@@ -1997,9 +2462,12 @@
     tags.push_back(ring_post(OP_WRITE, 6'd0, REG_CONTROL, 32'd1, 1'b0));
     tags.push_back(ring_post(OP_READ, 6'd2, REG_STATUS, 32'd0, 1'b0));
     tags.push_back(ring_post(OP_READ, 6'd0, REG_STATUS, 32'd0, 1'b0));
+    tags.push_back(ring_post(OP_READ, 6'd0, HELD_WORDS_ADDRESS, 32'd0, 1'b0));
+    tags.push_back(ring_post(OP_WRITE, 6'd0, HELD_WORDS_ADDRESS, 32'h0000_0005, 1'b0));
     foreach (tags[index]) ring_wait(tags[index]);
     if (ring_response_op[tags[0] % TAGS] !== OP_REFUSED || ring_response_op[tags[1] % TAGS] !== OP_REFUSED ||
-        ring_response_op[tags[3] % TAGS] !== OP_REFUSED) begin
+        ring_response_op[tags[3] % TAGS] !== OP_REFUSED || ring_response_op[tags[4] % TAGS] !== OP_REFUSED ||
+        ring_response_op[tags[5] % TAGS] !== OP_REFUSED) begin
       fail("a request during the core reset was not answered with op 3");
     end
     if (ring_response_op[tags[2] % TAGS] !== OP_READ || ring_response_hop[tags[2] % TAGS] !== 6'd1) begin
@@ -2010,10 +2478,12 @@
     rst_n = 1'b1;
     wait_edges(random_range(20, 200));
     fork
-      core_reset_with_gain(8);
+      core_reset_with_gain(8, 0);
       ring_reset_pulse(8);
     join
-    ring_first_frame();
+    ring_first_frame(HELD_WORDS_ADDRESS);
+    held_settle();
+    held_expect(2, "a tap 0 burst taken from edge 3");
     restart_traffic(1'b1);
     wait_first_sweep(first);
     reg_expect(REG_CONTROL, 32'd1);
@@ -2021,9 +2491,38 @@
   endtask
 
   // POWER HANDSHAKE
+  // Power-up runs the transmit reset for 16 edges from about two edges after the request falls.
+  // A read of HELD_WORDS is placed so that its byte 6 enters as that reset ends, and gain words
+  // are taken at every edge around the end.
+  task automatic power_up_with_read();
+    int tag = ring_post(OP_READ, 6'd0, HELD_WORDS_ADDRESS, 32'd0, 1'b0);
+    realtime byte6;
+    int guard = 0;
+    while (ring_started_tag[tag % TAGS] != tag) next_edge();
+    byte6 = ring_edge_time[(ring_started_cycle[tag % TAGS] - 1) % 64] + 7.0 * ring_period;
+    while ($realtime + real'(TX_RESET_CYCLES + 5) * clk_period < byte6) next_edge();
+    drive_power(1'b0, 1'b1);
+    while (power_state != POWER_RESET && guard < 64) begin
+      next_edge();
+      guard++;
+    end
+    wait_edges(TX_RESET_CYCLES - 8);
+    gain_flood = FLOOD_FREE;
+    while (power_state != POWER_IDLE && guard < 128) begin
+      next_edge();
+      guard++;
+    end
+    if (verbose) $display("transmit reset ends at %0t, byte 6 of the read at %0t", $realtime, byte6);
+    if (last_take_cycle != cycle) fail("no gain word taken at the edge at which the transmit reset ends");
+    expect_gain_every_edge(8, "the transmit reset");
+    gain_flood = FLOOD_HELD;
+    ring_wait(tag);
+  endtask
+
   task automatic run_power();
     int first;
     int sweep;
+    longint counted;
     logic [31:0] value;
     start_traffic(1'b1, rx_start_mask, tx_start_mask);
     wait_first_sweep(first);
@@ -2035,8 +2534,9 @@
     drive_power(1'b0, 1'b1);
     if (pwr_tx_off_ack !== 1'b0 || pwr_tx_active !== 1'b1) fail("a withdrawn request changed the power outputs");
 
-    // request that acts, withdrawn after ack with the rail up
+    // request that acts, withdrawn after ack with the rail up, while words are held
     wait_edge(tap_edge(first, 9) + 100);
+    gain_flood = FLOOD_HELD;
     drive_power(1'b1, 1'b1);
     wait_ack(1'b1);
     if (pwr_tx_active !== 1'b0) fail("pwr_tx_active high with pwr_tx_off_ack");
@@ -2046,8 +2546,14 @@
     reg_write(REG_ERROR, 32'd1);
     reg_read(REG_STATUS, value);
     wait_edges(100);
-    drive_power(1'b0, 1'b1);
+    counted = held_low_value();
+    power_up_with_read();
     wait_ack(1'b0);
+    gain_flood = FLOOD_OFF;
+    held_settle();
+    held_read(value);
+    if (value < 32'(counted) || counted == 0) fail($sformatf("HELD_WORDS is %0d after the transmit reset, %0d before",
+                                                             value, counted));
     wait_edges(40);
     reg_read(REG_STATUS, value);
     reg_write(REG_DROP_LOADED, {24'b0, tx_start_mask, 4'b0});
@@ -2096,6 +2602,8 @@
     if (finished) return;
     if (!backpressure_used) $display("FIGURE tap_latency_cycles %0d", latency_max);
     if (latency_max > LATENCY_LIMIT) fail($sformatf("tap latency %0d over %0d", latency_max, LATENCY_LIMIT));
+    $display("held words %0d, reads of HELD_WORDS %0d, hold edges %0d, gain writes refused by a hold edge alone %0d",
+             held_total, held_reads, hold_count, hold_blocked);
     finished = 1'b1;
     if (error_count > 0) $display("BENCH FAIL %s: %0d errors", test_name, error_count);
     else $display("BENCH PASS");
@@ -2155,7 +2663,7 @@
         end
       end
       begin
-        #(300000.0);
+        #((test_name == "conflicts") ? 600000.0 : 300000.0);
         $display("BENCH FAIL %s: watchdog", test_name);
         $finish;
       end
