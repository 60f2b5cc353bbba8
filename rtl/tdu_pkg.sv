// Shared sizes and codes of the token dispatch unit.
package tdu_pkg;

  // SIZING
  localparam int CANDIDATES = 8;          // replicas per expert, 4 to 8
  localparam int SLICES = 8;
  localparam int DEVICES = 64;
  localparam int EXPERT_ROWS = 64;        // experts per slice

  // WIDTHS
  localparam int TAG_W = 5;               // reorder buffer entry
  localparam int DEVICE_W = 6;
  localparam int ROW_W = 6;               // expert row inside a slice
  localparam int COST_W = 8;
  localparam int COUNT_W = 8;             // room, quota and pool counters

  // DEPTHS AND LIMITS
  localparam int REORDER_ENTRIES = 32;
  localparam int LANE_FIFO_DEPTH = 8;
  localparam int ROW_BUFFER_DEPTH = 2;
  localparam int STALL_LIMIT = 128;       // cycles a choice waits for link credit
  localparam int KEEP = 16;               // quota a slice keeps at a reclaim, and the refill of an idle one
  localparam int REQUEST_BELOW = 15;      // a pick that leaves less quota than this asks for credit
  localparam int TOP_UP_MAX = 16;         // credits of one grant out of turn
  localparam int GRANT_MAX = 223;         // 255 - KEEP - TOP_UP_MAX
  localparam int CREDIT_IGNORE_EDGES = 15; // edges after rst_n rises that drop credit_return

  // LANE OPERATIONS
  localparam logic [1:0] OP_CHOICE = 2'd0;
  localparam logic [1:0] OP_OCCUPANCY = 2'd1;
  localparam logic [1:0] OP_MAP = 2'd2;

  // CHOICE STATUS
  localparam logic [1:0] STATUS_DISPATCHED = 2'd0;
  localparam logic [1:0] STATUS_NO_ROOM = 2'd1;
  localparam logic [1:0] STATUS_NO_REPLICA = 2'd2;
  localparam logic [1:0] STATUS_NO_CREDIT = 2'd3;

  // LOAD TABLES
  localparam logic [1:0] TABLE_MAP = 2'd0;
  localparam logic [1:0] TABLE_OCCUPANCY = 2'd1;
  localparam logic [1:0] TABLE_COST = 2'd2;
  localparam logic [1:0] TABLE_CONTROL = 2'd3;

  // SLICE OPERATION
  typedef struct packed {
    logic [1:0] op;
    logic [TAG_W-1:0] tag;
    logic side;                           // 0 choice A, 1 choice B
    logic layer;
    logic [ROW_W-1:0] row;
  } slice_op_t;

  // PRECEDENCE PAIRS
  // Candidate pairs (first < second) are packed row by row into one vector.
  localparam int PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * CANDIDATES - first * (first + 1) / 2 + second - first - 1;
  endfunction

endpackage
