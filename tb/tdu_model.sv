// Transaction-level reference model of tdu, judged at each dispatch word.
package tdu_model;

  import tdu_pkg::*;

  // SIZES
  localparam int EVENT_SLOTS = 4096;
  localparam int DEFERRED_SLOTS = 8;
  localparam int COST_SLOTS = 1024;
  localparam int SNAPSHOTS = 9;
  localparam int HISTORY_SLOTS = 1024;
  localparam int RECENT_SLOTS = 8;

  // LOOP BOUNDS
  // Loops run to variables, not constants, so that Verilator keeps them rolled.
  // Unrolled, they multiply the tasks inlined into each run beyond what the
  // C++ compiler can take.
  int slice_count = SLICES;
  int row_count = EXPERT_ROWS;
  int device_count = DEVICES;
  int byte_count = 8;
  int group_count = DEVICES / 8;
  int layer_count = 2;
  int candidate_count = CANDIDATES;
  int history_count = HISTORY_SLOTS;

  // LIMITS OF THE SPECIFICATION
  localparam int COST_FREE_EDGES = 32;
  localparam int LATENCY_LIMIT = 14;
  localparam int STALL_BOUND = STALL_LIMIT + LATENCY_LIMIT;
  localparam int SWAP_CLOSE_EDGES = 2;    // tokens a registered ready may still take after swap-begin
  localparam int ERROR_SETTLE_EDGES = 32;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_ERROR = 16'h000C;
  localparam logic [15:0] ADDRESS_TOKENS = 16'h0010;
  localparam logic [15:0] ADDRESS_DROP_ROOM = 16'h0014;
  localparam logic [15:0] ADDRESS_DROP_REPLICA = 16'h0018;
  localparam logic [15:0] ADDRESS_DROP_CREDIT = 16'h001C;
  localparam logic [15:0] ADDRESS_POOL = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h7D01_0000 | 32'(CANDIDATES);

  // TOKEN FLAGS
  localparam int FLAG_RELAXED = 1;        // credit may be short for this token
  localparam int FLAG_LATENCY = 2;        // counted in latency_max_cycles and held to its limit
  localparam int FLAG_SUSTAINED = 4;      // counted in tokens_per_kcycle
  localparam int FLAG_HOT = 8;            // choice A counted in hot_choices_per_kcycle
  localparam int FLAG_STALL_BOUND = 16;   // dispatched within the stall limit plus the pipeline

  // EVENT KINDS
  localparam int EVENT_TOKEN = 0;
  localparam int EVENT_MAP = 1;
  localparam int EVENT_OCCUPANCY = 2;
  localparam int EVENT_SWAP_BEGIN = 3;
  localparam int EVENT_SWAP_END = 4;

  // ERROR BITS
  localparam int ERROR_MAP = 0;
  localparam int ERROR_POOL = 1;

  // RANDOM NUMBERS
  // The bench draws from its own generator, so that a run repeats whatever
  // seed the simulator gives $urandom.
  int unsigned random_state = 32'h2545_F491;

  function automatic void seed_random(int unsigned seed);
    random_state = (seed + 32'd1) * 32'h9E37_79B9;
    if (random_state == 0) random_state = 32'h2545_F491;
    for (int i = 0; i < 8; i++) random_state = next_random_state(random_state);
  endfunction

  function automatic int unsigned next_random_state(int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned random32();
    random_state = next_random_state(random_state);
    return random_state;
  endfunction

  function automatic int random_below(int bound);
    if (bound <= 1) return 0;
    return int'(random32() % 32'(bound));
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // EXPERTS
  function automatic int slice_of(logic [8:0] expert);
    logic [2:0] slice;
    slice = expert[2:0] ^ expert[5:3] ^ expert[8:6];
    return int'(slice);
  endfunction

  function automatic int row_of(logic [8:0] expert);
    return int'(expert[8:3]);
  endfunction

  function automatic logic [8:0] expert_at(int slice, int row);
    logic [5:0] expert_row;
    logic [2:0] low;
    expert_row = 6'(row);
    low = 3'(slice) ^ expert_row[2:0] ^ expert_row[5:3];
    return {expert_row, low};
  endfunction

  // TABLES
  logic [63:0] map_row [2][SLICES][EXPERT_ROWS];
  bit map_known [2][SLICES][EXPERT_ROWS];
  int map_taken_edge [2][SLICES][EXPERT_ROWS];
  logic [7:0] room [SLICES][EXPERT_ROWS][8];
  bit occupancy_known [SLICES][EXPERT_ROWS];
  bit device_scarce [DEVICES];
  int slice_retired_edge [SLICES];        // accept edge of the last dispatched choice of each slice
  bit link_user [SLICES][DEVICES];        // map rows written since both resets name the device

  // LINK COSTS
  logic [7:0] cost_settled [DEVICES];
  int cost_edge [COST_SLOTS];
  int cost_group [COST_SLOTS];
  logic [63:0] cost_data [COST_SLOTS];
  int cost_head;
  int cost_tail;
  logic [7:0] snapshot [SNAPSHOTS][DEVICES];
  int snapshot_count;

  // EVENTS IN ACCEPTANCE ORDER
  int event_kind [EVENT_SLOTS];
  logic [127:0] event_word [EVENT_SLOTS];
  int event_edge [EVENT_SLOTS];
  int event_flags [EVENT_SLOTS];
  int event_expect [EVENT_SLOTS][4];      // status and device of A, then of B, or -1 where free
  int event_head;
  int event_tail;
  int tokens_open;

  // Tokens taken during a swap wait for swap-end and use the new layer.
  logic [127:0] deferred_word [DEFERRED_SLOTS];
  int deferred_edge [DEFERRED_SLOTS];
  int deferred_flags [DEFERRED_SLOTS];
  int deferred_expect [DEFERRED_SLOTS][4];
  int deferred_count;

  // LAYERS
  int intake_layer;
  bit intake_swap;
  int swap_begin_edge;
  int event_layer;

  // REGISTER STATE
  int unsigned count_tokens;
  int unsigned count_room;
  int unsigned count_replica;
  int unsigned count_credit;
  int unsigned history_tokens [HISTORY_SLOTS];
  int unsigned history_room [HISTORY_SLOTS];
  int unsigned history_replica [HISTORY_SLOTS];
  int unsigned history_credit [HISTORY_SLOTS];
  int history_edge;
  int error_set_any [2];
  int error_set_certain [2];              // first certain error after the last clear, or -1
  int error_clear_low [2];
  int error_clear_high [2];
  bit enable;

  // FIGURES
  int latency_max;
  int sustained_count;
  int sustained_first;
  int sustained_last;
  int hot_count;
  int hot_first;
  int hot_last;
  int dispatched_words;

  // DEFERRED MISSES
  // A choice sent to a dearer replica and a token over the latency limit are
  // counted, and the run goes on, so that it still reports its figures. They
  // are never cleared: Verilator 5.046 folds a clear at the start of the run
  // into the final check, which then always reads 0.
  int exact_choices = 0;                  // dispatched choices judged exactly
  int dearer_choices = 0;
  string dearer_first = "";
  int late_tokens = 0;
  string late_first = "";

  // LAST TOKENS DISPATCHED
  logic [127:0] recent_word [RECENT_SLOTS];
  int recent_latency [RECENT_SLOTS];

  // SETUP
  function automatic void clear_tables();
    for (int layer = 0; layer < layer_count; layer++)
      for (int slice = 0; slice < slice_count; slice++)
        for (int row = 0; row < row_count; row++) begin
          map_row[layer][slice][row] = '0;
          map_known[layer][slice][row] = 0;
          map_taken_edge[layer][slice][row] = -100000;
        end
    for (int slice = 0; slice < slice_count; slice++)
      for (int row = 0; row < row_count; row++) begin
        occupancy_known[slice][row] = 0;
        for (int i = 0; i < byte_count; i++) room[slice][row][i] = '0;
      end
    for (int device = 0; device < device_count; device++) device_scarce[device] = 0;
    for (int slice = 0; slice < slice_count; slice++) slice_retired_edge[slice] = 0;
    clear_users();
  endfunction

  // LINK USERS
  function automatic void clear_users();
    for (int slice = 0; slice < slice_count; slice++)
      for (int device = 0; device < device_count; device++) link_user[slice][device] = 0;
  endfunction

  function automatic void record_users(int slice, logic [63:0] data);
    for (int i = 0; i < candidate_count; i++)
      if (data[8 * i + 7]) link_user[slice][data[8 * i +: 6]] = 1;
  endfunction

  // A device that no slice is recorded to use counts as used by every slice.
  function automatic int user_count(int device);
    int count;
    count = 0;
    for (int slice = 0; slice < slice_count; slice++) if (link_user[slice][device]) count++;
    return count == 0 ? SLICES : count;
  endfunction

  function automatic void clear_figures();
    latency_max = 0;
    sustained_count = 0;
    sustained_first = 0;
    sustained_last = 0;
    hot_count = 0;
    hot_first = 0;
    hot_last = 0;
    dispatched_words = 0;
  endfunction

  function automatic void clear_hot();
    hot_count = 0;
    hot_first = 0;
    hot_last = 0;
  endfunction

  // CORE RESET
  // A map row is written for sure once a later choice of its slice has been
  // dispatched. Other rows written lately become unknown, and so does every
  // occupancy row, because picks in flight wrote it.
  function automatic void core_reset(int edge_now);
    for (int layer = 0; layer < layer_count; layer++)
      for (int slice = 0; slice < slice_count; slice++)
        for (int row = 0; row < row_count; row++)
          if (map_taken_edge[layer][slice][row] >= slice_retired_edge[slice]) map_known[layer][slice][row] = 0;
    for (int slice = 0; slice < slice_count; slice++)
      for (int row = 0; row < row_count; row++) occupancy_known[slice][row] = 0;
    for (int device = 0; device < device_count; device++) cost_settled[device] = '0;
    cost_head = 0;
    cost_tail = 0;
    event_head = 0;
    event_tail = 0;
    tokens_open = 0;
    deferred_count = 0;
    intake_layer = 0;
    intake_swap = 0;
    swap_begin_edge = 0;
    event_layer = 0;
    count_tokens = 0;
    count_room = 0;
    count_replica = 0;
    count_credit = 0;
    for (int i = 0; i < history_count; i++) begin
      history_tokens[i] = 0;
      history_room[i] = 0;
      history_replica[i] = 0;
      history_credit[i] = 0;
    end
    history_edge = edge_now;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      error_set_any[bit_index] = -100000;
      error_set_certain[bit_index] = -1;
      error_clear_low[bit_index] = edge_now;
      error_clear_high[bit_index] = edge_now + 16;
    end
    enable = 0;
  endfunction

  function automatic void clear_model();
    clear_tables();
    clear_figures();
    core_reset(0);
  endfunction

  // MAP ENTRIES
  function automatic logic [7:0] entry(bit valid, int device);
    return {valid, 1'b0, 6'(device)};
  endfunction

  // INTAKE SIDE
  function automatic int unsigned open_slot();
    return (event_tail + EVENT_SLOTS - event_head) % EVENT_SLOTS;
  endfunction

  function automatic string push_event(int kind, logic [127:0] word, int edge_taken, int flags,
                                       int expect_a_status, int expect_a_device,
                                       int expect_b_status, int expect_b_device);
    if (open_slot() >= EVENT_SLOTS - 1) return "model event queue overflow";
    event_kind[event_tail] = kind;
    event_word[event_tail] = word;
    event_edge[event_tail] = edge_taken;
    event_flags[event_tail] = flags;
    event_expect[event_tail][0] = expect_a_status;
    event_expect[event_tail][1] = expect_a_device;
    event_expect[event_tail][2] = expect_b_status;
    event_expect[event_tail][3] = expect_b_device;
    event_tail = (event_tail + 1) % EVENT_SLOTS;
    if (kind == EVENT_TOKEN) tokens_open++;
    return "";
  endfunction

  function automatic void error_event(int bit_index, int edge_now, bit certain);
    error_set_any[bit_index] = edge_now;
    if (certain && error_set_certain[bit_index] < 0 && edge_now > error_clear_high[bit_index])
      error_set_certain[bit_index] = edge_now;
  endfunction

  function automatic string take_load(logic [11:0] address, logic [63:0] data, int edge_taken);
    logic [1:0] table_index;
    int slice;
    logic [6:0] row;
    string reason;
    table_index = address[11:10];
    slice = int'(address[9:7]);
    row = address[6:0];
    reason = "";
    case (table_index)
      TABLE_MAP: begin
        if (int'(row[6]) == intake_layer) error_event(ERROR_MAP, edge_taken, 1);
        else begin
          map_taken_edge[row[6]][slice][row[5:0]] = edge_taken;
          record_users(slice, data);
          reason = push_event(EVENT_MAP, {52'b0, address, data}, edge_taken, 0, -1, -1, -1, -1);
        end
      end
      TABLE_OCCUPANCY: reason = push_event(EVENT_OCCUPANCY, {52'b0, address, data}, edge_taken, 0, -1, -1, -1, -1);
      TABLE_COST: begin
        if (cost_tail - cost_head >= COST_SLOTS) return "model cost history overflow";
        cost_edge[cost_tail % COST_SLOTS] = edge_taken;
        cost_group[cost_tail % COST_SLOTS] = int'(row[2:0]);
        cost_data[cost_tail % COST_SLOTS] = data;
        cost_tail++;
      end
      default: begin
        if (row == 7'd0 && !intake_swap) begin
          intake_swap = 1;
          swap_begin_edge = edge_taken;
          reason = push_event(EVENT_SWAP_BEGIN, {52'b0, address, data}, edge_taken, 0, -1, -1, -1, -1);
        end
        if (row == 7'd1) begin
          intake_layer = 1 - intake_layer;
          intake_swap = 0;
          reason = push_event(EVENT_SWAP_END, {52'b0, address, data}, edge_taken, 0, -1, -1, -1, -1);
          for (int i = 0; i < deferred_count; i++)
            if (reason == "") begin
              tokens_open--;
              reason = push_event(EVENT_TOKEN, deferred_word[i], deferred_edge[i], deferred_flags[i],
                                  deferred_expect[i][0], deferred_expect[i][1],
                                  deferred_expect[i][2], deferred_expect[i][3]);
            end
          deferred_count = 0;
        end
      end
    endcase
    return reason;
  endfunction

  function automatic string take_token(logic [127:0] word, int edge_taken, int flags,
                                       int expect_a_status, int expect_a_device,
                                       int expect_b_status, int expect_b_device);
    if (intake_swap) begin
      if (edge_taken > swap_begin_edge + SWAP_CLOSE_EDGES)
        return $sformatf("token taken at edge %0d while the swap begun at edge %0d is in progress",
                         edge_taken, swap_begin_edge);
      if (deferred_count >= DEFERRED_SLOTS) return "model deferred token overflow";
      deferred_word[deferred_count] = word;
      deferred_edge[deferred_count] = edge_taken;
      deferred_flags[deferred_count] = flags;
      deferred_expect[deferred_count][0] = expect_a_status;
      deferred_expect[deferred_count][1] = expect_a_device;
      deferred_expect[deferred_count][2] = expect_b_status;
      deferred_expect[deferred_count][3] = expect_b_device;
      deferred_count++;
      tokens_open++;
      return "";
    end
    return push_event(EVENT_TOKEN, word, edge_taken, flags, expect_a_status, expect_a_device,
                      expect_b_status, expect_b_device);
  endfunction

  function automatic bit tokens_outstanding();
    return tokens_open != 0;
  endfunction

  // DISPATCH SIDE
  function automatic void apply_event(int index);
    logic [11:0] address;
    logic [63:0] data;
    int slice;
    int row;
    address = event_word[index][75:64];
    data = event_word[index][63:0];
    slice = int'(address[9:7]);
    row = int'(address[5:0]);
    case (event_kind[index])
      EVENT_MAP: begin
        map_row[address[6]][slice][row] = data;
        map_known[address[6]][slice][row] = 1;
      end
      EVENT_OCCUPANCY: begin
        for (int i = 0; i < byte_count; i++) room[slice][row][i] = data[8 * i +: 8];
        occupancy_known[slice][row] = 1;
      end
      EVENT_SWAP_END: event_layer = 1 - event_layer;
      default: ;
    endcase
  endfunction

  function automatic void apply_cost(int slot, int index);
    for (int i = 0; i < byte_count; i++)
      snapshot[slot][8 * cost_group[index % COST_SLOTS] + i] = cost_data[index % COST_SLOTS][8 * i +: 8];
  endfunction

  // Beats 32 or more edges before the token are settled. Later beats taken
  // before the word left may or may not have been seen, in the order taken.
  function automatic void build_snapshots(int edge_taken, int edge_left);
    while (cost_head != cost_tail && cost_edge[cost_head % COST_SLOTS] <= edge_taken - COST_FREE_EDGES) begin
      for (int i = 0; i < byte_count; i++)
        cost_settled[8 * cost_group[cost_head % COST_SLOTS] + i] = cost_data[cost_head % COST_SLOTS][8 * i +: 8];
      cost_head++;
    end
    for (int device = 0; device < device_count; device++) snapshot[0][device] = cost_settled[device];
    snapshot_count = 1;
    for (int index = cost_head; index != cost_tail && snapshot_count < SNAPSHOTS; index++)
      if (cost_edge[index % COST_SLOTS] < edge_left) begin
        for (int device = 0; device < device_count; device++)
          snapshot[snapshot_count][device] = snapshot[snapshot_count - 1][device];
        apply_cost(snapshot_count, index);
        snapshot_count++;
      end
  endfunction

  function automatic bit earlier(int slot, logic [5:0] device_a, int index_a, logic [5:0] device_b, int index_b);
    if (snapshot[slot][device_a] != snapshot[slot][device_b]) return snapshot[slot][device_a] < snapshot[slot][device_b];
    return index_a < index_b;
  endfunction

  function automatic string status_name(int status);
    case (status)
      0: return "dispatched";
      1: return "no room";
      2: return "no replica";
      default: return "no link credit";
    endcase
  endfunction

  // One choice against the rows of its layer. An exact choice takes the first
  // candidate with room by cost and index under one of the cost snapshots. A
  // relaxed choice may also go to a later candidate with room, because the
  // earlier ones may have lacked quota, or end as no link credit, and the
  // model then follows the block. Among candidates on one device the first
  // with room always wins, since they share one quota. An exact choice sent
  // to a dearer candidate with room is counted as a miss, and the model
  // follows the block from there.
  function automatic string judge_choice(string side, logic [8:0] expert, int layer, bit relaxed,
                                         logic [1:0] status, logic [5:0] device,
                                         int expect_status, int expect_device);
    int slice;
    int row;
    logic [63:0] candidates;
    bit valid [8];
    logic [5:0] candidate_device [8];
    bit any_valid;
    bit any_room;
    int chosen;
    int expected_status;
    string expected_text;
    slice = slice_of(expert);
    row = row_of(expert);
    if (!map_known[layer][slice][row])
      return $sformatf("choice %s names expert %0d whose layer %0d map row is not loaded", side, expert, layer);
    if (!occupancy_known[slice][row])
      return $sformatf("choice %s names expert %0d whose occupancy row is not loaded", side, expert);
    candidates = map_row[layer][slice][row];
    any_valid = 0;
    any_room = 0;
    for (int i = 0; i < byte_count; i++) begin
      valid[i] = (i < CANDIDATES) && candidates[8 * i + 7];
      candidate_device[i] = candidates[8 * i +: 6];
      if (valid[i]) any_valid = 1;
      if (valid[i] && room[slice][row][i] != 0) any_room = 1;
    end

    if (expect_status >= 0 && int'(status) != expect_status)
      return $sformatf("choice %s of expert %0d: status %s, the case requires %s",
                       side, expert, status_name(int'(status)), status_name(expect_status));
    if (expect_device >= 0 && status == STATUS_DISPATCHED && int'(device) != expect_device)
      return $sformatf("choice %s of expert %0d: device %0d, the case requires %0d", side, expert, device, expect_device);
    if (status != STATUS_DISPATCHED && device != 6'd0)
      return $sformatf("choice %s of expert %0d: status %s with device %0d, not 0",
                       side, expert, status_name(int'(status)), device);

    expected_status = !any_valid ? 2 : !any_room ? 1 : 0;
    if (expected_status != 0) begin
      if (int'(status) != expected_status)
        return $sformatf("choice %s of expert %0d (slice %0d row %0d layer %0d): status %s device %0d, expected %s",
                         side, expert, slice, row, layer, status_name(int'(status)), device,
                         status_name(expected_status));
      if (expected_status == 1) count_room++;
      else count_replica++;
      return "";
    end

    if (status == STATUS_NO_CREDIT && (relaxed || expect_status == 3)) begin
      count_credit++;
      return "";
    end

    chosen = -1;
    if (status == STATUS_DISPATCHED) begin
      for (int slot = 0; slot < snapshot_count && chosen < 0; slot++) begin
        int best;
        best = -1;
        for (int i = 0; i < byte_count; i++)
          if (valid[i] && room[slice][row][i] != 0 && (relaxed ? candidate_device[i] == device : 1'b1))
            if (best < 0 || earlier(slot, candidate_device[i], i, candidate_device[best], best)) best = i;
        if (best >= 0 && candidate_device[best] == device) chosen = best;
      end
      if (!relaxed) exact_choices++;
    end

    if (chosen < 0) begin
      expected_text = "";
      for (int slot = 0; slot < snapshot_count; slot++) begin
        int best;
        best = -1;
        for (int i = 0; i < byte_count; i++)
          if (valid[i] && room[slice][row][i] != 0)
            if (best < 0 || earlier(slot, candidate_device[i], i, candidate_device[best], best)) best = i;
        expected_text = {expected_text, $sformatf(" device %0d (candidate %0d)", candidate_device[best], best)};
      end
      if (status == STATUS_DISPATCHED && !relaxed) begin
        for (int i = 0; i < byte_count; i++)
          if (valid[i] && room[slice][row][i] != 0 && candidate_device[i] == device)
            if (chosen < 0 || earlier(0, candidate_device[i], i, candidate_device[chosen], chosen)) chosen = i;
        if (chosen >= 0) begin
          dearer_choices++;
          if (dearer_first == "")
            dearer_first = $sformatf("choice %s of expert %0d (slice %0d row %0d) went to device %0d, expected%s",
                                     side, expert, slice, row, device, expected_text);
        end
      end
    end

    if (chosen < 0)
      return $sformatf("choice %s of expert %0d (slice %0d row %0d layer %0d): status %s device %0d, expected%s%s",
                       side, expert, slice, row, layer, status_name(int'(status)), device, expected_text,
                       relaxed ? " or any candidate with room or no link credit" : "");

    room[slice][row][chosen] = room[slice][row][chosen] - 8'd1;
    return "";
  endfunction

  function automatic bit touches_scarce(logic [8:0] expert, int layer);
    int slice;
    int row;
    slice = slice_of(expert);
    row = row_of(expert);
    for (int i = 0; i < candidate_count; i++)
      if (map_row[layer][slice][row][8 * i + 7] && device_scarce[map_row[layer][slice][row][8 * i +: 6]]) return 1;
    return 0;
  endfunction

  function automatic void record_history(int edge_now);
    while (history_edge < edge_now) begin
      history_edge++;
      history_tokens[history_edge % HISTORY_SLOTS] = count_tokens;
      history_room[history_edge % HISTORY_SLOTS] = count_room;
      history_replica[history_edge % HISTORY_SLOTS] = count_replica;
      history_credit[history_edge % HISTORY_SLOTS] = count_credit;
    end
  endfunction

  // Checks one dispatch word taken at edge_left, whose output flop was loaded at edge_loaded.
  function automatic string take_dispatch(logic [127:0] word, int edge_loaded, int edge_left);
    int index;
    logic [127:0] token;
    int flags;
    bit relaxed;
    int latency;
    string reason;
    logic [8:0] expert_a;
    logic [8:0] expert_b;

    record_history(edge_left - 1);
    while (event_head != event_tail && event_kind[event_head] != EVENT_TOKEN) begin
      apply_event(event_head);
      event_head = (event_head + 1) % EVENT_SLOTS;
    end
    if (event_head == event_tail)
      return $sformatf("dispatch word %h with no token outstanding", word);

    index = event_head;
    event_head = (event_head + 1) % EVENT_SLOTS;
    tokens_open--;
    token = event_word[index];
    flags = event_flags[index];
    if (word[111:0] != token[111:0])
      return $sformatf("dispatch word %h does not return token %h, the oldest one outstanding (taken at edge %0d)",
                       word[111:0], token[111:0], event_edge[index]);

    expert_a = token[24:16];
    expert_b = token[33:25];
    build_snapshots(event_edge[index], edge_left);
    relaxed = (flags & FLAG_RELAXED) != 0;
    reason = judge_choice("A", expert_a, event_layer, relaxed || touches_scarce(expert_a, event_layer),
                          word[119:118], word[117:112], event_expect[index][0], event_expect[index][1]);
    if (reason == "")
      reason = judge_choice("B", expert_b, event_layer, relaxed || touches_scarce(expert_b, event_layer),
                            word[127:126], word[125:120], event_expect[index][2], event_expect[index][3]);
    if (reason != "")
      return $sformatf("token %h taken at edge %0d: %s", token[15:0], event_edge[index], reason);

    latency = edge_loaded - event_edge[index];
    if ((word[119:118] == STATUS_NO_CREDIT || word[127:126] == STATUS_NO_CREDIT) && latency < STALL_LIMIT)
      return $sformatf("token %h: no link credit after %0d cycles, before the stall limit of %0d",
                       token[15:0], latency, STALL_LIMIT);
    if ((flags & FLAG_LATENCY) != 0) begin
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_LIMIT) begin
        late_tokens++;
        if (late_first == "")
          late_first = $sformatf("token %h taken at edge %0d: latency %0d cycles", token[15:0], event_edge[index], latency);
      end
    end
    if ((flags & FLAG_STALL_BOUND) != 0 && latency > STALL_BOUND)
      return $sformatf("token %h: latency %0d cycles, over the stall limit plus the pipeline (%0d)",
                       token[15:0], latency, STALL_BOUND);
    if ((flags & FLAG_SUSTAINED) != 0) begin
      if (sustained_count == 0) sustained_first = edge_loaded;
      sustained_last = edge_loaded;
      sustained_count++;
    end
    if ((flags & FLAG_HOT) != 0 && word[119:118] == STATUS_DISPATCHED) begin
      if (hot_count == 0) hot_first = edge_loaded;
      hot_last = edge_loaded;
      hot_count++;
    end
    if (slice_retired_edge[slice_of(expert_a)] < event_edge[index]) slice_retired_edge[slice_of(expert_a)] = event_edge[index];
    if (slice_retired_edge[slice_of(expert_b)] < event_edge[index]) slice_retired_edge[slice_of(expert_b)] = event_edge[index];
    recent_word[dispatched_words % RECENT_SLOTS] = word;
    recent_latency[dispatched_words % RECENT_SLOTS] = latency;
    count_tokens++;
    dispatched_words++;
    record_history(edge_left);
    return "";
  endfunction

  // Loads taken after the last token still wait in the queue. Applying them
  // lets a run read the tables that it will use next.
  function automatic void settle_loads();
    while (event_head != event_tail && event_kind[event_head] != EVENT_TOKEN) begin
      apply_event(event_head);
      event_head = (event_head + 1) % EVENT_SLOTS;
    end
  endfunction

  // REGISTERS
  function automatic int unsigned count_at(logic [15:0] address, int edge_at);
    int slot;
    slot = ((edge_at % HISTORY_SLOTS) + HISTORY_SLOTS) % HISTORY_SLOTS;
    case (address)
      ADDRESS_TOKENS: return history_tokens[slot];
      ADDRESS_DROP_ROOM: return history_room[slot];
      ADDRESS_DROP_REPLICA: return history_replica[slot];
      default: return history_credit[slot];
    endcase
  endfunction

  function automatic int unsigned count_now(logic [15:0] address);
    case (address)
      ADDRESS_TOKENS: return count_tokens;
      ADDRESS_DROP_ROOM: return count_room;
      ADDRESS_DROP_REPLICA: return count_replica;
      default: return count_credit;
    endcase
  endfunction

  // A count read between edges edge_request and edge_ack must lie between the
  // count a few edges before the request and the count at the acknowledge.
  function automatic string judge_count(logic [15:0] address, logic [31:0] value, int edge_request, int edge_ack);
    int unsigned low;
    int unsigned high;
    record_history(edge_ack);
    high = count_now(address);
    if (edge_ack - (edge_request - 8) < HISTORY_SLOTS - 4) low = count_at(address, edge_request - 8);
    else low = 0;
    if (edge_request - 8 < history_edge - HISTORY_SLOTS + 4) low = 0;
    if (value < low || value > high)
      return $sformatf("count at %h reads %0d, the model allows %0d to %0d", address, value, low, high);
    return "";
  endfunction

  function automatic void error_clear(logic [31:0] written, int edge_request, int edge_ack);
    for (int bit_index = 0; bit_index < 2; bit_index++)
      if (written[bit_index]) begin
        error_clear_low[bit_index] = edge_request;
        error_clear_high[bit_index] = edge_ack + 2;
        error_set_certain[bit_index] = -1;
      end
  endfunction

  // A sticky bit must read 1 once a certain error has settled after the last
  // clear, and 0 once a clear has landed with no error near or after it.
  function automatic string judge_error(logic [31:0] value, int edge_request);
    if (value[31:2] != 0) return $sformatf("ERROR reads %h, bits above 1 set", value);
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      bit must_set;
      bit must_clear;
      must_set = error_set_certain[bit_index] >= 0
                 && error_set_certain[bit_index] + ERROR_SETTLE_EDGES <= edge_request;
      must_clear = error_set_any[bit_index] < error_clear_low[bit_index] - ERROR_SETTLE_EDGES
                   && error_clear_high[bit_index] <= edge_request;
      if (must_set && !value[bit_index])
        return $sformatf("ERROR bit %0d reads 0 after an error at edge %0d", bit_index, error_set_certain[bit_index]);
      if (must_clear && value[bit_index])
        return $sformatf("ERROR bit %0d reads 1 with no error since its clear at edge %0d",
                         bit_index, error_clear_high[bit_index]);
    end
    return "";
  endfunction

  function automatic void set_enable(bit value);
    enable = value;
  endfunction

  function automatic logic [31:0] status_value();
    return {29'b0, enable && !intake_swap, intake_swap, 1'(intake_layer)};
  endfunction

endpackage
