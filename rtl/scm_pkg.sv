// Shared sizes, latencies and register map of Serandite-SCM.
package scm_pkg;

  // ARRAY SIZE
  localparam int COLUMNS = 2;                  // columns per root array: 1, 2 or 4
  localparam int TAP_STEPS = 512 / COLUMNS;    // steps per tap
  localparam int STEP_BITS = 9;
  localparam int TAPS = 32;
  localparam int WORDS = 32;                   // words per matrix

  // PIPELINE
  localparam int OPERAND_LATENCY = 2;          // issue to operand at scm_side
  localparam int ARRAY_LATENCY = 8;            // last step issued to out_valid of scm_side
  localparam int FIRST_READ_EDGE = 4;          // edge of R(0) after rst_n is sampled high

  // POWER CONTROL
  localparam int TX_RESET_CYCLES = 16;

  typedef enum logic [2:0] {
    POWER_OFF    = 3'd0,
    POWER_RESET  = 3'd1,
    POWER_IDLE   = 3'd2,
    POWER_ACTIVE = 3'd3,
    POWER_DRAIN  = 3'd4
  } power_state_t;

  // INTERPOLATION
  localparam int WEIGHT_BITS = 13;
  localparam int WEIGHT_ONE = 4096;

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h001;
  localparam logic [11:0] REG_INTERP_STEP = 12'h002;
  localparam logic [11:0] REG_DROP_LOADED = 12'h003;
  localparam logic [11:0] REG_POSITION    = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h005;
  localparam logic [11:0] REG_ERROR       = 12'h006;
  localparam logic [11:0] REG_SWEEP_COUNT = 12'h007;
  localparam logic [11:0] REG_HELD_WORDS  = 12'h008;
  localparam logic [3:0]  REG_RX_ROOTS    = 4'h8;      // address[11:8]
  localparam logic [3:0]  REG_TX_ROOTS    = 4'h9;
  localparam logic [31:0] ID_VALUE = {16'h5343, 8'(COLUMNS), 8'h02};

  // RING
  localparam int FRAME_BYTES = 7;
  localparam int RING_LATENCY = 16;            // ring_clk cycles, byte in to byte out

  localparam logic [1:0] OP_WRITE     = 2'd0;
  localparam logic [1:0] OP_READ      = 2'd1;
  localparam logic [1:0] OP_DONE      = 2'd2;
  localparam logic [1:0] OP_REFUSED   = 2'd3;

endpackage
