// Token and table-load intake that merges both ports into one item a cycle.
module tdu_intake
  import tdu_pkg::*;
#(
  localparam int SLICE_W = $clog2(SLICES),
  localparam int PAYLOAD_W = 112,
  localparam int ADDR_W = 12,
  localparam int LOAD_W = ADDR_W + 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // TOKEN PORT
  input  logic token_in_valid,
  output logic token_in_ready,
  input  logic [PAYLOAD_W-1:0] token_in_data,

  // LOAD PORT
  input  logic load_valid,
  output logic load_ready,
  input  logic [ADDR_W-1:0] load_addr,
  input  logic [63:0] load_data,

  // CONTROL AND STATUS
  input  logic enable_write,
  input  logic enable_value,
  output logic enable,
  output logic layer,
  output logic swap_active,
  output logic map_active_write,               // pulse, a beat for the active layer was dropped

  // REORDER BUFFER
  input  logic reorder_free,
  input  logic [TAG_W-1:0] reorder_tag,
  output logic reorder_write,
  output logic [PAYLOAD_W-1:0] reorder_payload,

  // SLICE CREDITS
  input  logic [SLICES-1:0] lane_one,           // lane FIFO credit count at least 1
  input  logic [SLICES-1:0] lane_two,           // lane FIFO credit count at least 2
  input  logic [SLICES-1:0] row_one,            // row buffer credit count at least 1
  input  logic rows_home,                       // every row buffer credit returned
  output logic [1:0] take_lane,                 // credits taken at this edge
  output logic [SLICE_W-1:0] take_slice_0,
  output logic [SLICE_W-1:0] take_slice_1,
  output logic take_row,

  // INTAKE REGISTER
  output logic [1:0] issue_valid,
  output logic [SLICE_W-1:0] issue_slice_0,
  output logic [SLICE_W-1:0] issue_slice_1,
  output logic [1:0] issue_op,                  // lane 0 only, lane 1 carries choices
  output logic [ROW_W-1:0] issue_row_0,
  output logic [ROW_W-1:0] issue_row_1,
  output logic [TAG_W-1:0] issue_tag,
  output logic issue_layer,
  output logic issue_row_push,
  output logic issue_cost_write,
  output logic [2:0] issue_cost_row,
  output logic [63:0] issue_data
);

  // TOKEN SKID BUFFER
  // Each entry counts the beats in the load skid buffer that were taken before
  // it, so the merge keeps acceptance order without timestamps.
  logic token_head_valid;
  logic token_second_valid;
  logic [PAYLOAD_W-1:0] token_head_data;
  logic [PAYLOAD_W-1:0] token_second_data;
  logic [1:0] token_head_older;
  logic [1:0] token_second_older;

  // LOAD SKID BUFFER
  logic load_head_valid;
  logic load_second_valid;
  logic [LOAD_W-1:0] load_head_data;
  logic [LOAD_W-1:0] load_second_data;

  logic token_accept;
  logic load_accept;
  logic token_go;
  logic load_go;

  // READIES
  // Both readies drop with the synchronized core reset, which is cleared
  // asynchronously, so no edge while rst_n is low takes a transfer.
  logic token_ready_q;
  logic load_ready_q;

  assign token_in_ready = token_ready_q & rst_n;
  assign load_ready = load_ready_q & rst_n;

  assign token_accept = token_in_valid & token_in_ready;
  assign load_accept = load_valid & load_ready;

  // TOKEN DECODE
  logic [8:0] expert_a;
  logic [8:0] expert_b;
  logic [SLICE_W-1:0] slice_a;
  logic [SLICE_W-1:0] slice_b;
  logic token_lanes_ok;
  logic token_turn;

  assign expert_a = token_head_data[24:16];
  assign expert_b = token_head_data[33:25];
  assign slice_a = expert_a[2:0] ^ expert_a[5:3] ^ expert_a[8:6];
  assign slice_b = expert_b[2:0] ^ expert_b[5:3] ^ expert_b[8:6];

  always_comb begin
    if (slice_a == slice_b) begin
      token_lanes_ok = lane_two[slice_a];
    end else begin
      token_lanes_ok = lane_one[slice_a] & lane_one[slice_b];
    end
  end

  assign token_turn = token_head_valid & (token_head_older == 2'd0);
  assign token_go = token_turn & ~swap_active & token_lanes_ok & reorder_free;

  // LOAD DECODE
  logic [1:0] load_table;
  logic [SLICE_W-1:0] load_slice;
  logic [6:0] load_row;
  logic map_discard;
  logic load_to_slice;
  logic is_cost;
  logic is_swap_begin;
  logic is_swap_end;
  logic load_ok;

  assign load_table = load_head_data[LOAD_W-1 -: 2];
  assign load_slice = load_head_data[LOAD_W-3 -: SLICE_W];
  assign load_row = load_head_data[64 +: 7];
  assign map_discard = (load_table == TABLE_MAP) & (load_row[6] == layer);
  assign load_to_slice = ((load_table == TABLE_MAP) & ~map_discard) | (load_table == TABLE_OCCUPANCY);
  assign is_cost = load_table == TABLE_COST;
  assign is_swap_begin = (load_table == TABLE_CONTROL) & (load_row == 7'd0);
  assign is_swap_end = (load_table == TABLE_CONTROL) & (load_row == 7'd1);

  // Swap-end waits for every row buffer to drain, so that each map write of
  // the layer it activates has been made before a choice reads that layer.
  always_comb begin
    if (load_to_slice) begin
      load_ok = lane_one[load_slice] & row_one[load_slice];
    end else if (is_swap_end) begin
      load_ok = rows_home;
    end else begin
      load_ok = 1'b1;
    end
  end

  // A token that is the oldest item and blocked by the swap lets beats pass.
  assign load_go = load_head_valid & ~(token_turn & ~swap_active) & load_ok;

  // TOKEN SKID UPDATE
  logic token_remaining;
  logic token_head_from_second;
  logic token_head_from_input;
  logic token_second_from_input;
  logic token_head_valid_next;
  logic token_second_valid_next;
  logic [1:0] token_head_older_less;
  logic [1:0] token_second_older_less;
  logic [1:0] load_count_next;

  assign token_remaining = token_go ? token_second_valid : token_head_valid;
  assign token_head_from_second = token_go & token_second_valid;
  assign token_head_from_input = token_accept & ~token_remaining;
  assign token_second_from_input = token_accept & token_remaining;
  assign token_head_valid_next = token_remaining | token_accept;
  assign token_second_valid_next = (~token_go & token_second_valid) | token_second_from_input;

  always_comb begin
    token_head_older_less = token_head_older;
    token_second_older_less = token_second_older;
    if (load_go && token_head_older != 2'd0) begin
      token_head_older_less = token_head_older - 2'd1;
    end
    if (load_go && token_second_older != 2'd0) begin
      token_second_older_less = token_second_older - 2'd1;
    end
  end

  // LOAD SKID UPDATE
  logic load_remaining;
  logic load_head_from_second;
  logic load_head_from_input;
  logic load_second_from_input;
  logic load_head_valid_next;
  logic load_second_valid_next;

  assign load_remaining = load_go ? load_second_valid : load_head_valid;
  assign load_head_from_second = load_go & load_second_valid;
  assign load_head_from_input = load_accept & ~load_remaining;
  assign load_second_from_input = load_accept & load_remaining;
  assign load_head_valid_next = load_remaining | load_accept;
  assign load_second_valid_next = (~load_go & load_second_valid) | load_second_from_input;
  assign load_count_next = {1'b0, load_head_valid_next} + {1'b0, load_second_valid_next};

  // SWAP-BEGIN IN THE SKID BUFFER
  // Token intake closes at the edge after a swap-begin is taken, not when the
  // beat reaches the head, so no token is taken behind a queued swap-begin.
  logic input_is_swap_begin;
  logic load_head_begin;
  logic load_second_begin;
  logic load_head_begin_next;
  logic load_second_begin_next;
  logic swap_begin_queued_next;

  assign input_is_swap_begin = (load_addr[ADDR_W-1 -: 2] == TABLE_CONTROL) & (load_addr[6:0] == 7'd0);
  assign load_head_begin_next = load_head_from_second ? load_second_begin : (load_head_from_input ? input_is_swap_begin : load_head_begin);
  assign load_second_begin_next = load_second_from_input ? input_is_swap_begin : load_second_begin;
  assign swap_begin_queued_next = (load_head_valid_next & load_head_begin_next) | (load_second_valid_next & load_second_begin_next);

  // CONTROL STATE
  logic enable_next;
  logic swap_active_next;

  assign enable_next = enable_write ? enable_value : enable;

  always_comb begin
    swap_active_next = swap_active;
    if (load_go && is_swap_begin) begin
      swap_active_next = 1'b1;
    end
    if (load_go && is_swap_end) begin
      swap_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      layer <= 1'b0;
      swap_active <= 1'b0;
      map_active_write <= 1'b0;
    end else begin
      enable <= enable_next;
      swap_active <= swap_active_next;
      if (load_go && is_swap_end) begin
        layer <= ~layer;
      end
      map_active_write <= load_go & map_discard;
    end
  end

  // SKID CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_head_valid <= 1'b0;
      token_second_valid <= 1'b0;
      token_head_older <= 2'd0;
      token_second_older <= 2'd0;
      token_ready_q <= 1'b0;
      load_head_begin <= 1'b0;
      load_second_begin <= 1'b0;
      load_head_valid <= 1'b0;
      load_second_valid <= 1'b0;
      load_ready_q <= 1'b0;
    end else begin
      token_head_valid <= token_head_valid_next;
      token_second_valid <= token_second_valid_next;
      if (token_head_from_second) begin
        token_head_older <= token_second_older_less;
      end else if (token_head_from_input) begin
        token_head_older <= load_count_next;
      end else begin
        token_head_older <= token_head_older_less;
      end
      if (token_second_from_input) begin
        token_second_older <= load_count_next;
      end else begin
        token_second_older <= token_second_older_less;
      end
      token_ready_q <= ~token_second_valid_next & enable_next & ~swap_active_next & ~swap_begin_queued_next;
      load_head_begin <= load_head_begin_next;
      load_second_begin <= load_second_begin_next;
      load_head_valid <= load_head_valid_next;
      load_second_valid <= load_second_valid_next;
      load_ready_q <= ~load_second_valid_next;
    end
  end

  // SKID DATA
  // Skid entries are clock gated, so each one loads without a hold mux.
  logic token_head_clk;
  logic token_second_clk;
  logic load_head_clk;
  logic load_second_clk;

  tdu_clock_gate u_token_head_gate (
    .clk       (clk),
    .enable    (token_head_from_second | token_head_from_input),
    .scan_en   (scan_en),
    .gated_clk (token_head_clk)
  );

  tdu_clock_gate u_token_second_gate (
    .clk       (clk),
    .enable    (token_second_from_input),
    .scan_en   (scan_en),
    .gated_clk (token_second_clk)
  );

  tdu_clock_gate u_load_head_gate (
    .clk       (clk),
    .enable    (load_head_from_second | load_head_from_input),
    .scan_en   (scan_en),
    .gated_clk (load_head_clk)
  );

  tdu_clock_gate u_load_second_gate (
    .clk       (clk),
    .enable    (load_second_from_input),
    .scan_en   (scan_en),
    .gated_clk (load_second_clk)
  );

  always_ff @(posedge token_head_clk) begin
    token_head_data <= token_head_from_second ? token_second_data : token_in_data;
  end

  always_ff @(posedge token_second_clk) begin
    token_second_data <= token_in_data;
  end

  always_ff @(posedge load_head_clk) begin
    load_head_data <= load_head_from_second ? load_second_data : {load_addr, load_data};
  end

  always_ff @(posedge load_second_clk) begin
    load_second_data <= {load_addr, load_data};
  end

  // REORDER WRITE
  assign reorder_write = token_go;
  assign reorder_payload = token_head_data;

  // CREDITS TAKEN
  assign take_lane[0] = token_go | (load_go & load_to_slice);
  assign take_lane[1] = token_go;
  assign take_slice_0 = token_go ? slice_a : load_slice;
  assign take_slice_1 = slice_b;
  assign take_row = load_go & load_to_slice;

  // INTAKE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 2'b00;
      issue_row_push <= 1'b0;
      issue_cost_write <= 1'b0;
    end else begin
      issue_valid <= take_lane;
      issue_row_push <= take_row;
      issue_cost_write <= load_go & is_cost;
    end
  end

  always_ff @(posedge clk) begin
    if (take_lane[0]) begin
      issue_slice_0 <= take_slice_0;
      issue_op <= token_go ? OP_CHOICE : (load_table == TABLE_MAP ? OP_MAP : OP_OCCUPANCY);
      issue_row_0 <= token_go ? expert_a[8:3] : load_row[ROW_W-1:0];
      issue_layer <= token_go ? layer : load_row[6];
    end
    if (token_go) begin
      issue_slice_1 <= slice_b;
      issue_row_1 <= expert_b[8:3];
      issue_tag <= reorder_tag;
    end
  end

  // Row data is loaded only for a row push or a cost write.
  logic issue_data_clk;

  tdu_clock_gate u_issue_data_gate (
    .clk       (clk),
    .enable    (take_row | (load_go & is_cost)),
    .scan_en   (scan_en),
    .gated_clk (issue_data_clk)
  );

  always_ff @(posedge issue_data_clk) begin
    issue_data <= load_head_data[63:0];
    issue_cost_row <= load_row[2:0];
  end

endmodule
