package bje_pkg;

  // engine size
  localparam int LANES = 8;
  localparam int LANE_ROWS = 1024;
  localparam int GROUP_ROWS = 4;
  localparam int LANE_GROUPS = LANE_ROWS / GROUP_ROWS;
  localparam int ENGINE_ROWS = LANES * LANE_ROWS;

  // rows compared per cycle in each lane; only 4 keeps one group a cycle
  localparam int ROWS_PER_CYCLE = 4;

  // row, probe and pair layout
  localparam int KEY_BITS = 32;
  localparam int ROW_BITS = 128;
  localparam int PAIR_BITS = 64;
  localparam int BEAT_PAIRS = 4;
  localparam int BEAT_BITS = BEAT_PAIRS * PAIR_BITS;

  typedef struct packed {
    logic [31:0] attr1;
    logic [31:0] attr0;
    logic [31:0] id;
    logic [31:0] key;
  } row_t;

  typedef struct packed {
    logic [31:0] probe_id;
    logic [31:0] row_id;
  } pair_t;

  // command bus kinds
  typedef enum logic [1:0] {
    CMD_ROW = 2'd0,
    CMD_PROBE = 2'd1,
    CMD_END = 2'd2,
    CMD_CONTROL = 2'd3
  } cmd_kind_t;

  // control command bits in cmd_data
  localparam int CONTROL_CLEAR = 0;
  localparam int CONTROL_APPLY = 1;

  // fields of an apply command, the top's values for every lane
  localparam int CONTROL_WIDTH_LOW = 32;
  localparam int CONTROL_WIDTH_HIGH = 64;
  localparam int CONTROL_PRED_OPS = 96;

  // predicate operators
  typedef enum logic [1:0] {
    OP_LT = 2'd0,
    OP_LE = 2'd1,
    OP_GT = 2'd2,
    OP_GE = 2'd3
  } pred_op_t;

  // flow control between the top and the lanes
  localparam int QUEUE_DEPTH = 64;
  localparam int RESULT_CREDITS = 8;

  // scan chains
  localparam int LANE_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 10;

  // ring frames
  localparam int RING_FRAME_BYTES = 6;
  localparam logic [7:0] RING_BROADCAST = 8'h80;
  localparam int TOP_RING_HOP = LANES;

  // ring registers of every node
  localparam logic [6:0] REG_NODE_INFO = 7'h00;
  localparam logic [6:0] REG_WIDTH_LOW = 7'h01;
  localparam logic [6:0] REG_WIDTH_HIGH = 7'h02;
  localparam logic [6:0] REG_PRED_OPS = 7'h03;
  localparam logic [6:0] REG_SNAPSHOT = 7'h04;

  // ring registers of a lane
  localparam logic [6:0] REG_LANE_ROW_COUNT = 7'h05;
  localparam logic [6:0] REG_LANE_PROBE_COUNT = 7'h06;
  localparam logic [6:0] REG_LANE_PAIR_COUNT = 7'h07;

  // ring registers of the top
  localparam logic [6:0] REG_APPLY = 7'h05;
  localparam logic [6:0] REG_STATUS = 7'h06;
  localparam logic [6:0] REG_PROBE_COUNT = 7'h07;
  localparam logic [6:0] REG_PAIR_COUNT = 7'h08;
  localparam logic [6:0] REG_FIRST_KEY_BASE = 7'h10;
  localparam logic [6:0] REG_ROW_COUNT_BASE = 7'h18;

  localparam logic [31:0] LANE_NODE_INFO = 32'h4c41_0001;
  localparam logic [31:0] TOP_NODE_INFO = 32'h544f_0001;

  // TAP
  localparam int TAP_IR_BITS = 4;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h0b1e_0001;
  localparam int LANE_MACROS = 10;
  localparam int MBIST_STATUS_BITS = 3 + LANES * LANE_MACROS;

endpackage
