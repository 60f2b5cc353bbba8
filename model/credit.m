-- SIZES
const
  SLICES: 2;
  DEVICES: 1;
  NETWORK_CREDITS: 5;
  POOL_MAX: 5;
  KEEP: 2;                  -- 16 scaled down
  TOP_UP_MAX: 1;            -- 16 scaled down
  REQUEST_BELOW: KEEP - 1;  -- 15 scaled down
  GRANT_MAX: 1;             -- 223 scaled down

  -- The width is set one below keep, cap and top-up added up. No quota gets past 3 here, so the width check is tight.
  QUOTA_MAX: KEEP + GRANT_MAX + TOP_UP_MAX - 1;
  WINDOW: 8;                -- sweep steps, one device a step
  STALL_LIMIT: 16;          -- two windows, as 128 is two windows of 64
  READ_AGE: 5;              -- reclaim sent to pool read
  DISTANCE: 6;              -- reclaim sent to refresh sent and pool written
  BLIND: 4;                 -- edges in which a request can predate the grant
  REQUESTERS: 1;            -- slices that send credit requests
  REORDER_ENTRIES: 2;
  LANE_DEPTH: 2;
  POOL_WAIT_LIMIT: 2 * WINDOW;
  RETURN_SETS: 1 << DEVICES;

type
  slice_t: 0..SLICES-1;
  device_t: 0..DEVICES-1;
  quota_t: 0..QUOTA_MAX;
  pool_t: 0..POOL_MAX;
  sum_t: 0..4 * NETWORK_CREDITS;
  phase_t: 0..WINDOW-1;
  visit_age_t: 0..DISTANCE;
  stall_t: 0..STALL_LIMIT;
  blind_t: 0..BLIND;
  tag_t: 0..REORDER_ENTRIES-1;
  fill_t: 0..REORDER_ENTRIES;
  side_t: 0..1;
  lane_index_t: 0..LANE_DEPTH-1;
  lane_fill_t: 0..LANE_DEPTH;
  network_t: 0..NETWORK_CREDITS;
  pool_wait_t: 0..POOL_WAIT_LIMIT;
  outcome_t: enum { PENDING, SPENT, DROPPED };

  reclaim_t: record
    valid: boolean;
    device: device_t;
    hold: boolean;
    reported: array [slice_t] of boolean;   -- waiting reports the top held when it sent this
  end;

  reply_t: record
    valid: boolean;
    device: device_t;
    amount: quota_t;
    busy: boolean;
    waiting: boolean;
    empty: boolean;
    short: boolean;
  end;

  -- One slice's refresh port, used by the sweep and by grants out of turn.
  refresh_t: record
    valid: boolean;
    device: device_t;
    grant: quota_t;
    top_up: boolean;
  end;

  notice_t: record
    valid: boolean;
    device: device_t;
  end;

  request_t: record
    valid: boolean;
    device: device_t;
    stale: boolean;         -- made before the slice could see its last grant out of turn
  end;

  visit_t: record
    open: boolean;
    age: visit_age_t;
    answer: array [slice_t] of reply_t;
    read: boolean;          -- the sweep holds the pool
    held: sum_t;            -- pool and answers at the read
    returned: 0..2;         -- returns counted since the read
  end;

  lane_entry_t: record
    tag: tag_t;
    side: side_t;
  end;

  token_t: record
    valid: boolean;
    device: array [side_t] of device_t;
    outcome: array [side_t] of outcome_t;
  end;

var
  -- TOP
  phase: phase_t;
  pool: array [device_t] of pool_t;
  waiting_flag: array [device_t] of boolean;
  rotate: array [device_t] of slice_t;
  visit: array [device_t] of visit_t;
  reclaim_strip: reclaim_t;
  refresh_strip: array [slice_t] of refresh_t;
  notice_strip: array [slice_t] of notice_t;
  request_strip: array [slice_t] of request_t;
  pending: array [slice_t] of request_t;
  blind: array [slice_t] of blind_t;
  round: slice_t;
  credit_in: array [device_t] of boolean;

  -- SLICES
  reclaim_pin: reclaim_t;
  refresh_pin: array [slice_t] of refresh_t;
  quota: array [slice_t] of array [device_t] of quota_t;
  busy: array [slice_t] of array [device_t] of boolean;
  grant_due: array [slice_t] of array [device_t] of boolean;
  lane: array [slice_t] of array [lane_index_t] of lane_entry_t;
  lane_fill: array [slice_t] of lane_fill_t;
  stall: array [slice_t] of stall_t;
  reply_core: array [slice_t] of reply_t;
  reply_pin: array [slice_t] of reply_t;
  notice_pin: array [slice_t] of notice_t;
  request_pin: array [slice_t] of request_t;

  -- REORDER BUFFER AND NETWORK
  token: array [tag_t] of token_t;     -- oldest first
  fill: fill_t;
  network: array [device_t] of network_t;

  -- CHECKS
  reported: array [slice_t] of boolean;
  pool_wait: array [device_t] of pool_wait_t;

-- FUNCTIONS
function bit(set: 0..RETURN_SETS-1; d: device_t): boolean;
begin
  return ((set >> d) & 1) = 1;
end;

function ceil_log2(n: 1..SLICES): 0..SLICES;
var width: 0..SLICES;
begin
  width := 0;
  while (1 << width) < n do
    width := width + 1;
  end;
  return width;
end;

function lane_room(s: slice_t): lane_fill_t;
begin
  return LANE_DEPTH - lane_fill[s];
end;

function can_take(slice_a: slice_t; slice_b: slice_t): boolean;
begin
  if fill = REORDER_ENTRIES then
    return false;
  endif;
  if slice_a = slice_b then
    return lane_room(slice_a) >= 2;
  endif;
  return lane_room(slice_a) >= 1 & lane_room(slice_b) >= 1;
end;

function carries_top_up(r: refresh_t): boolean;
begin
  return r.valid & r.top_up;
end;

procedure clear_reply(var r: reply_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_notice(var n: notice_t);
begin
  undefine n;
  n.valid := false;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_reclaim(var r: reclaim_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_refresh(var r: refresh_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_visit(var v: visit_t);
begin
  undefine v;
  v.open := false;
end;

procedure clear_token(var t: token_t);
begin
  undefine t;
  t.valid := false;
end;

function reply_amount(r: reply_t; d: device_t): quota_t;
begin
  if r.valid & r.device = d then
    return r.amount;
  endif;
  return 0;
end;

function refresh_amount(r: refresh_t; d: device_t): quota_t;
begin
  if r.valid & r.device = d then
    return r.grant;
  endif;
  return 0;
end;

function credits_of(d: device_t): sum_t;
var total: sum_t;
begin
  total := network[d];
  if credit_in[d] then
    total := total + 1;
  endif;

  -- Between its read and its write the pool register is stale, and the sweep holds its credits.
  if visit[d].open & visit[d].read then
    total := total + visit[d].held + visit[d].returned;
  else
    total := total + pool[d];
    if visit[d].open then
      for s: slice_t do
        total := total + reply_amount(visit[d].answer[s], d);
      end;
    endif;
  endif;

  for s: slice_t do
    total := total + quota[s][d] + reply_amount(reply_core[s], d) + reply_amount(reply_pin[s], d);
    total := total + refresh_amount(refresh_strip[s], d) + refresh_amount(refresh_pin[s], d);
  end;

  for t: tag_t do
    if token[t].valid then
      for side: side_t do
        if token[t].outcome[side] = SPENT & token[t].device[side] = d then
          total := total + 1;
        endif;
      end;
    endif;
  end;
  return total;
end;

-- RESET
startstate "reset"
begin
  phase := 0;
  fill := 0;
  round := 0;
  clear_reclaim(reclaim_strip);
  clear_reclaim(reclaim_pin);

  for d: device_t do
    pool[d] := 0;
    waiting_flag[d] := false;
    rotate[d] := 0;
    clear_visit(visit[d]);
    credit_in[d] := false;
    network[d] := NETWORK_CREDITS;
    pool_wait[d] := 0;
  end;

  for s: slice_t do
    for d: device_t do
      quota[s][d] := 0;
      busy[s][d] := false;
      grant_due[s][d] := false;
    end;
    undefine lane[s];
    lane_fill[s] := 0;
    stall[s] := 0;
    clear_refresh(refresh_strip[s]);
    clear_refresh(refresh_pin[s]);
    clear_reply(reply_core[s]);
    clear_reply(reply_pin[s]);
    clear_notice(notice_pin[s]);
    clear_notice(notice_strip[s]);
    clear_request(request_pin[s]);
    clear_request(request_strip[s]);
    clear_request(pending[s]);
    blind[s] := 0;
    reported[s] := false;
  end;

  for t: tag_t do
    clear_token(token[t]);
  end;
end;

-- ONE CLOCK EDGE
ruleset take: boolean; slice_a: slice_t; device_a: device_t; slice_b: slice_t; device_b: device_t; returned: 0..RETURN_SETS-1 do
rule "edge"
  (take | (slice_a = 0 & device_a = 0 & slice_b = 0 & device_b = 0))
  & (take -> can_take(slice_a, slice_b))
  & (forall d: device_t do bit(returned, d) -> network[d] > 0 end)
==>
var
  device_at: array [slice_t] of device_t;
  tries: array [slice_t] of boolean;
  spends: array [slice_t] of boolean;
  fails: array [slice_t] of boolean;
  drops: array [slice_t] of boolean;
  next_quota: array [slice_t] of array [device_t] of sum_t;
  next_pool: array [device_t] of sum_t;
  next_flag: array [device_t] of boolean;
  new_reply: array [slice_t] of reply_t;
  new_request: array [slice_t] of request_t;
  new_reclaim: reclaim_t;
  new_refresh: array [slice_t] of refresh_t;
  granted_to_waiter: array [device_t] of boolean;
  reading: array [device_t] of boolean;
  writing: array [device_t] of boolean;
  holding: array [device_t] of boolean;
  sending: array [device_t] of boolean;
  asking: array [slice_t] of request_t;
  eligible: array [slice_t] of boolean;
  chosen: boolean;
  start: slice_t;
  dispatch: boolean;
  d: device_t;
  q: quota_t;
  keep: quota_t;
  amount: quota_t;
  was_busy: boolean;
  available: sum_t;
  given: sum_t;
  share: sum_t;
  demanders: 0..SLICES;
  shorts: 0..SLICES;
  any_waiting: boolean;
  demand: array [slice_t] of boolean;
  refill: array [slice_t] of boolean;
  refilled: boolean;
  rest: sum_t;
  part: sum_t;
  first: boolean;
  grant: array [slice_t] of sum_t;
  s: slice_t;
  tag: tag_t;
begin
  -- PICK
  for i: slice_t do
    tries[i] := lane_fill[i] > 0;
    spends[i] := false;
    fails[i] := false;
    drops[i] := false;
    device_at[i] := 0;
    if tries[i] then
      device_at[i] := token[lane[i][0].tag].device[lane[i][0].side];
      if quota[i][device_at[i]] > 0 then
        spends[i] := true;
      else
        fails[i] := true;
        drops[i] := stall[i] + 1 = STALL_LIMIT;
      endif;
    endif;
  end;

  for i: slice_t do
    for e: device_t do
      next_quota[i][e] := quota[i][e];
    end;
    if spends[i] then
      next_quota[i][device_at[i]] := next_quota[i][device_at[i]] - 1;
    endif;
  end;

  -- CREDIT REQUESTS AT THE SLICES
  -- A request is stale if the pick that made it could not yet see a grant out of turn on its way to the slice.
  for i: slice_t do
    clear_request(new_request[i]);
    if i < REQUESTERS & ((spends[i] & quota[i][device_at[i]] - 1 < REQUEST_BELOW) | (fails[i] & !drops[i])) then
      new_request[i].valid := true;
      new_request[i].device := device_at[i];
      new_request[i].stale := carries_top_up(refresh_strip[i]) | carries_top_up(refresh_pin[i]);
    endif;
  end;

  dispatch := fill > 0;
  if dispatch then
    dispatch := token[0].outcome[0] != PENDING & token[0].outcome[1] != PENDING;
  endif;

  for e: device_t do
    next_pool[e] := pool[e];
    next_flag[e] := waiting_flag[e];
    granted_to_waiter[e] := false;
    reading[e] := visit[e].open & visit[e].age + 1 = READ_AGE;
    writing[e] := visit[e].open & visit[e].age + 1 = DISTANCE;
    holding[e] := visit[e].open & visit[e].read;
    sending[e] := phase = e;
  end;

  -- RECLAIM AT THE SLICES
  for i: slice_t do
    clear_reply(new_reply[i]);
  end;

  if reclaim_pin.valid then
    d := reclaim_pin.device;
    for i: slice_t do
      if grant_due[i][d] then
        error "reclaim reaches a slice before the grant of the previous visit";
      endif;

      q := next_quota[i][d];
      was_busy := busy[i][d] | (spends[i] & device_at[i] = d);
      if was_busy | reclaim_pin.hold then
        keep := KEEP;
      else
        keep := 0;
      endif;
      amount := 0;
      if q > keep then
        amount := q - keep;
      endif;

      if !was_busy & q - amount > 0 then
        for o: slice_t do
          if o != i & reclaim_pin.reported[o] & fails[o] & stall[o] > 0 & device_at[o] = d then
            error "an idle slice keeps a credit that a reported waiting choice asked for";
          endif;
        end;
      endif;

      if was_busy & q - amount > 0 then
        cover "a busy slice keeps credits" true;
      endif;
      next_quota[i][d] := q - amount;
      grant_due[i][d] := true;
      new_reply[i].valid := true;
      new_reply[i].device := d;
      new_reply[i].amount := amount;
      new_reply[i].busy := was_busy;
      new_reply[i].waiting := fails[i] & device_at[i] = d;
      new_reply[i].empty := q - amount = 0;
      new_reply[i].short := q - amount < KEEP;
    end;
  endif;

  -- REFRESH AT THE SLICES
  for i: slice_t do
    if refresh_pin[i].valid then
      d := refresh_pin[i].device;
      if reclaim_pin.valid & reclaim_pin.device = d then
        error "a reclaim and a refresh of one device reach a slice at one edge";
      endif;
      if refresh_pin[i].top_up then
        if grant_due[i][d] then
          cover "a grant out of turn lands between a reclaim and its grant" true;
        endif;
      else
        if !grant_due[i][d] then
          error "refresh reaches a slice that has no reclaim outstanding";
        endif;
        grant_due[i][d] := false;
      endif;
      next_quota[i][d] := next_quota[i][d] + refresh_pin[i].grant;
    endif;
  end;

  for i: slice_t do
    for e: device_t do
      if next_quota[i][e] > QUOTA_MAX then
        error "quota passes its width";
      endif;
      if next_quota[i][e] = QUOTA_MAX then
        cover "a quota reaches its width" true;
      endif;
    end;
  end;

  -- POOL READ AT THE TOP
  for e: device_t do
    if reading[e] then
      available := pool[e];
      for i: slice_t do
        if !visit[e].answer[i].valid then
          error "pool read before every slice has answered";
        endif;
        available := available + visit[e].answer[i].amount;
      end;
      visit[e].read := true;
      visit[e].held := available;
      visit[e].returned := 0;
    endif;
  end;

  -- GRANT AT THE TOP
  for i: slice_t do
    clear_refresh(new_refresh[i]);
  end;
  for e: device_t do
    if writing[e] then
      available := visit[e].held;
      any_waiting := false;
      for i: slice_t do
        any_waiting := any_waiting | visit[e].answer[i].waiting;
        grant[i] := 0;
      end;
      given := 0;

      -- demand, and one credit for each empty idle slice
      if any_waiting then
        for i: slice_t do
          demand[i] := visit[e].answer[i].waiting;
          refill[i] := false;
        end;
      else
        for k: slice_t do
          s := (rotate[e] + k) % SLICES;
          if visit[e].answer[s].empty & !visit[e].answer[s].busy & given < available then
            cover "an idle slice gets one credit" true;
            grant[s] := 1;
            given := given + 1;
          endif;
        end;
        for i: slice_t do
          demand[i] := visit[e].answer[i].busy;
          refill[i] := visit[e].answer[i].short & !visit[e].answer[i].busy;
        end;
      endif;

      -- demanding slices
      refilled := false;
      demanders := 0;
      shorts := 0;
      for i: slice_t do
        if demand[i] then
          demanders := demanders + 1;
        endif;
        if refill[i] then
          shorts := shorts + 1;
        endif;
      end;

      if demanders > 0 then
        rest := available - given;
        share := rest >> ceil_log2(demanders);
        first := true;
        for k: slice_t do
          s := (rotate[e] + k) % SLICES;
          if demand[s] then
            part := share;
            if first then
              part := rest - (demanders - 1) * share;
              first := false;
            endif;
            if part > GRANT_MAX then
              cover "a grant is capped" true;
              part := GRANT_MAX;
            endif;
            grant[s] := grant[s] + part;
            given := given + part;
          endif;
        end;
      endif;

      -- short idle slices
      if shorts > 0 then
        part := (available - given) >> ceil_log2(shorts);
        if part > KEEP then
          part := KEEP;
        endif;
        refilled := part > 0;
        for i: slice_t do
          if refill[i] then
            grant[i] := grant[i] + part;
            given := given + part;
          endif;
        end;
      endif;

      if refilled then
        cover "a short idle slice is refilled" true;
        for i: slice_t do
          if demand[i] & grant[i] < GRANT_MAX then
            error "an idle slice is refilled with credit that a demanding slice could take";
          endif;
        end;
      endif;

      for i: slice_t do
        if grant[i] > 0 & visit[e].answer[i].waiting then
          cover "a waiting slice is granted" true;
          granted_to_waiter[e] := true;
        endif;
      end;
      if given > available then
        error "grant hands out more credits than the pool holds";
      endif;

      for i: slice_t do
        if new_refresh[i].valid then
          error "two grants leave the top at one edge";
        endif;
        new_refresh[i].valid := true;
        new_refresh[i].device := e;
        new_refresh[i].grant := grant[i];
        new_refresh[i].top_up := false;
      end;

      next_pool[e] := available - given + visit[e].returned;
      if any_waiting then
        next_flag[e] := true;
      endif;
      rotate[e] := (rotate[e] + 1) % SLICES;
      clear_visit(visit[e]);
    endif;
  end;

  -- CREDIT REQUESTS AT THE TOP
  -- A request that reaches the strip while its slice is blind is dropped, and a request that is not served waits in pending until a newer one replaces it.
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
      d := asking[i].device;
      eligible[i] := !sending[d] & !reading[d] & !holding[d];
      if reading[d] | holding[d] then
        cover "a request waits while the sweep holds its pool" true;
      endif;
    endif;
  end;

  chosen := false;
  start := round;
  for k: slice_t do
    s := (start + k) % SLICES;
    if eligible[s] & !chosen then
      chosen := true;
      if asking[s].stale then
        error "a grant out of turn answers a request made before the previous one landed";
      endif;
      d := asking[s].device;
      amount := TOP_UP_MAX;
      if pool[d] < amount then
        amount := pool[d];
      endif;

      -- An empty pool still serves the request, with no refresh, and the slice goes blind as after any grant.
      if amount = 0 then
        cover "a request is served from an empty pool" true;
      else
        if new_refresh[s].valid then
          error "two refreshes leave on one port at one edge";
        endif;
        new_refresh[s].valid := true;
        new_refresh[s].device := d;
        new_refresh[s].grant := amount;
        new_refresh[s].top_up := true;
        next_pool[d] := next_pool[d] - amount;
        if fails[s] & device_at[s] = d then
          granted_to_waiter[d] := true;
        endif;

        -- Requests still on their way were made before this grant.
        if request_pin[s].valid then
          request_pin[s].stale := true;
        endif;
        if new_request[s].valid then
          new_request[s].stale := true;
        endif;
      endif;

      clear_request(asking[s]);
      blind[s] := BLIND;
      round := (s + 1) % SLICES;
    elsif blind[s] > 0 then
      blind[s] := blind[s] - 1;
    endif;
  end;

  for i: slice_t do
    pending[i] := asking[i];
    request_strip[i] := request_pin[i];
    request_pin[i] := new_request[i];
  end;

  -- POOL
  for e: device_t do
    if credit_in[e] then
      if (holding[e] & !writing[e]) | reading[e] then
        visit[e].returned := visit[e].returned + 1;
      else
        next_pool[e] := next_pool[e] + 1;
      endif;
    endif;
    if next_pool[e] > POOL_MAX then
      error "pool passes its width";
    endif;
  end;

  -- WAITING FLAGS
  for i: slice_t do
    if notice_strip[i].valid then
      next_flag[notice_strip[i].device] := true;
    endif;
  end;

  -- ANSWERS REACH THE TOP
  for i: slice_t do
    if reply_pin[i].valid then
      d := reply_pin[i].device;
      if !visit[d].open then
        error "answer for a device that has no visit open";
      endif;
      if visit[d].answer[i].valid then
        error "second answer from one slice in one visit";
      endif;
      visit[d].answer[i] := reply_pin[i];
    endif;
    reply_pin[i] := reply_core[i];
    reply_core[i] := new_reply[i];
  end;

  -- SWEEP
  for e: device_t do
    if visit[e].open then
      visit[e].age := visit[e].age + 1;
    endif;
  end;

  clear_reclaim(new_reclaim);
  if phase < DEVICES then
    d := phase;
    if visit[d].open then
      error "visit of a device starts before its previous visit ended";
    endif;
    visit[d].open := true;
    visit[d].age := 0;
    visit[d].read := false;
    for i: slice_t do
      clear_reply(visit[d].answer[i]);
    end;
    new_reclaim.valid := true;
    new_reclaim.device := d;
    new_reclaim.hold := !waiting_flag[d];

    -- The flag clears as the reclaim leaves, and a notice at this same edge sets it again.
    next_flag[d] := false;
    for i: slice_t do
      if notice_strip[i].valid & notice_strip[i].device = d then
        next_flag[d] := true;
      endif;
    end;
    for i: slice_t do
      new_reclaim.reported[i] := reported[i] & fails[i] & !drops[i] & device_at[i] = d;
    end;
  endif;
  phase := (phase + 1) % WINDOW;

  reclaim_pin := reclaim_strip;
  reclaim_strip := new_reclaim;
  for i: slice_t do
    refresh_pin[i] := refresh_strip[i];
    refresh_strip[i] := new_refresh[i];
  end;

  -- LINK CREDIT CHECK
  for e: device_t do
    if pool[e] > 0 & !granted_to_waiter[e] & exists i: slice_t do fails[i] & device_at[i] = e end then
      if pool_wait[e] = POOL_WAIT_LIMIT then
        error "a pool credit is not granted to a waiting slice within two windows";
      endif;
      pool_wait[e] := pool_wait[e] + 1;
    else
      pool_wait[e] := 0;
    endif;
    pool[e] := next_pool[e];
    waiting_flag[e] := next_flag[e];
  end;

  -- STALL NOTICE
  for i: slice_t do
    -- A notice reaches the top two edges after the first failed try, so it belongs to the current stall only if that stall already failed before this edge.
    if notice_strip[i].valid & stall[i] > 0 & fails[i] & !drops[i] then
      reported[i] := true;
    endif;
    if !fails[i] | drops[i] then
      reported[i] := false;
    endif;
    notice_strip[i] := notice_pin[i];
    clear_notice(notice_pin[i]);
    if fails[i] & stall[i] = 0 then
      notice_pin[i].valid := true;
      notice_pin[i].device := device_at[i];
    endif;
  end;

  -- QUOTAS AND BUSY FLAGS
  for i: slice_t do
    for e: device_t do
      quota[i][e] := next_quota[i][e];
      if reclaim_pin.valid & reclaim_pin.device = e then
        busy[i][e] := false;
      elsif spends[i] & device_at[i] = e then
        busy[i][e] := true;
      endif;
    end;
  end;

  -- RESULTS
  for i: slice_t do
    if tries[i] then
      tag := lane[i][0].tag;
      if spends[i] | drops[i] then
        if token[tag].outcome[lane[i][0].side] != PENDING then
          error "result for a choice that is already decided";
        endif;
        if spends[i] then
          token[tag].outcome[lane[i][0].side] := SPENT;
        else
          cover "a choice is dropped for no link credit" true;
          token[tag].outcome[lane[i][0].side] := DROPPED;
        endif;
        stall[i] := 0;
        for k: lane_index_t do
          if k + 1 < lane_fill[i] then
            lane[i][k] := lane[i][k + 1];
          endif;
        end;
        undefine lane[i][lane_fill[i] - 1];
        lane_fill[i] := lane_fill[i] - 1;
      else
        stall[i] := stall[i] + 1;
      endif;
    endif;
  end;

  -- DISPATCH AND NETWORK
  for e: device_t do
    if credit_in[e] then
      credit_in[e] := false;
    endif;
    if bit(returned, e) then
      credit_in[e] := true;
      network[e] := network[e] - 1;
    endif;
  end;

  -- Tags are positions in the reorder buffer, so every tag in the lanes moves down with it.
  if dispatch then
    for side: side_t do
      if token[0].outcome[side] = SPENT then
        network[token[0].device[side]] := network[token[0].device[side]] + 1;
      endif;
    end;
    for t: tag_t do
      if t + 1 < fill then
        token[t] := token[t + 1];
      endif;
    end;
    clear_token(token[fill - 1]);
    fill := fill - 1;
    for i: slice_t do
      for k: lane_index_t do
        if k < lane_fill[i] then
          lane[i][k].tag := lane[i][k].tag - 1;
        endif;
      end;
    end;
  endif;

  -- INTAKE
  if take then
    tag := fill;
    token[tag].valid := true;
    token[tag].device[0] := device_a;
    token[tag].device[1] := device_b;
    token[tag].outcome[0] := PENDING;
    token[tag].outcome[1] := PENDING;
    fill := fill + 1;

    lane[slice_a][lane_fill[slice_a]].tag := tag;
    lane[slice_a][lane_fill[slice_a]].side := 0;
    lane_fill[slice_a] := lane_fill[slice_a] + 1;
    lane[slice_b][lane_fill[slice_b]].tag := tag;
    lane[slice_b][lane_fill[slice_b]].side := 1;
    lane_fill[slice_b] := lane_fill[slice_b] + 1;
  endif;
end;
end;

-- INVARIANTS
invariant "credits are conserved"
  forall d: device_t do credits_of(d) = NETWORK_CREDITS end;

invariant "lanes hold choices in token order"
  forall s: slice_t do forall k: lane_index_t do
    k + 1 < lane_fill[s] -> lane[s][k].tag <= lane[s][k + 1].tag
  end end;

invariant "every undecided choice sits in exactly one lane"
  forall t: tag_t do forall side: side_t do
    (t < fill & token[t].outcome[side] = PENDING)
    = exists s: slice_t do exists k: lane_index_t do
        k < lane_fill[s] & lane[s][k].tag = t & lane[s][k].side = side
      end end
  end end;

-- With the stall limit, a choice at the front of its lane is decided within STALL_LIMIT edges, so the oldest token leaves within two limits.
invariant "the oldest token's undecided choices are at the front of their lanes"
  forall s: slice_t do
    lane_fill[s] > 1 & lane[s][1].tag = 0 -> lane[s][0].tag = 0
  end;
