// Link credit allocator with one pool per device and a sweep that reclaims and grants slice quotas.
module tdu_link_alloc
  import tdu_pkg::*;
#(
  localparam int SLICE_W = $clog2(SLICES),
  localparam int SWEEP_W = DEVICE_W + SLICE_W,  // device and sweep count modulo 8
  localparam int SUM_W = COUNT_W + SLICE_W
) (
  input  logic clk,
  input  logic rst_n,

  // CREDIT RETURN PORT
  input  logic [DEVICES-1:0] credit_return,

  // RECLAIM AND REFRESH
  output logic reclaim_valid,
  output logic [DEVICE_W-1:0] reclaim_device,
  output logic reclaim_hold,
  output logic [SLICES-1:0] refresh_valid,
  output logic [SLICES-1:0][DEVICE_W-1:0] refresh_device,
  output logic [SLICES-1:0][COUNT_W-1:0] refresh_grant,

  // REPLIES, STALL NOTICES AND CREDIT REQUESTS
  input  logic [SLICES-1:0] reply_valid,
  input  logic [SLICES-1:0][COUNT_W-1:0] reply_amount,
  input  logic [SLICES-1:0] reply_busy,
  input  logic [SLICES-1:0] reply_waiting,
  input  logic [SLICES-1:0] reply_empty,
  input  logic [SLICES-1:0] reply_short,
  input  logic [SLICES-1:0] stall_valid,
  input  logic [SLICES-1:0] request_valid,
  input  logic [SLICES-1:0][DEVICE_W-1:0] request_device,  // of the stall notice or the request

  // REGISTERS
  output logic [DEVICE_W-1:0] pool_read_device,  // pool on the read port this cycle
  output logic [COUNT_W-1:0] pool_read_value,
  output logic pool_saturated                   // pulse
);

  // SWEEP SCHEDULE
  // A stage is the edge, counted from the reclaim register, at which its
  // registers load. The reply reaches the strip five edges after the reclaim
  // register, and the grant register loads at edge 11, so a slice sees the
  // reclaim and the refresh of a device exactly eleven cycles apart.
  localparam int REPLY_STAGE = 6;               // replies registered
  localparam int SUM_STAGE = 7;                 // replies summed
  localparam int ADD_STAGE = 8;                 // pool read, sum added, split inputs
  localparam int RANK_STAGE = 9;                // ones and demanding slices
  localparam int SHARE_STAGE = 10;              // shares
  localparam int GRANT_STAGE = 11;              // refresh out, pool written at 12

  // The core reset is released two edges after rst_n rises and credit_return
  // is flopped one edge before it counts, so the window opens at this count.
  localparam int OPEN_COUNT = CREDIT_IGNORE_EDGES - 1;

  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;

  // SWEEP
  // The sweep is kept both as a count and as a one-hot ring, so that every
  // stage selects its pool by a fixed rotation instead of a decoder.
  logic [SWEEP_W-1:0] sweep;                    // visit of the next reclaim
  logic [DEVICES-1:0] sweep_select;
  logic [GRANT_STAGE:1] stage_valid;

  function automatic logic [SWEEP_W-1:0] visit_at(logic [SWEEP_W-1:0] next_visit, int stage);
    return next_visit - SWEEP_W'(stage + 1);
  endfunction

  function automatic logic [DEVICES-1:0] select_at(logic [DEVICES-1:0] next_select, int stage);
    return (next_select >> (stage + 1)) | (next_select << (DEVICES - stage - 1));
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
      sweep_select <= DEVICES'(1);
      stage_valid <= '0;
    end else begin
      sweep <= sweep + 1'b1;
      sweep_select <= {sweep_select[DEVICES-2:0], sweep_select[DEVICES-1]};
      stage_valid <= {stage_valid[GRANT_STAGE-1:1], reclaim_valid};
    end
  end

  // CREDIT RETURN WINDOW
  logic [DEVICES-1:0] credit_flop;
  logic [$clog2(OPEN_COUNT+1)-1:0] open_count;
  logic window_open;
  logic [DEVICES-1:0] returned;

  always_ff @(posedge clk) begin
    credit_flop <= credit_return;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
    end else if (!window_open) begin
      open_count <= open_count + 1'b1;
    end
  end

  assign window_open = open_count == $bits(open_count)'(OPEN_COUNT);
  assign returned = window_open ? credit_flop : '0;

  // WAITING FLAGS
  // A flag is cleared when its device is reclaimed and set again by any stall
  // notice after that edge, so a notice that lands between the reclaim and
  // the grant still marks the device at its next visit.
  logic [DEVICES-1:0] waiting_flag;
  logic [DEVICES-1:0] waiting_set;
  logic [SLICES-1:0] reply_waiting_q;

  always_comb begin
    waiting_set = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (stall_valid[s]) begin
        waiting_set[request_device[s]] = 1'b1;
      end
    end
    if (stage_valid[REPLY_STAGE] && reply_waiting_q != '0) begin
      waiting_set = waiting_set | select_at(sweep_select, REPLY_STAGE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_flag <= '0;
    end else begin
      waiting_flag <= waiting_set | (waiting_flag & ~sweep_select);
    end
  end

  // RECLAIM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_valid <= 1'b0;
      reclaim_device <= '0;
      reclaim_hold <= 1'b1;
    end else begin
      reclaim_valid <= 1'b1;
      reclaim_device <= sweep[DEVICE_W-1:0];
      reclaim_hold <= (waiting_flag & sweep_select) == '0;
    end
  end

  // REPLY REGISTERS
  logic [SLICES-1:0][COUNT_W-1:0] reply_amount_q;
  logic [SLICES-1:0] reply_busy_q;
  logic [SLICES-1:0] reply_empty_q;
  logic [SLICES-1:0] reply_short_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      reply_amount_q[s] <= reply_valid[s] ? reply_amount[s] : '0;
      reply_busy_q[s] <= reply_valid[s] & reply_busy[s];
      reply_waiting_q[s] <= reply_valid[s] & reply_waiting[s];
      reply_empty_q[s] <= reply_valid[s] & reply_empty[s];
      reply_short_q[s] <= reply_valid[s] & reply_short[s];
    end
  end

  // REPLY SUM
  // Replies are added as a tree of pairs to keep the sum within one cycle.
  logic [SLICES/2-1:0][COUNT_W:0] pair_sum;
  logic [SLICES/4-1:0][COUNT_W+1:0] quad_sum;
  logic [SUM_W-1:0] sum_q;
  logic [SLICES-1:0] busy_sum;
  logic [SLICES-1:0] waiting_sum;
  logic [SLICES-1:0] empty_sum;
  logic [SLICES-1:0] short_sum;

  always_comb begin
    for (int i = 0; i < SLICES / 2; i++) begin
      pair_sum[i] = (COUNT_W+1)'(reply_amount_q[2*i]) + (COUNT_W+1)'(reply_amount_q[2*i+1]);
    end
    for (int i = 0; i < SLICES / 4; i++) begin
      quad_sum[i] = (COUNT_W+2)'(pair_sum[2*i]) + (COUNT_W+2)'(pair_sum[2*i+1]);
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= SUM_W'(quad_sum[0]) + SUM_W'(quad_sum[1]);
    busy_sum <= reply_busy_q;
    waiting_sum <= reply_waiting_q;
    empty_sum <= reply_empty_q;
    short_sum <= reply_short_q;
  end

  // TOP-UP GRANT STATE
  logic top_up_valid;
  logic top_up_blocked;                         // the sweep grants the chosen slice at the same edge
  logic top_up_go;
  logic [SLICES-1:0] top_up_slice;
  logic [DEVICE_W-1:0] top_up_device;
  logic [DEVICES-1:0] top_up_select;            // one-hot, the pool that the grant takes from
  logic [COUNT_W-1:0] top_up_pool;
  logic [COUNT_W-1:0] top_up_amount;
  logic [COUNT_W-1:0] top_up_left;

  // POOLS
  // A visit reads its pool once, adds the replies and splits the result. The
  // pool keeps counting returns meanwhile, and the one write at the end of
  // the visit puts back what was not granted plus the returns counted since
  // the read. The register port shares the read port as it sweeps.
  logic [DEVICES-1:0][COUNT_W-1:0] pool;
  logic [DEVICES-1:0][COUNT_W-1:0] pool_next;
  logic [DEVICES-1:0] pool_overflow;
  logic [DEVICES-1:0] add_select;
  logic [DEVICES-1:0] write_select;
  logic [COUNT_W-1:0] add_pool;
  logic [SUM_W:0] add_total;
  logic [COUNT_W-1:0] add_value;
  logic add_overflow;
  logic [COUNT_W-1:0] leftover;
  logic [2:0] returned_since;
  logic [COUNT_W+1:0] write_total;
  logic [COUNT_W-1:0] write_value;

  assign add_select = select_at(sweep_select, SUM_STAGE);
  assign write_select = select_at(sweep_select, GRANT_STAGE);

  always_comb begin
    add_pool = '0;
    for (int d = 0; d < DEVICES; d++) begin
      add_pool = add_pool | (add_select[d] ? pool[d] : '0);
    end
  end

  assign add_total = (SUM_W+1)'(add_pool) + (SUM_W+1)'((add_select & returned) != '0) + (SUM_W+1)'(sum_q);
  assign add_overflow = add_total > (SUM_W+1)'(COUNT_MAX);
  assign add_value = add_overflow ? COUNT_MAX : add_total[COUNT_W-1:0];
  assign write_total = (COUNT_W+2)'(leftover) + (COUNT_W+2)'(returned_since) + (COUNT_W+2)'((write_select & returned) != '0);
  assign write_value = write_total > (COUNT_W+2)'(COUNT_MAX) ? COUNT_MAX : write_total[COUNT_W-1:0];

  always_comb begin
    for (int d = 0; d < DEVICES; d++) begin
      logic [COUNT_W-1:0] base;
      base = top_up_select[d] ? top_up_left : pool[d];
      pool_overflow[d] = returned[d] & (base == COUNT_MAX);
      pool_next[d] = base + COUNT_W'(returned[d] && !pool_overflow[d]);
      if (stage_valid[GRANT_STAGE] && write_select[d]) begin
        pool_overflow[d] = write_total > (COUNT_W+2)'(COUNT_MAX);
        pool_next[d] = write_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool <= '0;
      pool_saturated <= 1'b0;
    end else begin
      pool <= pool_next;
      pool_saturated <= (pool_overflow != '0) | (stage_valid[SUM_STAGE] & add_overflow);
    end
  end

  assign pool_read_device = DEVICE_W'(visit_at(sweep, SUM_STAGE));
  assign pool_read_value = add_pool;

  // SPLIT INPUTS
  logic [COUNT_W-1:0] split_pool;
  logic [SLICES-1:0] split_busy;
  logic [SLICES-1:0] split_waiting;
  logic [SLICES-1:0] split_empty;
  logic [SLICES-1:0] split_short;

  always_ff @(posedge clk) begin
    split_pool <= add_value;
    split_busy <= busy_sum;
    split_waiting <= waiting_sum;
    split_empty <= empty_sum;
    split_short <= short_sum;
  end

  // SPLIT RANK
  // Idle slices that keep less than KEEP share the pool as demanding slices
  // do, each up to KEEP. When that share is below one, idle slices that keep
  // nothing get one credit each instead, in order from the start while the
  // pool lasts, so each one compares the number of such slices ahead of it
  // with the pool. The start slice moves by one at each visit of a device,
  // and neighbouring devices start at different slices.
  logic [SWEEP_W-1:0] rank_visit;
  logic [SLICE_W-1:0] start;
  logic [SLICES-1:0] idle;
  logic [SLICES-1:0] idle_rotated;
  logic [SLICES-1:0] ones_rotated;
  logic [SLICES-1:0] ones;
  logic [SLICES-1:0] demand;
  logic [SLICES-1:0] demand_rotated;
  logic [SLICE_W-1:0] first_offset;
  logic [SLICES-1:0] first;
  logic [SLICE_W:0] pool_limit;
  logic [SLICES-1:0][SLICE_W:0] idle_ahead;
  logic [SLICE_W:0] idle_count;
  logic [SLICE_W:0] demand_count;
  logic [SLICES-1:0] short_idle;
  logic [SLICE_W:0] short_count;

  assign rank_visit = visit_at(sweep, ADD_STAGE);
  assign start = SLICE_W'((rank_visit >> DEVICE_W) + rank_visit);
  assign pool_limit = split_pool > COUNT_W'(SLICES) ? (SLICE_W+1)'(SLICES) : (SLICE_W+1)'(split_pool);

  always_comb begin
    if (split_waiting != '0) begin
      demand = split_waiting;
      idle = '0;
      short_idle = '0;
    end else begin
      demand = split_busy;
      idle = split_empty & ~split_busy;
      short_idle = split_short & ~split_busy;
    end

    for (int j = 0; j < SLICES; j++) begin
      idle_rotated[j] = idle[SLICE_W'(j) + start];
      demand_rotated[j] = demand[SLICE_W'(j) + start];
    end

    for (int j = 0; j < SLICES; j++) begin
      idle_ahead[j] = '0;
      for (int i = 0; i < SLICES; i++) begin
        if (i < j) begin
          idle_ahead[j] = idle_ahead[j] + (SLICE_W+1)'(idle_rotated[i]);
        end
      end
      ones_rotated[j] = idle_rotated[j] & (idle_ahead[j] < pool_limit);
    end

    ones = '0;
    for (int j = 0; j < SLICES; j++) begin
      ones[SLICE_W'(j) + start] = ones_rotated[j];
    end

    idle_count = '0;
    demand_count = '0;
    short_count = '0;
    for (int j = 0; j < SLICES; j++) begin
      idle_count = idle_count + (SLICE_W+1)'(idle[j]);
      demand_count = demand_count + (SLICE_W+1)'(demand[j]);
      short_count = short_count + (SLICE_W+1)'(short_idle[j]);
    end

    first_offset = '0;
    for (int j = 0; j < SLICES; j++) begin
      if (demand_rotated[SLICES-1-j]) begin
        first_offset = SLICE_W'(SLICES - 1 - j);
      end
    end
    first = demand != '0 ? SLICES'(1) << (first_offset + start) : '0;
  end

  logic [SLICES-1:0] rank_ones;
  logic [SLICES-1:0] rank_short;
  logic [SLICE_W:0] rank_short_count;
  logic [SLICES-1:0] rank_demand;
  logic [SLICES-1:0] rank_first;
  logic [SLICE_W:0] rank_demand_count;
  logic [COUNT_W-1:0] rank_rest;
  logic [2:0] rank_returned;

  always_ff @(posedge clk) begin
    rank_ones <= ones;
    rank_short <= short_idle;
    rank_short_count <= short_count;
    rank_demand <= demand;
    rank_first <= first;
    rank_demand_count <= demand_count;
    // Ones go out while the pool lasts, so the rest follows from the counts alone.
    rank_rest <= split_pool > COUNT_W'(idle_count) ? split_pool - COUNT_W'(idle_count) : '0;
    rank_returned <= 3'((select_at(sweep_select, ADD_STAGE) & returned) != '0);
  end

  // SPLIT SHARE
  // Each demanding slice gets the rest shifted right by ceil(log2 n), and the
  // first one from the start also gets what that leaves over, each up to
  // GRANT_MAX. What the demanding slices leave refills the short idle slices.
  logic [COUNT_W-1:0] share;
  logic [COUNT_W-1:0] share_capped;
  logic [SLICE_W-1:0] others;
  logic [COUNT_W-1:0] others_total;
  logic [COUNT_W-1:0] first_amount;
  logic [COUNT_W-1:0] first_capped;

  assign share_capped = share > COUNT_W'(GRANT_MAX) ? COUNT_W'(GRANT_MAX) : share;
  assign others = rank_demand_count == '0 ? '0 : SLICE_W'(rank_demand_count - 1'b1);
  assign others_total = COUNT_W'(share_capped * COUNT_W'(others));
  assign first_amount = rank_rest - others_total;
  assign first_capped = first_amount > COUNT_W'(GRANT_MAX) ? COUNT_W'(GRANT_MAX) : first_amount;

  always_comb begin
    if (rank_demand_count > (SLICE_W+1)'(4)) begin
      share = rank_rest >> 3;
    end else if (rank_demand_count > (SLICE_W+1)'(2)) begin
      share = rank_rest >> 2;
    end else if (rank_demand_count > (SLICE_W+1)'(1)) begin
      share = rank_rest >> 1;
    end else begin
      share = rank_rest;
    end
  end

  logic [SLICES-1:0] share_ones;
  logic [SLICES-1:0] share_short;
  logic [SLICE_W:0] share_short_count;
  logic [SLICES-1:0] share_demand;
  logic [SLICES-1:0] share_first;
  logic [COUNT_W-1:0] share_each;
  logic [COUNT_W-1:0] share_first_amount;
  logic [COUNT_W-1:0] share_rest;               // after the demanding slices
  logic [2:0] share_returned;

  always_ff @(posedge clk) begin
    share_ones <= rank_ones;
    share_short <= rank_short;
    share_short_count <= rank_short_count;
    share_demand <= rank_demand;
    share_first <= rank_first;
    share_each <= share_capped;
    share_first_amount <= first_capped;
    if (rank_demand_count != '0) begin
      share_rest <= first_amount - first_capped;
    end else begin
      share_rest <= rank_rest;
    end
    share_returned <= rank_returned + 3'((select_at(sweep_select, RANK_STAGE) & returned) != '0);
  end

  // GRANTS
  // Short idle slices share what the demanding slices left, each up to KEEP
  // on top of a one. What is not granted stays in the pool, where requests
  // take it.
  logic [COUNT_W-1:0] fill_share;
  logic [COUNT_W-1:0] fill;
  logic [SLICES-1:0][COUNT_W-1:0] sweep_grant;

  always_comb begin
    if (share_short_count > (SLICE_W+1)'(4)) begin
      fill_share = share_rest >> 3;
    end else if (share_short_count > (SLICE_W+1)'(2)) begin
      fill_share = share_rest >> 2;
    end else if (share_short_count > (SLICE_W+1)'(1)) begin
      fill_share = share_rest >> 1;
    end else begin
      fill_share = share_rest;
    end
    fill = fill_share > COUNT_W'(KEEP) ? COUNT_W'(KEEP) : fill_share;
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (share_first[s]) begin
        sweep_grant[s] = share_first_amount;
      end else if (share_demand[s]) begin
        sweep_grant[s] = share_each;
      end else begin
        sweep_grant[s] = COUNT_W'(share_ones[s]) + (share_short[s] ? fill : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    leftover <= share_rest - COUNT_W'(share_short_count) * fill;
    returned_since <= share_returned + 3'((select_at(sweep_select, SHARE_STAGE) & returned) != '0);
  end

  // CREDIT REQUESTS
  // A slice asks for credit when a pick leaves it short of a device or when
  // it stalls. One request a cycle is granted out of turn, up to TOP_UP_MAX
  // from the pool, through the asking slice's refresh port in a cycle in
  // which the sweep grants that slice nothing. A slice keeps its latest
  // request until it is served.
  //
  // The grant is chosen one edge before it leaves and takes its pool at
  // that edge. When the sweep grants the chosen slice anything at that edge,
  // the port is the sweep's, and the request goes back to pending. It skips a device whose pool the sweep holds between its read
  // and its write, or whose reclaim leaves at the same edge, since either
  // would lose the grant. After a slice is served, its requests are ignored
  // for the six edges in which they can still predate the grant, so it has
  // at most one grant out of turn in flight.
  localparam int BLIND_EDGES = 6;
  localparam int BLIND_W = $clog2(BLIND_EDGES + 1);

  logic [SLICES-1:0] pending;
  logic [SLICES-1:0][DEVICE_W-1:0] pending_device;
  logic [SLICES-1:0][BLIND_W-1:0] blind;
  logic [SLICES-1:0] asking;
  logic [SLICES-1:0][DEVICE_W-1:0] asking_device;
  logic [SLICES-1:0] eligible;
  logic [SLICE_W-1:0] round;                    // first slice in the round robin
  logic [SLICES-1:0] chosen;                    // one-hot
  logic [DEVICE_W-1:0] chosen_device;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic fresh;
      logic [DEVICE_W-1:0] offset;
      fresh = request_valid[s] && blind[s] == '0;
      asking[s] = pending[s] || fresh;
      asking_device[s] = fresh ? request_device[s] : pending_device[s];
      offset = DEVICE_W'(sweep) + DEVICE_W'(1) - asking_device[s];
      eligible[s] = asking[s] && offset != '0
          && !(offset >= DEVICE_W'(SUM_STAGE + 1) && offset <= DEVICE_W'(GRANT_STAGE + 1));
    end

    chosen = '0;
    for (int j = SLICES - 1; j >= 0; j--) begin
      if (eligible[SLICE_W'(j) + round]) begin
        chosen = SLICES'(1) << (SLICE_W'(j) + round);
      end
    end

    chosen_device = '0;
    for (int s = 0; s < SLICES; s++) begin
      chosen_device = chosen_device | (asking_device[s] & {DEVICE_W{chosen[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      blind <= '0;
      round <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        pending[s] <= asking[s] && !chosen[s];
        if (chosen[s]) begin
          blind[s] <= BLIND_W'(BLIND_EDGES);
        end else if (blind[s] != '0) begin
          blind[s] <= blind[s] - 1'b1;
        end
        if (chosen[s]) begin
          round <= SLICE_W'(s) + 1'b1;
        end
        if (top_up_slice[s] && top_up_blocked) begin
          pending[s] <= 1'b1;
          blind[s] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_device <= asking_device;
    for (int s = 0; s < SLICES; s++) begin
      if (top_up_slice[s] && top_up_blocked) begin
        pending_device[s] <= top_up_device;
      end
    end
  end

  // TOP-UP GRANT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_up_valid <= 1'b0;
    end else begin
      top_up_valid <= chosen != '0;
    end
  end

  always_ff @(posedge clk) begin
    top_up_slice <= chosen;
    top_up_device <= chosen_device;
  end

  always_comb begin
    top_up_blocked = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      top_up_blocked = top_up_blocked | (top_up_slice[s] && sweep_grant[s] != '0);
    end
    top_up_blocked = top_up_valid && stage_valid[SHARE_STAGE] && top_up_blocked;
    top_up_go = top_up_valid && !top_up_blocked;
    for (int d = 0; d < DEVICES; d++) begin
      top_up_select[d] = top_up_go && top_up_device == DEVICE_W'(d);
    end
  end

  assign top_up_pool = pool[top_up_device];
  assign top_up_amount = top_up_pool > COUNT_W'(TOP_UP_MAX) ? COUNT_W'(TOP_UP_MAX) : top_up_pool;
  assign top_up_left = top_up_pool - top_up_amount;

  // REFRESH PORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        refresh_valid[s] <= stage_valid[SHARE_STAGE] || (top_up_slice[s] && top_up_go && top_up_amount != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (top_up_slice[s] && top_up_go) begin
        refresh_device[s] <= top_up_device;
        refresh_grant[s] <= top_up_amount;
      end else begin
        refresh_device[s] <= DEVICE_W'(visit_at(sweep, SHARE_STAGE));
        refresh_grant[s] <= sweep_grant[s];
      end
    end
  end

endmodule
