-- SIZES
const
  SLICES: 2;
  DEVICES: 1;               -- devices with traffic
  POSITIONS: 16;            -- devices on the sweep, 64 in the design
  SPACING: POSITIONS / DEVICES;
  LINK_CREDITS: 2;          -- of each device
  KEEP: 1;                  -- 16 scaled down
  REQUEST_BELOW: 1;         -- 15 scaled down
  TOP_UP_MAX: 1;            -- 16 scaled down
  BUSY_GRANT_MAX: 1;        -- 16 scaled down
  RESERVE: 1;               -- 16 scaled down
  GRANT_MAX: 2;             -- 223 scaled down
  QUOTA_MAX: KEEP + GRANT_MAX + TOP_UP_MAX;
  STALL_LIMIT: 128;
  OBSERVED: 0;              -- the slice whose stranded stalls are counted

  -- Stages of a visit, counted in edges from the edge that loads the reclaim register
  PIN_STAGE: 2;             -- reclaim applied at the slices at the next edge
  SUM_STAGE: 7;             -- pool read at the next edge
  ADD_STAGE: 8;
  REPLY_STAGE: 6;
  SHARE_STAGE: 10;          -- refresh register loaded at the next edge
  GRANT_STAGE: 11;          -- pool written at the next edge
  AHEAD_EDGES: GRANT_STAGE + 3;
  BLIND_EDGES: 6;
  NOTICE_AGE: 3;            -- failed tries when the stall notice reaches the strip

  -- A grant out of turn that serves a request made before the previous one landed is an error. False leaves requests untagged.
  STALE_CHECK: true;

  ARRIVAL_SETS: (DEVICES + 1) * (DEVICES + 1);
  SLICE_SETS: 1 << SLICES;
  DEVICE_SETS: 1 << DEVICES;

type
  slice_t: 0..SLICES-1;
  device_t: 0..DEVICES-1;
  position_t: 0..POSITIONS-1;
  stage_t: 0..GRANT_STAGE;
  quota_t: 0..QUOTA_MAX;
  pool_t: 0..LINK_CREDITS;
  network_t: 0..LINK_CREDITS;
  wide_t: 0..8 * LINK_CREDITS + 4 * QUOTA_MAX;
  returned_t: 0..4;
  blind_t: 0..BLIND_EDGES;
  stall_t: 0..NOTICE_AGE + 1;
  waited_t: 0..STALL_LIMIT;

  answer_t: record
    amount: quota_t;
    busy: boolean;
    waiting: boolean;
    empty: boolean;
    short: boolean;
  end;

  -- One visit in the allocator's stage registers. Answers ride from the reclaim to the pool read, grants from the read to the refresh.
  visit_t: record
    valid: boolean;
    device: device_t;
    recall: boolean;          -- hold 0 at every slice and the recall's split
    start: slice_t;
    reported: array [slice_t] of boolean;   -- the slice's stall notice had set the flag when the reclaim left
    answer: array [slice_t] of answer_t;
    available: wide_t;
    grant: array [slice_t] of quota_t;
    leftover: pool_t;
    starved: boolean;
    returned: returned_t;     -- returns counted since the read
  end;

  refresh_t: record
    valid: boolean;
    device: device_t;
    grant: quota_t;
    top_up: boolean;
    closes: boolean;          -- ends the visit of closed_device at this slice
    closed_device: device_t;
  end;

  request_t: record
    valid: boolean;
    device: device_t;
    stale: boolean;           -- made before a grant out of turn with credit reached the quota
  end;

  notice_t: record
    valid: boolean;
    device: device_t;
  end;

  top_up_t: record
    valid: boolean;
    slice: slice_t;
    device: device_t;
    stale: boolean;
  end;

  choice_t: record
    valid: boolean;
    device: device_t;
    stall: stall_t;           -- failed tries so far, up to NOTICE_AGE + 1
    stranded: boolean;        -- the block held credit of the device at every try of the stall
    waited: waited_t;         -- tries of a stranded stall
    reported: boolean;        -- the stall notice has reached the top
  end;

var
  -- TOP
  sweep: position_t;
  lap: slice_t;
  inserted: boolean;        -- the last launch was a recall
  recall_flag: array [device_t] of boolean;
  users: array [slice_t] of boolean;      -- slices whose replica map names the device, fixed from reset
  stage: array [stage_t] of visit_t;
  pool: array [device_t] of pool_t;
  pending: array [slice_t] of request_t;
  blind: array [slice_t] of blind_t;
  round: slice_t;
  top_up: top_up_t;
  refresh_out: array [slice_t] of refresh_t;
  refresh_strip: array [slice_t] of refresh_t;
  notice_strip: array [slice_t] of notice_t;
  request_strip: array [slice_t] of request_t;
  credit_in: array [device_t] of boolean;

  -- SLICES
  refresh_pin: array [slice_t] of refresh_t;
  quota: array [slice_t] of array [device_t] of quota_t;
  busy: array [slice_t] of array [device_t] of boolean;
  grant_due: array [slice_t] of array [device_t] of boolean;
  choice: array [slice_t] of choice_t;
  waiting: array [slice_t] of request_t;
  low: array [slice_t] of request_t;
  notice: array [slice_t] of notice_t;
  notice_pin: array [slice_t] of notice_t;
  request_pin: array [slice_t] of request_t;

  -- NETWORK
  network: array [device_t] of network_t;

-- FUNCTIONS
function bit(set: 0..DEVICE_SETS-1; index: device_t): boolean;
begin
  return ((set >> index) & 1) = 1;
end;

function slice_bit(set: 0..SLICE_SETS-1; index: slice_t): boolean;
begin
  return ((set >> index) & 1) = 1;
end;

function arrival(set: 0..ARRIVAL_SETS-1; s: slice_t): 0..DEVICES;
var rest: 0..ARRIVAL_SETS-1;
begin
  rest := set;
  for k: slice_t do
    if k = s then
      return rest % (DEVICES + 1);
    endif;
    rest := rest / (DEVICES + 1);
  end;
  return 0;
end;

function position(d: device_t): position_t;
begin
  return d * SPACING;
end;

function distance(d: device_t): position_t;
begin
  return (position(d) + POSITIONS - sweep) % POSITIONS;
end;

function ceil_log2(n: 0..SLICES): 0..SLICES;
var width: 0..SLICES;
begin
  width := 0;
  while (1 << width) < n do
    width := width + 1;
  end;
  return width;
end;

function smaller(a: wide_t; b: wide_t): wide_t;
begin
  if a < b then
    return a;
  endif;
  return b;
end;

function visiting(d: device_t): boolean;
begin
  return exists k: stage_t do stage[k].valid & stage[k].device = d end;
end;

function held(d: device_t): boolean;
begin
  return exists k: stage_t do k >= REPLY_STAGE & k <= SHARE_STAGE & stage[k].valid & stage[k].device = d end;
end;

function holding(k: stage_t; d: device_t): boolean;
begin
  return k >= ADD_STAGE & stage[k].valid & stage[k].device = d;
end;

function can_end(s: slice_t): boolean;
begin
  return choice[s].valid & choice[s].stall > 0 & quota[s][choice[s].device] = 0;
end;

function free(s: slice_t; ends: 0..SLICE_SETS-1): boolean;
begin
  if !choice[s].valid then
    return true;
  endif;
  return quota[s][choice[s].device] > 0 | slice_bit(ends, s);
end;

procedure clear_visit(var v: visit_t);
begin
  undefine v;
  v.valid := false;
end;

procedure clear_refresh(var r: refresh_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_notice(var n: notice_t);
begin
  undefine n;
  n.valid := false;
end;

procedure clear_choice(var c: choice_t);
begin
  undefine c;
  c.valid := false;
end;

function refresh_amount(r: refresh_t; d: device_t): quota_t;
begin
  if r.valid & r.device = d then
    return r.grant;
  endif;
  return 0;
end;

function carries_top_up(r: refresh_t): boolean;
begin
  return r.valid & r.top_up & r.grant > 0;
end;

-- Between its read and its write the pool register is stale, and the visit holds its credits.
function block_credits(d: device_t): wide_t;
var total: wide_t; read: boolean;
begin
  total := 0;
  read := false;
  for k: stage_t do
    if holding(k, d) then
      read := true;
      if k < GRANT_STAGE then
        total := total + stage[k].available;
      else
        total := total + stage[k].leftover;
      endif;
      total := total + stage[k].returned;
    elsif stage[k].valid & stage[k].device = d & k > PIN_STAGE then
      for s: slice_t do
        total := total + stage[k].answer[s].amount;
      end;
    endif;
  end;
  if !read then
    total := total + pool[d];
  endif;

  for s: slice_t do
    total := total + quota[s][d];
    total := total + refresh_amount(refresh_out[s], d) + refresh_amount(refresh_strip[s], d) + refresh_amount(refresh_pin[s], d);
  end;
  return total;
end;

function credits_of(d: device_t): wide_t;
begin
  return block_credits(d) + network[d] + (credit_in[d] ? 1 : 0);
end;

-- RESET
-- The users are chosen at reset and kept. With no user recorded the RTL counts every slice, which is the full set here.
ruleset user_set: 1..SLICE_SETS-1 do
startstate "reset"
begin
  for s: slice_t do
    users[s] := slice_bit(user_set, s);
  end;
  sweep := 0;
  lap := 0;
  inserted := false;
  round := 0;
  undefine top_up;
  top_up.valid := false;

  for k: stage_t do
    clear_visit(stage[k]);
  end;

  for d: device_t do
    recall_flag[d] := false;
    pool[d] := 0;
    credit_in[d] := false;
    network[d] := LINK_CREDITS;
  end;

  for s: slice_t do
    for d: device_t do
      quota[s][d] := 0;
      busy[s][d] := false;
      grant_due[s][d] := false;
    end;
    clear_request(pending[s]);
    blind[s] := 0;
    clear_refresh(refresh_out[s]);
    clear_refresh(refresh_strip[s]);
    clear_refresh(refresh_pin[s]);
    clear_notice(notice_strip[s]);
    clear_request(request_strip[s]);
    clear_choice(choice[s]);
    clear_request(waiting[s]);
    clear_request(low[s]);
    clear_notice(notice[s]);
    clear_notice(notice_pin[s]);
    clear_request(request_pin[s]);
  end;
end;
end;

-- ONE CLOCK EDGE
-- The inputs are a new choice for each slice whose pick stage frees up (0 for none, else its device plus one), the stalls that end at this try and the devices whose credit the network returns.
-- A stall may end at any try after its first, which covers the stall limit without a counter in every slice.
-- A slice that does not use the device has no replica on it, so it takes no choice on it.
ruleset arrivals: 0..ARRIVAL_SETS-1; ends: 0..SLICE_SETS-1; returns: 0..DEVICE_SETS-1 do
rule "edge"
  (forall s: slice_t do arrival(arrivals, s) > 0 -> free(s, ends) & users[s] end)
  & (forall s: slice_t do slice_bit(ends, s) -> can_end(s) end)
  & (forall d: device_t do bit(returns, d) -> network[d] > 0 end)
==>
var
  in_block: array [device_t] of boolean;
  spends: array [slice_t] of boolean;
  fails: array [slice_t] of boolean;
  drops: array [slice_t] of boolean;
  stalls: array [slice_t] of boolean;
  device_at: array [slice_t] of device_t;
  reclaim_spent: array [slice_t] of boolean;
  next_quota: array [slice_t] of array [device_t] of wide_t;
  next_pool: array [device_t] of wide_t;
  next_flag: array [device_t] of boolean;
  flag_set: array [device_t] of boolean;
  noticed: array [slice_t] of boolean;
  reclaiming: boolean;
  reclaim_device: device_t;
  new_refresh: array [slice_t] of refresh_t;
  new_request: array [slice_t] of request_t;
  new_low: array [slice_t] of request_t;
  new_waiting: array [slice_t] of request_t;
  new_top_up: top_up_t;
  new_visit: visit_t;
  asking: array [slice_t] of request_t;
  eligible: array [slice_t] of boolean;
  chosen: boolean;
  blocked: boolean;
  go: boolean;
  ready: array [device_t] of boolean;
  launch_recall: boolean;
  picked: device_t;
  found: boolean;
  launched: boolean;
  launched_device: device_t;
  d: device_t;
  s: slice_t;
  hold: boolean;
  kept: quota_t;
  user_count: 0..SLICES;
  reserve: wide_t;
  amount: wide_t;
  available: wide_t;
  any_waiting: boolean;
  demand: array [slice_t] of boolean;
  idle: array [slice_t] of boolean;
  short_idle: array [slice_t] of boolean;
  ones: array [slice_t] of boolean;
  idle_count: 0..SLICES;
  idle_ahead: 0..SLICES;
  demand_count: 0..SLICES;
  short_count: 0..SLICES;
  rest: wide_t;
  share: wide_t;
  limit: wide_t;
  first_amount: wide_t;
  first_capped: wide_t;
  share_rest: wide_t;
  fill_base: wide_t;
  fill: wide_t;
  first: boolean;
  given: wide_t;
begin
  for e: device_t do
    in_block[e] := block_credits(e) > 0;
  end;

  -- PICK
  for i: slice_t do
    spends[i] := false;
    fails[i] := false;
    drops[i] := false;
    stalls[i] := false;
    reclaim_spent[i] := false;
    device_at[i] := 0;
    if choice[i].valid then
      device_at[i] := choice[i].device;
      if quota[i][device_at[i]] > 0 then
        spends[i] := true;
      else
        fails[i] := true;
        drops[i] := slice_bit(ends, i);
        stalls[i] := !drops[i];
      endif;
    endif;
    for e: device_t do
      next_quota[i][e] := quota[i][e];
    end;
    if spends[i] then
      next_quota[i][device_at[i]] := next_quota[i][device_at[i]] - 1;
    endif;
  end;

  -- RECLAIM AT THE SLICES
  reclaiming := stage[PIN_STAGE].valid;
  reclaim_device := 0;
  if reclaiming then
    d := stage[PIN_STAGE].device;
    reclaim_device := d;
    for i: slice_t do
      if grant_due[i][d] then
        error "reclaim reaches a slice before the grant of the previous visit";
      endif;
      if refresh_pin[i].valid & refresh_pin[i].device = d then
        error "a reclaim and a refresh of one device reach a slice at one edge";
      endif;

      -- Without hold a busy slice gives back at least one credit. Busy is the flag before this edge or a spend at it.
      hold := !stage[PIN_STAGE].recall & users[i];
      reclaim_spent[i] := spends[i] & device_at[i] = d;
      if hold then
        kept := smaller(next_quota[i][d], KEEP);
      elsif (busy[i][d] | reclaim_spent[i]) & next_quota[i][d] > 0 then
        kept := smaller(next_quota[i][d] - 1, KEEP);
      else
        kept := 0;
      endif;
      if !hold & next_quota[i][d] > 0 & kept = next_quota[i][d] then
        error "a slice keeps all its credit at a reclaim without hold";
      endif;
      stage[PIN_STAGE].answer[i].amount := next_quota[i][d] - kept;
      stage[PIN_STAGE].answer[i].busy := busy[i][d] | reclaim_spent[i];
      stage[PIN_STAGE].answer[i].waiting := waiting[i].valid & waiting[i].device = d;
      stage[PIN_STAGE].answer[i].empty := kept = 0;
      stage[PIN_STAGE].answer[i].short := kept < KEEP;
      next_quota[i][d] := kept;
      grant_due[i][d] := true;

      if !stage[PIN_STAGE].answer[i].busy & kept > 0 then
        for o: slice_t do
          if o != i & stage[PIN_STAGE].reported[o] & fails[o] & device_at[o] = d then
            error "an idle slice keeps a credit that a reported waiting choice asked for";
          endif;
        end;
      endif;
      if stage[PIN_STAGE].recall & stage[PIN_STAGE].answer[i].busy & kept > 0 then
        cover "a busy slice keeps credits at a recall" true;
      endif;
      if stage[PIN_STAGE].recall & stage[PIN_STAGE].answer[i].busy & kept = 0 & stage[PIN_STAGE].answer[i].amount > 0 then
        cover "a busy slice gives back its last credit at a recall" true;
      endif;
    end;
    undefine stage[PIN_STAGE].reported;
  endif;

  -- REFRESH AT THE SLICES
  for i: slice_t do
    if refresh_pin[i].valid then
      d := refresh_pin[i].device;
      if refresh_pin[i].closes then
        if !grant_due[i][refresh_pin[i].closed_device] then
          error "refresh reaches a slice that has no reclaim outstanding";
        endif;
        grant_due[i][refresh_pin[i].closed_device] := false;
      endif;
      if refresh_pin[i].top_up & grant_due[i][d] & refresh_pin[i].grant > 0 then
        cover "a grant out of turn lands between a reclaim and its grant" true;
      endif;
      next_quota[i][d] := next_quota[i][d] + refresh_pin[i].grant;
    endif;
    for e: device_t do
      if next_quota[i][e] > QUOTA_MAX then
        error "quota passes its width";
      endif;
    end;
  end;

  -- VISITS AT THE TOP
  for e: device_t do
    next_pool[e] := pool[e];
    next_flag[e] := recall_flag[e];
    flag_set[e] := false;
  end;
  for i: slice_t do
    noticed[i] := notice_strip[i].valid;
    if notice_strip[i].valid then
      flag_set[notice_strip[i].device] := true;
    endif;
  end;

  -- Pool read and split
  if stage[SUM_STAGE].valid then
    d := stage[SUM_STAGE].device;
    for k: stage_t do
      if k >= ADD_STAGE & stage[k].valid & stage[k].device = d then
        error "a visit reads a pool before the earlier visit of its device writes it";
      endif;
    end;
    available := pool[d] + (credit_in[d] ? 1 : 0);
    any_waiting := false;
    for i: slice_t do
      available := available + stage[SUM_STAGE].answer[i].amount;
      any_waiting := any_waiting | stage[SUM_STAGE].answer[i].waiting;
    end;
    if available > LINK_CREDITS then
      error "pool passes the credits of the link";
    endif;

    for i: slice_t do
      if any_waiting then
        demand[i] := stage[SUM_STAGE].answer[i].waiting;
        idle[i] := false;
        short_idle[i] := false;
      elsif stage[SUM_STAGE].recall then
        demand[i] := stage[SUM_STAGE].answer[i].busy;
        idle[i] := false;
        short_idle[i] := false;
      else
        demand[i] := stage[SUM_STAGE].answer[i].busy;
        idle[i] := stage[SUM_STAGE].answer[i].empty & !stage[SUM_STAGE].answer[i].busy & users[i];
        short_idle[i] := stage[SUM_STAGE].answer[i].short & !stage[SUM_STAGE].answer[i].busy & users[i];
      endif;
    end;

    -- ones from the start while the pool lasts
    idle_count := 0;
    demand_count := 0;
    short_count := 0;
    idle_ahead := 0;
    for k: slice_t do
      s := (stage[SUM_STAGE].start + k) % SLICES;
      ones[s] := idle[s] & idle_ahead < available;
      if idle[s] then
        idle_ahead := idle_ahead + 1;
        idle_count := idle_count + 1;
      endif;
      if demand[s] then
        demand_count := demand_count + 1;
      endif;
      if short_idle[s] then
        short_count := short_count + 1;
      endif;
    end;
    rest := 0;
    if available > idle_count then
      rest := available - idle_count;
    endif;

    -- demanding slices
    if any_waiting | stage[SUM_STAGE].recall then
      limit := GRANT_MAX;
    else
      limit := BUSY_GRANT_MAX;
    endif;
    share := smaller(rest >> ceil_log2(demand_count), limit);
    first_amount := 0;
    first_capped := 0;
    if demand_count > 0 then
      first_amount := rest - share * (demand_count - 1);
      first_capped := smaller(first_amount, limit);
      share_rest := first_amount - first_capped;
    else
      share_rest := rest;
    endif;

    -- short idle slices above the reserve, which one user goes without
    user_count := 0;
    for i: slice_t do
      if users[i] then
        user_count := user_count + 1;
      endif;
    end;
    reserve := (user_count > 1) ? RESERVE : 0;
    fill_base := 0;
    if share_rest > reserve then
      fill_base := share_rest - reserve;
    endif;
    fill := smaller(fill_base >> ceil_log2(short_count), KEEP);

    first := true;
    given := 0;
    for k: slice_t do
      s := (stage[SUM_STAGE].start + k) % SLICES;
      if demand[s] & first then
        stage[SUM_STAGE].grant[s] := first_capped;
        first := false;
      elsif demand[s] then
        stage[SUM_STAGE].grant[s] := share;
      else
        stage[SUM_STAGE].grant[s] := (ones[s] ? 1 : 0) + (short_idle[s] ? fill : 0);
      endif;
      given := given + stage[SUM_STAGE].grant[s];
    end;

    -- split checks
    if given > available then
      error "grant hands out more credits than the pool holds";
    endif;
    if fill > 0 then
      if short_count > 0 then
        cover "a short idle slice is refilled" true;
      endif;
      if short_count > 0 & reserve = 0 then
        cover "a lone user is refilled without a reserve" true;
      endif;
      for i: slice_t do
        if demand[i] & stage[SUM_STAGE].grant[i] < limit then
          error "an idle slice is refilled with credit that a demanding slice could take";
        endif;
      end;
    endif;
    if stage[SUM_STAGE].recall & !any_waiting & demand_count > 0 & first_capped > 0 then
      cover "a recall without a waiting slice grants a busy slice" true;
    endif;

    stage[SUM_STAGE].available := available;
    stage[SUM_STAGE].leftover := available - given;
    stage[SUM_STAGE].starved := any_waiting & first_capped = 0;
    stage[SUM_STAGE].returned := 0;
    undefine stage[SUM_STAGE].answer;
    undefine stage[SUM_STAGE].start;
    undefine stage[SUM_STAGE].recall;
  endif;

  -- Returns counted while the visit holds the pool
  for k: stage_t do
    if k >= ADD_STAGE & k < GRANT_STAGE & stage[k].valid then
      if credit_in[stage[k].device] then
        stage[k].returned := stage[k].returned + 1;
      endif;
    endif;
  end;

  -- GRANT OUT OF TURN
  -- The slice chosen at the last edge takes its pool now, unless the sweep grants it something at this edge.
  blocked := top_up.valid & stage[SHARE_STAGE].valid;
  if blocked then
    blocked := stage[SHARE_STAGE].grant[top_up.slice] > 0;
  endif;
  go := top_up.valid & !blocked;

  for i: slice_t do
    clear_refresh(new_refresh[i]);
  end;
  if go then
    d := top_up.device;
    amount := smaller(pool[d], TOP_UP_MAX);
    next_pool[d] := next_pool[d] - amount;
    s := top_up.slice;
    if amount > 0 | stage[SHARE_STAGE].valid then
      new_refresh[s].valid := true;
      new_refresh[s].device := d;
      new_refresh[s].grant := amount;
      new_refresh[s].top_up := true;
      new_refresh[s].closes := false;
    endif;
    if amount = 0 then
      cover "a request is served from an empty pool" true;
    else
      if top_up.stale then
        error "a grant out of turn answers a request made before the previous one landed";
      endif;
    endif;
  endif;

  -- Sweep grants leave at the share stage
  if stage[SHARE_STAGE].valid then
    d := stage[SHARE_STAGE].device;
    for i: slice_t do
      if new_refresh[i].valid then
        if stage[SHARE_STAGE].grant[i] > 0 then
          error "a grant out of turn takes the refresh port from a sweep grant";
        endif;
      else
        new_refresh[i].valid := true;
        new_refresh[i].device := d;
        new_refresh[i].grant := stage[SHARE_STAGE].grant[i];
        new_refresh[i].top_up := false;
      endif;
      new_refresh[i].closes := true;
      new_refresh[i].closed_device := d;
    end;
    if stage[SHARE_STAGE].starved then
      cover "a visit finds a waiting slice and gives it nothing" true;
      flag_set[d] := true;
    endif;
    undefine stage[SHARE_STAGE].grant;
    undefine stage[SHARE_STAGE].available;
    undefine stage[SHARE_STAGE].starved;
  endif;

  -- Returns and the pool write
  for e: device_t do
    if credit_in[e] then
      next_pool[e] := next_pool[e] + 1;
    endif;
  end;
  if stage[GRANT_STAGE].valid then
    d := stage[GRANT_STAGE].device;
    next_pool[d] := stage[GRANT_STAGE].leftover + stage[GRANT_STAGE].returned + (credit_in[d] ? 1 : 0);
  endif;
  for e: device_t do
    if next_pool[e] > LINK_CREDITS then
      error "pool passes the credits of the link";
    endif;
  end;

  -- REQUESTS AT THE SLICES
  -- A pick cannot see a grant out of turn that reaches its quota after the pick's edge, so its request is stale.
  for i: slice_t do
    clear_request(new_request[i]);
    if low[i].valid | waiting[i].valid then
      new_request[i].valid := true;
      if waiting[i].valid then
        new_request[i] := waiting[i];
      else
        new_request[i] := low[i];
      endif;
    endif;

    clear_request(new_low[i]);
    if spends[i] & !reclaim_spent[i] & next_quota[i][device_at[i]] < REQUEST_BELOW then
      new_low[i].valid := true;
      new_low[i].device := device_at[i];
      new_low[i].stale := STALE_CHECK & (carries_top_up(refresh_out[i]) | carries_top_up(refresh_strip[i]) | carries_top_up(new_refresh[i]));
    endif;

    clear_request(new_waiting[i]);
    if stalls[i] then
      new_waiting[i].valid := true;
      new_waiting[i].device := device_at[i];
      new_waiting[i].stale := STALE_CHECK & (carries_top_up(refresh_pin[i]) | carries_top_up(refresh_strip[i]) | carries_top_up(refresh_out[i]) | carries_top_up(new_refresh[i]));
    endif;
  end;

  -- REQUESTS AT THE TOP
  -- A request is not served for the device of the next regular reclaim or of the one after it, nor while a visit holds its pool.
  for i: slice_t do
    clear_request(asking[i]);
    if request_strip[i].valid & blind[i] = 0 then
      asking[i] := request_strip[i];
    elsif pending[i].valid then
      asking[i] := pending[i];
    endif;
    if request_strip[i].valid & blind[i] > 0 then
      cover "a request is ignored after a grant out of turn" true;
    endif;
    eligible[i] := false;
    if asking[i].valid then
      eligible[i] := distance(asking[i].device) > 1 & !held(asking[i].device);
      if held(asking[i].device) then
        cover "a request waits while a visit holds its pool" true;
      endif;
    endif;
  end;

  undefine new_top_up;
  new_top_up.valid := false;
  chosen := false;
  for k: slice_t do
    s := (round + k) % SLICES;
    if eligible[s] & !chosen then
      chosen := true;
      new_top_up.valid := true;
      new_top_up.slice := s;
      new_top_up.device := asking[s].device;
      new_top_up.stale := asking[s].stale;
    endif;
  end;

  for i: slice_t do
    if new_top_up.valid & new_top_up.slice = i then
      clear_request(pending[i]);
      blind[i] := BLIND_EDGES;
      round := (i + 1) % SLICES;
    else
      pending[i] := asking[i];
      if blind[i] > 0 then
        blind[i] := blind[i] - 1;
      endif;
    endif;
    if blocked & top_up.slice = i then
      pending[i].valid := true;
      pending[i].device := top_up.device;
      pending[i].stale := top_up.stale;
      blind[i] := 0;
    endif;
  end;

  -- RECALL CHOICE
  for e: device_t do
    ready[e] := recall_flag[e] & !visiting(e) & distance(e) >= AHEAD_EDGES & !(top_up.valid & top_up.device = e);
    if recall_flag[e] & !inserted & !visiting(e) & distance(e) < AHEAD_EDGES then
      cover "a recall waits for the regular visit" true;
    endif;
  end;

  launch_recall := !inserted & exists e: device_t do ready[e] end;
  found := false;
  picked := 0;
  for e: device_t do
    if ready[e] & position(e) >= sweep & !found then
      found := true;
      picked := e;
    endif;
  end;
  for e: device_t do
    if ready[e] & !found then
      found := true;
      picked := e;
    endif;
  end;

  -- LAUNCH
  clear_visit(new_visit);
  launched := false;
  launched_device := 0;
  if launch_recall then
    cover "a recall is launched" true;
    launched := true;
    launched_device := picked;
    new_visit.recall := true;
  elsif sweep % SPACING = 0 then
    launched := true;
    launched_device := sweep / SPACING;
    new_visit.recall := recall_flag[launched_device];
    if recall_flag[launched_device] then
      cover "a regular visit serves as the recall" true;
    endif;
  endif;

  if launched then
    if visiting(launched_device) then
      error "a device is launched while a visit of it is in flight";
    endif;
    d := launched_device;
    new_visit.valid := true;
    new_visit.device := d;
    new_visit.start := (lap + position(d)) % SLICES;
    for i: slice_t do
      new_visit.reported[i] := choice[i].valid & choice[i].reported & stalls[i] & device_at[i] = d;
    end;
    next_flag[d] := false;
  endif;

  -- A notice or a starved visit at the launch edge sets the flag again.
  for e: device_t do
    if flag_set[e] then
      next_flag[e] := true;
    endif;
  end;

  if !launch_recall then
    if sweep = POSITIONS - 1 then
      sweep := 0;
      lap := (lap + 1) % SLICES;
    else
      sweep := sweep + 1;
    endif;
  endif;
  inserted := launch_recall;

  -- STAGES
  for k: stage_t do
    if GRANT_STAGE - k > 0 then
      stage[GRANT_STAGE - k] := stage[GRANT_STAGE - k - 1];
    endif;
  end;
  stage[0] := new_visit;

  for e: device_t do
    pool[e] := next_pool[e];
    recall_flag[e] := next_flag[e];
  end;
  top_up := new_top_up;

  -- MESSAGES
  for i: slice_t do
    refresh_pin[i] := refresh_strip[i];
    refresh_strip[i] := refresh_out[i];
    refresh_out[i] := new_refresh[i];
    request_strip[i] := request_pin[i];
    request_pin[i] := new_request[i];
    notice_strip[i] := notice_pin[i];
    notice_pin[i] := notice[i];
    low[i] := new_low[i];
  end;

  -- SLICE REGISTERS
  for i: slice_t do
    clear_notice(notice[i]);
    waiting[i] := new_waiting[i];
    if stalls[i] & choice[i].stall = 0 then
      notice[i].valid := true;
      notice[i].device := device_at[i];
    endif;

    for e: device_t do
      quota[i][e] := next_quota[i][e];
      if reclaiming & reclaim_device = e then
        busy[i][e] := false;
      elsif spends[i] & device_at[i] = e then
        busy[i][e] := true;
      endif;
    end;
  end;

  -- CHOICES
  -- A stall of the observed slice that finds credit of its device in the block at every try would be dropped at the limit.
  for i: slice_t do
    if fails[i] & i = OBSERVED then
      if choice[i].stall = 0 then
        choice[i].stranded := in_block[device_at[i]];
        choice[i].waited := 0;
      else
        choice[i].stranded := choice[i].stranded & in_block[device_at[i]];
      endif;
      if choice[i].stranded then
        if choice[i].waited = STALL_LIMIT then
          error "a choice is dropped for no link credit while the block holds credit of its device";
        endif;
        choice[i].waited := choice[i].waited + 1;
      else
        undefine choice[i].waited;
      endif;
    endif;

    if stalls[i] then
      if noticed[i] & choice[i].stall = NOTICE_AGE then
        choice[i].reported := true;
      endif;
      if choice[i].stall <= NOTICE_AGE then
        choice[i].stall := choice[i].stall + 1;
      endif;
    else
      if drops[i] then
        cover "a choice is dropped for no link credit" true;
      endif;
      if spends[i] then
        network[device_at[i]] := network[device_at[i]] + 1;
      endif;
      if choice[i].valid then
        clear_choice(choice[i]);
        for k: stage_t do
          if stage[k].valid & k <= PIN_STAGE then
            stage[k].reported[i] := false;
          endif;
        end;
      endif;
    endif;
    if !choice[i].valid & arrival(arrivals, i) > 0 then
      choice[i].valid := true;
      choice[i].device := arrival(arrivals, i) - 1;
      choice[i].stall := 0;
      choice[i].stranded := false;
      choice[i].reported := false;
      undefine choice[i].waited;
    endif;
  end;

  -- NETWORK
  for e: device_t do
    credit_in[e] := bit(returns, e);
    if credit_in[e] then
      network[e] := network[e] - 1;
    endif;
  end;
end;
end;

-- INVARIANTS
invariant "credits are conserved"
  forall d: device_t do credits_of(d) = LINK_CREDITS end;

invariant "a slice that does not use the device holds none of its credit"
  forall s: slice_t do
    !users[s] -> forall d: device_t do
      quota[s][d] = 0 & refresh_amount(refresh_out[s], d) + refresh_amount(refresh_strip[s], d) + refresh_amount(refresh_pin[s], d) = 0
    end
  end;
