// One slice of the dispatch pipeline: replica choice for the 64 experts that it owns.
module tdu_slice
  import tdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,

  // REQUEST LANES
  input  logic [1:0]  req_valid,
  input  logic [3:0]  req_op,
  input  logic [9:0]  req_tag,
  input  logic [1:0]  req_side,
  input  logic [1:0]  req_layer,
  input  logic [11:0] req_row,
  output logic        req_credit,

  // ROWS AND COSTS
  input  logic        row_push,
  output logic        row_credit,
  input  logic        cost_write,
  input  logic [2:0]  cost_row,
  input  logic [63:0] row_data,

  // LINK CREDITS
  input  logic        reclaim_valid,
  input  logic [5:0]  reclaim_device,
  input  logic        reclaim_hold,
  input  logic        refresh_valid,
  input  logic [5:0]  refresh_device,
  input  logic [7:0]  refresh_grant,
  output logic        reply_valid,
  output logic [7:0]  reply_amount,
  output logic        reply_busy,
  output logic        reply_waiting,
  output logic        reply_empty,
  output logic        reply_short,
  output logic        stall_valid,
  output logic        request_valid,
  output logic [5:0]  request_device,

  // RESULTS
  output logic        rsp_valid,
  output logic [4:0]  rsp_tag,
  output logic        rsp_side,
  output logic [5:0]  rsp_device,
  output logic [1:0]  rsp_status
);

  // Scan chains are stitched in layout
  assign scan_out = 1'b0;

  // RESET
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // INPUT PIN FLOPS
  logic [1:0] req_valid_q;
  slice_op_t [1:0] req_op_q;
  logic row_push_q;
  logic cost_write_q;
  logic [2:0] cost_row_q;
  logic [63:0] row_data_q;
  logic reclaim_valid_q;
  logic [DEVICE_W-1:0] reclaim_device_q;
  logic reclaim_hold_q;
  logic refresh_valid_q;
  logic [DEVICE_W-1:0] refresh_device_q;
  logic [COUNT_W-1:0] refresh_grant_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_q <= '0;
      row_push_q <= 1'b0;
      cost_write_q <= 1'b0;
      reclaim_valid_q <= 1'b0;
      refresh_valid_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      row_push_q <= row_push;
      cost_write_q <= cost_write;
      reclaim_valid_q <= reclaim_valid;
      refresh_valid_q <= refresh_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_op_q[0].op <= req_op[1:0];
    req_op_q[0].tag <= req_tag[TAG_W-1:0];
    req_op_q[0].side <= req_side[0];
    req_op_q[0].layer <= req_layer[0];
    req_op_q[0].row <= req_row[ROW_W-1:0];
    req_op_q[1].op <= req_op[3:2];
    req_op_q[1].tag <= req_tag[2*TAG_W-1:TAG_W];
    req_op_q[1].side <= req_side[1];
    req_op_q[1].layer <= req_layer[1];
    req_op_q[1].row <= req_row[2*ROW_W-1:ROW_W];
    cost_row_q <= cost_row;
    row_data_q <= row_data;
    reclaim_device_q <= reclaim_device;
    reclaim_hold_q <= reclaim_hold;
    refresh_device_q <= refresh_device;
    refresh_grant_q <= refresh_grant;
  end

  // INGRESS
  logic advance;
  logic head_valid;
  slice_op_t head_op;
  logic head_taken;
  logic row_pop;
  logic [63:0] row_head;

  tdu_slice_ingress u_ingress (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .lane_valid (req_valid_q),
    .lane_op    (req_op_q),
    .advance    (advance),
    .head_valid (head_valid),
    .head_op    (head_op),
    .head_taken (head_taken),
    .row_push   (row_push_q),
    .row_data   (row_data_q),
    .row_pop    (row_pop),
    .row_head   (row_head)
  );

  // REPLICA MAP
  // The read enable drops while the pick stage stalls, so the macro keeps
  // the row of the choice that waits in the map stage.
  logic [63:0] map_read_data;
  logic map_write_valid;
  logic map_write_layer;
  logic [ROW_W-1:0] map_write_row;

  tdu_replica_map u_replica_map (
    .clk         (clk),
    .read_enable (head_valid && head_op.op == OP_CHOICE && advance),
    .read_layer  (head_op.layer),
    .read_row    (head_op.row),
    .read_data   (map_read_data),
    .write_valid (map_write_valid),
    .write_layer (map_write_layer),
    .write_row   (map_write_row),
    .write_data  (row_head)
  );

  // MAP STAGE REGISTER
  logic map_clock;
  logic map_valid;
  slice_op_t map_op;

  tdu_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (map_clock)
  );

  always_ff @(posedge map_clock) begin
    map_op <= head_op;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      map_valid <= 1'b0;
    end else if (advance) begin
      map_valid <= head_valid;
    end
  end

  // COST LOOKUP
  logic [CANDIDATES-1:0][DEVICE_W-1:0] map_device;
  logic [CANDIDATES-1:0][COST_W-1:0] map_cost;

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_map_device
    assign map_device[i] = map_read_data[8 * i +: DEVICE_W];
  end

  tdu_cost_table u_cost_table (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_valid (cost_write_q),
    .write_group (cost_row_q),
    .write_data  (row_data_q),
    .device      (map_device),
    .cost        (map_cost)
  );

  // RANK
  logic occupancy_read_enable;
  logic [ROW_W-1:0] occupancy_read_row;
  logic rank_valid;
  slice_op_t rank_op;
  logic [CANDIDATES-1:0] rank_live;
  logic [CANDIDATES-1:0][DEVICE_W-1:0] rank_device;
  logic [PAIRS-1:0] rank_precedence;

  tdu_rank u_rank (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .advance               (advance),
    .map_valid             (map_valid),
    .map_op                (map_op),
    .map_row               (map_read_data),
    .map_cost              (map_cost),
    .occupancy_read_enable (occupancy_read_enable),
    .occupancy_read_row    (occupancy_read_row),
    .rank_valid            (rank_valid),
    .rank_op               (rank_op),
    .rank_live             (rank_live),
    .rank_device           (rank_device),
    .rank_precedence       (rank_precedence)
  );

  // OCCUPANCY
  logic [63:0] occupancy_read_data;
  logic occupancy_write_enable;
  logic [ROW_W-1:0] occupancy_write_row;
  logic [63:0] occupancy_write_data;
  logic [63:0] occupancy_write_mask;

  tdu_occupancy u_occupancy (
    .clk          (clk),
    .read_enable  (occupancy_read_enable),
    .read_row     (occupancy_read_row),
    .read_data    (occupancy_read_data),
    .write_enable (occupancy_write_enable),
    .write_row    (occupancy_write_row),
    .write_data   (occupancy_write_data),
    .write_mask   (occupancy_write_mask)
  );

  // PICK
  logic [CANDIDATES-1:0][DEVICE_W-1:0] candidate_device;
  logic [CANDIDATES-1:0] candidate_credit;
  logic [CANDIDATES-1:0] spend_select;
  logic result_valid;
  logic [TAG_W-1:0] result_tag;
  logic result_side;
  logic [DEVICE_W-1:0] result_device;
  logic [1:0] result_status;
  logic notice_valid;
  logic skipped_valid;
  logic waiting_valid;
  logic [DEVICE_W-1:0] waiting_device;

  tdu_picker u_picker (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .advance                (advance),
    .rank_valid             (rank_valid),
    .rank_op                (rank_op),
    .rank_live              (rank_live),
    .rank_device            (rank_device),
    .rank_precedence        (rank_precedence),
    .candidate_device       (candidate_device),
    .candidate_credit       (candidate_credit),
    .spend_select           (spend_select),
    .occupancy_read_data    (occupancy_read_data),
    .occupancy_write_enable (occupancy_write_enable),
    .occupancy_write_row    (occupancy_write_row),
    .occupancy_write_data   (occupancy_write_data),
    .occupancy_write_mask   (occupancy_write_mask),
    .row_head               (row_head),
    .row_pop                (row_pop),
    .map_write_valid        (map_write_valid),
    .map_write_layer        (map_write_layer),
    .map_write_row          (map_write_row),
    .result_valid           (result_valid),
    .result_tag             (result_tag),
    .result_side            (result_side),
    .result_device          (result_device),
    .result_status          (result_status),
    .notice_valid           (notice_valid),
    .skipped_valid          (skipped_valid),
    .waiting_valid          (waiting_valid),
    .waiting_device         (waiting_device)
  );

  // QUOTAS
  logic quota_reply_valid;
  logic [COUNT_W-1:0] quota_reply_amount;
  logic quota_reply_busy;
  logic quota_reply_waiting;
  logic quota_reply_empty;
  logic quota_reply_short;
  logic quota_request_valid;
  logic [DEVICE_W-1:0] quota_request_device;

  tdu_quota_table u_quota_table (
    .clk              (clk),
    .reset            (reset),
    .candidate_device (candidate_device),
    .candidate_credit (candidate_credit),
    .spend_select     (spend_select),
    .reclaim_valid    (reclaim_valid_q),
    .reclaim_device   (reclaim_device_q),
    .reclaim_hold     (reclaim_hold_q),
    .waiting_valid    (waiting_valid),
    .skipped_valid    (skipped_valid),
    .waiting_device   (waiting_device),
    .reply_valid      (quota_reply_valid),
    .reply_amount     (quota_reply_amount),
    .reply_busy       (quota_reply_busy),
    .reply_waiting    (quota_reply_waiting),
    .reply_empty      (quota_reply_empty),
    .reply_short      (quota_reply_short),
    .request_valid    (quota_request_valid),
    .request_device   (quota_request_device),
    .refresh_valid    (refresh_valid_q),
    .refresh_device   (refresh_device_q),
    .refresh_grant    (refresh_grant_q)
  );

  // OUTPUT PIN FLOPS
  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit <= 1'b0;
      row_credit <= 1'b0;
      reply_valid <= 1'b0;
      stall_valid <= 1'b0;
      request_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      req_credit <= head_taken;
      row_credit <= row_pop;
      reply_valid <= quota_reply_valid;
      stall_valid <= notice_valid;
      request_valid <= quota_request_valid;
      rsp_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    reply_amount <= quota_reply_amount;
    reply_busy <= quota_reply_busy;
    reply_waiting <= quota_reply_waiting;
    reply_empty <= quota_reply_empty;
    reply_short <= quota_reply_short;
    request_device <= quota_request_device;
    rsp_tag <= result_tag;
    rsp_side <= result_side;
    rsp_device <= result_device;
    rsp_status <= result_status;
  end

endmodule
