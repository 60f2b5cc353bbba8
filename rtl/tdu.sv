// Token dispatch unit with its eight slices and the strip of top units beneath them.
module tdu
  import tdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // TOKENS
  input  logic token_in_valid,
  output logic token_in_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] token_in_data,           // bits 127:112 reserved
  // verilator lint_on UNUSEDSIGNAL

  // DISPATCH
  output logic dispatch_valid,
  input  logic dispatch_ready,
  output logic [127:0] dispatch_data,

  // LINK CREDITS
  input  logic [63:0] credit_return,

  // TABLE LOADS
  input  logic load_valid,
  output logic load_ready,
  input  logic [11:0] load_addr,
  input  logic [63:0] load_data,

  // REGISTER PORT
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // SCAN
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0] scan_in,                   // chain 8 is stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0] scan_out
);

  localparam int SLICE_W = $clog2(SLICES);

  // RESETS
  // The synchronized core reset drives the top units directly. It also
  // gates token_in_ready, load_ready and dispatch_valid, which therefore
  // drop as soon as rst_n falls. The register-port reset has a synchronizer
  // in each clock domain, and the clk one clears only the receiving side of
  // the register handshake.
  logic core_reset_n;
  logic reg_reset_n;
  logic reg_reset_core_n;

  tdu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_reset_n)
  );

  tdu_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .rst_sync_n (reg_reset_n)
  );

  tdu_reset_sync u_reg_reset_core_sync (
    .clk        (clk),
    .rst_n      (reg_rst_n),
    .rst_sync_n (reg_reset_core_n)
  );

  // INTAKE
  logic enable;
  logic layer;
  logic swap_active;
  logic map_active_write;
  logic enable_write;
  logic enable_value;
  logic reorder_free;
  logic [TAG_W-1:0] reorder_tag;
  logic reorder_write;
  logic [111:0] reorder_payload;
  logic [SLICES-1:0] lane_one;
  logic [SLICES-1:0] lane_two;
  logic [SLICES-1:0] row_one;
  logic rows_home;
  logic [1:0] take_lane;
  logic [SLICE_W-1:0] take_slice_0;
  logic [SLICE_W-1:0] take_slice_1;
  logic take_row;
  logic [1:0] issue_valid;
  logic [SLICE_W-1:0] issue_slice_0;
  logic [SLICE_W-1:0] issue_slice_1;
  logic [1:0] issue_op;
  logic [ROW_W-1:0] issue_row_0;
  logic [ROW_W-1:0] issue_row_1;
  logic [TAG_W-1:0] issue_tag;
  logic issue_layer;
  logic issue_row_push;
  logic issue_cost_write;
  logic [2:0] issue_cost_row;
  logic [63:0] issue_data;

  tdu_intake u_intake (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .token_in_valid   (token_in_valid),
    .token_in_ready   (token_in_ready),
    .token_in_data    (token_in_data[111:0]),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_addr        (load_addr),
    .load_data        (load_data),
    .enable_write     (enable_write),
    .enable_value     (enable_value),
    .enable           (enable),
    .layer            (layer),
    .swap_active      (swap_active),
    .map_active_write (map_active_write),
    .reorder_free     (reorder_free),
    .reorder_tag      (reorder_tag),
    .reorder_write    (reorder_write),
    .reorder_payload  (reorder_payload),
    .lane_one         (lane_one),
    .lane_two         (lane_two),
    .row_one          (row_one),
    .rows_home        (rows_home),
    .take_lane        (take_lane),
    .take_slice_0     (take_slice_0),
    .take_slice_1     (take_slice_1),
    .take_row         (take_row),
    .issue_valid      (issue_valid),
    .issue_slice_0    (issue_slice_0),
    .issue_slice_1    (issue_slice_1),
    .issue_op         (issue_op),
    .issue_row_0      (issue_row_0),
    .issue_row_1      (issue_row_1),
    .issue_tag        (issue_tag),
    .issue_layer      (issue_layer),
    .issue_row_push   (issue_row_push),
    .issue_cost_write (issue_cost_write),
    .issue_cost_row   (issue_cost_row),
    .issue_data       (issue_data)
  );

  // REQUEST CROSSBAR
  logic [SLICES-1:0] strip_req_credit;
  logic [SLICES-1:0] strip_row_credit;
  logic [SLICES-1:0][1:0] lane_valid;
  logic [3:0] lane_op;
  logic [2*TAG_W-1:0] lane_tag;
  logic [1:0] lane_side;
  logic [1:0] lane_layer;
  logic [2*ROW_W-1:0] lane_row;
  logic [SLICES-1:0] lane_row_push;
  logic bus_cost_write;
  logic [2:0] bus_cost_row;
  logic [63:0] bus_row_data;

  tdu_xbar_req u_xbar_req (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .take_lane        (take_lane),
    .take_slice_0     (take_slice_0),
    .take_slice_1     (take_slice_1),
    .take_row         (take_row),
    .issue_valid      (issue_valid),
    .issue_slice_0    (issue_slice_0),
    .issue_slice_1    (issue_slice_1),
    .issue_op         (issue_op),
    .issue_row_0      (issue_row_0),
    .issue_row_1      (issue_row_1),
    .issue_tag        (issue_tag),
    .issue_layer      (issue_layer),
    .issue_row_push   (issue_row_push),
    .issue_cost_write (issue_cost_write),
    .issue_cost_row   (issue_cost_row),
    .issue_data       (issue_data),
    .lane_one         (lane_one),
    .lane_two         (lane_two),
    .row_one          (row_one),
    .rows_home        (rows_home),
    .req_credit       (strip_req_credit),
    .row_credit       (strip_row_credit),
    .req_valid        (lane_valid),
    .req_op           (lane_op),
    .req_tag          (lane_tag),
    .req_side         (lane_side),
    .req_layer        (lane_layer),
    .req_row          (lane_row),
    .row_push         (lane_row_push),
    .cost_write       (bus_cost_write),
    .cost_row         (bus_cost_row),
    .row_data         (bus_row_data)
  );

  // LINK CREDIT ALLOCATOR
  logic reclaim_valid;
  logic [DEVICE_W-1:0] reclaim_device;
  logic [SLICES-1:0] reclaim_hold;
  logic [SLICES-1:0] refresh_valid;
  logic [SLICES-1:0][DEVICE_W-1:0] refresh_device;
  logic [SLICES-1:0][COUNT_W-1:0] refresh_grant;
  logic [SLICES-1:0] strip_reply_valid;
  logic [SLICES-1:0][COUNT_W-1:0] strip_reply_amount;
  logic [SLICES-1:0] strip_reply_busy;
  logic [SLICES-1:0] strip_reply_waiting;
  logic [SLICES-1:0] strip_reply_empty;
  logic [SLICES-1:0] strip_reply_short;
  logic [SLICES-1:0] strip_stall_valid;
  logic [SLICES-1:0] strip_request_valid;
  logic [SLICES-1:0][DEVICE_W-1:0] strip_request_device;
  logic [DEVICE_W-1:0] pool_read_device;
  logic [COUNT_W-1:0] pool_read_value;
  logic pool_saturated;
  logic [DEVICE_W-1:0] users_device;
  logic [SLICES-1:0] users;
  logic [DEVICE_W-1:0] visit_users_device;
  logic [SLICES-1:0] visit_users;
  logic [DEVICES-1:0] users_recorded;

  tdu_link_users u_link_users (
    .clk           (clk),
    .clear         (!core_reset_n && !reg_reset_core_n),
    .map_write     (issue_row_push && issue_op == OP_MAP),
    .map_slice     (issue_slice_0),
    .map_row       (issue_data),
    .recorded      (users_recorded),
    .lookup_device (users_device),
    .lookup_users  (users),
    .visit_device  (visit_users_device),
    .visit_users   (visit_users)
  );

  tdu_link_alloc u_link_alloc (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .credit_return      (credit_return),
    .reclaim_valid      (reclaim_valid),
    .reclaim_device     (reclaim_device),
    .reclaim_hold       (reclaim_hold),
    .refresh_valid      (refresh_valid),
    .refresh_device     (refresh_device),
    .refresh_grant      (refresh_grant),
    .reply_valid        (strip_reply_valid),
    .reply_amount       (strip_reply_amount),
    .reply_busy         (strip_reply_busy),
    .reply_waiting      (strip_reply_waiting),
    .reply_empty        (strip_reply_empty),
    .reply_short        (strip_reply_short),
    .stall_valid        (strip_stall_valid),
    .request_valid      (strip_request_valid),
    .request_device     (strip_request_device),
    .users_device       (users_device),
    .users              (users),
    .visit_users_device (visit_users_device),
    .visit_users        (visit_users),
    .users_recorded     (users_recorded),
    .pool_read_device   (pool_read_device),
    .pool_read_value    (pool_read_value),
    .pool_saturated     (pool_saturated)
  );

  // SLICES AND STRIP
  // Every slice port has its own flop in the strip below the slice. Lane
  // fields load only with their valid, and the row bus only with a row push
  // or a cost write, so idle slice pins do not toggle.
  logic [SLICES-1:0] strip_rsp_valid;
  logic [SLICES-1:0][TAG_W-1:0] strip_rsp_tag;
  logic [SLICES-1:0] strip_rsp_side;
  logic [SLICES-1:0][DEVICE_W-1:0] strip_rsp_device;
  logic [SLICES-1:0][1:0] strip_rsp_status;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    // TOWARDS THE SLICE
    logic strip_rst_n;
    logic [1:0] strip_req_valid;
    logic [3:0] strip_req_op;
    logic [2*TAG_W-1:0] strip_req_tag;
    logic [1:0] strip_req_side;
    logic [1:0] strip_req_layer;
    logic [2*ROW_W-1:0] strip_req_row;
    logic strip_row_push;
    logic strip_cost_write;
    logic [2:0] strip_cost_row;
    logic [63:0] strip_row_data;
    logic strip_reclaim_valid;
    logic [DEVICE_W-1:0] strip_reclaim_device;
    logic strip_reclaim_hold;
    logic strip_refresh_valid;
    logic [DEVICE_W-1:0] strip_refresh_device;
    logic [COUNT_W-1:0] strip_refresh_grant;

    always_ff @(posedge clk) begin
      strip_rst_n <= core_reset_n;
      strip_req_valid <= lane_valid[s];
      strip_row_push <= lane_row_push[s];
      strip_cost_write <= bus_cost_write;
      strip_reclaim_valid <= reclaim_valid;
      strip_reclaim_device <= reclaim_device;
      strip_reclaim_hold <= reclaim_hold[s];
      strip_refresh_valid <= refresh_valid[s];
      strip_refresh_device <= refresh_device[s];
      strip_refresh_grant <= refresh_grant[s];
    end

    // Each lane carries one side of the token, so the side is a constant of
    // the lane and goes to the slice without a register of its own.
    assign strip_req_side = lane_side;

    for (genvar k = 0; k < 2; k++) begin : g_lane
      always_ff @(posedge clk) begin
        if (lane_valid[s][k]) begin
          strip_req_op[2*k +: 2] <= lane_op[2*k +: 2];
          strip_req_tag[TAG_W*k +: TAG_W] <= lane_tag[TAG_W*k +: TAG_W];
          strip_req_layer[k] <= lane_layer[k];
          strip_req_row[ROW_W*k +: ROW_W] <= lane_row[ROW_W*k +: ROW_W];
        end
      end
    end

    logic row_bus_clk;

    tdu_clock_gate u_row_bus_gate (
      .clk       (clk),
      .enable    (lane_row_push[s] | bus_cost_write),
      .scan_en   (scan_en),
      .gated_clk (row_bus_clk)
    );

    always_ff @(posedge row_bus_clk) begin
      strip_cost_row <= bus_cost_row;
      strip_row_data <= bus_row_data;
    end

    // FROM THE SLICE
    logic slice_req_credit;
    logic slice_row_credit;
    logic slice_reply_valid;
    logic [COUNT_W-1:0] slice_reply_amount;
    logic slice_reply_busy;
    logic slice_reply_waiting;
    logic slice_reply_empty;
    logic slice_reply_short;
    logic slice_stall_valid;
    logic slice_request_valid;
    logic [DEVICE_W-1:0] slice_request_device;
    logic slice_rsp_valid;
    logic [TAG_W-1:0] slice_rsp_tag;
    logic slice_rsp_side;
    logic [DEVICE_W-1:0] slice_rsp_device;
    logic [1:0] slice_rsp_status;
    // verilator lint_off UNUSEDSIGNAL
    logic slice_scan_out;                       // stitched in layout
    // verilator lint_on UNUSEDSIGNAL

    always_ff @(posedge clk) begin
      strip_req_credit[s] <= slice_req_credit;
      strip_row_credit[s] <= slice_row_credit;
      strip_reply_valid[s] <= slice_reply_valid;
      strip_reply_amount[s] <= slice_reply_amount;
      strip_reply_busy[s] <= slice_reply_busy;
      strip_reply_waiting[s] <= slice_reply_waiting;
      strip_reply_empty[s] <= slice_reply_empty;
      strip_reply_short[s] <= slice_reply_short;
      strip_stall_valid[s] <= slice_stall_valid;
      strip_request_valid[s] <= slice_request_valid;
      strip_request_device[s] <= slice_request_device;
      strip_rsp_valid[s] <= slice_rsp_valid;
      strip_rsp_tag[s] <= slice_rsp_tag;
      strip_rsp_side[s] <= slice_rsp_side;
      strip_rsp_device[s] <= slice_rsp_device;
      strip_rsp_status[s] <= slice_rsp_status;
    end

    tdu_slice u_slice (
      .clk            (clk),
      .rst_n          (strip_rst_n),
      .scan_en        (scan_en),
      .scan_in        (scan_in[s]),
      .scan_out       (slice_scan_out),
      .req_valid      (strip_req_valid),
      .req_op         (strip_req_op),
      .req_tag        (strip_req_tag),
      .req_side       (strip_req_side),
      .req_layer      (strip_req_layer),
      .req_row        (strip_req_row),
      .req_credit     (slice_req_credit),
      .row_push       (strip_row_push),
      .row_credit     (slice_row_credit),
      .cost_write     (strip_cost_write),
      .cost_row       (strip_cost_row),
      .row_data       (strip_row_data),
      .reclaim_valid  (strip_reclaim_valid),
      .reclaim_device (strip_reclaim_device),
      .reclaim_hold   (strip_reclaim_hold),
      .refresh_valid  (strip_refresh_valid),
      .refresh_device (strip_refresh_device),
      .refresh_grant  (strip_refresh_grant),
      .reply_valid    (slice_reply_valid),
      .reply_amount   (slice_reply_amount),
      .reply_busy     (slice_reply_busy),
      .reply_waiting  (slice_reply_waiting),
      .reply_empty    (slice_reply_empty),
      .reply_short    (slice_reply_short),
      .stall_valid    (slice_stall_valid),
      .request_valid  (slice_request_valid),
      .request_device (slice_request_device),
      .rsp_valid      (slice_rsp_valid),
      .rsp_tag        (slice_rsp_tag),
      .rsp_side       (slice_rsp_side),
      .rsp_device     (slice_rsp_device),
      .rsp_status     (slice_rsp_status)
    );
  end

  // RESPONSE CROSSBAR
  logic [REORDER_ENTRIES-1:0][1:0] result_write;
  logic [REORDER_ENTRIES-1:0][1:0][DEVICE_W+1:0] result_data;

  tdu_xbar_rsp u_xbar_rsp (
    .rsp_valid    (strip_rsp_valid),
    .rsp_tag      (strip_rsp_tag),
    .rsp_side     (strip_rsp_side),
    .rsp_device   (strip_rsp_device),
    .rsp_status   (strip_rsp_status),
    .result_write (result_write),
    .result_data  (result_data)
  );

  // REORDER BUFFER
  logic [31:0] tokens;
  logic [31:0] drop_room;
  logic [31:0] drop_replica;
  logic [31:0] drop_credit;

  tdu_reorder u_reorder (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .alloc          (reorder_write),
    .alloc_payload  (reorder_payload),
    .free           (reorder_free),
    .tail           (reorder_tag),
    .result_write   (result_write),
    .result_data    (result_data),
    .dispatch_valid (dispatch_valid),
    .dispatch_data  (dispatch_data),
    .dispatch_ready (dispatch_ready),
    .tokens         (tokens),
    .drop_room      (drop_room),
    .drop_replica   (drop_replica),
    .drop_credit    (drop_credit)
  );

  // REGISTER PORT
  logic request;
  logic hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic acknowledge;
  logic [31:0] read_data;

  tdu_regport u_regport (
    .reg_clk     (reg_clk),
    .rst_n       (reg_reset_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .acknowledge (acknowledge),
    .read_data   (read_data)
  );

  tdu_csr u_csr (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .port_rst_n       (reg_reset_core_n),
    .request          (request),
    .hold_write       (hold_write),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .enable           (enable),
    .layer            (layer),
    .swap_active      (swap_active),
    .enable_write     (enable_write),
    .enable_value     (enable_value),
    .map_active_write (map_active_write),
    .pool_saturated   (pool_saturated),
    .tokens           (tokens),
    .drop_room        (drop_room),
    .drop_replica     (drop_replica),
    .drop_credit      (drop_credit),
    .pool_read_device (pool_read_device),
    .pool_read_value  (pool_read_value)
  );

  // SCAN
  assign scan_out = '0;

endmodule
