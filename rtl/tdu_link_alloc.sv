// Link credit allocator with one pool per device, a sweep that reclaims and grants slice quotas, and recalls out of turn.
module tdu_link_alloc
  import tdu_pkg::*;
#(
  localparam int SLICE_W = $clog2(SLICES),
  localparam int SWEEP_W = DEVICE_W + SLICE_W,  // device and sweep count modulo 8
  localparam int SUM_W = COUNT_W + SLICE_W,
  localparam int BUSY_GRANT_MAX = 16,         // to a busy slice at a regular visit
  localparam int RESERVE = 16                 // pool kept for requests when idle slices are refilled
) (
  input  logic clk,
  input  logic rst_n,

  // CREDIT RETURN PORT
  input  logic [DEVICES-1:0] credit_return,

  // RECLAIM AND REFRESH
  output logic reclaim_valid,
  output logic [DEVICE_W-1:0] reclaim_device,
  output logic [SLICES-1:0] reclaim_hold,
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

  // USERS OF THE DEVICE AT THE SWEEP POSITION AND OF THE VISIT BEING SUMMED
  output logic [DEVICE_W-1:0] users_device,
  input  logic [SLICES-1:0] users,
  output logic [DEVICE_W-1:0] visit_users_device,
  input  logic [SLICES-1:0] visit_users,
  input  logic [DEVICES-1:0] users_recorded,    // pulse, devices that gained a user

  // REGISTERS
  input  logic [DEVICE_W-1:0] pool_read_device,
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
  // The regular sweep is kept both as a count and as a one-hot ring. A
  // recall takes the place of a regular visit for one cycle, so every stage
  // carries the visit that it holds. AHEAD marks the devices that the sweep
  // reaches within the next AHEAD_EDGES launches, which a recall avoids, so
  // that a regular visit never meets a recall of its device in flight.
  localparam int AHEAD_EDGES = GRANT_STAGE + 3;

  logic [SWEEP_W-1:0] sweep;                    // next regular visit
  logic [DEVICES-1:0] sweep_select;
  logic [DEVICES-1:0] sweep_upper;              // devices at or above the sweep position
  logic [DEVICES-1:0] ahead;
  logic [GRANT_STAGE:1] stage_valid;
  logic [GRANT_STAGE:1][SWEEP_W-1:0] stage_visit;
  logic [ADD_STAGE:1] stage_recall;
  logic [ADD_STAGE:1][SLICES-1:0] stage_caller;
  logic [SLICES-1:0] caller;                    // the slice's notice called the visit in the reclaim register
  logic launch_recall;                          // this cycle's launch is an inserted recall
  logic [DEVICES-1:0] launch_select;            // one-hot, the device that the reclaim register loads
  logic [SWEEP_W-1:0] launch_visit;
  logic reclaim_inserted;
  logic reclaim_recall;
  logic [SWEEP_W-1:0] reclaim_visit;

  function automatic logic [DEVICES-1:0] decode(logic [SWEEP_W-1:0] visit);
    return DEVICES'(1) << visit[DEVICE_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
      sweep_select <= DEVICES'(1);
      sweep_upper <= '1;
      ahead <= {{(DEVICES-AHEAD_EDGES){1'b0}}, {AHEAD_EDGES{1'b1}}};
      stage_valid <= '0;
    end else begin
      if (!launch_recall) begin
        sweep <= sweep + 1'b1;
        sweep_select <= {sweep_select[DEVICES-2:0], sweep_select[DEVICES-1]};
        sweep_upper <= sweep_select[DEVICES-1] ? '1 : {sweep_upper[DEVICES-2:0], 1'b0};
        ahead <= {ahead[DEVICES-2:0], ahead[DEVICES-1]};
      end
      stage_valid <= {stage_valid[GRANT_STAGE-1:1], reclaim_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_visit <= {stage_visit[GRANT_STAGE-1:1], reclaim_visit};
    stage_recall <= {stage_recall[ADD_STAGE-1:1], reclaim_recall};
    stage_caller <= {stage_caller[ADD_STAGE-1:1], caller};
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

  // RECALL FLAGS
  // A stall notice sets the recall flag of its device, and the next launch
  // of the device clears it. The flag is set again by any notice after that
  // edge, so a notice that lands between a reclaim and its grant still calls
  // a visit. A visit that leaves a waiting slice with nothing calls the
  // next one, since a busy slice kept its credits at this one.
  // A device that gains a user is recalled too, so that its credit is
  // placed over the new set of users without waiting for the sweep.
  logic [DEVICES-1:0] recall_flag;
  logic [DEVICES-1:0] recall_set;
  logic [SLICES-1:0] reply_waiting_q;
  logic share_starved;                          // a waiting slice at the share stage gets no credit

  always_comb begin
    recall_set = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (stall_valid[s]) begin
        recall_set[request_device[s]] = 1'b1;
      end
    end
    if (stage_valid[SHARE_STAGE] && share_starved) begin
      recall_set = recall_set | decode(stage_visit[SHARE_STAGE]);
    end
    recall_set = recall_set | users_recorded;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recall_flag <= '0;
    end else begin
      recall_flag <= recall_set | (recall_flag & ~launch_select);
    end
  end

  // RECALL CHOICE
  // A recall is inserted at most every other edge, so the regular sweep
  // keeps at least half its rate. It skips a device with a visit in flight,
  // one that the sweep reaches soon, whose regular visit then serves as the
  // recall, and the device of a grant out of turn whose refresh leaves at the
  // same edge as the reclaim would.
  logic [DEVICES-1:0] visiting;                 // launched and not yet past its grant
  logic [DEVICES-1:0] recall_ready;
  logic [DEVICES-1:0] recall_upper;
  logic [DEVICES-1:0] recall_pick_from;
  logic [DEVICES-1:0] recall_lower;             // a device below is ready
  logic [DEVICES-1:0] recall_select;
  logic [DEVICE_W-1:0] recall_device;
  logic top_up_valid;
  logic [DEVICE_W-1:0] top_up_device;

  always_comb begin
    recall_ready = recall_flag & ~visiting & ~ahead;
    if (top_up_valid) begin
      recall_ready[top_up_device] = 1'b0;
    end
    recall_upper = recall_ready & sweep_upper;
    recall_pick_from = recall_upper != '0 ? recall_upper : recall_ready;
    // Prefix OR in six doubling steps, since a chain of 64 ORs takes the
    // whole cycle once the allocator is spread over the strip.
    recall_lower = recall_pick_from << 1;
    for (int span = 1; span < DEVICES; span = span * 2) begin
      recall_lower = recall_lower | (recall_lower << span);
    end
    recall_select = recall_pick_from & ~recall_lower;
    for (int b = 0; b < DEVICE_W; b++) begin
      logic [DEVICES-1:0] with_bit;
      for (int d = 0; d < DEVICES; d++) begin
        with_bit[d] = recall_select[d] && ((d >> b) & 1) == 1;
      end
      recall_device[b] = |with_bit;
    end
    launch_recall = reclaim_valid && !reclaim_inserted && recall_ready != '0;
    launch_select = launch_recall ? recall_select : sweep_select;
    launch_visit = launch_recall ? {sweep[SWEEP_W-1:DEVICE_W], recall_device} : sweep;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visiting <= '0;
    end else begin
      visiting <= (visiting & ~(stage_valid[GRANT_STAGE] ? decode(stage_visit[GRANT_STAGE]) : '0)) | launch_select;
    end
  end

  // CALLERS
  // A slice whose notice called the visit of its device keeps what it holds
  // at that visit and is served as a demanding slice. Its notice may follow
  // a pick that passed over the device, and the credit that its own request
  // brings must not go back at the recall that the notice calls. The caller
  // is found from the reclaim register, which keeps the compare off the
  // recall choice, and its hold joins the users' on the way to the strip.
  logic [SLICES-1:0] notice_live;
  logic [SLICES-1:0][DEVICE_W-1:0] notice_device;
  logic [SLICES-1:0] users_hold;

  assign reclaim_hold = users_hold | caller;

  for (genvar s = 0; s < SLICES; s++) begin : g_caller
    assign caller[s] = reclaim_valid && notice_live[s] && notice_device[s] == reclaim_device;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        notice_live[s] <= 1'b0;
      end else if (stall_valid[s]) begin
        notice_live[s] <= 1'b1;
      end else if (caller[s]) begin
        notice_live[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (stall_valid[s]) begin
        notice_device[s] <= request_device[s];
      end
    end
  end

  // RECLAIM
  // A regular visit lets the slices that use the device keep up to KEEP and
  // takes back all that the others hold. The users are those of the sweep
  // position, which a regular visit launches.
  logic regular_hold;

  assign users_device = sweep[DEVICE_W-1:0];
  assign regular_hold = !launch_recall && (recall_flag & sweep_select) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_valid <= 1'b0;
      reclaim_device <= '0;
      users_hold <= '1;
      reclaim_inserted <= 1'b0;
      reclaim_recall <= 1'b0;
      reclaim_visit <= '0;
    end else begin
      reclaim_valid <= 1'b1;
      reclaim_device <= launch_visit[DEVICE_W-1:0];
      users_hold <= regular_hold ? users : '0;
      reclaim_inserted <= launch_recall;
      reclaim_recall <= launch_recall || (recall_flag & sweep_select) != '0;
      reclaim_visit <= launch_visit;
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
  logic top_up_blocked;
  logic [DEVICES-1:0] top_up_select;            // one-hot, the pool that the grant takes from                         // the sweep grants the chosen slice at the same edge
  logic top_up_go;
  logic [SLICES-1:0] top_up_slice;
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
  logic [DEVICES-1:0] write_select;
  logic [COUNT_W-1:0] add_pool;
  logic [SUM_W:0] add_total;
  logic [COUNT_W-1:0] add_value;
  logic add_overflow;
  logic [COUNT_W-1:0] leftover;
  logic [2:0] returned_since;
  logic [COUNT_W+1:0] write_total;
  logic [COUNT_W-1:0] write_value;

  assign write_select = decode(stage_visit[GRANT_STAGE]);

  logic [DEVICE_W-1:0] add_device;
  logic [DEVICE_W-1:0] write_device;

  assign add_device = stage_visit[SUM_STAGE][DEVICE_W-1:0];
  assign write_device = stage_visit[GRANT_STAGE][DEVICE_W-1:0];
  assign add_pool = pool[add_device];

  assign add_total = (SUM_W+1)'(add_pool) + (SUM_W+1)'(returned[add_device]) + (SUM_W+1)'(sum_q);
  assign add_overflow = add_total > (SUM_W+1)'(COUNT_MAX);
  assign add_value = add_overflow ? COUNT_MAX : add_total[COUNT_W-1:0];
  assign write_total = (COUNT_W+2)'(leftover) + (COUNT_W+2)'(returned_since) + (COUNT_W+2)'(returned[write_device]);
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

  assign pool_read_value = pool[pool_read_device];

  // SPLIT INPUTS
  logic [COUNT_W-1:0] split_pool;
  logic [SLICES-1:0] split_busy;
  logic [SLICES-1:0] split_waiting;
  logic [SLICES-1:0] split_empty;
  logic [SLICES-1:0] split_short;
  logic [SLICES-1:0] split_users;

  always_ff @(posedge clk) begin
    split_pool <= add_value;
    split_busy <= busy_sum;
    split_waiting <= waiting_sum;
    split_empty <= empty_sum;
    split_short <= short_sum;
    split_users <= visit_users;
  end

  assign visit_users_device = stage_visit[SUM_STAGE][DEVICE_W-1:0];

  // SPLIT RANK
  // Idle slices that keep nothing get one credit each, in order from the
  // start while the pool lasts, so each one compares the number of such
  // slices ahead of it with the pool. The start slice moves by one at each
  // visit of a device, and neighbouring devices start at different slices.
  // Waiting slices take all, and idle slices then get nothing. Otherwise
  // the busy slices are served first and the idle slices that use the
  // device are refilled, at a recall too, since a recall has taken back
  // what they kept. A device with one user keeps no reserve in its pool,
  // so that user keeps up to KEEP of a link of few credits.
  logic [SWEEP_W-1:0] rank_visit;
  logic [SLICE_W:0] users_count;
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

  assign rank_visit = stage_visit[ADD_STAGE];
  assign start = SLICE_W'((rank_visit >> DEVICE_W) + rank_visit);
  assign pool_limit = split_pool > COUNT_W'(SLICES) ? (SLICE_W+1)'(SLICES) : (SLICE_W+1)'(split_pool);

  always_comb begin
    if (split_waiting != '0) begin
      demand = split_waiting;
      idle = '0;
      short_idle = '0;
    end else begin
      demand = split_busy | stage_caller[ADD_STAGE];
      idle = split_empty & ~demand & split_users;
      short_idle = split_short & ~demand & split_users;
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
    users_count = '0;
    for (int j = 0; j < SLICES; j++) begin
      users_count = users_count + (SLICE_W+1)'(split_users[j]);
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
  logic rank_waiting;
  logic rank_recall;
  logic rank_shared;                            // more than one slice uses the device
  logic [COUNT_W-1:0] rank_rest;
  logic [2:0] rank_returned;

  always_ff @(posedge clk) begin
    rank_ones <= ones;
    rank_short <= short_idle;
    rank_short_count <= short_count;
    rank_demand <= demand;
    rank_first <= first;
    rank_demand_count <= demand_count;
    rank_waiting <= split_waiting != '0;
    rank_recall <= stage_recall[ADD_STAGE];
    rank_shared <= users_count > (SLICE_W+1)'(1);
    // Ones go out while the pool lasts, so the rest follows from the counts alone.
    rank_rest <= split_pool > COUNT_W'(idle_count) ? split_pool - COUNT_W'(idle_count) : '0;
    rank_returned <= 3'(returned[stage_visit[ADD_STAGE][DEVICE_W-1:0]]);
  end

  // SPLIT SHARE
  // Each demanding slice gets the rest shifted right by ceil(log2 n), and the
  // first one from the start also gets what that leaves over. A waiting
  // slice, and a busy one at a recall, gets up to GRANT_MAX. A busy slice
  // at a regular visit gets at most BUSY_GRANT_MAX and takes more by
  // requests, so that the pool keeps what it does not spend.
  // What the demanding slices leave refills the short idle slices.
  logic [COUNT_W-1:0] share_limit;
  logic [COUNT_W-1:0] share;
  logic [COUNT_W-1:0] share_capped;
  logic [SLICE_W-1:0] others;
  logic [COUNT_W-1:0] others_total;
  logic [COUNT_W-1:0] first_amount;
  logic [COUNT_W-1:0] first_capped;

  assign share_limit = rank_waiting || rank_recall ? COUNT_W'(GRANT_MAX) : COUNT_W'(BUSY_GRANT_MAX);
  assign share_capped = share > share_limit ? share_limit : share;
  assign others = rank_demand_count == '0 ? '0 : SLICE_W'(rank_demand_count - 1'b1);
  assign others_total = COUNT_W'(share_capped * COUNT_W'(others));
  assign first_amount = rank_rest - others_total;
  assign first_capped = first_amount > share_limit ? share_limit : first_amount;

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
  logic share_waiting;
  logic share_shared;
  logic [2:0] share_returned;

  always_ff @(posedge clk) begin
    share_ones <= rank_ones;
    share_short <= rank_short;
    share_short_count <= rank_short_count;
    share_demand <= rank_demand;
    share_first <= rank_first;
    share_each <= share_capped;
    share_first_amount <= first_capped;
    share_waiting <= rank_waiting;
    share_shared <= rank_shared;
    if (rank_demand_count != '0) begin
      share_rest <= first_amount - first_capped;
    end else begin
      share_rest <= rank_rest;
    end
    share_returned <= rank_returned + 3'(returned[stage_visit[RANK_STAGE][DEVICE_W-1:0]]);
  end

  // GRANTS
  // Short idle slices share what the demanding slices left above RESERVE,
  // each up to KEEP on top of a one. What is not granted stays in the pool,
  // where requests take it, so a burst on a link of few credits finds a
  // grant out of turn there.
  assign share_starved = share_waiting
                       && (share_first_amount == '0 || ((share_demand & ~share_first) != '0 && share_each == '0));

  logic [COUNT_W-1:0] fill_base;
  logic [COUNT_W-1:0] fill_share;
  logic [COUNT_W-1:0] fill;
  logic [SLICES-1:0][COUNT_W-1:0] sweep_grant;

  logic [COUNT_W-1:0] reserve;

  assign reserve = share_shared ? COUNT_W'(RESERVE) : '0;
  assign fill_base = share_rest > reserve ? share_rest - reserve : '0;

  always_comb begin
    if (share_short_count > (SLICE_W+1)'(4)) begin
      fill_share = fill_base >> 3;
    end else if (share_short_count > (SLICE_W+1)'(2)) begin
      fill_share = fill_base >> 2;
    end else if (share_short_count > (SLICE_W+1)'(1)) begin
      fill_share = fill_base >> 1;
    end else begin
      fill_share = fill_base;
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
    returned_since <= share_returned + 3'(returned[stage_visit[SHARE_STAGE][DEVICE_W-1:0]]);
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
  // the port is the sweep's, and the request goes back to pending. It skips
  // a device whose pool a visit holds between its read and its write, and
  // the two devices that the next regular reclaim can load, since either
  // would lose the grant. After a slice is served, its requests are ignored
  // for the six edges in which they can still predate the grant, so it has
  // at most one grant out of turn in flight.
  localparam int BLIND_EDGES = 6;
  localparam int BLIND_W = $clog2(BLIND_EDGES + 1);

  logic [SHARE_STAGE:REPLY_STAGE] held_valid;    // visits that hold their pool at the grant's edge
  logic [SHARE_STAGE:REPLY_STAGE][DEVICE_W-1:0] held_device;
  logic [SLICES-1:0] pending;
  logic [SLICES-1:0][DEVICE_W-1:0] pending_device;
  logic [SLICES-1:0][BLIND_W-1:0] blind;
  logic [SLICES-1:0] asking;
  logic [SLICES-1:0][DEVICE_W-1:0] asking_device;
  logic [SLICES-1:0] eligible;
  logic [SLICE_W-1:0] round;                    // first slice in the round robin
  logic [SLICES-1:0] chosen;                    // one-hot
  logic [DEVICE_W-1:0] chosen_device;

  for (genvar k = REPLY_STAGE; k <= SHARE_STAGE; k++) begin : g_held
    assign held_valid[k] = stage_valid[k];
    assign held_device[k] = stage_visit[k][DEVICE_W-1:0];
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic fresh;
      logic held;
      logic [DEVICE_W-1:0] offset;
      fresh = request_valid[s] && blind[s] == '0;
      asking[s] = pending[s] || fresh;
      asking_device[s] = fresh ? request_device[s] : pending_device[s];
      offset = asking_device[s] - DEVICE_W'(sweep);
      held = 1'b0;
      for (int k = REPLY_STAGE; k <= SHARE_STAGE; k++) begin
        held = held | (held_valid[k] && held_device[k] == asking_device[s]);
      end
      eligible[s] = asking[s] && offset > DEVICE_W'(1) && !held;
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
        refresh_device[s] <= stage_visit[SHARE_STAGE][DEVICE_W-1:0];
        refresh_grant[s] <= sweep_grant[s];
      end
    end
  end

  // CHECKS
  // A device is never visited twice at once, since the second visit would
  // read its pool before the first one writes it. The check starts once a
  // reset has been seen, since the flops start at random in simulation.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && reclaim_valid) begin
      assert ((visiting & launch_select) == '0);
    end
  end
`endif

endmodule
