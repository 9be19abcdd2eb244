// Interpolation position, drop slots and working copy state of both sides.
module scm_interp (
  input  logic        clk,
  input  logic        rst,
  input  logic        tx_clear,            // transmit side in reset (power state OFF or RESET)
  input  logic        tx_sweep_start,
  input  logic        rx_sweep_start,
  input  logic [12:0] interp_step,
  // slot updates from the registers
  input  logic [3:0]  rx_loaded_set,
  input  logic [3:0]  tx_loaded_set,
  input  logic [3:0]  rx_slot_written,
  input  logic [3:0]  tx_slot_written,
  // build status of both sides
  input  logic        rx_build_busy,
  input  logic        tx_build_busy,
  // state
  output logic [1:0]  drop_index,
  output logic [12:0] weight,
  output logic [3:0]  rx_loaded,
  output logic [3:0]  tx_loaded,
  output logic [3:0]  rx_in_use,
  output logic [3:0]  tx_in_use,
  output logic        rx_started,
  output logic        tx_started,
  output logic [1:0]  rx_copy_valid,
  output logic [1:0]  tx_copy_valid,
  output logic        rx_active,
  output logic        tx_active,
  output logic        coef_enable,
  output logic        tx_swap_valid,
  output logic        underrun,
  // builds
  output logic [1:0]  build_slot,
  output logic [12:0] build_weight,
  output logic        rx_build_start,
  output logic        rx_build_half,
  output logic        tx_build_start,
  output logic        tx_build_half
);

  localparam logic [13:0] WEIGHT_ONE = 14'(scm_pkg::WEIGHT_ONE);

  // SLOT SELECTS
  logic [1:0] slot_next;
  logic [1:0] slot_after;

  assign slot_next = drop_index + 2'd1;
  assign slot_after = drop_index + 2'd2;

  // POSITION STEP AT B
  logic [13:0] weight_sum;
  logic        step_position;
  logic        advance;
  logic        stall;

  assign weight_sum = {1'b0, weight} + {1'b0, interp_step};
  assign step_position = tx_sweep_start && rx_started;
  assign advance = step_position && weight_sum >= WEIGHT_ONE && rx_loaded[slot_after]
                && (!tx_started || tx_loaded[slot_after]);
  assign stall = step_position && weight_sum >= WEIGHT_ONE && !advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_index <= 2'd0;
      weight <= 13'd0;
      underrun <= 1'b0;
    end else begin
      underrun <= stall;
      if (step_position) begin
        if (weight_sum < WEIGHT_ONE) begin
          weight <= weight_sum[12:0];
        end else if (advance) begin
          drop_index <= slot_next;
          weight <= 13'(weight_sum - WEIGHT_ONE);
        end else begin
          weight <= WEIGHT_ONE[12:0];
        end
      end
    end
  end

  // SLOTS IN USE
  // A root write is judged against the slots in use after this edge's boundary and started
  // flags, so a write to a slot that the boundary puts into use is refused. The boundary
  // reads the loaded bits from before the edge, and the write's store cycle then never
  // falls on a slot in use.
  logic [1:0] drop_index_next;
  logic [1:0] build_slot_next;
  logic [3:0] position_slots;
  logic [3:0] build_slots;
  logic       rx_started_next;
  logic       tx_started_next;

  assign drop_index_next = advance ? slot_next : drop_index;
  assign build_slot_next = tx_sweep_start ? drop_index : build_slot;
  assign position_slots = (4'b0001 << drop_index_next) | (4'b0001 << 2'(drop_index_next + 2'd1));
  assign build_slots = (4'b0001 << build_slot_next) | (4'b0001 << 2'(build_slot_next + 2'd1));
  assign rx_started_next = rx_started || (rx_loaded[drop_index] && rx_loaded[slot_next]);
  assign tx_started_next = !tx_clear
                        && (tx_started || (tx_loaded[drop_index] && tx_loaded[slot_next]));

  assign rx_in_use = rx_started_next ? (position_slots | build_slots) : 4'b0000;
  assign tx_in_use = tx_started_next ? (position_slots | build_slots) : 4'b0000;

  // LOADED BITS
  // A set from the registers wins over a clear in the same cycle.
  logic [3:0] advance_clear;

  assign advance_clear = advance ? (4'b0001 << drop_index) : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_loaded <= 4'b0000;
      tx_loaded <= 4'b0000;
    end else begin
      rx_loaded <= (rx_loaded & ~(advance_clear | rx_slot_written)) | rx_loaded_set;
      if (tx_clear) begin
        tx_loaded <= 4'b0000;
      end else begin
        tx_loaded <= (tx_loaded & ~(advance_clear | tx_slot_written)) | tx_loaded_set;
      end
    end
  end

  // STARTED FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_started <= 1'b0;
      tx_started <= 1'b0;
    end else begin
      rx_started <= rx_started_next;
      tx_started <= tx_started_next;
    end
  end

  // BUILD POSITION AT B
  logic rx_latched_loaded;
  logic rx_started_at_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_slot <= 2'd0;
      build_weight <= 13'd0;
      rx_latched_loaded <= 1'b0;
      rx_started_at_b <= 1'b0;
    end else if (tx_sweep_start) begin
      build_slot <= drop_index;
      build_weight <= weight;
      rx_latched_loaded <= rx_loaded[drop_index] && rx_loaded[slot_next];
      rx_started_at_b <= rx_started;
    end
  end

  // TRANSMIT COPY AT B
  // The build started at the last B ends long before this one, so its half is marked from the
  // slot state latched then, and the side swaps to it in the same cycle.
  logic       tx_pending;
  logic       tx_pending_loaded;
  logic [1:0] tx_valid_done;
  logic       tx_active_next;
  logic [1:0] tx_valid_next;

  always_comb begin
    tx_valid_done = tx_copy_valid;
    if (tx_pending) begin
      tx_valid_done[tx_build_half] = tx_pending_loaded;
    end
    tx_active_next = tx_valid_done[!tx_active] ? !tx_active : tx_active;
    tx_valid_next = tx_valid_done;
    if (tx_started) begin
      tx_valid_next[!tx_active_next] = 1'b0;
    end
  end

  assign tx_swap_valid = tx_valid_done[tx_active_next];

  always_ff @(posedge clk) begin
    if (rst || tx_clear) begin
      tx_copy_valid <= 2'b00;
      tx_active <= 1'b0;
      tx_pending <= 1'b0;
      tx_pending_loaded <= 1'b0;
      tx_build_half <= 1'b0;
      tx_build_start <= 1'b0;
    end else begin
      tx_build_start <= tx_sweep_start && tx_started;
      if (tx_sweep_start) begin
        tx_copy_valid <= tx_valid_next;
        tx_active <= tx_active_next;
        tx_pending <= tx_started;
        tx_pending_loaded <= tx_loaded[drop_index] && tx_loaded[slot_next];
        tx_build_half <= !tx_active_next;
      end
    end
  end

  // RECEIVE COPY AT C
  logic       rx_pending;
  logic       rx_pending_loaded;
  logic [1:0] rx_valid_done;
  logic       rx_active_next;
  logic [1:0] rx_valid_next;

  always_comb begin
    rx_valid_done = rx_copy_valid;
    if (rx_pending) begin
      rx_valid_done[rx_build_half] = rx_pending_loaded;
    end
    rx_active_next = rx_valid_done[!rx_active] ? !rx_active : rx_active;
    rx_valid_next = rx_valid_done;
    if (rx_started_at_b) begin
      rx_valid_next[!rx_active_next] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_copy_valid <= 2'b00;
      rx_active <= 1'b0;
      rx_pending <= 1'b0;
      rx_pending_loaded <= 1'b0;
      rx_build_half <= 1'b0;
      rx_build_start <= 1'b0;
      coef_enable <= 1'b0;
    end else begin
      rx_build_start <= rx_sweep_start && rx_started_at_b;
      if (rx_sweep_start) begin
        rx_copy_valid <= rx_valid_next;
        rx_active <= rx_active_next;
        rx_pending <= rx_started_at_b;
        rx_pending_loaded <= rx_latched_loaded;
        rx_build_half <= !rx_active_next;
        coef_enable <= rx_valid_done[rx_active_next];
      end
    end
  end

  // Checks start once a reset has reached the registers, because a simulation from a
  // random state runs a few cycles before it does.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checking && !rst) begin
      assert (!(tx_sweep_start && tx_build_busy))
        else $error("transmit build still busy at the sweep boundary");
      assert (!(rx_sweep_start && rx_build_busy))
        else $error("receive build still busy at the sweep boundary");
    end
  end

endmodule
