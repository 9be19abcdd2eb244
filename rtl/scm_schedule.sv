// Transmit and receive step schedules with their tap and sweep boundaries.
module scm_schedule (
  input  logic       clk,
  input  logic       rst,
  input  logic       hold,
  // transmit schedule
  output logic       tx_valid,
  output logic [4:0] tx_tap,
  output logic [8:0] tx_step,
  output logic       tx_near_end,          // the next tap starts within 33 steps
  output logic       tx_issued_valid,
  output logic [4:0] tx_issued_tap,
  output logic [8:0] tx_issued_step,
  output logic       tx_issued_near_end,
  output logic       tx_tap_start,         // step 0 of a tap is loaded at this edge
  output logic       tx_sweep_start,       // step 0 of tap 0 is loaded at this edge
  // receive schedule
  output logic       rx_valid,
  output logic [4:0] rx_tap,
  output logic [8:0] rx_step,
  output logic       rx_issued_valid,
  output logic       rx_issued_half,
  output logic [8:0] rx_issued_step,
  output logic       rx_sweep_start
);

  localparam int COLUMNS = scm_pkg::COLUMNS;
  localparam int TAP_STEPS = scm_pkg::TAP_STEPS;
  localparam int STEP_WIDTH = (COLUMNS == 1) ? 9 : (COLUMNS == 2) ? 8 : 7;
  localparam int POSITION_WIDTH = 5 + STEP_WIDTH;
  localparam int SWEEP_STEPS = scm_pkg::TAPS * TAP_STEPS;

  // Word (7, 3) of a tap is written into the corner-turn buffer ARRAY_LATENCY + 1 cycles after
  // the tap's last step, one cycle later at four columns, where the odd row trails. The receive
  // array starts one cycle after that write, which leaves seven cycles before the first write
  // of tap n + 2 reaches the same half.
  localparam int RX_OFFSET = scm_pkg::ARRAY_LATENCY + 1 + ((COLUMNS == 4) ? 1 : 0);
  localparam int RX_LAG = TAP_STEPS + RX_OFFSET;

  localparam logic [POSITION_WIDTH-1:0] TX_START = POSITION_WIDTH'(SWEEP_STEPS - 1);
  localparam logic [POSITION_WIDTH-1:0] RX_START = POSITION_WIDTH'(SWEEP_STEPS - 1 - RX_LAG);
  localparam logic [STEP_WIDTH-1:0] NEAR_STEP = STEP_WIDTH'(TAP_STEPS - 33);

  logic running;
  logic advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign advance = running && !hold;

  // TRANSMIT POSITION
  logic [POSITION_WIDTH-1:0] tx_position;
  logic [POSITION_WIDTH-1:0] tx_next;
  logic                      tx_tap_end;
  logic                      tx_sweep_end;

  assign tx_next = tx_position + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_position <= TX_START;
      tx_tap_end <= 1'b1;
      tx_sweep_end <= 1'b1;
      tx_near_end <= 1'b0;
    end else if (advance) begin
      tx_valid <= 1'b1;
      tx_position <= tx_next;
      tx_tap_end <= &tx_next[STEP_WIDTH-1:0];
      tx_sweep_end <= &tx_next;
      tx_near_end <= tx_next[STEP_WIDTH-1:0] >= NEAR_STEP;
    end
  end

  assign tx_tap = tx_position[POSITION_WIDTH-1:STEP_WIDTH];
  assign tx_step = 9'(tx_position[STEP_WIDTH-1:0]);
  assign tx_tap_start = advance && tx_tap_end;
  assign tx_sweep_start = advance && tx_sweep_end;

  // RECEIVE POSITION
  logic [POSITION_WIDTH-1:0] rx_position;
  logic [POSITION_WIDTH-1:0] rx_next;
  logic                      rx_sweep_end;

  assign rx_next = rx_position + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid <= 1'b0;
      rx_position <= RX_START;
      rx_sweep_end <= 1'b0;
    end else if (advance) begin
      rx_valid <= rx_valid || rx_sweep_end;
      rx_position <= rx_next;
      rx_sweep_end <= &rx_next;
    end
  end

  assign rx_tap = rx_position[POSITION_WIDTH-1:STEP_WIDTH];
  assign rx_step = 9'(rx_position[STEP_WIDTH-1:0]);
  assign rx_sweep_start = advance && rx_sweep_end;

  // LAST ISSUED STEPS
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_issued_valid <= 1'b0;
      rx_issued_valid <= 1'b0;
    end else if (!hold) begin
      tx_issued_valid <= tx_valid;
      rx_issued_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      tx_issued_tap <= tx_tap;
      tx_issued_step <= tx_step;
      tx_issued_near_end <= tx_near_end;
      rx_issued_half <= rx_tap[0];
      rx_issued_step <= rx_step;
    end
  end

endmodule
