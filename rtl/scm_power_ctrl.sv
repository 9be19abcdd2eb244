// Power controller for the switched transmit domain.
module scm_power_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_enable,
  input  logic       scan_mode,
  // power manager
  input  logic       pwr_tx_off_req,
  input  logic       pwr_tx_rail_good,
  output logic       pwr_tx_off_ack,
  output logic       pwr_tx_active,
  // schedule and bookkeeping
  input  logic       tap_start,
  input  logic       sweep_start,
  input  logic       tx_enable,
  input  logic       swap_valid,         // transmit active half after the swap at this B is valid
  input  logic       last_product_write, // word 31 of a transmit tap is written at this edge
  output logic [2:0] power_state,
  output logic       transmit_tap,       // path of the tap at the reader
  output logic       rail_lost,
  // transmit domain control
  output logic       clamp_enable,
  output logic       tx_clk,
  output logic       tx_rst
);

  import scm_pkg::*;

  // PORT REGISTERS
  logic off_request;
  logic rail_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      off_request <= 1'b0;
      rail_good <= 1'b0;
    end else begin
      off_request <= pwr_tx_off_req;
      rail_good <= pwr_tx_rail_good;
    end
  end

  // STATE
  power_state_t state;
  power_state_t next_state;
  logic [3:0]   reset_count;
  logic         lost;

  always_comb begin
    next_state = state;
    lost = 1'b0;
    if (state != POWER_OFF && !rail_good) begin
      next_state = POWER_OFF;
      lost = 1'b1;
    end else begin
      case (state)
        POWER_OFF: begin
          if (!off_request && rail_good) begin
            next_state = POWER_RESET;
          end
        end
        POWER_RESET: begin
          if (reset_count == 4'(TX_RESET_CYCLES - 1)) begin
            next_state = POWER_IDLE;
          end
        end
        POWER_IDLE: begin
          if (off_request) begin
            next_state = POWER_OFF;
          end else if (sweep_start && tx_enable && swap_valid) begin
            next_state = POWER_ACTIVE;
          end
        end
        POWER_ACTIVE: begin
          if (tap_start && (off_request || !tx_enable)) begin
            next_state = POWER_DRAIN;
          end
        end
        POWER_DRAIN: begin
          if (last_product_write && off_request) begin
            next_state = POWER_OFF;
          end else if (last_product_write) begin
            next_state = POWER_IDLE;
          end
        end
        default: begin
          next_state = POWER_OFF;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= POWER_OFF;
      reset_count <= 4'd0;
      rail_lost <= 1'b0;
    end else begin
      state <= next_state;
      rail_lost <= lost;
      if (state == POWER_RESET) begin
        reset_count <= reset_count + 1'b1;
      end else begin
        reset_count <= 4'd0;
      end
    end
  end

  assign power_state = state;

  // TAP PATH
  always_ff @(posedge clk) begin
    if (rst) begin
      transmit_tap <= 1'b0;
    end else if (tap_start) begin
      transmit_tap <= next_state == POWER_ACTIVE;
    end
  end

  // OUTPUT REGISTERS
  logic clamp_open;
  logic gate_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      clamp_open <= 1'b0;
      gate_enable <= 1'b0;
      tx_rst <= 1'b1;
      pwr_tx_active <= 1'b0;
      pwr_tx_off_ack <= 1'b0;
    end else begin
      clamp_open <= next_state == POWER_ACTIVE || next_state == POWER_DRAIN;
      gate_enable <= next_state != POWER_OFF;
      tx_rst <= next_state == POWER_OFF || next_state == POWER_RESET;
      pwr_tx_active <= next_state == POWER_ACTIVE;
      pwr_tx_off_ack <= state == POWER_OFF && off_request;
    end
  end

  assign clamp_enable = clamp_open || scan_mode;

  // TRANSMIT CLOCK GATE
  scm_clock_gate u_tx_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gclk        (tx_clk)
  );

endmodule
