// Pick stage: takes the first candidate by cost with room and link credit, and writes the room back.
module tdu_picker
  import tdu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  output logic                                advance,          // low while a choice stalls for credit

  // RANK STAGE
  input  logic                                rank_valid,
  input  slice_op_t                           rank_op,
  input  logic [CANDIDATES-1:0]               rank_live,
  input  logic [CANDIDATES-1:0][DEVICE_W-1:0] rank_device,
  input  logic [PAIRS-1:0]                    rank_precedence,

  // QUOTAS
  output logic [CANDIDATES-1:0][DEVICE_W-1:0] candidate_device,
  input  logic [CANDIDATES-1:0]               candidate_credit,
  output logic [CANDIDATES-1:0]               spend_select,     // one-hot, zero when nothing is spent

  // OCCUPANCY
  input  logic [63:0]                         occupancy_read_data,
  output logic                                occupancy_write_enable,
  output logic [ROW_W-1:0]                    occupancy_write_row,
  output logic [63:0]                         occupancy_write_data,
  output logic [63:0]                         occupancy_write_mask,

  // ROW BUFFER AND MAP WRITE
  input  logic [63:0]                         row_head,
  output logic                                row_pop,
  output logic                                map_write_valid,
  output logic                                map_write_layer,
  output logic [ROW_W-1:0]                    map_write_row,

  // RESULT
  output logic                                result_valid,
  output logic [TAG_W-1:0]                    result_tag,
  output logic                                result_side,
  output logic [DEVICE_W-1:0]                 result_device,
  output logic [1:0]                          result_status,

  // STALL
  output logic                                notice_valid,     // first cycle of a stall, or a pick that passed over the best candidate with room
  output logic                                skipped_valid,    // the last pick passed over the best candidate with room
  output logic                                waiting_valid,    // stalled at the last edge
  output logic [DEVICE_W-1:0]                 waiting_device    // best candidate with room
);

  localparam int STALL_COUNT_W = $clog2(STALL_LIMIT + 1);

  // PICK STAGE REGISTER
  logic pick_clock;
  logic pick_valid;
  slice_op_t pick_op;
  logic [CANDIDATES-1:0] stage_live;
  logic [CANDIDATES-1:0][DEVICE_W-1:0] device;
  logic [PAIRS-1:0] precedence;

  tdu_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    pick_op <= rank_op;
    stage_live <= rank_live;
    device <= rank_device;
    precedence <= rank_precedence;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else if (advance) begin
      pick_valid <= rank_valid;
    end
  end

  // OPERATION
  logic is_choice;
  logic is_occupancy;
  logic is_map;

  assign is_choice = pick_valid && pick_op.op == OP_CHOICE;
  assign is_occupancy = pick_valid && pick_op.op == OP_OCCUPANCY;
  assign is_map = pick_valid && pick_op.op == OP_MAP;

  logic [CANDIDATES-1:0] live;

  assign live = stage_live & {CANDIDATES{pick_valid}};

  // PRECEDENCE MATRIX
  logic [CANDIDATES-1:0][CANDIDATES-1:0] beaten_by;  // [i][j]: candidate j goes before candidate i

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_beaten_row
    for (genvar j = 0; j < CANDIDATES; j++) begin : g_beaten_column
      if (j < i) begin : g_lower
        assign beaten_by[i][j] = precedence[pair_index(j, i)];
      end else if (j > i) begin : g_higher
        assign beaten_by[i][j] = !precedence[pair_index(i, j)];
      end else begin : g_self
        assign beaten_by[i][j] = 1'b0;
      end
    end
  end

  // FORWARD AND HOLD
  // The last row register holds the row as the pick stage left it. It
  // stands in for the macro when the rows match: a stalled choice reads
  // its own held row, and the operation behind a write reads the write
  // that the macro returns too late. The select is decided a cycle early
  // and registered, because it fans out to all 64 row bits ahead of the
  // macro's read data.
  logic [63:0] last_row;
  logic forward;
  logic [63:0] room_row;

  assign room_row = forward ? last_row : occupancy_read_data;

  // ELIGIBILITY
  logic [CANDIDATES-1:0][COUNT_W-1:0] room;
  logic [CANDIDATES-1:0][COUNT_W-1:0] room_after;
  logic [CANDIDATES-1:0] has_room;
  logic [CANDIDATES-1:0] eligible;

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_candidate
    assign room[i] = room_row[8 * i +: COUNT_W];
    assign room_after[i] = room[i] - COUNT_W'(1);
    assign has_room[i] = live[i] && room[i] != '0;
    assign eligible[i] = has_room[i] && candidate_credit[i];
  end

  // SELECT
  logic [CANDIDATES-1:0] picked;
  logic [CANDIDATES-1:0] best_room;
  logic any_live;
  logic any_room;
  logic any_eligible;

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_select
    assign picked[i] = eligible[i] && !(|(eligible & beaten_by[i]));
    assign best_room[i] = has_room[i] && !(|(has_room & beaten_by[i]));
  end

  assign any_live = |live;
  assign any_room = |has_room;
  assign any_eligible = |eligible;

  logic [DEVICE_W-1:0] picked_device;
  logic [DEVICE_W-1:0] room_device;

  always_comb begin
    picked_device = '0;
    room_device = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      picked_device = picked_device | (device[i] & {DEVICE_W{picked[i]}});
      room_device = room_device | (device[i] & {DEVICE_W{best_room[i]}});
    end
  end

  // STALL
  logic [STALL_COUNT_W-1:0] stall_count;
  logic stall_limit;
  logic stall;

  assign stall_limit = stall_count == STALL_COUNT_W'(STALL_LIMIT);
  assign stall = is_choice && any_room && !any_eligible && !stall_limit;
  assign advance = !stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_count <= '0;
    end else if (stall) begin
      stall_count <= stall_count + STALL_COUNT_W'(1);
    end else begin
      stall_count <= '0;
    end
  end

  // STATUS
  logic [1:0] status;

  always_comb begin
    if (!any_live) begin
      status = STATUS_NO_REPLICA;
    end else if (!any_room) begin
      status = STATUS_NO_ROOM;
    end else if (any_eligible) begin
      status = STATUS_DISPATCHED;
    end else begin
      status = STATUS_NO_CREDIT;
    end
  end

  // CREDIT SPEND
  assign spend_select = picked;
  assign candidate_device = device;

  // OCCUPANCY WRITE
  // The enable comes from the stage register and the late pick reaches the
  // macro only through the byte mask, which is all zero for a choice that
  // is dropped or stalls.
  assign occupancy_write_enable = is_choice || is_occupancy;
  assign occupancy_write_row = pick_op.row;

  always_comb begin
    occupancy_write_data = row_head;
    occupancy_write_mask = {64{1'b1}};
    if (!is_occupancy) begin
      occupancy_write_data = room_row;
      occupancy_write_mask = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        occupancy_write_data[8 * i +: COUNT_W] = room_after[i];
        occupancy_write_mask[8 * i +: COUNT_W] = {COUNT_W{picked[i]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    last_row <= (occupancy_write_data & occupancy_write_mask) | (room_row & ~occupancy_write_mask);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      forward <= 1'b0;
    end else begin
      forward <= stall || ((is_choice || is_occupancy) && pick_op.row == rank_op.row);
    end
  end

  // MAP WRITE AND ROW BUFFER
  assign map_write_valid = is_map;
  assign map_write_layer = pick_op.layer;
  assign map_write_row = pick_op.row;
  assign row_pop = is_occupancy || is_map;

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      notice_valid <= 1'b0;
      skipped_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      result_valid <= is_choice && !stall;
      notice_valid <= (stall && stall_count == '0) || (is_choice && any_eligible && (picked & best_room) == '0);
      skipped_valid <= is_choice && any_eligible && (picked & best_room) == '0;
      waiting_valid <= stall;
    end
  end

  always_ff @(posedge clk) begin
    result_tag <= pick_op.tag;
    result_side <= pick_op.side;
    result_device <= picked_device;
    result_status <= status;
    waiting_device <= room_device;
  end

endmodule
