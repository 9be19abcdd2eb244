// Serandite-SCM spatial correlation mixer, top level with the always-on logic.
module scm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  // gain stream
  input  logic        gain_valid,
  output logic        gain_ready,
  input  logic [9:0]  gain_addr,
  input  logic [63:0] gain_data,
  // coefficient stream
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [63:0] coef_data,
  output logic [4:0]  coef_tap,
  output logic [4:0]  coef_index,
  output logic        coef_last,
  // register ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  // power control
  input  logic        pwr_tx_off_req,
  input  logic        pwr_tx_rail_good,
  output logic        pwr_tx_off_ack,
  output logic        pwr_tx_active,
  // test
  input  logic        scan_enable,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,              // chains 3 to 7 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int LATENCY = scm_pkg::ARRAY_LATENCY;

  // RESETS
  logic rst;
  logic ring_rst;

  scm_reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (rst)
  );

  scm_reset_sync u_ring_reset (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_rst)
  );

  // The ring bridge refuses requests while the ring reset is low, because until that reset
  // reaches the node the node's power-up state can hold a request that no frame carried.
  logic ring_down;

  scm_reset_sync u_ring_down (
    .clk     (clk),
    .reset_n (ring_rst_n),
    .reset   (ring_down)
  );

  // SCHEDULE
  logic       hold;
  logic       tx_valid;
  logic [4:0] tx_tap;
  logic [8:0] tx_step;
  logic       tx_near_end;
  logic       tx_issued_valid;
  logic [4:0] tx_issued_tap;
  logic [8:0] tx_issued_step;
  logic       tx_issued_near_end;
  logic       tx_tap_start;
  logic       tx_sweep_start;
  logic       rx_valid;
  logic [4:0] rx_tap;
  logic [8:0] rx_step;
  logic       rx_issued_valid;
  logic       rx_issued_half;
  logic [8:0] rx_issued_step;
  logic       rx_sweep_start;

  scm_schedule u_schedule (
    .clk                (clk),
    .rst                (rst),
    .hold               (hold),
    .tx_valid           (tx_valid),
    .tx_tap             (tx_tap),
    .tx_step            (tx_step),
    .tx_near_end        (tx_near_end),
    .tx_issued_valid    (tx_issued_valid),
    .tx_issued_tap      (tx_issued_tap),
    .tx_issued_step     (tx_issued_step),
    .tx_issued_near_end (tx_issued_near_end),
    .tx_tap_start       (tx_tap_start),
    .tx_sweep_start     (tx_sweep_start),
    .rx_valid           (rx_valid),
    .rx_tap             (rx_tap),
    .rx_step            (rx_step),
    .rx_issued_valid    (rx_issued_valid),
    .rx_issued_half     (rx_issued_half),
    .rx_issued_step     (rx_issued_step),
    .rx_sweep_start     (rx_sweep_start)
  );

  // REGISTERS
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic        response_valid;
  logic        response_done;
  logic [31:0] response_data;
  logic [2:0]  power_state;
  logic        tx_rst;
  logic        rail_lost;
  logic        tx_enable;
  logic        tx_swap_valid;
  logic        rx_store_write;
  logic [7:0]  rx_store_addr;
  logic [23:0] rx_store_data;
  logic        tx_store_write;
  logic [7:0]  tx_store_addr;
  logic [23:0] tx_store_data;
  logic        rx_build_busy;
  logic        tx_build_busy;
  logic [1:0]  build_slot;
  logic [12:0] build_weight;
  logic        rx_build_start;
  logic        rx_build_half;
  logic        tx_build_start;
  logic        tx_build_half;
  logic        rx_copy_select;
  logic        tx_copy_select;
  logic        coef_enable;

  logic word_held;

  scm_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .response_valid  (response_valid),
    .response_done   (response_done),
    .response_data   (response_data),
    .tx_sweep_start  (tx_sweep_start),
    .rx_sweep_start  (rx_sweep_start),
    .power_state     (power_state),
    .tx_clear        (tx_rst),
    .power_active    (pwr_tx_active),
    .rail_lost       (rail_lost),
    .tx_enable       (tx_enable),
    .tx_swap_valid   (tx_swap_valid),
    .rx_store_write  (rx_store_write),
    .rx_store_addr   (rx_store_addr),
    .rx_store_data   (rx_store_data),
    .tx_store_write  (tx_store_write),
    .tx_store_addr   (tx_store_addr),
    .tx_store_data   (tx_store_data),
    .rx_build_busy   (rx_build_busy),
    .tx_build_busy   (tx_build_busy),
    .build_slot      (build_slot),
    .build_weight    (build_weight),
    .rx_build_start  (rx_build_start),
    .rx_build_half   (rx_build_half),
    .tx_build_start  (tx_build_start),
    .tx_build_half   (tx_build_half),
    .rx_copy_select  (rx_copy_select),
    .tx_copy_select  (tx_copy_select),
    .coef_enable     (coef_enable),
    .word_held       (word_held)
  );

  // POWER CONTROLLER
  logic tx_clk;
  logic transmit_tap;
  logic clamp_enable;
  logic last_product_write;

  scm_power_ctrl u_power (
    .clk                (clk),
    .rst                (rst),
    .scan_enable        (scan_enable),
    .scan_mode          (scan_mode),
    .pwr_tx_off_req     (pwr_tx_off_req),
    .pwr_tx_rail_good   (pwr_tx_rail_good),
    .pwr_tx_off_ack     (pwr_tx_off_ack),
    .pwr_tx_active      (pwr_tx_active),
    .tap_start          (tx_tap_start),
    .sweep_start        (tx_sweep_start),
    .tx_enable          (tx_enable),
    .swap_valid         (tx_swap_valid),
    .last_product_write (last_product_write),
    .power_state        (power_state),
    .transmit_tap       (transmit_tap),
    .rail_lost          (rail_lost),
    .clamp_enable       (clamp_enable),
    .tx_clk             (tx_clk),
    .tx_rst             (tx_rst)
  );

  // GAIN PORT
  logic        bank_write_valid;
  logic [1:0]  bank_write_bank;
  logic [7:0]  bank_write_address;
  logic [63:0] bank_write_data;

  scm_gain_port u_gain_port (
    .clk             (clk),
    .rst             (rst),
    .gain_valid      (gain_valid),
    .gain_ready      (gain_ready),
    .gain_addr       (gain_addr),
    .gain_data       (gain_data),
    .hold            (hold),
    .reader_valid    (tx_valid),
    .reader_tap      (tx_tap),
    .reader_step     (tx_step),
    .reader_near_end (tx_near_end),
    .issued_valid    (tx_issued_valid),
    .issued_tap      (tx_issued_tap),
    .issued_near_end (tx_issued_near_end),
    .write_valid     (bank_write_valid),
    .write_bank      (bank_write_bank),
    .write_address   (bank_write_address),
    .write_data      (bank_write_data),
    .word_held       (word_held)
  );

  // GAIN BANKS
  logic [63:0] tx_operand;
  logic        tag_valid;
  logic        tag_half;
  logic [4:0]  tag_index;
  logic        tag_transmit;
  logic [63:0] bypass_word;

  scm_gain_banks u_gain_banks (
    .clk           (clk),
    .rst           (rst),
    .scan_enable   (scan_enable),
    .hold          (hold),
    .reader_valid  (tx_valid),
    .reader_tap    (tx_tap),
    .reader_step   (tx_step),
    .issued_valid  (tx_issued_valid),
    .issued_tap    (tx_issued_tap),
    .issued_step   (tx_issued_step),
    .transmit_tap  (transmit_tap),
    .write_valid   (bank_write_valid),
    .write_bank    (bank_write_bank),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .operand       (tx_operand),
    .tag_valid     (tag_valid),
    .tag_half      (tag_half),
    .tag_index     (tag_index),
    .tag_transmit  (tag_transmit),
    .bypass_word   (bypass_word)
  );

  assign last_product_write = tag_valid && tag_transmit && tag_index == 5'd31 && !hold;

  // TRANSMIT PARTITION
  logic        p_valid;
  logic [4:0]  p_index;
  logic [63:0] p_word;
  logic        p_build_busy;
  logic [2:0]  tx_scan_out;
  logic        tx_step_valid;

  // Only transmit taps are issued to the partition. A bypass tap can read a working copy that
  // was never built after the transmit reset, and its last words would leave the array just
  // after the clamps open at the boundary that ends bypass.
  assign tx_step_valid = tx_valid && transmit_tap && !hold;

  scm_tx u_tx (
    .clk          (tx_clk),
    .tx_rst       (tx_rst),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[2:0]),
    .hold         (hold),
    .step_valid   (tx_step_valid),
    .step         (tx_step),
    .copy_select  (tx_copy_select),
    .operand      (tx_operand),
    .store_write  (tx_store_write),
    .store_addr   (tx_store_addr),
    .store_data   (tx_store_data),
    .build_start  (tx_build_start),
    .build_half   (tx_build_half),
    .build_slot   (build_slot),
    .build_weight (build_weight),
    .p_valid      (p_valid),
    .p_index      (p_index),
    .p_word       (p_word),
    .build_busy   (p_build_busy),
    .scan_out     (tx_scan_out)
  );

  // CLAMPS
  logic        product_valid;
  logic [4:0]  product_index;
  logic [63:0] product_word;
  logic [2:0]  scan_out_clamped;

  scm_tx_clamps u_tx_clamps (
    .clk              (clk),
    .rst              (rst),
    .hold             (hold),
    .enable           (clamp_enable),
    .scan_enable_out  (scan_mode),
    .p_valid          (p_valid),
    .p_index          (p_index),
    .p_word           (p_word),
    .build_busy       (p_build_busy),
    .scan_out         (tx_scan_out),
    .product_valid    (product_valid),
    .product_index    (product_index),
    .product_word     (product_word),
    .tx_build_busy    (tx_build_busy),
    .scan_out_clamped (scan_out_clamped)
  );

  // CORNER-TURN BUFFER
  logic [63:0] rx_operand;

  scm_corner_turn u_corner_turn (
    .clk            (clk),
    .rst            (rst),
    .scan_enable    (scan_enable),
    .hold           (hold),
    .write_valid    (tag_valid),
    .write_half     (tag_half),
    .write_index    (tag_index),
    .write_transmit (tag_transmit),
    .product_word   (product_word),
    .bypass_word    (bypass_word),
    .reader_valid   (rx_valid),
    .reader_half    (rx_tap[0]),
    .reader_step    (rx_step),
    .issued_valid   (rx_issued_valid),
    .issued_half    (rx_issued_half),
    .issued_step    (rx_issued_step),
    .operand        (rx_operand)
  );

  // RECEIVE SIDE
  logic        rx_out_valid;
  logic [4:0]  rx_out_index;
  logic [63:0] rx_out_word;

  scm_side #(
    .TRANSMIT (1'b0)
  ) u_rx (
    .clk          (clk),
    .rst          (rst),
    .scan_enable  (scan_enable),
    .hold         (hold),
    .step_valid   (rx_valid && !hold),
    .step         (rx_step),
    .copy_select  (rx_copy_select),
    .operand      (rx_operand),
    .store_write  (rx_store_write),
    .store_addr   (rx_store_addr),
    .store_data   (rx_store_data),
    .build_start  (rx_build_start),
    .build_half   (rx_build_half),
    .build_slot   (build_slot),
    .build_weight (build_weight),
    .build_busy   (rx_build_busy),
    .out_valid    (rx_out_valid),
    .out_index    (rx_out_index),
    .out_word     (rx_out_word)
  );

  // RECEIVE TAGS
  logic       rx_tag_valid;
  logic [4:0] rx_tag_tap;
  logic [4:0] rx_tag_index;
  logic       rx_tag_enable;

  scm_tag_line #(
    .DEPTH (LATENCY)
  ) u_rx_tags (
    .clk         (clk),
    .rst         (rst),
    .hold        (hold),
    .step_valid  (rx_valid),
    .tap         (rx_tap),
    .step        (rx_step),
    .flag        (coef_enable),
    .stage_valid (),
    .stage_flag  (),
    .first_index (),
    .out_valid   (rx_tag_valid),
    .out_tap     (rx_tag_tap),
    .out_index   (rx_tag_index),
    .out_flag    (rx_tag_enable)
  );

  // OUTPUT PACKER
  scm_packer u_packer (
    .clk        (clk),
    .rst        (rst),
    .tag_valid  (rx_tag_valid),
    .tag_tap    (rx_tag_tap),
    .tag_index  (rx_tag_index),
    .tag_enable (rx_tag_enable),
    .word       (rx_out_word),
    .hold       (hold),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .coef_tap   (coef_tap),
    .coef_index (coef_index),
    .coef_last  (coef_last)
  );

  // REGISTER RING
  logic        ring_request;
  logic        ring_request_open;
  logic        ring_request_write;
  logic [11:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic        ring_acknowledge;
  logic        ring_acknowledge_done;
  logic [31:0] ring_acknowledge_data;

  scm_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .request          (ring_request),
    .request_open     (ring_request_open),
    .request_write    (ring_request_write),
    .request_address  (ring_request_address),
    .request_data     (ring_request_data),
    .acknowledge      (ring_acknowledge),
    .acknowledge_done (ring_acknowledge_done),
    .acknowledge_data (ring_acknowledge_data)
  );

  scm_ring_bridge u_ring_bridge (
    .clk              (clk),
    .rst              (rst),
    .ring_down        (ring_down),
    .request          (ring_request),
    .request_open     (ring_request_open),
    .request_write    (ring_request_write),
    .request_address  (ring_request_address),
    .request_data     (ring_request_data),
    .acknowledge      (ring_acknowledge),
    .acknowledge_done (ring_acknowledge_done),
    .acknowledge_data (ring_acknowledge_data),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .response_valid   (response_valid),
    .response_done    (response_done),
    .response_data    (response_data),
    .store_due        (rx_store_write)
  );

  // SCAN
  assign scan_out = {5'b00000, scan_out_clamped};

  // ARRAY OUTPUT CHECKS
  // Both arrays must give out their words exactly where the tag lines expect them. The
  // transmit array gives words for transmit tags only, and is checked only where they passed
  // open clamps in functional mode.
  logic product_open;

  always @(posedge clk) begin
    if (rst) begin
      product_open <= 1'b0;
    end else if (!hold) begin
      product_open <= !scan_mode && (power_state == 3'(scm_pkg::POWER_ACTIVE)
                                     || power_state == 3'(scm_pkg::POWER_DRAIN));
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
    if (checking && !rst && !hold) begin
      assert (rx_out_valid == rx_tag_valid && (!rx_tag_valid || rx_out_index == rx_tag_index))
        else $error("receive array word out of step with its tag");
      if (product_open) begin
        assert (product_valid == (tag_valid && tag_transmit)
                && (!product_valid || product_index == tag_index))
          else $error("transmit array word out of step with its tag");
      end
    end
  end

endmodule
