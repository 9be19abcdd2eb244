// Configuration and status registers, root store writes and drop bookkeeping.
module scm_regs (
  input  logic        clk,
  input  logic        rst,
  // access from the ring bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_data,
  output logic        response_valid,
  output logic        response_done,
  output logic [31:0] response_data,
  // schedule and power controller
  input  logic        tx_sweep_start,
  input  logic        rx_sweep_start,
  input  logic [2:0]  power_state,
  input  logic        tx_clear,
  input  logic        power_active,
  input  logic        rail_lost,
  output logic        tx_enable,
  output logic        tx_swap_valid,
  // root stores
  output logic        rx_store_write,
  output logic [7:0]  rx_store_addr,
  output logic [23:0] rx_store_data,
  output logic        tx_store_write,
  output logic [7:0]  tx_store_addr,
  output logic [23:0] tx_store_data,
  // builds and working copies
  input  logic        rx_build_busy,
  input  logic        tx_build_busy,
  output logic [1:0]  build_slot,
  output logic [12:0] build_weight,
  output logic        rx_build_start,
  output logic        rx_build_half,
  output logic        tx_build_start,
  output logic        tx_build_half,
  output logic        rx_copy_select,
  output logic        tx_copy_select,
  output logic        coef_enable,
  // gain port
  input  logic        word_held
);

  import scm_pkg::*;

  // DECODE
  logic       register_space;
  logic       held_words;
  logic       rx_roots;
  logic       tx_roots;
  logic       unmapped;
  logic [2:0] register_index;
  logic [1:0] root_slot;

  assign register_space = access_address[11:3] == 9'd0;
  assign held_words = access_address == REG_HELD_WORDS;
  assign rx_roots = access_address[11:8] == REG_RX_ROOTS;
  assign tx_roots = access_address[11:8] == REG_TX_ROOTS;
  assign unmapped = !register_space && !held_words && !rx_roots && !tx_roots;
  assign register_index = access_address[2:0];
  assign root_slot = access_address[7:6];

  logic write_control;
  logic write_step;
  logic write_loaded;
  logic write_error;

  assign write_control = access_valid && access_write && register_space
                      && register_index == REG_CONTROL[2:0];
  assign write_step = access_valid && access_write && register_space
                   && register_index == REG_INTERP_STEP[2:0];
  assign write_loaded = access_valid && access_write && register_space
                     && register_index == REG_DROP_LOADED[2:0];
  assign write_error = access_valid && access_write && register_space
                    && register_index == REG_ERROR[2:0];

  // HELD WORDS
  // A clear keeps the word counted at its own edge.
  logic        write_held;
  logic [15:0] held_count;

  assign write_held = access_valid && access_write && held_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count <= 16'd0;
    end else if (write_held) begin
      held_count <= {15'd0, word_held};
    end else if (word_held && held_count != 16'hFFFF) begin
      held_count <= held_count + 1'b1;
    end
  end

  // BOOKKEEPING
  logic [1:0]  drop_index;
  logic [12:0] weight;
  logic [3:0]  rx_loaded;
  logic [3:0]  tx_loaded;
  logic [3:0]  rx_in_use;
  logic [3:0]  tx_in_use;
  logic        rx_started;
  logic        tx_started;
  logic [1:0]  rx_copy_valid;
  logic [1:0]  tx_copy_valid;
  logic        underrun;
  logic [12:0] interp_step;
  logic [3:0]  rx_loaded_set;
  logic [3:0]  tx_loaded_set;
  logic [3:0]  rx_slot_written;
  logic [3:0]  tx_slot_written;

  scm_interp u_interp (
    .clk             (clk),
    .rst             (rst),
    .tx_clear        (tx_clear),
    .tx_sweep_start  (tx_sweep_start),
    .rx_sweep_start  (rx_sweep_start),
    .interp_step     (interp_step),
    .rx_loaded_set   (rx_loaded_set),
    .tx_loaded_set   (tx_loaded_set),
    .rx_slot_written (rx_slot_written),
    .tx_slot_written (tx_slot_written),
    .rx_build_busy   (rx_build_busy),
    .tx_build_busy   (tx_build_busy),
    .drop_index      (drop_index),
    .weight          (weight),
    .rx_loaded       (rx_loaded),
    .tx_loaded       (tx_loaded),
    .rx_in_use       (rx_in_use),
    .tx_in_use       (tx_in_use),
    .rx_started      (rx_started),
    .tx_started      (tx_started),
    .rx_copy_valid   (rx_copy_valid),
    .tx_copy_valid   (tx_copy_valid),
    .rx_active       (rx_copy_select),
    .tx_active       (tx_copy_select),
    .coef_enable     (coef_enable),
    .tx_swap_valid   (tx_swap_valid),
    .underrun        (underrun),
    .build_slot      (build_slot),
    .build_weight    (build_weight),
    .rx_build_start  (rx_build_start),
    .rx_build_half   (rx_build_half),
    .tx_build_start  (tx_build_start),
    .tx_build_half   (tx_build_half)
  );

  // REFUSALS
  // Transmit slots cannot be written or marked while the transmit side is in reset.
  logic rx_root_write;
  logic tx_root_write;
  logic rx_root_refused;
  logic tx_root_refused;
  logic loaded_refused;
  logic refused;
  logic bad_access;

  assign rx_root_write = access_valid && access_write && rx_roots;
  assign tx_root_write = access_valid && access_write && tx_roots;
  assign rx_root_refused = rx_root_write && rx_in_use[root_slot];
  assign tx_root_refused = tx_root_write && (tx_clear || tx_in_use[root_slot]);
  assign loaded_refused = write_loaded && tx_clear && access_data[7:4] != 4'd0;
  assign refused = rx_root_refused || tx_root_refused || loaded_refused;
  assign bad_access = access_valid && (unmapped || (!access_write && (rx_roots || tx_roots)));

  assign rx_loaded_set = write_loaded ? access_data[3:0] : 4'd0;
  assign tx_loaded_set = (write_loaded && !tx_clear) ? access_data[7:4] : 4'd0;
  assign rx_slot_written = (rx_root_write && !rx_root_refused) ? (4'b0001 << root_slot) : 4'd0;
  assign tx_slot_written = (tx_root_write && !tx_root_refused) ? (4'b0001 << root_slot) : 4'd0;

  // ROOT STORE WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_store_write <= 1'b0;
      tx_store_write <= 1'b0;
    end else begin
      rx_store_write <= rx_root_write && !rx_root_refused;
      tx_store_write <= tx_root_write && !tx_root_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_root_write) begin
      rx_store_addr <= access_address[7:0];
      rx_store_data <= {access_data[27:16], access_data[11:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (tx_root_write) begin
      tx_store_addr <= access_address[7:0];
      tx_store_data <= {access_data[27:16], access_data[11:0]};
    end
  end

  // WRITABLE REGISTERS
  logic [3:0]  error;
  logic [3:0]  error_set;
  logic [15:0] sweep_count;

  assign error_set = {bad_access, rail_lost, underrun, refused};

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_enable <= 1'b0;
      interp_step <= 13'd0;
      error <= 4'd0;
      sweep_count <= 16'd0;
    end else begin
      if (write_control) begin
        tx_enable <= access_data[0];
      end
      if (write_step) begin
        interp_step <= (access_data > 32'(WEIGHT_ONE)) ? 13'(WEIGHT_ONE) : access_data[12:0];
      end
      if (write_error) begin
        error <= (error & ~access_data[3:0]) | error_set;
      end else begin
        error <= error | error_set;
      end
      if (tx_sweep_start) begin
        sweep_count <= sweep_count + 1'b1;
      end
    end
  end

  // READ DATA
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {19'd0, rx_copy_valid[rx_copy_select], power_active, power_state,
                   tx_copy_select, rx_copy_select, tx_copy_valid, rx_copy_valid,
                   tx_started, rx_started};

  always_comb begin
    case (register_index)
      REG_ID[2:0]:          read_value = ID_VALUE;
      REG_CONTROL[2:0]:     read_value = {31'd0, tx_enable};
      REG_INTERP_STEP[2:0]: read_value = {19'd0, interp_step};
      REG_DROP_LOADED[2:0]: read_value = {24'd0, tx_loaded, rx_loaded};
      REG_POSITION[2:0]:    read_value = {14'd0, drop_index, 3'd0, weight};
      REG_STATUS[2:0]:      read_value = status;
      REG_ERROR[2:0]:       read_value = {28'd0, error};
      REG_SWEEP_COUNT[2:0]: read_value = {16'd0, sweep_count};
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_done <= !refused && !bad_access;
      if (access_write || !(register_space || held_words)) begin
        response_data <= 32'd0;
      end else if (held_words) begin
        response_data <= {16'd0, held_count};
      end else begin
        response_data <= read_value;
      end
    end
  end

endmodule
