// Link credit quota of every destination device, with spend, reclaim and refresh.
module tdu_quota_table
  import tdu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  // CANDIDATE LOOKUP AND SPEND
  input  logic [CANDIDATES-1:0][DEVICE_W-1:0] candidate_device,
  output logic [CANDIDATES-1:0]               candidate_credit,  // the quota of its device is above zero
  input  logic [CANDIDATES-1:0]               spend_select,      // one-hot, the candidate that was picked

  // RECLAIM
  input  logic                                reclaim_valid,
  input  logic [DEVICE_W-1:0]                 reclaim_device,
  input  logic                                reclaim_hold,
  input  logic                                waiting_valid,
  input  logic                                skipped_valid,
  input  logic [DEVICE_W-1:0]                 waiting_device,    // best candidate with room at the last pick
  output logic                                reply_valid,
  output logic [COUNT_W-1:0]                  reply_amount,
  output logic                                reply_busy,
  output logic                                reply_waiting,
  output logic                                reply_empty,
  output logic                                reply_short,       // keeps less than KEEP

  // CREDIT REQUEST
  output logic                                request_valid,
  output logic [DEVICE_W-1:0]                 request_device,

  // REFRESH
  input  logic                                refresh_valid,
  input  logic [DEVICE_W-1:0]                 refresh_device,
  input  logic [COUNT_W-1:0]                  refresh_grant
);

  logic [DEVICES-1:0][COUNT_W-1:0] quota;
  logic [DEVICES-1:0] busy;                   // a credit was spent since the last reclaim

  // HELD UPDATES
  // The spend of the last pick and the results of the last reclaim and
  // refresh are held for one edge and reach the quota flops at the next,
  // so no late or deep value is broadcast to the 64 counters. Every reader
  // takes the current quota, the flop value with the held updates applied.
  logic spend_held;
  logic [DEVICE_W-1:0] spend_held_device;
  logic reclaim_held;
  logic [DEVICE_W-1:0] reclaim_held_device;
  logic [COUNT_W-1:0] reclaim_held_value;
  logic refresh_held;
  logic [DEVICE_W-1:0] refresh_held_device;
  logic [COUNT_W-1:0] refresh_held_value;
  logic [DEVICES-1:0] reclaim_held_hit;       // one-hot reclaim_held_device, or zero
  logic [DEVICES-1:0] refresh_held_hit;       // one-hot refresh_held_device, or zero

  logic [DEVICES-1:0] spend_hit;
  logic [DEVICES-1:0][COUNT_W-1:0] replaced;  // the flop value with the held reclaim or refresh
  logic [DEVICES-1:0][COUNT_W-1:0] current;
  logic [DEVICES-1:0] busy_current;

  for (genvar d = 0; d < DEVICES; d++) begin : g_current
    always_comb begin
      if (reclaim_held_hit[d]) begin
        replaced[d] = reclaim_held_value;
      end else if (refresh_held_hit[d]) begin
        replaced[d] = refresh_held_value;
      end else begin
        replaced[d] = quota[d];
      end
    end

    assign spend_hit[d] = spend_held && spend_held_device == DEVICE_W'(d);
    assign current[d] = spend_hit[d] ? replaced[d] - COUNT_W'(1) : replaced[d];
    assign busy_current[d] = busy[d] || spend_hit[d];
  end

  // CANDIDATE LOOKUP
  // Flags of the quota flops are looked up and corrected for the held
  // updates by device compares, which keeps the lookup beside the
  // occupancy read.
  logic [DEVICES-1:0] quota_nonzero;
  logic [DEVICES-1:0] quota_plural;           // above one

  for (genvar d = 0; d < DEVICES; d++) begin : g_flags
    assign quota_nonzero[d] = quota[d] != '0;
    assign quota_plural[d] = quota[d] > COUNT_W'(1);
  end

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_lookup
    logic spend_match;
    logic reclaim_match;
    logic refresh_match;

    assign spend_match = spend_held && spend_held_device == candidate_device[i];
    assign reclaim_match = reclaim_held && reclaim_held_device == candidate_device[i];
    assign refresh_match = refresh_held && refresh_held_device == candidate_device[i];

    always_comb begin
      if (reclaim_match) begin
        candidate_credit[i] = reclaim_held_value > COUNT_W'(spend_match);
      end else if (refresh_match) begin
        candidate_credit[i] = refresh_held_value > COUNT_W'(spend_match);
      end else if (spend_match) begin
        candidate_credit[i] = quota_plural[candidate_device[i]];
      end else begin
        candidate_credit[i] = quota_nonzero[candidate_device[i]];
      end
    end
  end

  // SPEND
  logic spend_valid;
  logic [DEVICE_W-1:0] spend_device;

  always_comb begin
    spend_device = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      spend_device = spend_device | (candidate_device[i] & {DEVICE_W{spend_select[i]}});
    end
  end

  assign spend_valid = |spend_select;

  // RECLAIM
  // A spend at the reclaim edge is taken into the reclaim. The device match
  // is formed for each candidate from flops, so the late pick only selects
  // between the two outcomes.
  logic [CANDIDATES-1:0] reclaim_candidate;
  logic reclaim_spent;
  logic [COUNT_W-1:0] reclaim_quota;
  logic [COUNT_W-1:0] reclaim_quota_spent;
  logic reclaim_busy;
  logic [COUNT_W-1:0] kept_unspent;
  logic [COUNT_W-1:0] kept_spent;

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_reclaim_candidate
    assign reclaim_candidate[i] = candidate_device[i] == reclaim_device;
  end

  assign reclaim_spent = reclaim_valid && |(spend_select & reclaim_candidate);
  assign reclaim_quota = current[reclaim_device];
  assign reclaim_quota_spent = reclaim_quota - COUNT_W'(1);

  // A slice keeps up to KEEP at a visit with hold, and gives the rest back.
  // Without hold the visit is a recall, so an idle slice gives back all and
  // a busy one keeps up to KEEP but gives back at least one credit when it
  // holds two or more. A slice that spends the device between every two
  // recalls then still frees credit for the one waiting, and a recall never
  // takes the last credit of a slice that is spending.
  assign reclaim_busy = busy_current[reclaim_device];

  always_comb begin
    if (reclaim_hold) begin
      kept_unspent = reclaim_quota > COUNT_W'(KEEP) ? COUNT_W'(KEEP) : reclaim_quota;
      kept_spent = reclaim_quota_spent > COUNT_W'(KEEP) ? COUNT_W'(KEEP) : reclaim_quota_spent;
    end else begin
      kept_unspent = '0;
      if (reclaim_busy) begin
        kept_unspent = reclaim_quota > COUNT_W'(KEEP) ? COUNT_W'(KEEP)
                     : reclaim_quota > COUNT_W'(1) ? reclaim_quota - COUNT_W'(1) : reclaim_quota;
      end
      kept_spent = reclaim_quota_spent > COUNT_W'(KEEP) ? COUNT_W'(KEEP)
                 : reclaim_quota_spent > COUNT_W'(1) ? reclaim_quota_spent - COUNT_W'(1) : reclaim_quota_spent;
    end
  end

  // QUOTA UPDATE
  always_ff @(posedge clk) begin
    for (int d = 0; d < DEVICES; d++) begin
      if (reset) begin
        quota[d] <= '0;
        busy[d] <= 1'b0;
      end else begin
        quota[d] <= current[d];
        busy[d] <= busy_current[d] && !(reclaim_valid && reclaim_device == DEVICE_W'(d));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spend_held <= 1'b0;
      reclaim_held <= 1'b0;
      refresh_held <= 1'b0;
    end else begin
      spend_held <= spend_valid && !reclaim_spent;
      reclaim_held <= reclaim_valid;
      refresh_held <= refresh_valid;
    end
  end

  // The held devices are also kept decoded, one flop beside each counter, so
  // that the held updates reach the 64 counters without a broadcast decode.
  for (genvar d = 0; d < DEVICES; d++) begin : g_held_hit
    always_ff @(posedge clk) begin
      if (reset) begin
        reclaim_held_hit[d] <= 1'b0;
        refresh_held_hit[d] <= 1'b0;
      end else begin
        reclaim_held_hit[d] <= reclaim_valid && reclaim_device == DEVICE_W'(d);
        refresh_held_hit[d] <= refresh_valid && refresh_device == DEVICE_W'(d);
      end
    end
  end

  always_ff @(posedge clk) begin
    spend_held_device <= spend_device;
    reclaim_held_device <= reclaim_device;
    reclaim_held_value <= reclaim_spent ? kept_spent : kept_unspent;
    refresh_held_device <= refresh_device;
    refresh_held_value <= current[refresh_device] + refresh_grant;
  end

  // REPLY
  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= reclaim_valid;
    end
  end

  always_ff @(posedge clk) begin
    reply_amount <= reclaim_spent ? reclaim_quota_spent - kept_spent : reclaim_quota - kept_unspent;
    reply_busy <= busy_current[reclaim_device] || reclaim_spent;
    reply_waiting <= waiting_valid && waiting_device == reclaim_device;
    reply_empty <= reclaim_spent ? kept_spent == '0 : kept_unspent == '0;
    reply_short <= reclaim_spent ? kept_spent < COUNT_W'(KEEP) : kept_unspent < COUNT_W'(KEEP);
  end

  // CREDIT REQUEST
  // A pick that leaves the quota of its device low asks the allocator for
  // more at once, so a burst on one device does not wait for the sweep. A
  // pick that passed over a nearer device for lack of quota, and every cycle
  // of a stall, ask for the best candidate with room instead.
  // The low test is made beside each counter and selected by the decoded
  // spend, rather than by a 64-way lookup of the spent quota. It is written
  // out for REQUEST_BELOW of 15 (upper half zero, lower half not all ones),
  // which maps to fewer cells than a compare, and a check below holds it to
  // the compare.
  logic [DEVICES-1:0] spend_low_hit;
  logic spend_low;

  for (genvar d = 0; d < DEVICES; d++) begin : g_spend_low
    assign spend_low_hit[d] = spend_hit[d] && ~|current[d][COUNT_W-1:4] && ~&current[d][3:0];
  end

  assign spend_low = |spend_low_hit;
  assign request_valid = spend_low || skipped_valid || waiting_valid;
  assign request_device = skipped_valid || waiting_valid ? waiting_device : spend_held_device;

  // CHECKS
  // The checks start once a reset has reached the slice, since its flops
  // start at random in simulation until the reset pipeline delivers it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  initial assert (REQUEST_BELOW == 15);

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (!reset && reset_seen) begin
      assert (!spend_valid || current[spend_device] != '0);
      assert (!(reclaim_valid && refresh_valid && reclaim_device == refresh_device));
      assert (!refresh_valid || {1'b0, current[refresh_device]} + {1'b0, refresh_grant} <= (COUNT_W + 1)'(255));
      assert (spend_low == (spend_held && current[spend_held_device] < COUNT_W'(REQUEST_BELOW)));
    end
  end
`endif

endmodule
