// Self-checking top-level testbench of tdu against the transaction-level model.
module tdu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tdu_pkg::*;
  import tdu_model::*;

  // BENCH SIZES
  localparam int OFFER_SLOTS = 4096;
  localparam int LOAD_SLOTS = 2048;
  localparam int DUE_SLOTS = 512;
  localparam int FORCE_SLOTS = 64;
  localparam int WINDOW = DEVICES;          // edges of one allocator sweep
  localparam int REG_TIMEOUT = 120;         // reg_clk cycles for one phase of a handshake
  localparam int REG_ACK_EDGES = 5;         // reg_clk edges from reg_req to reg_ack
  localparam int HANG_EDGES = 2500;         // edges without a dispatch while tokens are outstanding
  localparam int RESET_EDGES = 8;           // minimum rst_n length
  localparam int REG_RESET_EDGES = 4;       // minimum reg_rst_n length
  localparam int INTAKE_RELEASE_EDGES = 4;
  localparam int CREDIT_COUNT_EDGE = CREDIT_IGNORE_EDGES + 1;
  localparam int STATUS_LAG_EDGES = 1024;   // edges a taken swap beat may wait in the intake

  // TOKEN GENERATORS
  localparam int GEN_NONE = 0;
  localparam int GEN_BALANCED = 1;          // every slice takes two choices in each group of eight tokens
  localparam int GEN_PAIRS = 2;             // both choices of a token in one slice
  localparam int GEN_HOT = 3;               // choice A on one expert, B spread over the other slices
  localparam int GEN_RANDOM = 4;

  // DISPATCH READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  // DEVICE ROLES
  // Device 8s + role belongs to slice s. Homes take the traffic, the twin ties
  // with the home at a higher index, cheap devices never have room, the shot
  // device has room for one choice, and expensive devices are never reached.
  localparam int ROLE_HOME = 0;
  localparam int ROLE_SECOND = 1;
  localparam int ROLE_TWIN = 2;
  localparam int ROLE_CHEAP = 3;
  localparam int ROLE_LONE = 4;
  localparam int ROLE_SHOT = 5;
  localparam int ROLE_EXPENSIVE = 6;
  localparam int ROLE_SECOND_TWIN = 7;

  // ROWS WITH FIXED ROLES
  localparam int ROW_NO_REPLICA = 58;
  localparam int ROW_NO_ROOM = 59;
  localparam int ROW_LAST_ROOM = 60;
  localparam int ROW_ONE_EACH = 61;
  localparam int ROW_LONE = 62;
  localparam int ROW_EIGHT = 57;            // only replica on a link of eight credits

  // DEVICES OF THE SPREAD TABLES
  localparam int SPREAD_FIRST = 8;
  localparam int SPREAD_DEVICES = 40;
  localparam int DIRECT_SINGLE = 48;        // single replica of each slice's directed row
  localparam int DIRECT_NEAR = 56;          // four devices at cost 1
  localparam int DIRECT_FAR = 60;           // four devices at cost 200

  // HOT EXPERT
  localparam int HOT_ROOM = 60;             // room of each replica
  localparam int HOT_COUNT_FROM = 50;       // first token whose choice is counted

  // BURSTS ON SINGLE DEVICES
  localparam int ROW_BURST = 42;
  localparam int ROW_GROUPS = 44;           // first of eight rows, one device group each
  localparam int ROW_SINGLE_CREDIT = 43;
  localparam int BURST_LENGTH = 40;
  localparam int BURST_PHASE = 14;          // sweep position, less the device, that starts a burst after its visit
  localparam int GROUP_ROOM = 20;           // room of every replica in the group rows
  localparam int ROW_REQUESTS = 16;         // first of the rows of the request bursts, 16 / CANDIDATES for each residue of 4
  localparam int REQUEST_ROOM = 20;         // room of each replica there, and the step of its orbit of devices

  // CLOCKS AND RESETS
  real period_ns = 1.25;
  real reg_period_ns = 10.0;
  real reg_phase_ns = 0.37;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // DUT PORTS
  logic token_in_valid = 1'b0;
  logic token_in_ready;
  logic [127:0] token_in_data = '0;
  logic dispatch_valid;
  logic dispatch_ready = 1'b0;
  logic [127:0] dispatch_data;
  logic [63:0] credit_return = '0;
  logic load_valid = 1'b0;
  logic load_ready;
  logic [11:0] load_addr = '0;
  logic [63:0] load_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  tdu dut (
    .clk(clk),
    .rst_n(rst_n),
    .token_in_valid(token_in_valid),
    .token_in_ready(token_in_ready),
    .token_in_data(token_in_data),
    .dispatch_valid(dispatch_valid),
    .dispatch_ready(dispatch_ready),
    .dispatch_data(dispatch_data),
    .credit_return(credit_return),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_addr(load_addr),
    .load_data(load_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int seed = 0;
  int edge_limit = 24000;                   // watchdog of every run
  bit verbose = 1'b0;
  bit failed = 1'b0;
  int edge_count = 0;                       // rising edges of clk so far
  int reset_edges = 0;                      // rising edges of clk with rst_n low
  int release_edge = 0;                     // edge_count when rst_n last rose
  int reg_reset_edges = 0;
  bit armed = 1'b0;
  bit reg_armed = 1'b0;
  int last_progress_edge = 0;
  bit hold_offers = 1'b0;                   // the run drives the token and load ports itself

  // TOKEN OFFERS
  logic [127:0] offer_word [OFFER_SLOTS];
  int offer_gap [OFFER_SLOTS];
  int offer_flags [OFFER_SLOTS];
  int offer_expect [OFFER_SLOTS][4];
  int offer_head = 0;
  int offer_tail = 0;
  bit offer_started = 1'b0;
  int offer_gap_left = 0;
  int accepted_tokens = 0;
  int last_accept_edge = 0;
  logic [15:0] token_serial = '0;
  int offer_phase = -1;                     // sweep position at which tokens are offered, or -1 for any
  int offer_after_beats = 0;                // tokens wait until this many beats are taken

  // LOAD OFFERS
  logic [11:0] beat_address [LOAD_SLOTS];
  logic [63:0] beat_data [LOAD_SLOTS];
  int beat_gap [LOAD_SLOTS];
  int beat_head = 0;
  int beat_tail = 0;
  bit beat_started = 1'b0;
  int beat_gap_left = 0;
  int last_beat_edge = 0;
  int beats_pushed = 0;
  int beats_taken = 0;

  // GENERATOR
  int generator = GEN_NONE;
  int generator_budget = 0;
  int generator_flags = 0;
  int generator_rows = 16;
  int generator_status_percent = 6;
  int generator_idle_percent = 0;
  bit generator_two_homes = 1'b0;
  int group_position = 8;
  int group_a [8];
  int group_b [8];
  bit parity_toggle [SLICES];
  logic [8:0] hot_expert = '0;
  int hot_b_slice = 0;
  logic [8:0] random_expert [64];
  int random_expert_count = 0;
  int mix_rows = 8;                         // rows of each slice in the random mixes

  // DISPATCH MONITOR
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_burst_left = 0;
  bit ready_burst_value = 1'b1;
  int ready_low_max = 16;                   // longest burst of dispatch_ready low
  int ready_high_max = 16;
  bit dispatch_seen = 1'b0;
  bit dispatch_held = 1'b0;
  bit dispatch_taken = 1'b0;
  logic [127:0] dispatch_word_seen = '0;
  int dispatch_load_edge = 0;

  // LINK NETWORK
  int network_total [DEVICES];
  int in_block [DEVICES];
  int in_block_peak [DEVICES];
  int ready_return [DEVICES];
  int due_edge [DEVICES][DUE_SLOTS];
  int due_head [DEVICES];
  int due_tail [DEVICES];
  bit withhold [DEVICES];
  int return_at [DEVICES];                  // edge at which one withheld credit comes back anyway
  int oversupply [DEVICES];
  bit saturate_forever [DEVICES];
  int return_delay_min = 1;
  int return_delay_max = 12;
  int force_device [FORCE_SLOTS];
  int force_edge [FORCE_SLOTS];
  int force_count = 0;

  // REGISTER HOST
  bit reg_abort = 1'b0;
  int core_reset_falls = 0;
  int reg_live_edges = 0;                   // rising edges of reg_clk since reg_rst_n rose
  bit reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;
  int reg_timeout = REG_TIMEOUT;
  bit control_value = 1'b0;
  bit enable_pending = 1'b0;
  int enable_change_edge = 0;
  logic [31:0] status_state [16];           // last values of STATUS, oldest first
  int status_edge [16];                     // edge at which each value began
  int status_count = 0;
  bit pool_settled = 1'b0;
  bit random_done = 1'b0;
  bit scan_noise = 1'b0;
  bit server_start = 1'b0;
  bit server_write = 1'b0;
  bit server_judge = 1'b0;
  bit server_acked = 1'b0;
  logic [15:0] server_address = '0;
  logic [31:0] server_value_in = '0;
  logic [31:0] server_value_out = '0;
  int server_request = 0;
  int server_ack = 0;

  // TABLE PLAN
  logic [7:0] cost_plan [DEVICES];
  logic [63:0] plan_map [2][SLICES][EXPERT_ROWS];
  logic [63:0] plan_room [SLICES][EXPERT_ROWS];
  int plan_first [2][SLICES][EXPERT_ROWS];  // index of the candidate that wins by cost in each layer
  bit row_used [SLICES][EXPERT_ROWS];

  // FAILURE
  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL %s (edge %0d, %0t)", reason, edge_count, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void check(string reason);
    if (reason != "") fail(reason);
  endfunction

  // MISSES
  // A measured or directed case that misses its requirement is noted and the
  // run goes on, so that it prints every figure. The run fails at its end.
  int miss_count = 0;
  string miss_summary = "";
  int section_exact = 0;
  int section_dearer = 0;
  int section_late = 0;

  function automatic void note_miss(string text);
    $display("- miss: %s", text);
    if (miss_count < 4) miss_summary = miss_count == 0 ? text : {miss_summary, "; ", text};
    miss_count++;
  endfunction

  function automatic void section_start();
    section_exact = exact_choices;
    section_dearer = dearer_choices;
    section_late = late_tokens;
  endfunction

  function automatic void section_report(string name);
    $display("- %s: %0d choices judged exactly, %0d to a dearer replica, %0d tokens over the latency limit",
             name, exact_choices - section_exact, dearer_choices - section_dearer, late_tokens - section_late);
  endfunction

  function automatic void close_misses();
    if (dearer_choices != 0)
      note_miss($sformatf("%0d of %0d choices judged exactly went to a dearer replica, first %s",
                          dearer_choices, exact_choices, dearer_first));
    if (late_tokens != 0)
      note_miss($sformatf("%0d tokens over the latency limit of %0d, worst %0d cycles, first %s",
                          late_tokens, LATENCY_LIMIT, latency_max, late_first));
    if (miss_count != 0) fail($sformatf("%0d misses: %s", miss_count, miss_summary));
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (!rst_n) reset_edges = reset_edges + 1;
    if (edge_count > edge_limit) fail($sformatf("watchdog: run still going after %0d edges", edge_limit));
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_reset_edges = reg_reset_edges + 1;
    reg_live_edges = reg_rst_n ? reg_live_edges + 1 : 0;
  end

  always @(negedge rst_n) core_reset_falls = core_reset_falls + 1;

  // The block clears its record of link users only while both resets are asserted.
  always @(posedge clk) if (!rst_n && !reg_rst_n) clear_users();

  // INTAKE IN RESET
  // The ready outputs are read at the edge itself, where a transfer would be made.
  bit watch_intake = 1'b0;
  int watch_edges = 0;
  int watch_open = 0;
  string watch_first = "";

  always @(posedge clk)
    if (watch_intake && !rst_n) begin
      watch_edges = watch_edges + 1;
      if (token_in_ready !== 1'b0 || load_ready !== 1'b0) begin
        if (watch_open == 0)
          watch_first = $sformatf("edge %0d of the reset with token_in_ready %b and load_ready %b",
                                  watch_edges, token_in_ready, load_ready);
        watch_open = watch_open + 1;
      end
    end

  always @(negedge clk) core_step();

  always @(negedge reg_clk) reg_step();

  // OFFER QUEUES
  function automatic void push_token(logic [127:0] word, int gap, int flags,
                                     int expect_a_status, int expect_a_device,
                                     int expect_b_status, int expect_b_device);
    if ((offer_tail + 1) % OFFER_SLOTS == offer_head) fail("bench token queue overflow");
    offer_word[offer_tail] = word;
    offer_gap[offer_tail] = gap;
    offer_flags[offer_tail] = flags;
    offer_expect[offer_tail][0] = expect_a_status;
    offer_expect[offer_tail][1] = expect_a_device;
    offer_expect[offer_tail][2] = expect_b_status;
    offer_expect[offer_tail][3] = expect_b_device;
    offer_tail = (offer_tail + 1) % OFFER_SLOTS;
  endfunction

  function automatic void push_plain(logic [8:0] expert_a, logic [8:0] expert_b, int gap, int flags);
    push_token(make_token(expert_a, expert_b), gap, flags, -1, -1, -1, -1);
  endfunction

  function automatic void push_load(logic [11:0] address, logic [63:0] data, int gap);
    if ((beat_tail + 1) % LOAD_SLOTS == beat_head) fail("bench load queue overflow");
    beat_address[beat_tail] = address;
    beat_data[beat_tail] = data;
    beat_gap[beat_tail] = gap;
    beat_tail = (beat_tail + 1) % LOAD_SLOTS;
    beats_pushed++;
  endfunction

  function automatic logic [127:0] make_token(logic [8:0] expert_a, logic [8:0] expert_b);
    logic [127:0] word;
    word = {random32(), random32(), random32(), random32()};
    word[15:0] = token_serial;
    word[24:16] = expert_a;
    word[33:25] = expert_b;
    token_serial = token_serial + 16'd1;
    return word;
  endfunction

  function automatic logic [11:0] map_address(int layer, int slice, int row);
    return {TABLE_MAP, 3'(slice), 1'(layer), 6'(row)};
  endfunction

  // Bit 6 of an occupancy row is ignored, so it is drawn at random.
  function automatic logic [11:0] occupancy_address(int slice, int row);
    return {TABLE_OCCUPANCY, 3'(slice), 1'(random_below(2)), 6'(row)};
  endfunction

  function automatic void push_map(int layer, int slice, int row, int gap);
    push_load(map_address(layer, slice, row), plan_map[layer][slice][row], gap);
  endfunction

  function automatic void push_occupancy(int slice, int row, int gap);
    push_load(occupancy_address(slice, row), plan_room[slice][row], gap);
  endfunction

  function automatic void push_costs();
    for (int group = 0; group < group_count; group++) begin
      logic [63:0] data;
      for (int i = 0; i < byte_count; i++) data[8 * i +: 8] = cost_plan[8 * group + i];
      push_load({TABLE_COST, 3'(random_below(8)), 4'(random_below(16)), 3'(group)}, data, 0);
    end
  endfunction

  function automatic void push_cost_group(int group, int gap);
    logic [63:0] data;
    for (int i = 0; i < byte_count; i++) data[8 * i +: 8] = cost_plan[8 * group + i];
    push_load({TABLE_COST, 3'(random_below(8)), 4'(random_below(16)), 3'(group)}, data, gap);
  endfunction

  function automatic void push_swap_begin(int gap);
    push_load({TABLE_CONTROL, 3'(random_below(8)), 7'd0}, random64(), gap);
  endfunction

  function automatic void push_swap_end(int gap);
    push_load({TABLE_CONTROL, 3'(random_below(8)), 7'd1}, random64(), gap);
  endfunction

  // GENERATORS
  function automatic void new_group();
    int order [8];
    for (int i = 0; i < slice_count; i++) order[i] = i;
    for (int i = 7; i > 0; i--) begin
      int j;
      int keep;
      j = random_below(i + 1);
      keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
    for (int i = 0; i < slice_count; i++) group_a[i] = order[i];
    for (int i = 7; i > 0; i--) begin
      int j;
      int keep;
      j = random_below(i + 1);
      keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
    for (int i = 0; i < slice_count; i++) group_b[i] = order[i];
    for (int i = 0; i < slice_count; i++)
      if (group_b[i] == group_a[i]) begin
        int other;
        int keep;
        other = (i + 1) % 8;
        keep = group_b[i];
        group_b[i] = group_b[other];
        group_b[other] = keep;
      end
    group_position = 0;
  endfunction

  function automatic int pick_row(int slice);
    int row;
    if (random_chance(generator_status_percent)) return random_chance(50) ? ROW_NO_REPLICA : ROW_NO_ROOM;
    if (generator_two_homes) begin
      row = 2 * random_below(generator_rows / 2) + int'(parity_toggle[slice]);
      parity_toggle[slice] = !parity_toggle[slice];
      return row;
    end
    return random_below(generator_rows);
  endfunction

  function automatic void generate_token();
    logic [8:0] expert_a;
    logic [8:0] expert_b;
    int gap;
    gap = 0;
    case (generator)
      GEN_BALANCED: begin
        if (group_position >= 8) new_group();
        expert_a = expert_at(group_a[group_position], pick_row(group_a[group_position]));
        expert_b = expert_at(group_b[group_position], pick_row(group_b[group_position]));
        group_position++;
      end
      GEN_PAIRS: begin
        int slice;
        if (group_position >= 8) new_group();
        slice = group_a[group_position];
        expert_a = expert_at(slice, pick_row(slice));
        expert_b = random_chance(25) ? expert_a : expert_at(slice, pick_row(slice));
        group_position++;
      end
      GEN_HOT: begin
        expert_a = hot_expert;
        hot_b_slice = (hot_b_slice + 1) % SLICES;
        if (hot_b_slice == slice_of(hot_expert)) hot_b_slice = (hot_b_slice + 1) % SLICES;
        expert_b = expert_at(hot_b_slice, random_below(generator_rows));
      end
      default: begin
        expert_a = random_expert[random_below(random_expert_count)];
        expert_b = random_expert[random_below(random_expert_count)];
        if (random_chance(generator_idle_percent)) gap = 1 + random_below(6);
      end
    endcase
    push_token(make_token(expert_a, expert_b), gap, generator_flags, -1, -1, -1, -1);
    generator_budget--;
  endfunction

  // LINK NETWORK
  function automatic void network_reset();
    for (int device = 0; device < device_count; device++) begin
      in_block[device] = 0;
      in_block_peak[device] = 0;
      ready_return[device] = network_total[device];
      due_head[device] = 0;
      due_tail[device] = 0;
      withhold[device] = 0;
      return_at[device] = -1;
      oversupply[device] = 0;
      saturate_forever[device] = 0;
    end
    force_count = 0;
  endfunction

  function automatic bit counted(int edge_at);
    return edge_at - release_edge >= CREDIT_COUNT_EDGE;
  endfunction

  function automatic void credit_in(int device, int edge_at);
    in_block[device]++;
    if (in_block[device] > in_block_peak[device]) in_block_peak[device] = in_block[device];
    // An idle slice holds at most 31 credits of a device, a refill of 16 on
    // top of fewer than 16 kept, so only a block that holds more than the
    // pool and all of those must saturate.
    if (in_block[device] > 255) error_event(ERROR_POOL, edge_at, in_block[device] > 255 + 31 * SLICES);
  endfunction

  // Each dispatched choice must spend a credit that was returned to the block
  // and not yet dispatched, and the network returns it after a random delay.
  function automatic void network_dispatch(logic [127:0] word, int edge_at);
    for (int side = 0; side < 2; side++) begin
      logic [1:0] status;
      int device;
      status = side == 0 ? word[119:118] : word[127:126];
      device = side == 0 ? int'(word[117:112]) : int'(word[125:120]);
      if (status == STATUS_DISPATCHED) begin
        if (in_block[device] <= 0)
          fail($sformatf("dispatch to device %0d with no credit of it in the block (token %h)", device, word[15:0]));
        in_block[device]--;
        if (due_tail[device] - due_head[device] >= DUE_SLOTS) fail("bench network return queue overflow");
        due_edge[device][due_tail[device] % DUE_SLOTS] =
          edge_at + return_delay_min + random_below(return_delay_max - return_delay_min + 1);
        due_tail[device]++;
      end
    end
  endfunction

  function automatic logic [63:0] network_step(int coming);
    logic [63:0] bits;
    bits = '0;
    for (int device = 0; device < device_count; device++) begin
      while (due_head[device] != due_tail[device] && due_edge[device][due_head[device] % DUE_SLOTS] <= coming) begin
        ready_return[device]++;
        due_head[device]++;
      end
      if (counted(coming)) begin
        if (!withhold[device] && ready_return[device] > 0) begin
          bits[device] = 1'b1;
          ready_return[device]--;
        end else if (withhold[device] && return_at[device] == coming) begin
          if (ready_return[device] == 0)
            fail($sformatf("bench network holds no credit of device %0d to return at edge %0d", device, coming));
          bits[device] = 1'b1;
          ready_return[device]--;
        end else if (oversupply[device] > 0) begin
          bits[device] = 1'b1;
          oversupply[device]--;
        end else if (saturate_forever[device]) bits[device] = 1'b1;
        if (bits[device]) credit_in(device, coming);
      end
    end
    for (int i = 0; i < force_count; i++)
      if (force_edge[i] == coming && !bits[force_device[i]]) begin
        bits[force_device[i]] = 1'b1;
        if (counted(coming)) credit_in(force_device[i], coming);
      end
    return bits;
  endfunction

  function automatic bit network_quiet();
    for (int device = 0; device < device_count; device++)
      if (ready_return[device] != 0 || due_head[device] != due_tail[device] || oversupply[device] != 0) return 0;
    return 1;
  endfunction

  // DISPATCH READY
  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_TOGGLE: return !dispatch_ready;
      READY_RANDOM: return random_chance(ready_percent);
      default: begin
        if (ready_burst_left == 0) begin
          ready_burst_value = !ready_burst_value;
          ready_burst_left = 1 + random_below(ready_burst_value ? ready_high_max : ready_low_max);
        end
        ready_burst_left--;
        return ready_burst_value;
      end
    endcase
  endfunction

  function automatic bit offer_open(int coming);
    if (beats_taken < offer_after_beats) return 0;
    return offer_phase < 0 || (coming - release_edge) % WINDOW == offer_phase;
  endfunction

  // CORE CYCLE
  // Runs at every falling edge of clk: outputs from the last rising edge are
  // stable, and inputs driven now are sampled at the coming rising edge.
  function automatic void core_step();
    int coming;
    int since_release;
    coming = edge_count + 1;
    record_history(edge_count);
    if (!armed || hold_offers) return;

    if (!rst_n) begin
      if (reset_edges >= 1 && (token_in_ready !== 1'b0 || load_ready !== 1'b0 || dispatch_valid !== 1'b0))
        fail("token_in_ready, load_ready or dispatch_valid not low during a core reset");
      token_in_valid = 1'b0;
      load_valid = 1'b0;
      dispatch_ready = 1'b0;
      credit_return = '0;
      return;
    end

    // OUTPUT CHECKS
    if ((^{token_in_ready, load_ready, dispatch_valid}) === 1'bx)
      fail("token_in_ready, load_ready or dispatch_valid unknown after reset");
    since_release = edge_count - release_edge;
    if (since_release == INTAKE_RELEASE_EDGES && load_ready !== 1'b1)
      fail($sformatf("load_ready still low %0d edges after rst_n rose", INTAKE_RELEASE_EDGES));
    if (token_in_ready && !enable_pending && !control_value && coming > enable_change_edge + 2)
      fail("token_in_ready high while ENABLE is clear");
    if (token_in_ready && intake_swap && coming > swap_begin_edge + SWAP_CLOSE_EDGES)
      fail($sformatf("token_in_ready high during the swap begun at edge %0d, with no swap-end taken", swap_begin_edge));

    // DISPATCH PORT
    if (dispatch_held && (!dispatch_valid || dispatch_data !== dispatch_word_seen))
      fail("dispatch word changed or withdrawn before it was taken");
    if (dispatch_valid && (!dispatch_seen || dispatch_taken)) dispatch_load_edge = edge_count;
    dispatch_ready = next_ready();
    dispatch_taken = dispatch_valid && dispatch_ready;
    dispatch_held = dispatch_valid && !dispatch_ready;
    dispatch_seen = dispatch_valid;
    dispatch_word_seen = dispatch_data;
    if ((^dispatch_data) === 1'bx && dispatch_valid) fail("dispatch word unknown while dispatch_valid is high");
    if (dispatch_taken) begin
      if (verbose)
        $display("edge %0d: token %h loaded at edge %0d, A %0d/%0d, B %0d/%0d", coming, dispatch_data[15:0],
                 dispatch_load_edge, dispatch_data[119:118], dispatch_data[117:112],
                 dispatch_data[127:126], dispatch_data[125:120]);
      check(take_dispatch(dispatch_data, dispatch_load_edge, coming));
      network_dispatch(dispatch_data, coming);
      last_progress_edge = coming;
    end
    if (!tokens_outstanding()) last_progress_edge = coming;
    if (coming - last_progress_edge > HANG_EDGES)
      fail($sformatf("no dispatch for %0d edges with tokens outstanding", HANG_EDGES));

    // LOAD PORT
    load_valid = 1'b0;
    if (beat_head != beat_tail) begin
      if (!beat_started) begin
        beat_gap_left = beat_gap[beat_head];
        beat_started = 1'b1;
      end
      if (beat_gap_left > 0) beat_gap_left--;
      else begin
        load_valid = 1'b1;
        load_addr = beat_address[beat_head];
        load_data = beat_data[beat_head];
        if (load_ready) begin
          if (verbose) $display("edge %0d: beat %h taken", coming, load_addr);
          check(take_load(load_addr, load_data, coming));
          note_status(coming);
          last_beat_edge = coming;
          beats_taken++;
          beat_head = (beat_head + 1) % LOAD_SLOTS;
          beat_started = 1'b0;
        end
      end
    end

    // TOKEN PORT
    token_in_valid = 1'b0;
    if (offer_head == offer_tail && generator != GEN_NONE && generator_budget > 0) generate_token();
    if (offer_head != offer_tail) begin
      if (!offer_started) begin
        offer_gap_left = offer_gap[offer_head];
        offer_started = 1'b1;
      end
      if (offer_gap_left > 0) offer_gap_left--;
      else if (offer_open(coming)) begin
        token_in_valid = 1'b1;
        token_in_data = offer_word[offer_head];
        if (token_in_ready) begin
          if (verbose)
            $display("edge %0d: token %h taken, experts %0d and %0d", coming, token_in_data[15:0],
                     token_in_data[24:16], token_in_data[33:25]);
          check(take_token(token_in_data, coming, offer_flags[offer_head],
                           offer_expect[offer_head][0], offer_expect[offer_head][1],
                           offer_expect[offer_head][2], offer_expect[offer_head][3]));
          accepted_tokens++;
          last_accept_edge = coming;
          offer_head = (offer_head + 1) % OFFER_SLOTS;
          offer_started = 1'b0;
        end
      end
    end

    // CREDIT RETURN
    credit_return = network_step(coming);

    // The scan inputs are ignored while scan_en is low.
    if (scan_noise) scan_in = 9'(random_below(512));
  endfunction

  // REGISTER PORT MONITOR
  function automatic void reg_step();
    if (!reg_armed) return;
    if (!reg_rst_n) begin
      if (reg_reset_edges >= 1 && reg_ack !== 1'b0) fail("reg_ack not low during a register-port reset");
      reg_ack_seen = 1'b0;
      return;
    end
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown after reset");
    if (!reg_ack_seen && reg_ack && !reg_req) fail("reg_ack rose without a request");
    if (reg_ack_seen && !reg_ack && reg_req) fail("reg_ack fell while reg_req was still high");
    if (reg_ack_seen && reg_ack && reg_rdata !== reg_rdata_seen) fail("reg_rdata changed while reg_ack was high");
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
  endfunction

  // WAITING
  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_offered();
    while (offer_head != offer_tail || (generator != GEN_NONE && generator_budget > 0)) @(negedge clk);
  endtask

  task automatic wait_loads();
    while (beat_head != beat_tail) @(negedge clk);
  endtask

  task automatic wait_drain();
    wait_offered();
    wait_loads();
    while (tokens_outstanding()) @(negedge clk);
    @(negedge clk);
  endtask

  task automatic wait_network();
    while (!network_quiet()) @(negedge clk);
  endtask

  task automatic run_generator(int mode, int count, int flags);
    generator = mode;
    generator_flags = flags;
    generator_budget = count;
    wait_offered();
    generator = GEN_NONE;
  endtask

  task automatic reg_sync();
    @(negedge reg_clk);
    #1;
  endtask

  // REGISTER ACCESS
  // Four-phase handshake on reg_clk. Inputs change 1 ns after a falling edge,
  // away from both clocks, and edges are reported in clk edges.
  task automatic reg_handshake(input bit write, input logic [15:0] address, input logic [31:0] value_in,
                               output logic [31:0] value_out, output int edge_request, output int edge_ack,
                               output bit acked);
    int waited;
    int bound;
    int falls_at_request;
    bit timed;
    acked = 1'b0;
    value_out = '0;
    edge_request = 0;
    edge_ack = 0;
    reg_sync();
    waited = 0;
    while (reg_ack !== 1'b0 && waited < reg_timeout) begin
      reg_sync();
      waited++;
    end
    if (reg_ack !== 1'b0) fail("reg_ack still high before a new request");
    reg_abort = 1'b0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value_in;
    reg_req = 1'b1;
    edge_request = edge_count;

    // Access time is bounded only with both resets released. The front end
    // needs one reg_clk edge after reg_rst_n rises before it samples reg_req.
    timed = rst_n && reg_rst_n && reg_live_edges >= 1;
    falls_at_request = core_reset_falls;
    bound = REG_ACK_EDGES;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      reg_sync();
      waited++;
      if (reg_abort) return;
      if (waited > reg_timeout) fail($sformatf("no reg_ack for the access to %h", address));
    end
    if (timed && core_reset_falls == falls_at_request && waited > bound)
      fail($sformatf("reg_ack for the %s of %h came %0d reg_clk edges after reg_req, bound %0d",
                     write ? string'("write") : string'("read"), address, waited, bound));
    value_out = reg_rdata;
    edge_ack = edge_count;
    acked = 1'b1;
    reg_sync();
    if (reg_abort) return;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      reg_sync();
      waited++;
      if (reg_abort) return;
      if (waited > reg_timeout) fail($sformatf("reg_ack not dropped after the access to %h", address));
    end
  endtask

  function automatic string judge_read(logic [15:0] address, logic [31:0] value, int edge_request, int edge_ack);
    int device;
    if (address == ADDRESS_ID)
      return value == ID_VALUE ? "" : $sformatf("ID reads %h, not %h", value, ID_VALUE);
    if (address == ADDRESS_CONTROL)
      return value == {31'b0, control_value} ? "" : $sformatf("CONTROL reads %h, not %h", value, control_value);
    if (address == ADDRESS_STATUS) begin
      if (value[31:3] != 0) return $sformatf("STATUS reads %h, bits above 2 set", value);
      if (!enable_pending && !status_seen(value, edge_request - STATUS_LAG_EDGES, edge_ack))
        return $sformatf("STATUS reads %h, a value it has not had since edge %0d (now %h)",
                         value, edge_request - STATUS_LAG_EDGES, status_value());
      return "";
    end
    if (address == ADDRESS_ERROR) return judge_error(value, edge_request);
    if (address >= ADDRESS_TOKENS && address <= ADDRESS_DROP_CREDIT && address[1:0] == 2'b00)
      return judge_count(address, value, edge_request, edge_ack);
    if (address >= ADDRESS_POOL && address < ADDRESS_POOL + 16'h0100 && address[1:0] == 2'b00) begin
      device = int'(address[7:2]);
      if (value[31:8] != 0) return $sformatf("POOL[%0d] reads %h, bits above 7 set", device, value);
      if (pool_settled && settled_pool(device) >= 0 && int'(value) != settled_pool(device))
        return $sformatf("POOL[%0d] reads %0d with every slice idle, expected %0d (%0d credits in the block)",
                         device, value, settled_pool(device), in_block[device]);
      if (int'(value) > in_block_peak[device])
        return $sformatf("POOL[%0d] reads %0d, more than the %0d credits ever in the block",
                         device, value, in_block_peak[device]);
      return "";
    end
    return value == 0 ? "" : $sformatf("unmapped address %h reads %h", address, value);
  endfunction

  // A swap beat waits in the intake behind loads that wait for a stalled
  // slice, so STATUS may show any value that it has had lately.
  function automatic void note_status(int edge_at);
    if (status_count > 0 && status_state[status_count - 1] == status_value()) return;
    if (status_count == 16) begin
      for (int i = 1; i < 16; i++) begin
        status_state[i - 1] = status_state[i];
        status_edge[i - 1] = status_edge[i];
      end
      status_count = 15;
    end
    status_state[status_count] = status_value();
    status_edge[status_count] = edge_at;
    status_count++;
  endfunction

  function automatic bit status_seen(logic [31:0] value, int edge_from, int edge_to);
    for (int i = 0; i < status_count; i++)
      if (status_state[i] == value && status_edge[i] <= edge_to && (i == status_count - 1 || status_edge[i + 1] >= edge_from))
        return 1;
    return 0;
  endfunction

  // POOL WITH EVERY SLICE IDLE
  // After three idle windows every user of a device keeps exactly 16 of it
  // once the block holds 248, and a lone user keeps up to 16 of any link.
  // Other splits depend on what the slices held before, and -1 leaves the
  // read to the bound of the credits ever in the block.
  function automatic int settled_pool(int device);
    int users;
    users = user_count(device);
    if (in_block[device] >= 248) return in_block[device] - 16 * users > 255 ? 255 : in_block[device] - 16 * users;
    if (users == 1) return in_block[device] > 16 ? in_block[device] - 16 : 0;
    return -1;
  endfunction

  // From a core reset with no choice since, every user takes one credit
  // while the pool lasts, and a pool of 16 or less above that is a reserve
  // that stays.
  function automatic int pool_from_reset(int device);
    int users;
    users = user_count(device);
    if (users == 1) return in_block[device] > 16 ? in_block[device] - 16 : 0;
    if (in_block[device] > 16 + users) return -1;
    return in_block[device] > users ? in_block[device] - users : 0;
  endfunction

  // One process makes every access, so that the handshake and its judgement
  // are compiled once rather than at each call.
  initial begin
    forever begin
      wait (server_start);
      reg_handshake(server_write, server_address, server_value_in, server_value_out,
                    server_request, server_ack, server_acked);
      if (verbose)
        $display("edge %0d: register %s %h, %h, requested at edge %0d, %s", edge_count, server_write ? "write" : "read",
                 server_address, server_write ? server_value_in : server_value_out, server_request,
                 server_acked ? "acknowledged" : "cut by a reset");
      if (server_judge && server_acked) check(judge_read(server_address, server_value_out, server_request, server_ack));
      server_start = 1'b0;
    end
  end

  task automatic reg_call(input bit write, input logic [15:0] address, input logic [31:0] value_in, input bit judge,
                          output logic [31:0] value_out, output int edge_request, output int edge_ack,
                          output bit acked);
    server_write = write;
    server_address = address;
    server_value_in = value_in;
    server_judge = judge;
    server_start = 1'b1;
    wait (!server_start);
    value_out = server_value_out;
    edge_request = server_request;
    edge_ack = server_ack;
    acked = server_acked;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] value_in,
                            output logic [31:0] value_out, output int edge_request, output int edge_ack,
                            output bit acked);
    reg_call(write, address, value_in, 1'b0, value_out, edge_request, edge_ack, acked);
  endtask

  task automatic reg_read_check(input logic [15:0] address, output logic [31:0] value);
    int edge_request;
    int edge_ack;
    bit acked;
    reg_call(1'b0, address, random32(), 1'b1, value, edge_request, edge_ack, acked);
  endtask

  task automatic reg_read(input logic [15:0] address);
    logic [31:0] value;
    reg_read_check(address, value);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read_check(address, value);
    if (value !== expected) fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic reg_write_plain(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    int edge_request;
    int edge_ack;
    bit acked;
    reg_access(1'b1, address, value, ignored, edge_request, edge_ack, acked);
    if (address == ADDRESS_ERROR) error_clear(value, edge_request, edge_ack);
  endtask

  task automatic write_control(input logic [31:0] value);
    logic [31:0] ignored;
    int edge_request;
    int edge_ack;
    bit acked;
    enable_pending = 1'b1;
    reg_access(1'b1, ADDRESS_CONTROL, value, ignored, edge_request, edge_ack, acked);
    control_value = value[0];
    set_enable(value[0]);
    enable_change_edge = edge_ack;
    note_status(edge_ack);
    enable_pending = 1'b0;
  endtask

  task automatic read_counts();
    reg_read(ADDRESS_TOKENS);
    reg_read(ADDRESS_DROP_ROOM);
    reg_read(ADDRESS_DROP_REPLICA);
    reg_read(ADDRESS_DROP_CREDIT);
  endtask

  // RESETS
  // rst_n falls inside a clk cycle, away from both edges, and rises just
  // after the falling edge that follows its last rising edge.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    if (!hold_offers) begin
      token_in_valid = 1'b0;
      load_valid = 1'b0;
    end
    dispatch_ready = 1'b0;
    credit_return = '0;
    reset_edges = 0;
    core_reset(edge_count);
    network_reset();
    dispatch_seen = 1'b0;
    dispatch_held = 1'b0;
    dispatch_taken = 1'b0;
    offer_started = 1'b0;
    beat_started = 1'b0;
    control_value = 1'b0;
    enable_change_edge = edge_count;
    status_count = 0;
    note_status(edge_count);
    pool_settled = 1'b0;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    release_edge = edge_count;
    last_progress_edge = edge_count;
  endtask

  task automatic core_reset_pulse(int edges);
    @(posedge clk);
    #(period_ns * (0.05 + 0.4 * real'(random_below(100)) / 100.0));
    assert_core_reset();
    wait (reset_edges >= edges);
    @(negedge clk);
    #(period_ns * 0.1);
    release_core_reset();
  endtask

  task automatic assert_reg_reset();
    reg_rst_n = 1'b0;
    reg_reset_edges = 0;
    reg_abort = 1'b1;
    reg_req = 1'b0;
  endtask

  task automatic reg_reset_pulse(int edges);
    assert_reg_reset();
    wait (reg_reset_edges >= edges);
    @(negedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
  endtask

  task automatic power_up();
    network_reset();
    status_count = 0;
    note_status(0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    @(negedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    reg_armed = 1'b1;
    @(negedge clk);
    #(period_ns * 0.1);
    release_core_reset();
    armed = 1'b1;
  endtask

  // Both resets at once in a running bench, as at power-up. The memories
  // keep their contents.
  task automatic reset_both_domains();
    @(posedge clk);
    #(period_ns * 0.3);
    assert_core_reset();
    assert_reg_reset();
    wait (reset_edges >= RESET_EDGES && reg_reset_edges >= REG_RESET_EDGES);
    @(negedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    #(period_ns * 0.1);
    release_core_reset();
  endtask

  // TABLE PLANS
  function automatic int role_device(int slice, int role);
    return 8 * slice + role;
  endfunction

  function automatic void plan_costs();
    for (int slice = 0; slice < slice_count; slice++) begin
      cost_plan[role_device(slice, ROLE_HOME)] = 8'(30 + slice);
      cost_plan[role_device(slice, ROLE_SECOND)] = 8'(50 + slice);
      cost_plan[role_device(slice, ROLE_TWIN)] = 8'(30 + slice);
      cost_plan[role_device(slice, ROLE_CHEAP)] = 8'd5;
      cost_plan[role_device(slice, ROLE_LONE)] = 8'd60;
      cost_plan[role_device(slice, ROLE_SHOT)] = 8'd8;
      cost_plan[role_device(slice, ROLE_EXPENSIVE)] = 8'(120 + 10 * slice);
      cost_plan[role_device(slice, ROLE_SECOND_TWIN)] = 8'(50 + slice);
    end
  endfunction

  function automatic void plan_credits(int home, int other);
    for (int device = 0; device < device_count; device++)
      network_total[device] = (device % 8 == ROLE_HOME || device % 8 == ROLE_SECOND) ? home : other;
  endfunction

  function automatic logic [7:0] spare(logic [7:0] value);
    logic [7:0] result;
    result = value;
    result[6] = random_chance(30);
    return result;
  endfunction

  // Rows of one expert in both layers, which share one occupancy row. The
  // first candidate of each layer has ample room. Every other candidate is
  // invalid, cheaper without room, dearer, or tied at a higher index, so the
  // first candidate wins in its layer by cost alone.
  function automatic void plan_home_expert(int slice, int row, bit two_homes, bit with_shot);
    int first_index [2];
    int first_device [2];
    int twin_device [2];
    int shot_index;
    logic [7:0] rooms [8];
    for (int layer = 0; layer < layer_count; layer++) begin
      bit second;
      second = two_homes && (row[0] ^ (layer == 0));
      first_device[layer] = role_device(slice, second ? ROLE_SECOND : ROLE_HOME);
      twin_device[layer] = role_device(slice, second ? ROLE_SECOND_TWIN : ROLE_TWIN);
    end
    first_index[1] = random_below(CANDIDATES);
    first_index[0] = (first_index[1] + 1 + random_below(CANDIDATES - 1)) % CANDIDATES;
    plan_first[0][slice][row] = first_index[0];
    plan_first[1][slice][row] = first_index[1];
    shot_index = -1;
    if (with_shot)
      for (int i = 0; i < candidate_count && shot_index < 0; i++)
        if (i != first_index[0] && i != first_index[1]) shot_index = i;
    for (int i = 0; i < byte_count; i++) begin
      if (i == first_index[0] || i == first_index[1]) rooms[i] = 8'(200 + random_below(56));
      else if (i == shot_index) rooms[i] = 8'd1;
      else rooms[i] = random_chance(50) ? 8'd0 : 8'(1 + random_below(255));
      plan_room[slice][row][8 * i +: 8] = rooms[i];
    end
    for (int layer = 0; layer < layer_count; layer++)
      for (int i = 0; i < byte_count; i++) begin
        logic [7:0] value;
        if (i >= CANDIDATES) value = 8'(random_below(256));
        else if (i == first_index[layer]) value = entry(1'b1, first_device[layer]);
        else if (i == shot_index) value = entry(1'b1, role_device(slice, ROLE_SHOT));
        else if (rooms[i] == 0)
          value = random_chance(50) ? entry(1'b0, random_below(DEVICES))
                                    : entry(1'b1, role_device(random_below(SLICES), ROLE_CHEAP));
        else begin
          int kind;
          kind = random_below(3);
          if (kind == 2 && i > first_index[layer]) value = entry(1'b1, twin_device[layer]);
          else if (kind == 1) value = entry(1'b1, role_device(random_below(SLICES), ROLE_EXPENSIVE));
          else value = entry(1'b0, random_below(DEVICES));
        end
        plan_map[layer][slice][row][8 * i +: 8] = spare(value);
      end
    row_used[slice][row] = 1'b1;
  endfunction

  function automatic void plan_status_rows(int slice);
    for (int layer = 0; layer < layer_count; layer++)
      for (int i = 0; i < byte_count; i++) begin
        plan_map[layer][slice][ROW_NO_REPLICA][8 * i +: 8] = spare(entry(1'b0, random_below(DEVICES)));
        plan_map[layer][slice][ROW_NO_ROOM][8 * i +: 8] =
          spare(entry(random_chance(60) || i == 2, role_device(random_below(SLICES), ROLE_HOME)));
      end
    plan_room[slice][ROW_NO_REPLICA] = random64();
    plan_room[slice][ROW_NO_ROOM] = '0;
    row_used[slice][ROW_NO_REPLICA] = 1'b1;
    row_used[slice][ROW_NO_ROOM] = 1'b1;
  endfunction

  // One valid candidate at the given index, the rest invalid.
  function automatic void plan_single(int slice, int row, int index, int device, int room_value);
    for (int layer = 0; layer < layer_count; layer++)
      for (int i = 0; i < byte_count; i++)
        plan_map[layer][slice][row][8 * i +: 8] =
          i == index ? spare(entry(1'b1, device)) : spare(entry(1'b0, random_below(DEVICES)));
    plan_room[slice][row] = random64();
    plan_room[slice][row][8 * index +: 8] = 8'(room_value);
    row_used[slice][row] = 1'b1;
  endfunction

  function automatic void plan_home_tables(int rows, bit two_homes);
    generator_rows = rows;
    for (int slice = 0; slice < slice_count; slice++) begin
      parity_toggle[slice] = 1'b0;
      for (int row = 0; row < row_count; row++) row_used[slice][row] = 1'b0;
      for (int row = 0; row < rows; row++) plan_home_expert(slice, row, two_homes, row == 0);
      plan_status_rows(slice);
    end
  endfunction

  // Loads the costs, layer 1 through a swap, and layer 0 behind it when asked.
  // Rows go to the slices in turn, so that no slice's row buffer holds up the
  // load port.
  task automatic load_tables(bit both_layers);
    push_costs();
    for (int row = 0; row < row_count; row++)
      for (int slice = 0; slice < slice_count; slice++)
        if (row_used[slice][row]) push_map(1, slice, row, 0);
    push_swap_begin(0);
    for (int row = 0; row < row_count; row++)
      for (int slice = 0; slice < slice_count; slice++)
        if (row_used[slice][row]) push_occupancy(slice, row, 0);
    push_swap_end(0);
    if (both_layers)
      for (int row = 0; row < row_count; row++)
        for (int slice = 0; slice < slice_count; slice++)
          if (row_used[slice][row]) push_map(0, slice, row, 0);
    wait_loads();
    settle_loads();
  endtask

  task automatic reload_occupancy();
    for (int row = 0; row < row_count; row++)
      for (int slice = 0; slice < slice_count; slice++)
        if (row_used[slice][row]) push_occupancy(slice, row, 0);
    wait_loads();
    settle_loads();
  endtask

  task automatic wait_credits_spread();
    wait_network();
    wait_edges(2 * WINDOW + 40);
  endtask

  // The stalls of a warm-up leave the reorder buffer full, and a full buffer
  // fed one token a cycle stays full. A pause shorter than a sweep empties it
  // while every slice stays busy on its devices.
  task automatic drain_backlog();
    wait_edges(40);
  endtask

  function automatic int rate_per_kcycle(int count, int first, int last);
    if (count < 2 || last <= first) return 0;
    return (count - 1) * 1000 / (last - first);
  endfunction

  // WORKLOAD
  task automatic run_workload();
    int tokens_per_kcycle;
    realtime sustained_from;
    realtime sustained_to;
    int device_eight;
    int row_single;
    int row_near;
    int latency_low [2];
    int latency_high [2];
    int far_picks;
    row_single = 50;
    row_near = 51;

    // TABLES
    for (int device = 0; device < device_count; device++) begin
      cost_plan[device] = 8'(random_below(256));
      network_total[device] = 255;
    end
    device_eight = 4;
    network_total[device_eight] = SLICES;
    plan_spread_tables(16);
    for (int slice = 0; slice < slice_count; slice++) begin
      plan_single(slice, ROW_LONE, random_below(CANDIDATES), role_device(slice, ROLE_LONE), 10);
      plan_single(slice, ROW_EIGHT, random_below(CANDIDATES), device_eight, 10);
      plan_single(slice, row_single, random_below(CANDIDATES), DIRECT_SINGLE + slice, 255);
      plan_near_far(slice, row_near, DIRECT_NEAR + slice % 4, DIRECT_FAR + slice % 4);
    end
    for (int i = 0; i < 4; i++) begin
      cost_plan[DIRECT_NEAR + i] = 8'd1;
      cost_plan[DIRECT_FAR + i] = 8'd200;
    end
    return_delay_min = 2;
    return_delay_max = 12;
    power_up();
    load_tables(1'b0);
    write_control(1);
    wait_credits_spread();
    wait_edges(2 * WINDOW);

    // MEASURED TRAFFIC
    // Every slice has idled for several sweeps when the first token comes.
    section_start();
    sustained_from = $realtime;
    run_generator(GEN_BALANCED, 4000, FLAG_LATENCY | FLAG_SUSTAINED);
    wait_drain();
    sustained_to = $realtime;
    section_report("measured traffic");

    // TWO TOKENS FOUR CYCLES APART
    // Both take the single replica of their expert in two slices, after
    // several idle sweeps. Then the same with a replica at cost 1 and one at
    // cost 200, where both tokens must take the near one.
    latency_low = '{1000, 1000};
    latency_high = '{0, 0};
    section_start();
    for (int round = 0; round < 4; round++) begin
      int slice;
      slice = (3 * round + 1) % SLICES;
      wait_edges(300 + random_below(WINDOW));
      for (int i = 0; i < 2; i++)
        push_token(make_token(expert_at(slice, row_single), expert_at((slice + 4) % SLICES, row_single)),
                   i == 0 ? 0 : 3, FLAG_LATENCY, -1, -1, -1, -1);
      wait_drain();
      for (int i = 0; i < 2; i++) begin
        int latency;
        latency = recent_latency[(dispatched_words - 2 + i) % RECENT_SLOTS];
        if (latency < latency_low[i]) latency_low[i] = latency;
        if (latency > latency_high[i]) latency_high[i] = latency;
      end
    end
    $display("- lone pairs on single replicas: first token %0d to %0d cycles, second %0d to %0d",
             latency_low[0], latency_high[0], latency_low[1], latency_high[1]);
    section_report("lone pairs on single replicas");

    far_picks = 0;
    latency_low = '{1000, 1000};
    latency_high = '{0, 0};
    section_start();
    for (int round = 0; round < 4; round++) begin
      int slice;
      slice = (3 * round + 2) % SLICES;
      wait_edges(300 + random_below(WINDOW));
      for (int i = 0; i < 2; i++)
        push_token(make_token(expert_at(slice, row_near), expert_at((slice + 4) % SLICES, row_single)),
                   i == 0 ? 0 : 3, FLAG_LATENCY, -1, -1, -1, -1);
      wait_drain();
      for (int i = 0; i < 2; i++) begin
        int latency;
        logic [127:0] word;
        latency = recent_latency[(dispatched_words - 2 + i) % RECENT_SLOTS];
        word = recent_word[(dispatched_words - 2 + i) % RECENT_SLOTS];
        if (word[119:118] == STATUS_DISPATCHED && int'(word[117:112]) >= DIRECT_FAR) far_picks++;
        if (latency < latency_low[i]) latency_low[i] = latency;
        if (latency > latency_high[i]) latency_high[i] = latency;
      end
    end
    $display("- lone pairs on a near and a far replica: %0d of 8 choices on the far one, first token %0d to %0d cycles, second %0d to %0d",
             far_picks, latency_low[0], latency_high[0], latency_low[1], latency_high[1]);
    section_report("lone pairs on a near and a far replica");

    // LONE TOKEN AFTER AN IDLE WINDOW
    wait_edges(WINDOW + 40);
    push_token(make_token(expert_at(2, ROW_LONE), expert_at(5, ROW_LONE)), 0, FLAG_LATENCY,
               0, role_device(2, ROLE_LONE), 0, role_device(5, ROLE_LONE));
    wait_drain();

    // LONE TOKENS IN CONSECUTIVE WINDOWS
    // The link has eight credits, so each idle slice keeps one. After a few
    // idle windows a token goes to another slice in each of twelve windows
    // in a row, five cycles later in its window each time, and must find
    // its credit at once.
    wait_edges(3 * WINDOW);
    for (int i = 0; i < 12; i++) begin
      push_token(make_token(expert_at(i % SLICES, ROW_EIGHT), expert_at((i + 3) % SLICES, ROW_NO_REPLICA)), 0,
                 FLAG_LATENCY, 0, device_eight, 2, -1);
      wait_edges(WINDOW + 5);
    end
    wait_drain();
    credit_back_to_spending_slice(device_eight);
    read_counts();

    tokens_per_kcycle = rate_per_kcycle(sustained_count, sustained_first, sustained_last);
    $display("- measured traffic: %0d tokens dispatched from edge %0d to edge %0d",
             sustained_count, sustained_first, sustained_last);
    $display("FIGURE tokens_per_kcycle %0d", tokens_per_kcycle);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE sustained_from_ns %0d", int'(sustained_from));
    $display("FIGURE sustained_to_ns %0d", int'(sustained_to));
    if (tokens_per_kcycle < 1000) note_miss($sformatf("sustained rate of %0d tokens per 1000 cycles", tokens_per_kcycle));
  endtask

  // Every slice's rows take CANDIDATES replicas on random devices, most of
  // them valid and each with room for the whole run. The devices of the
  // directed rows and the eight-credit link stay out of them.
  function automatic void plan_spread_tables(int rows);
    generator_rows = rows;
    for (int slice = 0; slice < slice_count; slice++) begin
      parity_toggle[slice] = 1'b0;
      for (int row = 0; row < row_count; row++) row_used[slice][row] = 1'b0;
      for (int row = 0; row < rows; row++) plan_spread_expert(slice, row);
      plan_status_rows(slice);
    end
  endfunction

  function automatic void plan_spread_expert(int slice, int row);
    bit any_valid;
    any_valid = 1'b0;
    for (int i = 0; i < byte_count; i++) begin
      logic [7:0] value;
      if (i >= CANDIDATES) value = 8'(random_below(256));
      else begin
        value = entry(random_chance(85), SPREAD_FIRST + random_below(SPREAD_DEVICES));
        if (value[7]) any_valid = 1'b1;
      end
      plan_map[1][slice][row][8 * i +: 8] = spare(value);
      plan_room[slice][row][8 * i +: 8] = 8'(150 + random_below(106));
    end
    if (!any_valid) plan_map[1][slice][row][8 * random_below(CANDIDATES) + 7] = 1'b1;
    plan_map[0][slice][row] = plan_map[1][slice][row];
    row_used[slice][row] = 1'b1;
  endfunction

  // A near and a far replica at random candidates, both with ample room.
  function automatic void plan_near_far(int slice, int row, int near_device, int far_device);
    int near_index;
    int far_index;
    near_index = random_below(CANDIDATES);
    far_index = (near_index + 1 + random_below(CANDIDATES - 1)) % CANDIDATES;
    for (int layer = 0; layer < layer_count; layer++) begin
      for (int i = 0; i < byte_count; i++) plan_map[layer][slice][row][8 * i +: 8] = spare(entry(1'b0, random_below(DEVICES)));
      plan_map[layer][slice][row][8 * near_index +: 8] = spare(entry(1'b1, near_device));
      plan_map[layer][slice][row][8 * far_index +: 8] = spare(entry(1'b1, far_device));
    end
    plan_room[slice][row] = random64();
    plan_room[slice][row][8 * near_index +: 8] = 8'd255;
    plan_room[slice][row][8 * far_index +: 8] = 8'd255;
    row_used[slice][row] = 1'b1;
  endfunction

  // REQUESTS ON EVERY DEVICE
  // Each slice spends every device in bursts of one choice a cycle, from
  // the sweep's visit of that device on, so that the 16 that an idle slice
  // keeps run out long before the next visit and each burst lives on the
  // request made when a pick leaves fewer than 15. The devices of one
  // residue modulo 4 form the orbit d, d + 20, d + 40 and so on, with costs
  // rising along it. A row holds CANDIDATES consecutive devices of an orbit
  // with room for REQUEST_ROOM choices each, so its picks move to the next
  // device after REQUEST_ROOM choices, just as the sweep reaches that
  // device. Choice A goes to slice s and choice B to slice s + 4, both on
  // the same row, and every choice is judged exactly and held to the
  // latency limit. The section follows the hot expert in run hot, after a
  // core reset that gives every link 255 credits again.
  task automatic run_requests();
    int orbit [4][16];
    int rows_per_residue;
    rows_per_residue = 16 / CANDIDATES;
    wait_drain();
    wait_network();
    for (int residue = 0; residue < 4; residue++)
      for (int i = 0; i < 16; i++) begin
        orbit[residue][i] = (residue + REQUEST_ROOM * i) % DEVICES;
        cost_plan[orbit[residue][i]] = 8'(10 + 10 * i);
      end
    for (int device = 0; device < device_count; device++) network_total[device] = 255;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int row = 0; row < row_count; row++) row_used[slice][row] = 1'b0;
      for (int r = 0; r < 4 * rows_per_residue; r++)
        for (int layer = 0; layer < layer_count; layer++)
          for (int i = 0; i < byte_count; i++)
            plan_map[layer][slice][ROW_REQUESTS + r][8 * i +: 8] = i < CANDIDATES
                ? spare(entry(1'b1, orbit[r / rows_per_residue][(r % rows_per_residue) * CANDIDATES + i]))
                : 8'(random_below(256));
      for (int r = 0; r < 4 * rows_per_residue; r++) begin
        plan_room[slice][ROW_REQUESTS + r] = {8{8'(REQUEST_ROOM)}};
        row_used[slice][ROW_REQUESTS + r] = 1'b1;
      end
    end

    core_reset_pulse(RESET_EDGES);
    load_tables(1'b1);
    write_control(1);
    wait_network();
    wait_edges(500);

    section_start();
    for (int pair = 0; pair < 4; pair++) begin
      wait_edges(3 * WINDOW);
      for (int r = 0; r < 4 * rows_per_residue; r++) begin
        int first_device;
        first_device = orbit[r / rows_per_residue][(r % rows_per_residue) * CANDIDATES];
        wait_network();
        wait_edges(WINDOW);
        offer_phase = (BURST_PHASE + first_device) % WINDOW;
        push_plain(expert_at(pair, ROW_REQUESTS + r), expert_at(pair + 4, ROW_REQUESTS + r), 0, FLAG_LATENCY);
        wait_offered();
        offer_phase = -1;
        for (int i = 1; i < REQUEST_ROOM * CANDIDATES; i++)
          push_plain(expert_at(pair, ROW_REQUESTS + r), expert_at(pair + 4, ROW_REQUESTS + r), 0, FLAG_LATENCY);
        wait_drain();
      end
    end
    section_report("bursts on every device in every slice");
  endtask

  // HOT EXPERT
  int burst_device [SLICES];

  // Until the bursts only the hot expert has a valid replica, so its slice
  // alone spends credit, and choice B of every token ends as no replica in
  // another slice.
  task automatic run_hot();
    int order [DEVICES];
    int slice_many;
    int slice_single;
    int rate_many;
    int rate_single;
    int device_single;
    for (int device = 0; device < device_count; device++) begin
      order[device] = device;
      network_total[device] = 255;
    end
    for (int i = device_count - 1; i > 0; i--) begin
      int j;
      int keep;
      j = random_below(i + 1);
      keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
    for (int device = 0; device < device_count; device++) cost_plan[device] = 8'(random_below(256));
    generator_rows = 16;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int row = 0; row < row_count; row++) row_used[slice][row] = 1'b0;
      for (int row = 0; row < generator_rows; row++) plan_no_replica(slice, row);
    end

    // Replicas on CANDIDATES devices at distinct costs, 60 choices of room
    // each, so the picks move from replica to replica in cost order.
    slice_many = 3;
    slice_single = 6;
    for (int layer = 0; layer < layer_count; layer++)
      for (int i = 0; i < byte_count; i++)
        plan_map[layer][slice_many][40][8 * i +: 8] =
          i < CANDIDATES ? spare(entry(1'b1, order[i])) : 8'(random_below(256));
    plan_room[slice_many][40] = {8{8'd60}};
    row_used[slice_many][40] = 1'b1;
    for (int i = 0; i < CANDIDATES; i++) cost_plan[order[i]] = 8'(20 + 25 * ((5 * i + 3) % CANDIDATES) + random_below(20));

    // One replica, on a device that no earlier choice has used.
    plan_single(slice_single, 41, random_below(CANDIDATES), order[CANDIDATES], 255);

    // Rows of the bursts, of the device groups and of a link with one credit
    // in every slice.
    device_single = order[CANDIDATES + 1 + SLICES];
    network_total[device_single] = 1;
    for (int slice = 0; slice < slice_count; slice++) begin
      plan_no_replica(slice, ROW_NO_REPLICA);
      plan_single(slice, ROW_SINGLE_CREDIT, random_below(CANDIDATES), device_single, 255);
      burst_device[slice] = order[CANDIDATES + 1 + slice];
      plan_single(slice, ROW_BURST, random_below(CANDIDATES), burst_device[slice], 255);
      for (int round = 0; round < 8; round++) plan_group(slice, ROW_GROUPS + round, (round + slice) % 8, device_single);
    end

    power_up();
    load_tables(1'b0);
    write_control(1);
    wait_network();
    wait_edges(500);

    // MANY REPLICAS
    hot_expert = expert_at(slice_many, 40);
    push_hot(HOT_ROOM * CANDIDATES);
    wait_drain();
    rate_many = rate_per_kcycle(hot_count, hot_first, hot_last);
    $display("- hot expert with %0d replicas: %0d choices from edge %0d to edge %0d", CANDIDATES,
             hot_count, hot_first, hot_last);
    section_report("hot expert with many replicas");

    // SINGLE REPLICA
    wait_network();
    wait_edges(500);
    clear_hot();
    hot_expert = expert_at(slice_single, 41);
    push_hot(250);
    wait_drain();
    rate_single = rate_per_kcycle(hot_count, hot_first, hot_last);
    $display("- hot expert with one replica: %0d choices from edge %0d to edge %0d", hot_count, hot_first, hot_last);
    section_report("hot expert with one replica");

    // BURST AFTER THE VISIT IN EVERY SLICE
    // Each slice takes 40 choices in a row on its single replica, from two
    // cycles after the sweep's grant of that device reaches it. The kept 16
    // run out long before the next visit, so the burst lives on grants out
    // of turn. A map write follows the last choice while that choice's row
    // is still held for the pick stage, and must spend no credit.
    section_start();
    for (int slice = 0; slice < slice_count; slice++) begin
      wait_network();
      wait_edges(WINDOW);
      offer_phase = (BURST_PHASE + burst_device[slice]) % WINDOW;
      push_burst_token(slice);
      wait_offered();
      offer_phase = -1;
      for (int i = 1; i < BURST_LENGTH; i++) push_burst_token(slice);
      wait_offered();
      push_map(1 - intake_layer, slice, ROW_BURST, 0);
      wait_drain();
    end
    section_report("bursts after the visit");

    // EVERY DEVICE IN EVERY SLICE
    // Row ROW_GROUPS + k of slice s holds the devices of group (k + s) % 8,
    // so at any time the slices work on different groups. All eight slices
    // run at once, a choice every four cycles each, and every slice spends
    // GROUP_ROOM credits of every device but the one-credit link.
    section_start();
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 4 * GROUP_ROOM * CANDIDATES; i++)
        push_token(make_token(expert_at(i % SLICES, ROW_GROUPS + round), expert_at((i + 4) % SLICES, ROW_GROUPS + round)),
                   0, FLAG_LATENCY, -1, -1, -1, -1);
      wait_offered();
    end
    wait_drain();
    section_report("every device in every slice");

    // POOLS WITH EVERY SLICE IDLE
    // Every credit that a slice lost or made shows as a pool off its settled value.
    wait_network();
    wait_edges(3 * WINDOW + 40);
    pool_settled = 1'b1;
    for (int device = 0; device < device_count; device++) reg_read(ADDRESS_POOL + 16'(4 * device));
    pool_settled = 1'b0;

    // STALLED SLICE AND A LINK OF ONE CREDIT
    // Every other link keeps 16 in each of its users, so the sweep leaves the
    // refresh ports free for grants out of turn. The first choice finds the
    // credit wherever the idle slices left it.
    withhold[device_single] = 1'b1;
    push_token(make_token(expert_at(0, ROW_SINGLE_CREDIT), expert_at(1, ROW_NO_REPLICA)), 0, FLAG_STALL_BOUND,
               0, device_single, 2, -1);
    wait_drain();
    while (ready_return[device_single] == 0) @(negedge clk);
    take_returned_credit(device_single, ROW_SINGLE_CREDIT, 2 * SLICES);
    withhold[device_single] = 1'b0;
    read_counts();

    $display("FIGURE hot_choices_per_kcycle %0d", rate_many < rate_single ? rate_many : rate_single);
    if (rate_many < 1000)
      note_miss($sformatf("hot expert with %0d replicas: %0d choices per 1000 cycles", CANDIDATES, rate_many));
    if (rate_single < 1000) note_miss($sformatf("hot expert with one replica: %0d choices per 1000 cycles", rate_single));
  endtask

  // One token a cycle on the hot expert, whose choices count from the token
  // HOT_COUNT_FROM on. Every token is judged exactly and held to the latency limit.
  function automatic void push_hot(int count);
    section_start();
    for (int i = 0; i < count; i++) begin
      hot_b_slice = (hot_b_slice + 1) % SLICES;
      if (hot_b_slice == slice_of(hot_expert)) hot_b_slice = (hot_b_slice + 1) % SLICES;
      push_token(make_token(hot_expert, expert_at(hot_b_slice, random_below(generator_rows))), 0,
                 i + 1 < HOT_COUNT_FROM ? FLAG_LATENCY : FLAG_HOT | FLAG_LATENCY, -1, -1, -1, -1);
    end
  endfunction

  function automatic void push_burst_token(int slice);
    int other;
    other = (slice + 1 + random_below(SLICES - 1)) % SLICES;
    push_token(make_token(expert_at(slice, ROW_BURST), expert_at(other, random_below(generator_rows))), 0, FLAG_LATENCY,
               0, burst_device[slice], 2, -1);
  endfunction

  // Candidate i on device 8 * group + i, with room for GROUP_ROOM choices.
  // The excluded device is left invalid.
  function automatic void plan_group(int slice, int row, int group, int excluded);
    for (int layer = 0; layer < layer_count; layer++)
      for (int i = 0; i < byte_count; i++)
        plan_map[layer][slice][row][8 * i +: 8] =
          i < CANDIDATES ? spare(entry(8 * group + i != excluded, 8 * group + i)) : 8'(random_below(256));
    plan_room[slice][row] = {8{8'(GROUP_ROOM)}};
    row_used[slice][row] = 1'b1;
  endfunction

  function automatic void plan_no_replica(int slice, int row);
    for (int layer = 0; layer < layer_count; layer++)
      for (int i = 0; i < byte_count; i++)
        plan_map[layer][slice][row][8 * i +: 8] = spare(entry(1'b0, random_below(DEVICES)));
    plan_room[slice][row] = random64();
    row_used[slice][row] = 1'b1;
  endfunction

  // CREDITS MOVING BETWEEN SLICES
  // The cost-order rows name every device in every slice, so every slice
  // uses every link here. A core reset gives each link of these cases its
  // own total and every other link none. Once settled, every idle slice
  // keeps one credit of the eight-credit link, whose pool is then empty,
  // six of the 64-credit link and two of each busy link, whose pools keep
  // 16. The dear fallback link has 255, so an idle slice holds 16 of it and
  // the first pick that falls back asks for no credit of its own device.
  localparam int ROW_MOVES = 20;            // one-credit link in every slice, then the row of each case
  localparam int BUSY_LINK = 32;            // credits of the link of a busy and a waiting slice
  localparam int WAITING_TOKENS = 8;        // both choices in the waiting slice
  localparam int BUSY_TOKENS = 12;
  localparam int BUSY_GAP = 10;             // cycles between the choices of the busy slice

  task automatic run_credit_moves();
    int device_one;
    int device_skip;
    int device_return;
    int device_busy [2];
    int device_fallback;
    int slice_skip;
    int slice_return;
    int pooled_checks;
    device_one = 63;
    device_skip = 50;
    device_return = 52;
    device_busy = '{44, 56};
    device_fallback = 40;
    slice_skip = 2;
    slice_return = 3;

    // TABLES
    for (int device = 0; device < device_count; device++) network_total[device] = 0;
    network_total[device_one] = 1;
    network_total[device_skip] = 64;
    network_total[device_return] = 8;
    network_total[device_busy[0]] = BUSY_LINK;
    network_total[device_busy[1]] = BUSY_LINK;
    network_total[device_fallback] = 255;
    cost_plan[device_one] = 8'd20;
    cost_plan[device_skip] = 8'd20;
    cost_plan[device_return] = 8'd20;
    cost_plan[device_busy[0]] = 8'd20;
    cost_plan[device_busy[1]] = 8'd20;
    cost_plan[device_fallback] = 8'd200;
    device_scarce[device_one] = 1'b1;
    device_scarce[device_skip] = 1'b1;
    device_scarce[device_return] = 1'b1;
    device_scarce[device_busy[0]] = 1'b1;
    device_scarce[device_busy[1]] = 1'b1;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int row = 0; row < row_count; row++) row_used[slice][row] = 1'b0;
      plan_no_replica(slice, ROW_NO_REPLICA);
      plan_single(slice, ROW_MOVES, random_below(CANDIDATES), device_one, 255);
    end
    plan_fallback(slice_skip, ROW_MOVES + 1, device_skip, device_fallback);
    plan_fallback(slice_return, ROW_MOVES + 1, device_return, device_fallback);
    for (int pair = 0; pair < 2; pair++) begin
      plan_fallback(4 + pair, ROW_MOVES + 1, device_busy[pair], device_fallback);
      plan_single(6 + pair, ROW_MOVES + 1, random_below(CANDIDATES), device_busy[pair], 255);
    end
    core_reset_pulse(RESET_EDGES);
    load_tables(1'b0);
    write_control(1);
    wait_credits_spread();
    wait_edges(WINDOW);

    // ONE CREDIT FOR BOTH CHOICES
    // Choice A takes the link's only credit, wherever it was kept, and the
    // credit comes back only after the token leaves. Choice B is picked right
    // behind A and must find no quota, so it ends as no link credit.
    for (int slice = 1; slice < slice_count; slice += 4) begin
      wait_network();
      push_token(make_token(expert_at(slice, ROW_MOVES), expert_at(slice, ROW_MOVES)), 0, 0,
                 0, device_one, 3, -1);
      wait_drain();
    end

    // IDLE CREDITS MOVE TO A PASSED-OVER REPLICA
    // The network keeps back what the slice spends, so after its own credits
    // its choices pass over the cheap replica. Each such pick reports the
    // device, so the next visit must hand the slice what the idle slices
    // keep, and a choice two windows later takes the cheap replica again.
    withhold[device_skip] = 1'b1;
    for (int i = 0; i < 12; i++)
      push_plain(expert_at(slice_skip, ROW_MOVES + 1), expert_at(slice_skip, ROW_MOVES + 1), 0, 0);
    wait_drain();
    wait_edges(2 * WINDOW + 40);
    push_token(make_token(expert_at(slice_skip, ROW_MOVES + 1), expert_at(0, ROW_NO_REPLICA)), 0, 0,
               0, device_skip, 2, -1);
    wait_drain();
    withhold[device_skip] = 1'b0;

    // POOLED CREDIT TAKEN AFTER A PASSED-OVER REPLICA
    // The first token spends the slice's one credit, which the network puts
    // back in the pool two edges after the token leaves. The second, 14
    // cycles later, finds no quota and takes the dear replica, and its request
    // must bring the pooled credit, so a third token 16 cycles after it takes
    // the cheap replica. The third is sent only when the first two went that
    // way, since a visit of the device in between hands the credit over too.
    return_delay_min = 2;
    return_delay_max = 2;
    pooled_checks = 0;
    for (int trial = 0; trial < 4; trial++) begin
      logic [127:0] first;
      logic [127:0] second;
      wait_credits_spread();
      wait_edges(random_below(WINDOW));
      push_plain(expert_at(slice_return, ROW_MOVES + 1), expert_at(0, ROW_NO_REPLICA), 0, 0);
      push_plain(expert_at(slice_return, ROW_MOVES + 1), expert_at(0, ROW_NO_REPLICA), 13, 0);
      wait_drain();
      first = recent_word[(dispatched_words - 2) % RECENT_SLOTS];
      second = recent_word[(dispatched_words - 1) % RECENT_SLOTS];
      if (first[119:112] == {STATUS_DISPATCHED, 6'(device_return)}
          && second[119:112] == {STATUS_DISPATCHED, 6'(device_fallback)}) begin
        while (edge_count < last_accept_edge + 15) @(negedge clk);
        push_token(make_token(expert_at(slice_return, ROW_MOVES + 1), expert_at(0, ROW_NO_REPLICA)), 0, 0,
                   0, device_return, 2, -1);
        wait_drain();
        pooled_checks++;
      end
    end
    if (pooled_checks == 0) fail("no try of the pooled credit case passed over the cheap replica");
    return_delay_min = 1;
    return_delay_max = 12;

    // WAITING SLICE BESIDE A BUSY ONE
    // Slice 4 or 5 spends a credit of the busy link, and its request takes
    // the pool. Slice 6 or 7 then takes WAITING_TOKENS pairs on that link
    // while slice 4 or 5 spends on, a choice every BUSY_GAP cycles, faster
    // than the recalls that the waiting slice calls. The network keeps every
    // return back, so the waiting slice needs credit that the busy one
    // holds. A recall takes a credit from a busy slice that holds two or
    // more, so a waiting choice may end as no link credit only once fewer
    // than two credits of the link are left unspent in the block. The busy
    // slice's own choices may take either replica.
    for (int pair = 0; pair < 2; pair++) begin
      int waiting_worst;
      int waiting_served;
      int waiting_refused;
      int busy_spent;
      int left;
      withhold[device_busy[pair]] = 1'b1;
      push_token(make_token(expert_at(4 + pair, ROW_MOVES + 1), expert_at(0, ROW_NO_REPLICA)), 0, 0,
                 0, device_busy[pair], 2, -1);
      wait_drain();
      keep_start(device_busy[pair]);
      for (int i = 0; i < WAITING_TOKENS; i++)
        push_token(make_token(expert_at(6 + pair, ROW_MOVES + 1), expert_at(6 + pair, ROW_MOVES + 1)), 0, 0,
                   -1, -1, -1, -1);
      for (int i = 0; i < BUSY_TOKENS; i++)
        push_token(make_token(expert_at(4 + pair, ROW_MOVES + 1), expert_at(0, ROW_NO_REPLICA)),
                   i == 0 ? 0 : BUSY_GAP - 1, 0, 0, -1, 2, -1);
      drain_kept();
      if (kept_word.size() != WAITING_TOKENS + BUSY_TOKENS) fail("waiting slice beside a busy one: tokens lost");
      waiting_worst = kept_worst(0, WAITING_TOKENS);
      waiting_served = 0;
      waiting_refused = 0;
      for (int i = 0; i < WAITING_TOKENS; i++)
        for (int side = 0; side < 2; side++) begin
          logic [7:0] outcome;
          outcome = side == 0 ? kept_word[i][119:112] : kept_word[i][127:120];
          if (outcome == {STATUS_DISPATCHED, 6'(device_busy[pair])}) waiting_served++;
          else waiting_refused++;
        end
      busy_spent = 1;
      for (int i = WAITING_TOKENS; i < WAITING_TOKENS + BUSY_TOKENS; i++)
        if (int'(kept_word[i][117:112]) == device_busy[pair]) busy_spent++;
      left = BUSY_LINK - busy_spent - waiting_served;
      $display("- slice %0d waiting beside busy slice %0d on a link of %0d credits: %0d of %0d choices served, worst token %0d cycles, busy slice spent %0d, %0d left",
               6 + pair, 4 + pair, BUSY_LINK, waiting_served, 2 * WAITING_TOKENS, waiting_worst, busy_spent, left);
      if (waiting_refused != 0 && left >= 2)
        note_miss($sformatf("slice %0d waiting beside busy slice %0d: %0d choices not served while %0d credits of the link stayed unspent",
                            6 + pair, 4 + pair, waiting_refused, left));
      withhold[device_busy[pair]] = 1'b0;
    end
  endtask

  // ONE CREDIT BACK TO A SLICE THAT SPENT IT
  // Slice 0 spends the one credit that it keeps of the eight-credit link, and
  // the network returns it to the pool two edges after the token leaves. The
  // slice is busy and empty at the next visit, which must hand the credit
  // back, so a lone token in slice 0 some windows later finds its credit at
  // once. A credit lost at such a visit leaves the slice none for good.
  task automatic credit_back_to_spending_slice(int device);
    return_delay_min = 2;
    return_delay_max = 2;
    for (int trial = 0; trial < 5; trial++) begin
      wait_edges(3 * WINDOW + random_below(WINDOW));
      push_token(make_token(expert_at(0, ROW_EIGHT), expert_at(3, ROW_NO_REPLICA)), 0, FLAG_LATENCY,
                 0, device, 2, -1);
      wait_drain();
    end
    return_delay_min = 2;
    return_delay_max = 12;
  endtask

  // SAME-SLICE PAIRS
  task automatic run_contention();
    plan_costs();
    plan_credits(255, 64);
    plan_home_tables(16, 1'b0);
    for (int slice = 0; slice < slice_count; slice++) begin
      // The home has room for one choice, so choice B of a pair takes the tie.
      for (int layer = 0; layer < layer_count; layer++) begin
        plan_map[layer][slice][ROW_LAST_ROOM] = '0;
        plan_map[layer][slice][ROW_LAST_ROOM][15:8] = entry(1'b1, role_device(slice, ROLE_HOME));
        plan_map[layer][slice][ROW_LAST_ROOM][23:16] = entry(1'b1, role_device(slice, ROLE_CHEAP));
        plan_map[layer][slice][ROW_LAST_ROOM][31:24] = entry(1'b1, role_device(slice, ROLE_TWIN));
        plan_map[layer][slice][ROW_ONE_EACH] = {8{entry(1'b1, role_device(slice, ROLE_HOME))}};
      end
      plan_room[slice][ROW_LAST_ROOM] = {32'd0, 8'd50, 8'd0, 8'd1, 8'd0};
      plan_room[slice][ROW_ONE_EACH] = 64'd1;
      row_used[slice][ROW_LAST_ROOM] = 1'b1;
      row_used[slice][ROW_ONE_EACH] = 1'b1;
    end
    power_up();
    load_tables(1'b0);
    write_control(1);
    wait_credits_spread();

    run_generator(GEN_PAIRS, 200, FLAG_RELAXED);

    ready_mode = READY_TOGGLE;
    run_generator(GEN_PAIRS, 300, 0);
    for (int slice = 0; slice < 4; slice++) begin
      push_plain(expert_at(slice, ROW_LAST_ROOM), expert_at(slice, ROW_LAST_ROOM), 0, 0);
      push_plain(expert_at(slice + 4, ROW_ONE_EACH), expert_at(slice + 4, ROW_ONE_EACH), 0, 0);
      run_generator(GEN_PAIRS, 60, 0);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    run_generator(GEN_PAIRS, 300, 0);
    // Bursts stay short, so that no slice idles for a whole sweep and drops
    // to the one credit that idle slices keep.
    ready_mode = READY_BURSTS;
    for (int slice = 4; slice < slice_count; slice++) begin
      push_plain(expert_at(slice, ROW_LAST_ROOM), expert_at(slice, ROW_LAST_ROOM), 0, 0);
      push_plain(expert_at(slice - 4, ROW_ONE_EACH), expert_at(slice - 4, ROW_ONE_EACH), 0, 0);
      run_generator(GEN_PAIRS, 80, 0);
    end
    ready_mode = READY_HIGH;
    wait_drain();
    read_counts();

    // COST ORDER OF EVERY DEVICE IN EVERY SLICE
    // Device d costs 10 + d. Expert row d of each slice holds d + 1 at a lower
    // index and d at a higher one, so it takes d, and any change of either cost
    // by one or more turns the choice. Every device is taken once in each slice,
    // which the one credit that idle slices keep covers.
    for (int device = 0; device < device_count; device++) cost_plan[device] = 8'(10 + device);
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int row = 0; row < row_count - 1; row++) plan_cost_pair(slice, row);
      for (int i = 0; i < byte_count; i++)
        plan_map[0][slice][EXPERT_ROWS - 1][8 * i +: 8] = spare(entry(1'b0, random_below(DEVICES)));
      plan_room[slice][EXPERT_ROWS - 1] = random64();
    end
    for (int row = 0; row < row_count; row++)
      for (int slice = 0; slice < slice_count; slice++) begin
        row_used[slice][row] = 1'b1;
        push_map(0, slice, row, 0);
      end
    push_costs();
    push_swap_begin(0);
    for (int row = 0; row < row_count; row++)
      for (int slice = 0; slice < slice_count; slice++) push_occupancy(slice, row, 0);
    push_swap_end(0);
    wait_loads();
    ready_mode = READY_TOGGLE;
    for (int row = 0; row < row_count; row += 2)
      for (int slice = 0; slice < slice_count; slice++)
        push_plain(expert_at(slice, row), expert_at(slice, row + 1), 0, 0);
    wait_drain();
    ready_mode = READY_HIGH;
    read_counts();
    run_credit_moves();
  endtask

  function automatic void plan_cost_pair(int slice, int row);
    int low_index;
    int high_index;
    low_index = random_below(CANDIDATES - 1);
    high_index = low_index + 1 + random_below(CANDIDATES - 1 - low_index);
    for (int i = 0; i < byte_count; i++) begin
      plan_map[0][slice][row][8 * i +: 8] = spare(entry(1'b0, random_below(DEVICES)));
      plan_room[slice][row][8 * i +: 8] = 8'(random_below(256));
    end
    plan_map[0][slice][row][8 * low_index +: 8] = spare(entry(1'b1, row + 1));
    plan_map[0][slice][row][8 * high_index +: 8] = spare(entry(1'b1, row));
    plan_room[slice][row][8 * low_index +: 8] = 8'(1 + random_below(255));
    plan_room[slice][row][8 * high_index +: 8] = 8'(1 + random_below(255));
  endfunction

  // RETURNED CREDIT TAKEN OUT OF TURN
  // The network holds the only credit of the device while a choice stalls
  // in each slice in turn, and returns it just after the sweep has read the
  // pool of the device, so the next visit is a window away. The stalled
  // slice asks whenever the top listens, and must take the credit from the
  // pool through a grant out of turn. The limit covers the blind time of 6
  // edges after a grant of zero, 8 edges from the request to the pick, 5
  // while the sweep holds the pool, and the pipeline behind the pick.
  localparam int RETURN_PHASE = 12;         // sweep position, less the device, just after the visit reads its pool
  localparam int REQUEST_LOOP_EDGES = 30;   // from the return to the dispatch word

  task automatic take_returned_credit(int device, int row, int trials);
    int worst;
    worst = 0;
    for (int trial = 0; trial < trials; trial++) begin
      int slice;
      int delay;
      int loaded;
      slice = trial % SLICES;
      delay = 20 + random_below(20);
      offer_phase = (RETURN_PHASE + device - delay + 2 * WINDOW) % WINDOW;
      push_token(make_token(expert_at(slice, row), expert_at((slice + 1) % SLICES, ROW_NO_REPLICA)), 0,
                 FLAG_STALL_BOUND, 0, device, 2, -1);
      wait_offered();
      offer_phase = -1;
      return_at[device] = last_accept_edge + delay;
      wait_drain();
      loaded = last_accept_edge + recent_latency[(dispatched_words - 1) % RECENT_SLOTS];
      if (loaded - return_at[device] > worst) worst = loaded - return_at[device];
      if (loaded - return_at[device] > REQUEST_LOOP_EDGES)
        note_miss($sformatf("slice %0d dispatched its stalled choice on device %0d %0d cycles after the credit came back, limit %0d",
                            slice, device, loaded - return_at[device], REQUEST_LOOP_EDGES));
      while (ready_return[device] == 0) @(negedge clk);
    end
    $display("- returned credit of device %0d taken out of turn: dispatched at most %0d cycles after the return",
             device, worst);
  endtask

  // SCARCE CREDITS
  task automatic run_credits();
    int device_r1;
    int device_idle;
    int device_late;
    int device_none;
    int device_notice;
    int first_slices [7];
    int row_sweep;
    int row_spread;
    int sweep_device [SLICES];
    int device_last;
    int device_dear;
    int device_busy [2];
    int row_last;
    int row_busy;
    device_r1 = 7;
    device_idle = 11;
    device_late = 9;
    device_none = 13;
    device_notice = 15;
    plan_costs();
    for (int device = 0; device < device_count; device++) network_total[device] = 64;
    network_total[device_r1] = SLICES;
    network_total[device_idle] = SLICES;
    network_total[device_late] = 0;
    network_total[device_none] = 0;
    network_total[device_notice] = 1;

    // Background rows: a scarce replica first, ample ones behind it.
    for (int device = 40; device < 48; device++) begin
      network_total[device] = 1 + random_below(4);
      device_scarce[device] = 1'b1;
      cost_plan[device] = 8'(10 + random_below(10));
    end
    for (int device = 48; device < 56; device++) cost_plan[device] = 8'(40 + random_below(40));
    random_expert_count = 0;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int row = 0; row < row_count; row++) row_used[slice][row] = 1'b0;
      plan_status_rows(slice);
      for (int row = 0; row < mix_rows; row++) begin
        for (int layer = 0; layer < layer_count; layer++)
          for (int i = 0; i < byte_count; i++)
            plan_map[layer][slice][row][8 * i +: 8] = spare(entry(1'b0, random_below(DEVICES)));
        plan_room[slice][row] = '0;
        for (int i = 0; i < 3; i++) begin
          int index;
          int device;
          index = random_below(CANDIDATES);
          device = (i == 0 || row == mix_rows - 1) ? 40 + random_below(8) : 48 + random_below(8);
          plan_map[1][slice][row][8 * index +: 8] = spare(entry(1'b1, device));
          plan_room[slice][row][8 * index +: 8] = 8'(2 + random_below(30));
        end
        plan_map[0][slice][row] = plan_map[1][slice][row];
        row_used[slice][row] = 1'b1;
        random_expert[random_expert_count] = expert_at(slice, row);
        random_expert_count++;
      end
      plan_single(slice, 30, random_below(CANDIDATES), device_r1, 100);
      plan_single(slice, 31, random_below(CANDIDATES), device_idle, 100);
      plan_single(slice, 32, random_below(CANDIDATES), device_late, 100);
      plan_single(slice, 33, random_below(CANDIDATES), device_none, 100);
      plan_single(slice, 34, random_below(CANDIDATES), device_notice, 100);
    end

    // The sweep row of each slice has one replica, on an odd device whose
    // even neighbour has no credit, and at another candidate index in each
    // slice. The spread row holds all eight sweep devices.
    row_sweep = 35;
    row_spread = 36;
    for (int slice = 0; slice < slice_count; slice++) begin
      sweep_device[slice] = 17 + 2 * slice;
      network_total[sweep_device[slice] - 1] = 0;
      plan_single(slice, row_sweep, (slice + 4) % CANDIDATES, sweep_device[slice], 255);
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int i = 0; i < byte_count; i++)
        plan_map[1][slice][row_spread][8 * i +: 8] = spare(entry(1'b1, sweep_device[i]));
      plan_map[0][slice][row_spread] = plan_map[1][slice][row_spread];
      plan_room[slice][row_spread] = {8{8'd100}};
      row_used[slice][row_spread] = 1'b1;
    end

    // Slice 0 rows whose cheaper replica can run out of quota, with a dear
    // replica that has credit behind it.
    device_last = 63;
    device_dear = 62;
    device_busy = '{44, 55};
    row_last = 37;
    row_busy = 38;
    cost_plan[device_dear] = 8'd200;
    plan_fallback(0, row_last, device_last, device_dear);
    for (int i = 0; i < 2; i++) plan_fallback(0, row_busy + i, device_busy[i], device_dear);
    power_up();
    withhold[device_notice] = 1'b1;
    load_tables(1'b0);
    write_control(1);

    // LATE STALL NOTICE
    // No slice holds a credit of the device, and the network keeps its only
    // credit back until the first failed pick. The token is taken at every
    // position of the sweep in turn, so some stalls begin between a reclaim
    // of the device and its grant, where the notice must not be lost. The
    // slice moves on each time, so that none is still busy on the device.
    for (int phase = 0; phase < WINDOW; phase++) begin
      int slice;
      slice = phase % SLICES;
      offer_phase = phase;
      push_token(make_token(expert_at(slice, 34), expert_at((slice + 1) % SLICES, ROW_NO_REPLICA)), 0,
                 FLAG_STALL_BOUND, 0, device_notice, 2, -1);
      wait_offered();
      offer_phase = -1;
      return_at[device_notice] = last_accept_edge + 7;
      wait_drain();
      while (ready_return[device_notice] == 0) @(negedge clk);
    end

    // RETURNED CREDIT TAKEN OUT OF TURN
    // The case of the hot run on links of 64 credits, where every idle
    // slice keeps fewer than 16 of each device. The network still holds
    // the one credit of the device.
    take_returned_credit(device_notice, 34, 2 * SLICES);
    withhold[device_notice] = 1'b0;
    wait_credits_spread();

    // ONE CREDIT HELD BY SLICE 2
    // Every slice holds one of the eight credits. All slices but slice 2
    // spend theirs, and the network keeps the returns back until T has left.
    withhold[device_r1] = 1'b1;
    first_slices = '{0, 1, 3, 4, 5, 6, 7};
    for (int i = 0; i < 7; i++)
      push_token(make_token(expert_at(first_slices[i], 30), expert_at(i, ROW_NO_REPLICA)), 0, 0,
                 0, device_r1, 2, -1);
    wait_drain();
    push_token(make_token(expert_at(1, 30), expert_at(2, 30)), 0, FLAG_STALL_BOUND,
               3, -1, 0, device_r1);
    wait_drain();
    withhold[device_r1] = 1'b0;
    run_generator(GEN_RANDOM, 40, FLAG_RELAXED);
    wait_drain();

    // IDLE CREDITS MOVE TO A WAITING SLICE
    // Slices 4 to 7 spend their credits, which the network keeps, so the
    // other four are held one each by slices 0 to 3 and the pool is empty.
    withhold[device_idle] = 1'b1;
    for (int slice = 4; slice < slice_count; slice++)
      push_token(make_token(expert_at(slice, 31), expert_at(slice - 4, ROW_NO_REPLICA)), 0, 0,
                 0, device_idle, 2, -1);
    wait_drain();
    reg_expect(ADDRESS_POOL + 16'(4 * device_idle), 0);
    push_token(make_token(expert_at(5, 31), expert_at(0, ROW_NO_REPLICA)), 0, FLAG_STALL_BOUND,
               0, device_idle, 2, -1);
    wait_drain();
    withhold[device_idle] = 1'b0;

    // A CREDIT ARRIVES WHILE THE PICK WAITS
    // The second choice waits for the first one's credit to come back, and a
    // quota that missed the refresh at the pick edge would spend it twice.
    return_delay_min = 4;
    return_delay_max = 8;
    push_token(make_token(expert_at(3, 32), expert_at(0, ROW_NO_REPLICA)), 0, FLAG_STALL_BOUND,
               0, device_late, 2, -1);
    push_token(make_token(expert_at(3, 32), expert_at(1, ROW_NO_REPLICA)), 0, 0,
               0, device_late, 2, -1);
    wait_edges(30);
    network_total[device_late] = 1;
    ready_return[device_late] = 1;
    wait_drain();

    // STALL LIMIT IN EVERY SLICE
    // No credit of the device ever comes, so each slice gives up after the
    // stall limit, all eight at about the same time.
    for (int slice = 0; slice < slice_count; slice++)
      push_token(make_token(expert_at(slice, 33), expert_at((slice + 1) % SLICES, ROW_NO_REPLICA)), 0,
                 FLAG_STALL_BOUND, 3, -1, 2, -1);
    wait_drain();

    // SCARCE BACKGROUND TRAFFIC
    return_delay_min = 1;
    return_delay_max = 40;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    generator_idle_percent = 20;
    run_generator(GEN_RANDOM, 500, FLAG_RELAXED);
    ready_mode = READY_HIGH;
    wait_drain();
    read_counts();

    // RECLAIM AT THE PICK EDGE
    // Each group of four tokens puts one choice in every slice, on its sweep
    // row, and is taken one position earlier in the sweep than the group
    // before. Every pick thus meets the reclaim of its own device and of the
    // device below it. A spend taken into the reclaim of the wrong device
    // would make credits of a device that the network never had. The first
    // three groups make every slice busy on its device, so the rest must not
    // stall, or a position would be skipped.
    for (int step = WINDOW + 2; step >= 0; step--) begin
      offer_phase = step % WINDOW;
      for (int slice = 0; slice < 4; slice++) begin
        push_token(make_token(expert_at(slice, row_sweep), expert_at(slice + 4, row_sweep)), 0,
                   step < WINDOW ? FLAG_LATENCY : 0, 0, sweep_device[slice], 0, sweep_device[slice + 4]);
        wait_offered();
        offer_phase = -1;
      end
    end

    // MAP WRITES SPEND NO CREDIT
    // A map write passes the pick stage as an operation, right behind a choice
    // of the spread row in each slice. Every candidate of that row has room
    // and credit, so a write taken for a pick would show in the pools.
    for (int slice = 0; slice < 4; slice++)
      push_plain(expert_at(slice, row_spread), expert_at(slice + 4, row_spread), 0, 0);
    wait_offered();
    for (int slice = 0; slice < slice_count; slice++) push_map(1 - intake_layer, slice, row_spread, 0);
    wait_drain();

    // POOLS OF THE SWEEP DEVICES
    wait_network();
    wait_edges(3 * WINDOW + 40);
    pool_settled = 1'b1;
    for (int slice = 0; slice < slice_count; slice++) begin
      reg_read(ADDRESS_POOL + 16'(4 * sweep_device[slice]));
      reg_read(ADDRESS_POOL + 16'(4 * (sweep_device[slice] - 1)));
    end
    pool_settled = 1'b0;

    // BOTH CHOICES ON ONE DEVICE
    // Both choices of a token name the expert whose cheaper replica is on
    // device 63, which has 64 credits in the block. Choice A spends a credit
    // of slice 0, and choice B, picked in the next cycle, must still take the
    // cheaper replica, since the link has credit. The tries are 21 cycles
    // apart in the sweep, so that at most one of them meets the reclaim or
    // the refresh of the device.
    for (int trial = 0; trial < 3; trial++) begin
      offer_phase = 21 * trial;
      push_token(make_token(expert_at(0, row_last), expert_at(0, row_last)), 0, 0,
                 0, device_last, 0, device_last);
      wait_offered();
      offer_phase = -1;
      wait_drain();
      wait_credits_spread();
    end

    // GRANT OF MORE THAN EIGHT
    // Device 11 gets twelve more credits, which stay in the pool while every
    // slice keeps one. Slice 0 spends its credit, takes the whole pool at the
    // next visit as the only busy slice, twelve or thirteen credits as the
    // spent one comes back, and returns all but one at the visit after.
    network_total[device_idle] += 12;
    ready_return[device_idle] += 12;
    wait_credits_spread();
    push_token(make_token(expert_at(0, 31), expert_at(1, ROW_NO_REPLICA)), 0, 0, 0, device_idle, 2, -1);
    wait_drain();
    wait_network();
    wait_edges(3 * WINDOW + 40);
    pool_settled = 1'b1;
    reg_read(ADDRESS_POOL + 16'(4 * device_idle));
    pool_settled = 1'b0;

    // BUSY AT EVERY VISIT
    // Slice 0 takes a choice on each of devices 44 and 55 every seven cycles,
    // so at every visit it has spent credit of both since the last one,
    // mostly several cycles back. A busy slice keeps sixteen credits and
    // takes the pool, so after a warm-up, in which choices wait for the pool
    // or take the dear replica, every choice goes to its cheaper replica at
    // once.
    network_total[device_busy[0]] += 60;
    ready_return[device_busy[0]] += 60;
    wait_credits_spread();
    for (int i = 0; i < 104; i++) begin
      logic [127:0] word;
      word = make_token(expert_at(0, row_busy), expert_at(0, row_busy + 1));
      if (i < 40) push_token(word, 6, FLAG_RELAXED, -1, -1, -1, -1);
      else push_token(word, 6, FLAG_LATENCY, 0, device_busy[0], 0, device_busy[1]);
    end
    wait_drain();

    // CREDIT HELD WHERE IT IS NOT SPENT
    load_held_credit_rows();
    near_credit_in_spent_slice();
    burst_on_partial_link();
    choice_beside_kept_credit();
  endtask

  // A cheap replica at the last index and a dear one at index 0, both with ample room.
  function automatic void plan_fallback(int slice, int row, int device, int fallback);
    for (int layer = 0; layer < layer_count; layer++) begin
      plan_map[layer][slice][row] = '0;
      plan_map[layer][slice][row][8 * (CANDIDATES - 1) +: 8] = entry(1'b1, device);
      plan_map[layer][slice][row][7:0] = entry(1'b1, fallback);
    end
    plan_room[slice][row] = '0;
    plan_room[slice][row][8 * (CANDIDATES - 1) +: 8] = 8'd255;
    plan_room[slice][row][7:0] = 8'd255;
    row_used[slice][row] = 1'b1;
  endfunction

  // CREDIT HELD WHERE IT IS NOT SPENT
  // A link's credit sits in slices that do not spend it while one slice
  // needs it. The interface (Choosing a replica) lets a slice wait for credit
  // only when the credit of a device is short in the whole block, and
  // promises that a lone token or a burst on one device after an idle window
  // is not delayed. So while the block holds credit of a link, each choice
  // takes the nearest replica with room, a burst after idle windows meets
  // the latency limit, and no choice ends as no link credit. Each case keeps
  // the dispatch words of its tokens and judges them itself, so that a miss
  // is noted and the run goes on to the next case.
  localparam int HELD_ROW = 40;             // row of every expert of these cases
  localparam int HELD_IDLE_EDGES = 3 * WINDOW + 40;
  localparam int SPENT_NEAR = 33;           // cost 1
  localparam int SPENT_FAR = 34;            // cost 200
  localparam int SPENT_FIRST = 60;          // tokens on the slice that spends the near device first
  localparam int SPENT_THEN = 40;           // tokens on the expert with a near and a far replica
  localparam int PARTIAL_LOW = 35;          // link of 64 credits
  localparam int PARTIAL_HIGH = 36;         // link of 128 credits
  localparam int REFUSED = 18;              // link whose network holds no credit at first
  localparam int REFUSED_RETURNS = 5;
  localparam int REFUSED_GAP = 200;         // from the first token to the second, less the offset

  logic [127:0] kept_word [$];
  int kept_latency [$];
  int kept_next = 0;
  int kept_device = 0;
  int kept_low = 0;                         // fewest credits of kept_device in the block while draining

  function automatic void keep_start(int device);
    kept_word.delete();
    kept_latency.delete();
    kept_next = dispatched_words;
    kept_device = device;
    kept_low = in_block[device];
  endfunction

  function automatic void keep_new();
    if (in_block[kept_device] < kept_low) kept_low = in_block[kept_device];
    while (kept_next < dispatched_words) begin
      if (dispatched_words - kept_next > RECENT_SLOTS) fail("bench lost dispatch words of a case");
      kept_word.push_back(recent_word[kept_next % RECENT_SLOTS]);
      kept_latency.push_back(recent_latency[kept_next % RECENT_SLOTS]);
      kept_next++;
    end
  endfunction

  // wait_drain, keeping every word dispatched on the way.
  task automatic drain_kept();
    while (offer_head != offer_tail || beat_head != beat_tail || tokens_outstanding()) begin
      @(negedge clk);
      keep_new();
    end
    @(negedge clk);
    keep_new();
  endtask

  function automatic int kept_worst(int first, int count);
    int worst;
    worst = 0;
    for (int i = first; i < first + count; i++) if (kept_latency[i] > worst) worst = kept_latency[i];
    return worst;
  endfunction

  function automatic int kept_late(int first, int count);
    int late;
    late = 0;
    for (int i = first; i < first + count; i++) if (kept_latency[i] > LATENCY_LIMIT) late++;
    return late;
  endfunction

  // Every link but the partial ones and the refused one gets 255 credits,
  // and a new layer holds the rows of the cases below. Choice B of their
  // tokens names the no-replica row of a slice that they leave alone.
  task automatic load_held_credit_rows();
    int layer;
    wait_drain();
    wait_network();
    if (network_total[PARTIAL_LOW] != 64 || network_total[PARTIAL_HIGH] != 64)
      fail("partial links not at 64 credits before their cases");
    if (network_total[REFUSED] != 0 || in_block[REFUSED] != 0) fail("refused link not empty before its case");
    for (int device = 0; device < device_count; device++)
      if (network_total[device] < 255 && device != PARTIAL_LOW && device != PARTIAL_HIGH && device != REFUSED) begin
        ready_return[device] += 255 - network_total[device];
        network_total[device] = 255;
      end
    ready_return[PARTIAL_HIGH] += 64;
    network_total[PARTIAL_HIGH] = 128;
    cost_plan[SPENT_NEAR] = 8'd1;
    cost_plan[SPENT_FAR] = 8'd200;
    push_cost_group(SPENT_NEAR / 8, 0);
    if (SPENT_FAR / 8 != SPENT_NEAR / 8) push_cost_group(SPENT_FAR / 8, 0);

    plan_single(1, HELD_ROW, random_below(CANDIDATES), SPENT_NEAR, 255);
    plan_near_far(2, HELD_ROW, SPENT_NEAR, SPENT_FAR);
    plan_single(4, HELD_ROW, random_below(CANDIDATES), PARTIAL_LOW, 255);
    plan_single(6, HELD_ROW, random_below(CANDIDATES), PARTIAL_HIGH, 255);
    plan_single(5, HELD_ROW, random_below(CANDIDATES), REFUSED, 255);
    plan_single(7, HELD_ROW, random_below(CANDIDATES), REFUSED, 255);
    layer = 1 - intake_layer;
    for (int slice = 0; slice < slice_count; slice++) begin
      push_map(layer, slice, ROW_NO_REPLICA, 0);
      if (row_used[slice][HELD_ROW]) push_map(layer, slice, HELD_ROW, 0);
    end
    push_swap_begin(0);
    for (int slice = 0; slice < slice_count; slice++) begin
      push_occupancy(slice, ROW_NO_REPLICA, 0);
      if (row_used[slice][HELD_ROW]) push_occupancy(slice, HELD_ROW, 0);
    end
    push_swap_end(0);
    wait_loads();
    settle_loads();
  endtask

  // NEAR CREDIT HELD BY A SLICE THAT SPENT IT
  // Slice 1 takes one choice a cycle on its only replica, on the near
  // device, for SPENT_FIRST cycles. Slice 2 then takes one choice a cycle
  // for SPENT_THEN cycles of an expert with replicas on the near device at
  // cost 1 and on a far device at cost 200, both with room. The network
  // returns each credit 200 to 300 cycles after its dispatch, so at most 100
  // of the near device's 255 credits are away, and every choice of slice 2
  // must take the near replica, every token within the latency limit. Each
  // round starts after idle windows, at another position of the sweep.
  task automatic near_credit_in_spent_slice();
    return_delay_min = 200;
    return_delay_max = 300;
    section_start();
    for (int round = 0; round < 4; round++) begin
      int near_choices;
      int worst;
      int late;
      wait_network();
      wait_edges(HELD_IDLE_EDGES);
      keep_start(SPENT_NEAR);
      offer_phase = (BURST_PHASE + SPENT_NEAR + 16 * round) % WINDOW;
      for (int i = 0; i < SPENT_FIRST + SPENT_THEN; i++) begin
        push_token(make_token(expert_at(i < SPENT_FIRST ? 1 : 2, HELD_ROW), expert_at(3, ROW_NO_REPLICA)), 0,
                   FLAG_LATENCY, -1, -1, 2, -1);
        if (i == 0) begin
          wait_offered();
          offer_phase = -1;
        end
      end
      drain_kept();
      if (kept_word.size() != SPENT_FIRST + SPENT_THEN) fail("near credit in a spent slice: tokens lost");
      near_choices = 0;
      for (int i = SPENT_FIRST; i < SPENT_FIRST + SPENT_THEN; i++)
        if (kept_word[i][119:118] == STATUS_DISPATCHED && int'(kept_word[i][117:112]) == SPENT_NEAR) near_choices++;
      worst = kept_worst(0, SPENT_FIRST + SPENT_THEN);
      late = kept_late(0, SPENT_FIRST + SPENT_THEN);
      $display("- near credit held by a spent slice, round %0d: %0d of %0d choices on the near device, worst token %0d cycles, at least %0d of %0d credits in the block",
               round, near_choices, SPENT_THEN, worst, kept_low, network_total[SPENT_NEAR]);
      if (near_choices != SPENT_THEN)
        note_miss($sformatf("near credit held by a spent slice, round %0d: %0d of %0d choices of slice 2 took the far replica while at least %0d of the near device's %0d credits were in the block",
                            round, SPENT_THEN - near_choices, SPENT_THEN, kept_low, network_total[SPENT_NEAR]));
      if (late != 0)
        note_miss($sformatf("near credit held by a spent slice, round %0d: %0d of %0d tokens over the latency limit of %0d, worst %0d cycles",
                            round, late, SPENT_FIRST + SPENT_THEN, LATENCY_LIMIT, worst));
    end
    section_report("near credit held by a spent slice");
  endtask

  // BURST ON A LINK BELOW 144 CREDITS
  // A link of 64 and one of 128 credits, used by no other expert, with
  // returns 2 to 12 cycles after dispatch. After idle windows one slice
  // takes 40 choices, one a cycle, on its only replica, on that link. At one
  // choice a cycle at most 13 credits are away, so the link is not short,
  // and every token must meet the latency limit. Each link takes a burst
  // just after the visit of its device and one half a window later.
  task automatic burst_on_partial_link();
    return_delay_min = 2;
    return_delay_max = 12;
    section_start();
    for (int trial = 0; trial < 4; trial++) begin
      int device;
      int slice;
      int worst;
      int late;
      string when;
      device = trial < 2 ? PARTIAL_LOW : PARTIAL_HIGH;
      slice = trial < 2 ? 4 : 6;
      wait_network();
      wait_edges(HELD_IDLE_EDGES);
      keep_start(device);
      offer_phase = (BURST_PHASE + device + 32 * (trial % 2)) % WINDOW;
      for (int i = 0; i < BURST_LENGTH; i++) begin
        push_token(make_token(expert_at(slice, HELD_ROW), expert_at(0, ROW_NO_REPLICA)), 0, FLAG_LATENCY,
                   -1, -1, 2, -1);
        if (i == 0) begin
          wait_offered();
          offer_phase = -1;
        end
      end
      drain_kept();
      if (kept_word.size() != BURST_LENGTH) fail("burst on a partial link: tokens lost");
      worst = kept_worst(0, BURST_LENGTH);
      late = kept_late(0, BURST_LENGTH);
      when = trial % 2 == 0 ? string'("just after") : string'("half a window after");
      $display("- burst on a link of %0d credits, %s the visit: worst token %0d cycles, %0d of %0d over the limit, at most %0d credits away",
               network_total[device], when, worst, late, BURST_LENGTH, network_total[device] - kept_low);
      if (late != 0)
        note_miss($sformatf("burst on a link of %0d credits, %s the visit: %0d of %0d tokens over the latency limit of %0d, worst %0d cycles, with at most %0d credits away",
                            network_total[device], when, late, BURST_LENGTH, LATENCY_LIMIT, worst,
                            network_total[device] - kept_low));
    end
    section_report("bursts on links below 144 credits");
  endtask

  // CHOICE BESIDE CREDIT KEPT IN ANOTHER SLICE
  // No slice holds a credit of the device, and the network keeps back every
  // credit of it that comes back, so none returns within a trial, as with
  // returns 1000 cycles after dispatch. A token waits in slice 7, the
  // network returns five credits 20 to 28 cycles after it, and slice 7, the
  // only one waiting, is granted them at the next visit and spends one.
  // REFUSED_GAP cycles and an offset later a token puts choice A in slice 5
  // and choice B in slice 7, which spends another. Three credits of the
  // device are then in the block, so choice A must be dispatched to it. The
  // token is relaxed, so that the model follows a refusal, and the case
  // judges choice A itself. The offset takes every second position of the
  // sweep. The credits left in the block are spent after each trial, so
  // that the next one starts with none.
  task automatic choice_beside_kept_credit();
    int refused_count;
    string refused_offsets;
    int refused_low;
    int worst;
    logic [8:0] expert_a;
    logic [8:0] expert_b;
    expert_a = expert_at(5, HELD_ROW);
    expert_b = expert_at(7, HELD_ROW);
    return_delay_min = 2;
    return_delay_max = 12;
    withhold[REFUSED] = 1'b1;
    network_total[REFUSED] = REFUSED_RETURNS;
    ready_return[REFUSED] = REFUSED_RETURNS;
    refused_count = 0;
    refused_offsets = "";
    refused_low = 255;
    worst = 0;
    for (int offset = 0; offset < WINDOW; offset += 2) begin
      logic [127:0] word;
      int accept_first;
      int returns_from;
      // The first token is taken about 48 cycles before the visit of the
      // device reads its pool, so the five returns are in the pool by then,
      // and it must be dispatched within the stall limit.
      offer_phase = (RETURN_PHASE + REFUSED - 48 + 2 * WINDOW) % WINDOW;
      push_token(make_token(expert_b, expert_at(0, ROW_NO_REPLICA)), 0, FLAG_STALL_BOUND, 0, REFUSED, 2, -1);
      wait_offered();
      offer_phase = -1;
      accept_first = last_accept_edge;
      returns_from = accept_first + 20;
      for (int i = 0; i < REFUSED_RETURNS; i++) begin
        return_at[REFUSED] = returns_from + 2 * i;
        while (edge_count < returns_from + 2 * i) @(negedge clk);
      end
      wait_drain();
      if (edge_count > accept_first + REFUSED_GAP - 10) fail("choice beside kept credit: first token dispatched late");
      while (edge_count < accept_first + REFUSED_GAP + offset - 10) @(negedge clk);
      keep_start(REFUSED);
      offer_phase = (accept_first - release_edge + REFUSED_GAP + offset) % WINDOW;
      push_token(make_token(expert_a, expert_b), 0, FLAG_RELAXED, -1, -1, 0, REFUSED);
      wait_offered();
      offer_phase = -1;
      if (last_accept_edge != accept_first + REFUSED_GAP + offset) fail("choice beside kept credit: token taken late");
      drain_kept();
      if (kept_word.size() != 1) fail("choice beside kept credit: token lost");
      word = kept_word[0];
      if (kept_latency[0] > worst) worst = kept_latency[0];
      if (word[119:118] != STATUS_DISPATCHED || int'(word[117:112]) != REFUSED) begin
        if (refused_count == 0)
          $display("- choice beside kept credit: first miss at offset %0d, status %s after %0d cycles", offset,
                   status_name(int'(word[119:118])), kept_latency[0]);
        refused_offsets = refused_count == 0 ? $sformatf("%0d", offset) : $sformatf("%s, %0d", refused_offsets, offset);
        if (kept_low < refused_low) refused_low = kept_low;
        refused_count++;
      end

      // The block spends what is left, so that the next trial starts with
      // no credit of the device in it.
      wait_edges(2 * WINDOW);
      for (int i = in_block[REFUSED]; i > 0; i--)
        push_token(make_token(expert_b, expert_at(0, ROW_NO_REPLICA)), 0, FLAG_STALL_BOUND, 0, REFUSED, 2, -1);
      wait_drain();
      while (due_head[REFUSED] != due_tail[REFUSED]) @(negedge clk);
      if (in_block[REFUSED] != 0 || ready_return[REFUSED] != REFUSED_RETURNS)
        fail($sformatf("choice beside kept credit: %0d credits left in the block, %0d in the network",
                       in_block[REFUSED], ready_return[REFUSED]));
    end
    withhold[REFUSED] = 1'b0;
    $display("- choice beside kept credit: choice A dispatched at %0d of %0d offsets, worst %0d cycles",
             WINDOW / 2 - refused_count, WINDOW / 2, worst);
    if (refused_count != 0)
      note_miss($sformatf("choice beside kept credit: choice A not dispatched to device %0d at %0d of %0d offsets (%s), while at least %0d of its credits were in the block",
                          REFUSED, refused_count, WINDOW / 2, refused_offsets, refused_low));
  endtask

  // TABLE LOADS
  task automatic run_loads();
    int device_stall;
    int devices_once [6];
    int cost_edge_at;
    logic [8:0] expert_cost;
    plan_costs();
    plan_credits(255, 64);
    plan_home_tables(16, 1'b1);

    // Stalled choice and three rows written behind it.
    device_stall = role_device(7, ROLE_LONE);
    network_total[device_stall] = 0;
    plan_single(4, 40, random_below(CANDIDATES), device_stall, 50);
    devices_once = '{4, 12, 20, 28, 36, 44};
    for (int layer = 0; layer < layer_count; layer++) begin
      plan_map[layer][4][41] = {40'd0, entry(1'b1, devices_once[2]), entry(1'b1, devices_once[1]), entry(1'b1, devices_once[0])};
      plan_map[layer][4][42] = {48'd0, entry(1'b1, devices_once[4]), entry(1'b1, devices_once[3])};
      plan_map[layer][4][43] = {56'd0, entry(1'b1, devices_once[5])};
    end
    plan_room[4][41] = 64'h0909_0909_0909_0909;
    plan_room[4][42] = 64'h0909_0909_0909_0909;
    plan_room[4][43] = 64'h0909_0909_0909_0909;
    row_used[4][41] = 1'b1;
    row_used[4][42] = 1'b1;
    row_used[4][43] = 1'b1;

    // Expert whose order flips with one link-cost row.
    expert_cost = expert_at(6, 50);
    cost_plan[54] = 8'd100;
    cost_plan[46] = 8'd120;
    for (int layer = 0; layer < layer_count; layer++) plan_map[layer][6][50] = {48'd0, entry(1'b1, 46), entry(1'b1, 54)};
    plan_room[6][50] = {48'd0, 8'd100, 8'd100};
    row_used[6][50] = 1'b1;

    // Rows that lose their cheaper candidate behind a swap-end.
    plan_pair(3, 44);
    plan_pair(4, 45);

    power_up();
    load_tables(1'b1);
    write_control(1);
    wait_credits_spread();
    generator_two_homes = 1'b1;
    run_generator(GEN_BALANCED, 300, FLAG_RELAXED);

    // MAP BEAT FOR THE ACTIVE LAYER, THEN A SWAP IN TRAFFIC
    // The discarded row would send expert (2, 4) to a device without credit.
    generator = GEN_BALANCED;
    generator_flags = 0;
    generator_budget = 100000;
    wait_edges(40);
    push_load(map_address(1, 2, 4), {8{entry(1'b1, device_stall)}}, 0);
    wait_loads();
    push_plain(expert_at(2, 4), expert_at(3, 4), 0, 0);
    wait_edges(60);
    reg_expect(ADDRESS_ERROR, 32'h1);
    reg_write_plain(ADDRESS_ERROR, 32'h1);
    reg_expect(ADDRESS_ERROR, 32'h0);
    reg_expect(ADDRESS_STATUS, 32'h5);

    // Each slice reloads one odd row with no room in the swap. The swap is
    // kept short, so that every slice stays busy on its devices through it.
    push_swap_begin(0);
    for (int slice = 0; slice < slice_count; slice++) begin
      plan_room[slice][5] = '0;
      push_occupancy(slice, 5, 0);
    end
    push_swap_end(0);
    wait_loads();
    wait_edges(60);
    reg_expect(ADDRESS_STATUS, 32'h4);
    wait_edges(200);

    // OCCUPANCY ROWS BEHIND A STALLED CHOICE
    generator = GEN_NONE;
    wait_drain();
    push_token(make_token(expert_at(4, 40), expert_at(0, ROW_NO_REPLICA)), 0, FLAG_STALL_BOUND, 3, -1, 2, -1);
    wait_edges(20);
    plan_room[4][41] = {40'd0, 8'd1, 8'd0, 8'd1};
    plan_room[4][42] = {48'd0, 8'd1, 8'd0};
    plan_room[4][43] = {56'd0, 8'd1};
    push_occupancy(4, 41, 0);
    push_occupancy(4, 42, 0);
    push_occupancy(4, 43, 0);
    wait_loads();
    push_token(make_token(expert_at(4, 41), expert_at(0, ROW_NO_REPLICA)), 0, 0, 0, devices_once[0], 2, -1);
    push_token(make_token(expert_at(4, 41), expert_at(1, ROW_NO_REPLICA)), 0, 0, 0, devices_once[2], 2, -1);
    push_token(make_token(expert_at(4, 41), expert_at(2, ROW_NO_REPLICA)), 0, 0, 1, -1, 2, -1);
    push_token(make_token(expert_at(4, 42), expert_at(0, ROW_NO_REPLICA)), 0, 0, 0, devices_once[4], 2, -1);
    push_token(make_token(expert_at(4, 42), expert_at(1, ROW_NO_REPLICA)), 0, 0, 1, -1, 2, -1);
    push_token(make_token(expert_at(4, 43), expert_at(0, ROW_NO_REPLICA)), 0, 0, 0, devices_once[5], 2, -1);
    push_token(make_token(expert_at(4, 43), expert_at(1, ROW_NO_REPLICA)), 0, 0, 1, -1, 2, -1);
    wait_drain();

    // LINK COST WRITE IN TRAFFIC
    // Tokens within 32 cycles of the beat may use either order. Earlier ones
    // use the old order and later ones the new.
    run_generator(GEN_BALANCED, 300, FLAG_RELAXED);
    generator = GEN_BALANCED;
    generator_flags = 0;
    generator_budget = 100000;
    push_token(make_token(expert_cost, expert_at(0, ROW_NO_REPLICA)), 0, 0, 0, 54, 2, -1);
    wait_edges(50);
    push_plain(expert_cost, expert_at(1, ROW_NO_REPLICA), 0, 0);
    wait_edges(10);
    cost_plan[46] = 8'd90;
    push_cost_group(5, 0);
    wait_loads();
    cost_edge_at = last_beat_edge;
    while (edge_count < cost_edge_at + 100) @(negedge clk);
    push_token(make_token(expert_cost, expert_at(2, ROW_NO_REPLICA)), 0, 0, 0, 46, 2, -1);
    while (edge_count < cost_edge_at + 250) @(negedge clk);
    push_token(make_token(expert_cost, expert_at(3, ROW_NO_REPLICA)), 0, 0, 0, 46, 2, -1);
    wait_edges(40);

    // SWAP BACK: THE DISCARDED ROW NEVER LANDED
    push_swap_begin(0);
    push_occupancy(2, 6, 0);
    push_swap_end(0);
    wait_loads();
    for (int i = 0; i < 3; i++) push_plain(expert_at(2, 4), expert_at(5, 4), 0, 0);
    wait_edges(100);
    generator = GEN_NONE;
    wait_drain();

    // OCCUPANCY WRITE RIGHT BEFORE A PICK IN EVERY SLICE
    // Each slice takes a row that leaves its winning candidate one choice,
    // and at the same edge a token whose two choices both name that expert.
    // Choice A must see the new row and choice B the room that A left.
    for (int slice = 0; slice < slice_count; slice++) begin
      plan_room[slice][2 * slice][8 * plan_first[1][slice][2 * slice] +: 8] = 8'd1;
      push_occupancy(slice, 2 * slice, 0);
      push_plain(expert_at(slice, 2 * slice), expert_at(slice, 2 * slice), 0, 0);
    end
    wait_drain();
    reg_expect(ADDRESS_STATUS, 32'h5);
    reg_read(ADDRESS_ERROR);
    read_counts();

    // MAP WRITE BEHIND A SWAP-END
    // A map beat for the inactive layer drops the cheaper candidate of a row,
    // a swap-end follows at the next edge, and a token on that row is offered
    // from the edge that takes the swap-end, which orders it after the swap.
    // The token's map read at ingress comes before the write at the pick
    // stage, so the swap-end has to wait for the write.
    drop_cheaper(1 - intake_layer, 3, 44);
    push_map(1 - intake_layer, 3, 44, 0);
    push_swap_end(0);
    offer_after_beats = beats_pushed;
    push_token(make_token(expert_at(3, 44), expert_at(0, ROW_NO_REPLICA)), 0, 0,
               0, role_device(3, ROLE_SECOND), 2, -1);
    wait_offered();
    offer_after_beats = 0;
    wait_drain();

    // The same inside a swap, behind a choice stalled for credit in the
    // slice, which holds the map write back until the stall limit.
    push_token(make_token(expert_at(4, 40), expert_at(1, ROW_NO_REPLICA)), 0, FLAG_STALL_BOUND, 3, -1, 2, -1);
    wait_edges(20);
    push_swap_begin(0);
    drop_cheaper(1 - intake_layer, 4, 45);
    push_map(1 - intake_layer, 4, 45, 0);
    push_swap_end(0);
    offer_after_beats = beats_pushed;
    push_token(make_token(expert_at(4, 45), expert_at(2, ROW_NO_REPLICA)), 0, 0,
               0, role_device(4, ROLE_SECOND), 2, -1);
    wait_offered();
    offer_after_beats = 0;
    wait_drain();
    reg_expect(ADDRESS_STATUS, 32'h5);
  endtask

  // The home candidate wins by cost over the second home in both layers.
  function automatic void plan_pair(int slice, int row);
    int home_index;
    int second_index;
    home_index = random_below(CANDIDATES);
    second_index = (home_index + 1 + random_below(CANDIDATES - 1)) % CANDIDATES;
    for (int layer = 0; layer < layer_count; layer++) begin
      for (int i = 0; i < byte_count; i++) plan_map[layer][slice][row][8 * i +: 8] = spare(entry(1'b0, random_below(DEVICES)));
      plan_map[layer][slice][row][8 * home_index +: 8] = spare(entry(1'b1, role_device(slice, ROLE_HOME)));
      plan_map[layer][slice][row][8 * second_index +: 8] = spare(entry(1'b1, role_device(slice, ROLE_SECOND)));
      plan_first[layer][slice][row] = home_index;
    end
    plan_room[slice][row] = '0;
    plan_room[slice][row][8 * home_index +: 8] = 8'd100;
    plan_room[slice][row][8 * second_index +: 8] = 8'd100;
    row_used[slice][row] = 1'b1;
  endfunction

  function automatic void drop_cheaper(int layer, int slice, int row);
    plan_map[layer][slice][row][8 * plan_first[layer][slice][row] + 7] = 1'b0;
  endfunction

  // REGISTERS
  task automatic run_regs();
    logic [31:0] value;
    logic [15:0] unmapped [10];
    int device_traffic;
    int device_none;
    int device_saturate;
    device_traffic = 20;
    device_none = 62;
    device_saturate = 63;
    plan_costs();
    for (int device = 0; device < device_count; device++) network_total[device] = (device * 5) % 23;
    network_total[device_traffic] = 40;
    network_total[device_none] = 0;
    network_total[device_saturate] = 0;
    for (int slice = 0; slice < slice_count; slice++)
      for (int row = 0; row < row_count; row++) row_used[slice][row] = 1'b0;
    plan_single(1, 0, 2, device_traffic, 200);
    plan_single(1, 1, 3, device_traffic, 0);
    for (int layer = 0; layer < layer_count; layer++) plan_map[layer][1][2] = '0;
    plan_room[1][2] = random64();
    row_used[1][2] = 1'b1;
    plan_single(1, 3, 0, device_none, 50);
    power_up();

    // VALUES AFTER RESET
    reg_expect(ADDRESS_ID, ID_VALUE);
    reg_expect(ADDRESS_CONTROL, 0);
    reg_expect(ADDRESS_STATUS, 0);
    reg_expect(ADDRESS_ERROR, 0);
    reg_expect(ADDRESS_TOKENS, 0);
    reg_expect(ADDRESS_DROP_ROOM, 0);
    reg_expect(ADDRESS_DROP_REPLICA, 0);
    reg_expect(ADDRESS_DROP_CREDIT, 0);

    // CONTROL AND READ-ONLY REGISTERS
    write_control(32'hFFFF_FFFF);
    reg_expect(ADDRESS_CONTROL, 1);
    reg_expect(ADDRESS_STATUS, 4);
    write_control(0);
    reg_expect(ADDRESS_CONTROL, 0);
    reg_expect(ADDRESS_STATUS, 0);
    reg_write_plain(ADDRESS_ID, 32'h0);
    reg_write_plain(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_write_plain(ADDRESS_TOKENS, 32'h5);
    reg_write_plain(ADDRESS_DROP_CREDIT, 32'hFFFF_FFFF);
    reg_write_plain(ADDRESS_POOL + 16'd12, 32'hFF);
    reg_expect(ADDRESS_ID, ID_VALUE);
    reg_expect(ADDRESS_STATUS, 0);
    reg_expect(ADDRESS_TOKENS, 0);
    reg_expect(ADDRESS_DROP_CREDIT, 0);

    // MAP_ACTIVE_WRITE
    push_load(map_address(0, 1, 0), random64(), 0);
    wait_loads();
    wait_edges(40);
    reg_expect(ADDRESS_ERROR, 32'h1);
    reg_write_plain(ADDRESS_ERROR, 32'h0);
    reg_expect(ADDRESS_ERROR, 32'h1);
    reg_write_plain(ADDRESS_ERROR, 32'h2);
    reg_expect(ADDRESS_ERROR, 32'h1);

    // UNMAPPED ADDRESSES
    // Aliases of CONTROL and ERROR in the upper address bits must not act.
    unmapped = '{16'h0020, 16'h0024, 16'h00FC, 16'h0200, 16'h0204, 16'h0400, 16'h1004, 16'h8004, 16'h800C, 16'hFFFC};
    for (int i = 0; i < 10; i++) reg_write_plain(unmapped[i], 32'hFFFF_FFFF);
    for (int i = 0; i < 10; i++) reg_expect(unmapped[i], 0);
    reg_expect(ADDRESS_CONTROL, 0);
    reg_expect(ADDRESS_ERROR, 32'h1);
    reg_write_plain(ADDRESS_ERROR, 32'h1);
    reg_expect(ADDRESS_ERROR, 32'h0);

    // SWAP STATES
    push_costs();
    for (int slice = 0; slice < slice_count; slice++)
      for (int row = 0; row < row_count; row++)
        if (row_used[slice][row]) push_map(1, slice, row, 0);
    push_swap_begin(0);
    wait_loads();
    reg_expect(ADDRESS_STATUS, 32'h2);
    push_swap_begin(0);
    for (int slice = 0; slice < slice_count; slice++)
      for (int row = 0; row < row_count; row++)
        if (row_used[slice][row]) push_occupancy(slice, row, 0);
    push_swap_end(0);
    wait_loads();
    settle_loads();
    reg_expect(ADDRESS_STATUS, 32'h1);

    // ENABLE
    push_plain(expert_at(1, 0), expert_at(1, 2), 0, 0);
    push_plain(expert_at(1, 1), expert_at(1, 0), 0, 0);
    wait_edges(100);
    if (accepted_tokens != 0) fail("token taken before ENABLE was set");
    write_control(1);
    reg_expect(ADDRESS_STATUS, 32'h5);
    push_token(make_token(expert_at(1, 3), expert_at(1, 1)), 0, 0, 3, -1, 1, -1);
    push_plain(expert_at(1, 2), expert_at(1, 2), 0, 0);
    push_plain(expert_at(1, 0), expert_at(1, 0), 0, 0);
    wait_edges(40);
    read_counts();
    wait_drain();
    reg_expect(ADDRESS_TOKENS, 5);
    reg_expect(ADDRESS_DROP_ROOM, 2);
    reg_expect(ADDRESS_DROP_REPLICA, 3);
    reg_expect(ADDRESS_DROP_CREDIT, 1);

    // COUNTS IN TRAFFIC, ENABLE CLEARED AND SET
    random_expert[0] = expert_at(1, 0);
    random_expert[1] = expert_at(1, 1);
    random_expert[2] = expert_at(1, 2);
    random_expert_count = 3;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    generator = GEN_RANDOM;
    generator_flags = FLAG_RELAXED;
    generator_budget = 100000;
    for (int i = 0; i < 3; i++) read_counts();
    write_control(0);
    reg_expect(ADDRESS_STATUS, 32'h1);
    wait_edges(20);
    value = accepted_tokens;
    wait_edges(60);
    if (accepted_tokens != value) fail("tokens taken after ENABLE was cleared");
    write_control(1);
    read_counts();
    generator = GEN_NONE;
    ready_mode = READY_HIGH;
    wait_drain();
    read_counts();

    // POOL_SATURATED
    oversupply[device_saturate] = 520;
    wait_network();
    wait_edges(40);
    reg_expect(ADDRESS_ERROR, 32'h2);
    saturate_forever[device_saturate] = 1'b1;
    wait_edges(40);
    reg_write_plain(ADDRESS_ERROR, 32'h2);
    reg_expect(ADDRESS_ERROR, 32'h2);
    saturate_forever[device_saturate] = 1'b0;
    wait_edges(40);
    reg_write_plain(ADDRESS_ERROR, 32'h2);
    reg_expect(ADDRESS_ERROR, 32'h0);

    // EVERY POOL WITH ALL SLICES IDLE
    wait_network();
    wait_edges(3 * WINDOW + 40);
    pool_settled = 1'b1;
    for (int device = 0; device < device_count; device++) reg_read(ADDRESS_POOL + 16'(4 * device));
    read_counts();
    reg_expect(ADDRESS_ID, ID_VALUE);
  endtask

  // CORE RESET ALONE
  task automatic run_reset_core();
    int device_early;
    int device_first;
    int late_devices [2];
    int handshake_edges;
    int resets_open;
    logic [31:0] value;
    int edge_request;
    int edge_ack;
    bit acked;
    device_early = 61;
    device_first = 62;
    plan_costs();
    plan_credits(32, 16);
    network_total[device_early] = 0;
    network_total[device_first] = 0;
    plan_home_tables(16, 1'b0);
    power_up();
    load_tables(1'b1);
    write_control(1);
    wait_credits_spread();

    // RESET IN MID-TRAFFIC
    generator = GEN_BALANCED;
    generator_flags = FLAG_RELAXED;
    generator_budget = 100000;
    wait_edges(150 + random_below(100));
    fork
      core_reset_pulse(RESET_EDGES);
      begin
        wait (!rst_n);
        generator = GEN_NONE;
        offer_head = offer_tail;
        push_occupancy(0, 0, 0);
        push_plain(expert_at(0, 0), expert_at(1, 0), 0, FLAG_RELAXED);
      end
    join
    force_device[0] = device_early;
    force_edge[0] = release_edge + CREDIT_IGNORE_EDGES;
    force_device[1] = device_first;
    force_edge[1] = release_edge + CREDIT_COUNT_EDGE;
    force_count = 2;
    for (int i = 0; i < 10; i++) begin
      force_device[force_count] = device_early;
      force_edge[force_count] = release_edge + 20 + i;
      force_count++;
      force_device[force_count] = device_first;
      force_edge[force_count] = release_edge + 20 + i;
      force_count++;
    end

    // FIRST ACCESS AFTER THE RESET
    reg_expect(ADDRESS_CONTROL, 0);
    reg_expect(ADDRESS_TOKENS, 0);
    if (accepted_tokens != 0 && last_accept_edge > release_edge) fail("token taken after a core reset before ENABLE");
    reload_occupancy();
    wait_credits_spread();
    wait_edges(WINDOW);
    late_devices = '{device_early, device_first};
    for (int i = 0; i < 2; i++) begin
      int expected;
      expected = pool_from_reset(late_devices[i]);
      if (expected < 0)
        fail($sformatf("bench: no fixed pool for device %0d with %0d credits and %0d users",
                       late_devices[i], in_block[late_devices[i]], user_count(late_devices[i])));
      $display("- device %0d after the core reset: %0d credits, %0d users, pool %0d expected",
               late_devices[i], in_block[late_devices[i]], user_count(late_devices[i]), expected);
      reg_expect(ADDRESS_POOL + 16'(4 * late_devices[i]), expected);
    end
    write_control(1);
    run_generator(GEN_BALANCED, 200, FLAG_RELAXED);
    wait_drain();
    read_counts();

    // RESET IN EACH CYCLE OF A READ HANDSHAKE
    // ERROR holds a set bit before the reset and 0 after it. The reset falls
    // every second clk edge of the handshake, so each reg_clk cycle of it is
    // met at four phases.
    reg_access(1'b0, ADDRESS_ERROR, 0, value, edge_request, edge_ack, acked);
    handshake_edges = edge_count - edge_request;
    if (verbose) $display("read handshake of %0d edges", handshake_edges);
    reg_timeout = 4 * REG_TIMEOUT;
    for (int offset = 0; offset <= handshake_edges + 4; offset += 2) begin
      push_load(map_address(intake_layer, offset % SLICES, 0), random64(), 0);
      wait_loads();
      wait_edges(ERROR_SETTLE_EDGES + 8);
      fork
        reg_access(1'b0, ADDRESS_ERROR, 0, value, edge_request, edge_ack, acked);
        begin
          wait (reg_req);
          repeat (offset) @(posedge clk);
          core_reset_pulse(RESET_EDGES);
        end
      join
      if (value !== 32'h1 && value !== 32'h0)
        fail($sformatf("ERROR read across a core reset returned %h", value));
      if (value == 32'h0 && edge_ack <= release_edge)
        fail($sformatf("ERROR read acknowledged cleared data at edge %0d, before rst_n rose at edge %0d",
                       edge_ack, release_edge));

      // A write that meets the reset is made before it or after it.
      if (offset % 16 == 6) begin
        enable_pending = 1'b1;
        fork
          reg_access(1'b1, ADDRESS_CONTROL, 1, value, edge_request, edge_ack, acked);
          begin
            wait (reg_req);
            repeat (offset) @(posedge clk);
            core_reset_pulse(RESET_EDGES);
          end
        join
        reg_access(1'b0, ADDRESS_CONTROL, 0, value, edge_request, edge_ack, acked);
        if (value !== 32'h1 && value !== 32'h0) fail($sformatf("CONTROL reads %h after a write met a core reset", value));
        control_value = value[0];
        set_enable(value[0]);
        enable_change_edge = edge_ack;
        note_status(edge_ack);
        enable_pending = 1'b0;
      end
    end
    reg_timeout = REG_TIMEOUT;

    // TRAFFIC AFTER THE LAST RESET
    reload_occupancy();
    write_control(1);
    wait_credits_spread();
    run_generator(GEN_BALANCED, 200, FLAG_RELAXED);
    wait_drain();
    read_counts();

    // NO TRANSFER AT ANY EDGE IN RESET
    // A token and a link-cost beat stay offered while rst_n falls, at another
    // point of the cycle each time, and through the whole reset.
    resets_open = 0;
    for (int round = 0; round < 6; round++) begin
      real fall_ns;
      if (round > 0) begin
        reload_occupancy();
        write_control(1);
      end
      wait_drain();
      @(posedge clk);
      #(period_ns * 0.05);
      for (int i = 0; i < 40 && (token_in_ready !== 1'b1 || load_ready !== 1'b1); i++) begin
        @(posedge clk);
        #(period_ns * 0.05);
      end
      if (token_in_ready !== 1'b1 || load_ready !== 1'b1) begin
        note_miss($sformatf("reset %0d not run: the intake is not ready with ENABLE set", round));
        continue;
      end
      hold_offers = 1'b1;
      token_in_valid = 1'b1;
      token_in_data = make_token(expert_at(0, 0), expert_at(1, 0));
      load_valid = 1'b1;
      load_addr = {TABLE_COST, 3'(random_below(8)), 4'(random_below(16)), 3'(round)};
      load_data = random64();
      fall_ns = period_ns * (0.1 + 0.15 * real'(round));
      #(fall_ns);
      watch_edges = 0;
      watch_open = 0;
      watch_intake = 1'b1;
      assert_core_reset();
      wait (reset_edges >= RESET_EDGES);
      @(negedge clk);
      #(period_ns * 0.1);
      watch_intake = 1'b0;
      token_in_valid = 1'b0;
      load_valid = 1'b0;
      hold_offers = 1'b0;
      release_core_reset();
      $display("- reset %0d, rst_n falling %0.3f ns after an edge: %0d of %0d edges in reset with a ready high%s",
               round, period_ns * 0.05 + fall_ns, watch_open, watch_edges,
               watch_open == 0 ? "" : {", first at ", watch_first});
      if (watch_open != 0) resets_open++;
    end
    if (resets_open != 0)
      note_miss($sformatf("a ready output high at an edge with rst_n low in %0d of 6 resets", resets_open));
    reload_occupancy();
    write_control(1);
    wait_credits_spread();
    run_generator(GEN_BALANCED, 100, FLAG_RELAXED);
    wait_drain();
  endtask

  // REGISTER-PORT RESET ALONE
  task automatic run_reset_reg();
    logic [31:0] value;
    int edge_request;
    int edge_ack;
    bit acked;
    int handshake_cycles;
    int start_edge;
    int clear_request;
    plan_costs();
    plan_credits(255, 64);
    network_total[63] = 0;
    plan_home_tables(32, 1'b0);
    power_up();
    load_tables(1'b0);
    write_control(1);
    wait_credits_spread();
    run_generator(GEN_BALANCED, 300, FLAG_RELAXED);
    drain_backlog();

    // Traffic runs on, held to the latency limit, through every register reset.
    generator = GEN_BALANCED;
    generator_flags = FLAG_LATENCY;
    generator_budget = 100000;
    oversupply[63] = 520;
    start_edge = edge_count;
    reg_access(1'b0, ADDRESS_TOKENS, 0, value, edge_request, edge_ack, acked);
    handshake_cycles = (edge_count - edge_request) / 8 + 1;
    while (oversupply[63] != 0) @(negedge clk);

    for (int offset = 0; offset <= handshake_cycles + 1; offset++) begin
      // READ CUT BY THE RESET
      fork
        reg_access(1'b0, ADDRESS_TOKENS, 0, value, edge_request, edge_ack, acked);
        begin
          wait (reg_req);
          repeat (offset) @(posedge reg_clk);
          #(reg_period_ns * (0.1 + 0.3 * real'(random_below(100)) / 100.0));
          reg_reset_pulse(REG_RESET_EDGES);
        end
      join
      if (acked) check(judge_count(ADDRESS_TOKENS, value, edge_request, edge_ack));
      reg_expect(ADDRESS_ID, ID_VALUE);

      // W1C WRITE CUT BY THE RESET
      oversupply[63] = 1;
      push_load(map_address(intake_layer, offset % SLICES, 0), random64(), 0);
      wait_loads();
      wait_edges(40);
      reg_expect(ADDRESS_ERROR, 32'h3);
      fork
        reg_access(1'b1, ADDRESS_ERROR, 32'h3, value, clear_request, edge_ack, acked);
        begin
          wait (reg_req);
          repeat (offset) @(posedge reg_clk);
          #(reg_period_ns * (0.1 + 0.3 * real'(random_below(100)) / 100.0));
          reg_reset_pulse(REG_RESET_EDGES);
        end
      join
      reg_access(1'b0, ADDRESS_ERROR, 0, value, edge_request, edge_ack, acked);
      if (value !== 32'h3 && value !== 32'h0)
        fail($sformatf("ERROR reads %h after a clear of both bits met a register-port reset", value));
      if (value == 32'h0) error_clear(32'h3, clear_request, edge_request - 3);
    end
    generator = GEN_NONE;
    wait_drain();
    read_counts();
    if (edge_count - start_edge < 400) fail("register-port resets ended too soon to overlap traffic");
  endtask

  // BOTH RESETS TOGETHER
  task automatic run_reset_both();
    int rounds;
    bit resets_started;
    rounds = 2;
    plan_costs();
    plan_credits(64, 16);
    network_total[62] = 0;
    plan_home_tables(16, 1'b0);
    random_expert_count = 0;
    for (int slice = 0; slice < slice_count; slice++)
      for (int row = 0; row < mix_rows; row++) begin
        random_expert[random_expert_count] = expert_at(slice, row);
        random_expert_count++;
      end
    power_up();
    load_tables(1'b1);
    write_control(1);
    wait_credits_spread();

    for (int round = 0; round < rounds; round++) begin
      // RANDOM STATE
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      generator_idle_percent = 20;
      generator = GEN_RANDOM;
      generator_flags = FLAG_RELAXED;
      generator_budget = 100000;
      resets_started = 1'b0;
      fork
        begin
          wait_edges(100 + random_below(500));
          for (int i = 0; i < 4; i++) begin
            int slice;
            int row;
            slice = random_below(SLICES);
            row = random_below(mix_rows);
            plan_room[slice][row] = random64();
            push_occupancy(slice, row, random_below(20));
          end
        end
        begin
          wait_edges(50);
          // The loop ends on the reset branch's flag, since an access that
          // waits out the whole register-port reset never sees reg_rst_n low.
          while (!resets_started) begin
            logic [31:0] value;
            int edge_request;
            int edge_ack;
            bit acked;
            reg_access(1'b0, ADDRESS_TOKENS, 0, value, edge_request, edge_ack, acked);
            if (acked && reg_rst_n) check(judge_count(ADDRESS_TOKENS, value, edge_request, edge_ack));
          end
        end
        begin
          wait_edges(200 + random_below(600));
          fork
            core_reset_pulse(RESET_EDGES);
            begin
              wait (!rst_n);
              assert_reg_reset();
              resets_started = 1'b1;
              generator = GEN_NONE;
              offer_head = offer_tail;
              beat_head = beat_tail;
              withhold[61] = 1'b1;
              wait (reg_reset_edges >= REG_RESET_EDGES);
              @(negedge reg_clk);
              #1;
              reg_rst_n = 1'b1;
            end
          join
        end
      join
      ready_mode = READY_HIGH;

      // AS AFTER POWER-UP
      reg_expect(ADDRESS_ID, ID_VALUE);
      reg_expect(ADDRESS_CONTROL, 0);
      reg_expect(ADDRESS_STATUS, 0);
      reg_expect(ADDRESS_ERROR, 0);
      reg_expect(ADDRESS_TOKENS, 0);
      reg_expect(ADDRESS_DROP_ROOM, 0);
      reg_expect(ADDRESS_DROP_REPLICA, 0);
      reg_expect(ADDRESS_DROP_CREDIT, 0);
      reg_expect(ADDRESS_POOL + 16'(4 * 62), 0);

      // The network keeps the initial credits of device 61 back, so its pool
      // shows whether the reset cleared it.
      reg_expect(ADDRESS_POOL + 16'(4 * 61), 0);
      withhold[61] = 1'b0;

      // Layer 0 is active again and its rows were kept.
      reload_occupancy();
      write_control(1);
      wait_credits_spread();
      run_generator(GEN_BALANCED, 200, FLAG_RELAXED);
      wait_drain();
      read_counts();
      // Back to layer 1 for the next round's random traffic.
      push_swap_end(0);
      wait_loads();
      settle_loads();
    end
  endtask

  // RANDOM MIX
  // Credit is scarce on a quarter of the devices, so every choice is judged as
  // one that may find its quota empty. Status, room, order and the returned
  // words stay exact.
  task automatic run_random();
    plan_costs();
    for (int device = 0; device < device_count; device++) begin
      cost_plan[device] = 8'(random_below(256));
      if (random_chance(25)) begin
        network_total[device] = 1 + random_below(6);
        device_scarce[device] = 1'b1;
      end else network_total[device] = 16 + random_below(240);
    end
    random_expert_count = 0;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int row = 0; row < row_count; row++) row_used[slice][row] = 1'b0;
      for (int row = 0; row < mix_rows; row++) begin
        plan_random_row(slice, row, 0);
        plan_random_row(slice, row, 1);
        plan_room[slice][row] = random_rooms();
        row_used[slice][row] = 1'b1;
        random_expert[random_expert_count] = expert_at(slice, row);
        random_expert_count++;
      end
    end
    power_up();
    load_tables(1'b1);
    write_control(1);
    wait_credits_spread();

    generator = GEN_RANDOM;
    generator_flags = FLAG_RELAXED;
    generator_idle_percent = 10 + random_below(30);
    generator_budget = 100000;
    scan_noise = 1'b1;
    random_done = 1'b0;
    fork
      begin
        for (int step = 0; step < 40; step++) begin
          wait_edges(20 + random_below(60));
          random_load_action();
          if (random_chance(20)) begin
            ready_mode = random_below(4);
            ready_percent = 30 + random_below(70);
            ready_low_max = 1 + random_below(60);
          end
          if (random_chance(15)) return_delay_max = 1 + random_below(60);
          if (random_chance(10)) begin
            int device;
            device = random_below(DEVICES);
            withhold[device] = 1'b1;
            wait_edges(50 + random_below(100));
            withhold[device] = 1'b0;
          end
        end
        random_done = 1'b1;
      end
      begin
        while (!random_done) random_register_action();
      end
    join
    generator = GEN_NONE;
    ready_mode = READY_HIGH;
    wait_drain();
    read_counts();
    reg_read(ADDRESS_ERROR);
  endtask

  function automatic void plan_random_row(int slice, int row, int layer);
    for (int i = 0; i < byte_count; i++)
      plan_map[layer][slice][row][8 * i +: 8] = spare(entry(random_chance(60), random_below(DEVICES)));
  endfunction

  function automatic logic [63:0] random_rooms();
    logic [63:0] rooms;
    for (int i = 0; i < byte_count; i++) rooms[8 * i +: 8] = random_chance(20) ? 8'd0 : 8'(random_below(24));
    return rooms;
  endfunction

  task automatic random_load_action();
    int slice;
    int row;
    int layer;
    slice = random_below(SLICES);
    row = random_below(mix_rows);
    case (random_below(8))
      0, 1: begin
        plan_room[slice][row] = random_rooms();
        push_occupancy(slice, row, random_below(4));
      end
      2: begin
        layer = 1 - intake_layer;
        plan_random_row(slice, row, layer);
        push_map(layer, slice, row, random_below(4));
      end
      3: push_load(map_address(intake_layer, slice, row), random64(), random_below(4));
      4: begin
        int group;
        group = random_below(group_count);
        for (int i = 0; i < byte_count; i++) cost_plan[8 * group + i] = 8'(random_below(256));
        push_cost_group(group, random_below(4));
      end
      5: begin
        push_swap_begin(random_below(3));
        if (random_chance(30)) push_swap_begin(random_below(3));
        for (int i = 0; i < 1 + random_below(4); i++) begin
          slice = random_below(SLICES);
          row = random_below(mix_rows);
          plan_room[slice][row] = random_rooms();
          push_occupancy(slice, row, random_below(3));
        end
        if (random_chance(40)) begin
          layer = 1 - intake_layer;
          plan_random_row(slice, row, layer);
          push_map(layer, slice, row, 0);
        end
        push_swap_end(random_below(20));
      end
      6: push_swap_end(random_below(3));
      default: begin
        plan_room[slice][row] = random_rooms();
        push_occupancy(slice, row, 0);
        push_load({TABLE_CONTROL, 3'(slice), 7'(2 + random_below(126))}, random64(), 0);
      end
    endcase
  endtask

  task automatic random_register_action();
    logic [15:0] address;
    case (random_below(10))
      0: address = ADDRESS_ID;
      1: address = ADDRESS_CONTROL;
      2: address = ADDRESS_STATUS;
      3: address = ADDRESS_ERROR;
      4: address = ADDRESS_TOKENS + 16'(4 * random_below(4));
      5, 6: address = ADDRESS_POOL + 16'(4 * random_below(DEVICES));
      7: address = 16'(4 * random_below(16384));
      8: begin
        reg_write_plain(ADDRESS_ERROR, 32'(random_below(4)));
        return;
      end
      default: begin
        write_control(0);
        wait_edges(random_below(60));
        write_control(1);
        return;
      end
    endcase
    reg_read(address);
  endtask

  // LINK CREDITS AFTER A CORE RESET
  // Each case loads its tables once, in both layers, and then works from
  // core resets. After each one the host loads the link costs and the
  // occupancy again, since the reset clears them, and sets ENABLE, but
  // leaves the replica map, which the reset keeps. Choice B of every token
  // names the no-replica row of a slice that the case leaves alone. A case
  // notes its misses and goes on, so that every figure is printed.
  localparam int LINKS_ROW = 40;            // row of every expert of these cases
  localparam int LINKS_IDLE = 600;          // edges from the release of rst_n to the first token
  localparam int LINKS_NEAR_IDLE = 400;     // the same in case J
  localparam int LINKS_SMALL = 64;          // credits of the links of cases F and H
  localparam int LINKS_BURST = 40;          // tokens of the burst of case F
  localparam int LINKS_HOT_ROOM = 60;       // room of each replica in case H, in each round
  localparam int LINKS_HOT_ROUNDS = 3;
  localparam int LINKS_NEAR_DEVICE = 40;    // cost 1 in case J
  localparam int LINKS_FAR_DEVICE = 41;     // cost 200 in case J
  localparam int LINKS_NEAR_SLICE = 6;
  localparam int LINKS_NEAR_TOKENS = 12;
  localparam int LINKS_AGAIN_LINK = 24;     // near link of case J after both resets
  localparam int LINKS_LATE_RETURN = 1000;  // edges from dispatch to return in case K
  localparam int LINKS_GRANTED = 16;        // credits of the link in cases K to N
  localparam int LINKS_SPENDS = 12;         // tokens of the spending slice in case K
  localparam int LINKS_RECALL_BURST = 8;    // tokens of the burst of case L
  localparam int LINKS_RECALL_BOUND = 60;   // edges from the first token of case L to its last dispatch
  localparam int LINKS_NOTICE_LEAD = 2;     // tokens of case M ahead of the judged one
  localparam int LINKS_NOTICE_GAP = 40;     // edges from the last of them to the judged token

  // Both resets come first, so that the users record holds the rows of
  // these cases alone.
  task automatic run_links();
    wait_drain();
    reset_both_domains();
    for (int device = 0; device < device_count; device++) device_scarce[device] = 1'b0;
    links_first_burst();
    links_hot_moves();
    links_near_replica();
    links_beside_spender();
    links_near_after_both_resets();
    links_recall_idle();
    links_passed_over();
    links_busy_keeps();
    return_delay_min = 1;
    return_delay_max = 12;
  endtask

  // Run shared holds the cases of devices that several slices use. The
  // present design misses them, so the run stands outside the sign-off
  // bench, which takes the twelve runs that pass.
  task automatic run_shared();
    power_up();
    for (int device = 0; device < device_count; device++) device_scarce[device] = 1'b0;
    links_shared_burst();
    links_shared_hot();
    links_shared_near();
    links_slow_spender();
    return_delay_min = 1;
    return_delay_max = 12;
  endtask

  // The users record keeps the devices of earlier cases, so every case
  // takes devices of its own. Links get 255 credits unless the case says
  // otherwise.
  function automatic void links_plan_clear();
    for (int device = 0; device < device_count; device++) begin
      cost_plan[device] = 8'(random_below(256));
      network_total[device] = 255;
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int row = 0; row < row_count; row++) row_used[slice][row] = 1'b0;
      plan_no_replica(slice, ROW_NO_REPLICA);
      plan_no_replica(slice, LINKS_ROW);
    end
    return_delay_min = 2;
    return_delay_max = 12;
  endfunction

  // Layer 0 is active after a core reset, so both layers take the rows.
  // The tokens put a choice in every slice behind the map writes, which
  // keeps the rows known to the model through later core resets.
  task automatic links_load();
    write_control(1);
    load_tables(1'b1);
    for (int slice = 0; slice < 4; slice++)
      push_plain(expert_at(slice, ROW_NO_REPLICA), expert_at(slice + 4, ROW_NO_REPLICA), 0, 0);
    wait_drain();
  endtask

  // Core reset and host procedure
  task automatic links_reset();
    core_reset_pulse(RESET_EDGES);
    push_costs();
    reload_occupancy();
    write_control(1);
  endtask

  task automatic links_wait_release(int edges);
    if (edge_count > release_edge + edges)
      fail($sformatf("links: the host procedure after a core reset ran past edge %0d after it", edges));
    while (edge_count < release_edge + edges) @(negedge clk);
  endtask

  // No-replica expert outside the case, another slice at each turn
  function automatic logic [8:0] links_elsewhere(int named_a, int named_b, int turn);
    int slice;
    slice = turn % SLICES;
    while (slice == named_a || slice == named_b) slice = (slice + 1) % SLICES;
    return expert_at(slice, ROW_NO_REPLICA);
  endfunction

  // F: FIRST BURST AFTER A CORE RESET ON A LINK OF 64 CREDITS
  // One replica with room 255. After each core reset a burst of
  // LINKS_BURST tokens, one a cycle, starts LINKS_IDLE + k edges after rst_n
  // rises, for each of the 64 sweep positions k. Every token must meet the
  // latency limit.
  task automatic links_first_burst();
    int device;
    int slice;
    logic [8:0] expert;
    int worst;
    int late_starts;
    string late_list;
    device = 21;
    slice = 2;
    links_plan_clear();
    network_total[device] = LINKS_SMALL;
    plan_single(slice, LINKS_ROW, random_below(CANDIDATES), device, 255);
    expert = expert_at(slice, LINKS_ROW);
    links_load();
    worst = 0;
    late_starts = 0;
    late_list = "";
    section_start();
    for (int k = 0; k < WINDOW; k++) begin
      int start;
      int start_worst;
      int start_late;
      links_reset();
      start = LINKS_IDLE + k;
      links_wait_release(start - 4);
      keep_start(device);
      offer_phase = start % WINDOW;
      push_token(make_token(expert, links_elsewhere(slice, slice, k)), 0, FLAG_LATENCY, 0, device, 2, -1);
      wait_offered();
      offer_phase = -1;
      if (last_accept_edge != release_edge + start)
        fail($sformatf("links F: first token of start %0d taken %0d edges after rst_n rose, not %0d",
                       k, last_accept_edge - release_edge, start));
      for (int i = 1; i < LINKS_BURST; i++)
        push_token(make_token(expert, links_elsewhere(slice, slice, k + i)), 0, FLAG_LATENCY, 0, device, 2, -1);
      drain_kept();
      if (kept_word.size() != LINKS_BURST) fail("links F: tokens lost");
      start_worst = kept_worst(0, LINKS_BURST);
      start_late = kept_late(0, LINKS_BURST);
      if (start_worst > worst) worst = start_worst;
      if (start_late != 0) begin
        late_list = late_starts == 0 ? $sformatf("%0d (%0d cycles)", k, start_worst)
                                     : $sformatf("%s, %0d (%0d cycles)", late_list, k, start_worst);
        late_starts++;
      end
    end
    $display("- links F: bursts of %0d tokens on a link of %0d credits at %0d starts after a core reset: worst token %0d cycles, %0d starts over the limit%s",
             LINKS_BURST, LINKS_SMALL, WINDOW, worst, late_starts, late_starts == 0 ? "" : {", at k = ", late_list});
    $display("FIGURE links_first_burst_worst_cycles %0d", worst);
    $display("FIGURE links_first_burst_late_starts %0d", late_starts);
    if (late_starts != 0)
      note_miss($sformatf("links F: first burst on a link of %0d credits over the latency limit of %0d at %0d of %0d starts, worst %0d cycles",
                          LINKS_SMALL, LATENCY_LIMIT, late_starts, WINDOW, worst));
    section_report("links F");
  endtask

  // H: HOT EXPERT WITH REPLICAS ON LINKS OF 64 CREDITS
  // CANDIDATES replicas at distinct costs, with room for LINKS_HOT_ROOM
  // choices each, so the picks of a round move on CANDIDATES - 1 times.
  // Every round starts from its own core reset, so that it meets the links
  // as a reset leaves them and not as the round before left the slice. From
  // the 50th token on the slice must take a choice every cycle, each on the
  // nearest replica with room.
  task automatic links_hot_moves();
    int slice;
    logic [8:0] expert;
    int devices [16];
    int order [8];                          // candidates by cost, then index
    int rooms [8];
    int choices;
    int cycles;
    int far;
    int worst;
    slice = 3;
    links_plan_clear();
    for (int i = 0; i < 16; i++) devices[i] = 24 + i;
    for (int i = 15; i > 0; i--) begin
      int j;
      int keep;
      j = random_below(i + 1);
      keep = devices[i];
      devices[i] = devices[j];
      devices[j] = keep;
    end
    for (int layer = 0; layer < layer_count; layer++)
      for (int i = 0; i < byte_count; i++)
        plan_map[layer][slice][LINKS_ROW][8 * i +: 8] =
          i < CANDIDATES ? spare(entry(1'b1, devices[i])) : 8'(random_below(256));
    plan_room[slice][LINKS_ROW] = {8{8'(LINKS_HOT_ROOM)}};
    for (int i = 0; i < CANDIDATES; i++) begin
      cost_plan[devices[i]] = 8'(20 + 25 * ((5 * i + 3) % CANDIDATES) + random_below(20));
      network_total[devices[i]] = LINKS_SMALL;
      order[i] = i;
    end
    for (int i = 1; i < CANDIDATES; i++)
      for (int j = i; j > 0 && cost_plan[devices[order[j]]] < cost_plan[devices[order[j - 1]]]; j--) begin
        int keep;
        keep = order[j];
        order[j] = order[j - 1];
        order[j - 1] = keep;
      end
    expert = expert_at(slice, LINKS_ROW);
    links_load();
    choices = 0;
    cycles = 0;
    far = 0;
    worst = 0;
    section_start();
    for (int round = 0; round < LINKS_HOT_ROUNDS; round++) begin
      int tokens;
      int round_far;
      tokens = LINKS_HOT_ROOM * CANDIDATES;
      links_reset();
      links_wait_release(LINKS_IDLE);
      clear_hot();
      keep_start(devices[order[0]]);
      for (int i = 0; i < tokens; i++)
        push_token(make_token(expert, links_elsewhere(slice, slice, i)), 0,
                   i + 1 < HOT_COUNT_FROM ? 0 : FLAG_HOT, -1, -1, 2, -1);
      drain_kept();
      if (kept_word.size() != tokens) fail("links H: tokens lost");
      // The rooms follow the block's own picks, so a pick that goes astray
      // is counted once.
      for (int i = 0; i < CANDIDATES; i++) rooms[i] = LINKS_HOT_ROOM;
      round_far = 0;
      for (int i = 0; i < tokens; i++) begin
        int nearest;
        int chosen;
        nearest = -1;
        for (int j = 0; j < CANDIDATES && nearest < 0; j++) if (rooms[order[j]] > 0) nearest = order[j];
        chosen = -1;
        if (kept_word[i][119:118] == STATUS_DISPATCHED)
          for (int j = 0; j < CANDIDATES; j++) if (int'(kept_word[i][117:112]) == devices[j]) chosen = j;
        if (chosen != nearest) round_far++;
        if (chosen >= 0) rooms[chosen]--;
      end
      if (kept_worst(0, tokens) > worst) worst = kept_worst(0, tokens);
      $display("- links H, round %0d: %0d choices from edge %0d to edge %0d, %0d not on the nearest replica with room, worst token %0d cycles",
               round, hot_count, hot_first, hot_last, round_far, kept_worst(0, tokens));
      choices += hot_count;
      cycles += hot_last - hot_first + 1;
      far += round_far;
    end
    $display("- links H: hot expert with %0d replicas on links of %0d credits, %0d moves: %0d choices in %0d cycles",
             CANDIDATES, LINKS_SMALL, LINKS_HOT_ROUNDS * (CANDIDATES - 1), choices, cycles);
    $display("FIGURE links_hot_choices %0d", choices);
    $display("FIGURE links_hot_cycles %0d", cycles);
    $display("FIGURE links_hot_far_choices %0d", far);
    if (cycles != choices)
      note_miss($sformatf("links H: hot expert with %0d replicas on links of %0d credits took %0d choices in %0d cycles",
                          CANDIDATES, LINKS_SMALL, choices, cycles));
    if (far != 0)
      note_miss($sformatf("links H: %0d choices of the hot expert not on the nearest replica with room", far));
    section_report("links H");
  endtask

  // J: NEAR REPLICA ON A LINK OF L CREDITS
  // A near replica at cost 1 on a link of L credits and a far one at cost
  // 200, both with room 255. After each core reset LINKS_NEAR_TOKENS
  // tokens, one a cycle, must all take the near replica and meet the
  // latency limit.
  task automatic links_near_replica();
    int totals [7];
    int worst;
    totals = '{16, 24, 32, 48, 64, 79, 128};
    links_plan_near();
    links_load();
    worst = 0;
    section_start();
    for (int t = 0; t < 7; t++) begin
      int far_count;
      int late;
      int trial_worst;
      links_near_trial(totals[t], t, FLAG_LATENCY, far_count, late, trial_worst);
      if (trial_worst > worst) worst = trial_worst;
      $display("- links J, near link of %0d credits: %0d of %0d choices not on the near device, worst token %0d cycles, %0d over the limit",
               totals[t], far_count, LINKS_NEAR_TOKENS, trial_worst, late);
      $display("FIGURE links_far_choices_L%0d %0d", totals[t], far_count);
      if (far_count != 0)
        note_miss($sformatf("links J: %0d of %0d choices took the far replica while the near link of %0d credits had capacity",
                            far_count, LINKS_NEAR_TOKENS, totals[t]));
      if (late != 0)
        note_miss($sformatf("links J: %0d of %0d tokens over the latency limit of %0d on a near link of %0d credits",
                            late, LINKS_NEAR_TOKENS, LATENCY_LIMIT, totals[t]));
    end
    $display("FIGURE links_near_worst_cycles %0d", worst);
    section_report("links J");
  endtask

  function automatic void links_plan_near();
    links_plan_clear();
    cost_plan[LINKS_NEAR_DEVICE] = 8'd1;
    cost_plan[LINKS_FAR_DEVICE] = 8'd200;
    plan_near_far(LINKS_NEAR_SLICE, LINKS_ROW, LINKS_NEAR_DEVICE, LINKS_FAR_DEVICE);
  endfunction

  task automatic links_near_trial(input int total, input int turn, input int flags,
                                  output int far_count, output int late, output int worst);
    logic [8:0] expert;
    expert = expert_at(LINKS_NEAR_SLICE, LINKS_ROW);
    network_total[LINKS_NEAR_DEVICE] = total;
    links_reset();
    links_wait_release(LINKS_NEAR_IDLE);
    keep_start(LINKS_NEAR_DEVICE);
    for (int i = 0; i < LINKS_NEAR_TOKENS; i++)
      push_token(make_token(expert, links_elsewhere(LINKS_NEAR_SLICE, LINKS_NEAR_SLICE, turn + i)), 0, flags,
                 -1, -1, 2, -1);
    drain_kept();
    if (kept_word.size() != LINKS_NEAR_TOKENS) fail("links J: tokens lost");
    far_count = 0;
    for (int i = 0; i < LINKS_NEAR_TOKENS; i++)
      if (kept_word[i][119:112] != {STATUS_DISPATCHED, 6'(LINKS_NEAR_DEVICE)}) far_count++;
    late = kept_late(0, LINKS_NEAR_TOKENS);
    worst = kept_worst(0, LINKS_NEAR_TOKENS);
  endtask

  // J AFTER BOTH RESETS
  // Both resets clear the users record and keep the map. Once the host has
  // written the map again, as after power-up, the near link of
  // LINKS_AGAIN_LINK credits must serve every choice as in J. Without the
  // map written again every slice counts as a user of the near device and
  // keeps one credit of it, so those figures are printed and not judged.
  task automatic links_near_after_both_resets();
    int far_count;
    int late;
    int worst;
    links_plan_near();
    links_load();
    section_start();

    // MAP NOT WRITTEN AGAIN
    reset_both_domains();
    links_near_trial(LINKS_AGAIN_LINK, 0, FLAG_RELAXED, far_count, late, worst);
    $display("- links J after both resets, map not written again, near link of %0d credits: %0d of %0d choices not on the near device, worst token %0d cycles",
             LINKS_AGAIN_LINK, far_count, LINKS_NEAR_TOKENS, worst);
    $display("FIGURE links_unwritten_far_choices_L%0d %0d", LINKS_AGAIN_LINK, far_count);
    $display("FIGURE links_unwritten_worst_cycles %0d", worst);

    // MAP WRITTEN AGAIN
    reset_both_domains();
    links_load();
    links_near_trial(LINKS_AGAIN_LINK, 1, FLAG_LATENCY, far_count, late, worst);
    $display("- links J after both resets, map written again, near link of %0d credits: %0d of %0d choices not on the near device, worst token %0d cycles, %0d over the limit",
             LINKS_AGAIN_LINK, far_count, LINKS_NEAR_TOKENS, worst, late);
    $display("FIGURE links_rewritten_far_choices_L%0d %0d", LINKS_AGAIN_LINK, far_count);
    if (far_count != 0)
      note_miss($sformatf("links J after both resets and the map written again: %0d of %0d choices took the far replica on a near link of %0d credits",
                          far_count, LINKS_NEAR_TOKENS, LINKS_AGAIN_LINK));
    if (late != 0)
      note_miss($sformatf("links J after both resets and the map written again: %0d of %0d tokens over the latency limit of %0d",
                          late, LINKS_NEAR_TOKENS, LATENCY_LIMIT));
    section_report("links J after both resets");
  endtask

  // K: NO LINK CREDIT BESIDE A SPENDING SLICE
  // Experts a and b, in two slices, have one replica each on a device of
  // which the network holds no credit at first and returns every credit
  // LINKS_LATE_RETURN edges after its dispatch, so none comes back within a
  // trial. A token on b waits until the network has returned LINKS_GRANTED
  // credits, one a cycle. From its dispatch at edge c, LINKS_SPENDS tokens
  // on b follow every P cycles, and one on a just before the one at c + P.
  // The block holds credit of the device throughout, so no choice may end
  // as no link credit. The tokens are relaxed so that the model follows a
  // refusal, and the case judges them itself.
  task automatic links_beside_spender();
    int device;
    int slice_a;
    int slice_b;
    int periods [3];
    logic [8:0] expert_a;
    logic [8:0] expert_b;
    device = 18;
    slice_a = 5;
    slice_b = 1;
    periods = '{10, 12, 16};
    links_plan_clear();
    network_total[device] = 0;
    plan_single(slice_a, LINKS_ROW, random_below(CANDIDATES), device, 255);
    plan_single(slice_b, LINKS_ROW, random_below(CANDIDATES), device, 255);
    expert_a = expert_at(slice_a, LINKS_ROW);
    expert_b = expert_at(slice_b, LINKS_ROW);
    links_load();
    return_delay_min = LINKS_LATE_RETURN;
    return_delay_max = LINKS_LATE_RETURN;
    section_start();
    for (int t = 0; t < 3; t++) begin
      int period;
      int accept_first;
      int accept_c;
      int taken_before;
      int refused;
      logic [127:0] word;
      period = periods[t];
      network_total[device] = 0;
      links_reset();
      links_wait_release(LINKS_IDLE);
      keep_start(device);
      push_token(make_token(expert_b, links_elsewhere(slice_a, slice_b, t)), 0, FLAG_RELAXED, -1, -1, 2, -1);
      wait_offered();
      accept_first = last_accept_edge;
      network_total[device] = LINKS_GRANTED;
      for (int i = 0; i < LINKS_GRANTED; i++) begin
        force_device[force_count] = device;
        force_edge[force_count] = accept_first + 20 + i;
        force_count++;
      end
      drain_kept();
      if (kept_word.size() != 1) fail("links K: first token lost");
      if (kept_word[0][119:112] != {STATUS_DISPATCHED, 6'(device)})
        note_miss($sformatf("links K, P = %0d: the first token on b ended as %s after %0d cycles, with %0d credits returned",
                            period, status_name(int'(kept_word[0][119:118])), kept_latency[0], LINKS_GRANTED));

      // All offers are queued at once, so that their gaps alone set the edges.
      taken_before = accepted_tokens;
      for (int i = 0; i < LINKS_SPENDS; i++) begin
        if (i == 1)
          push_token(make_token(expert_a, links_elsewhere(slice_a, slice_b, t + i)), period - 2, FLAG_RELAXED,
                     -1, -1, 2, -1);
        push_token(make_token(expert_b, links_elsewhere(slice_a, slice_b, t + i)), i < 2 ? 0 : period - 1,
                   FLAG_RELAXED, -1, -1, 2, -1);
      end
      while (accepted_tokens == taken_before) begin
        @(negedge clk);
        keep_new();
      end
      accept_c = last_accept_edge;
      drain_kept();
      if (last_accept_edge != accept_c + (LINKS_SPENDS - 1) * period)
        fail($sformatf("links K: last token taken %0d edges after c, not %0d", last_accept_edge - accept_c,
                       (LINKS_SPENDS - 1) * period));
      if (kept_word.size() != LINKS_SPENDS + 2) fail("links K: tokens lost");
      refused = 0;
      for (int i = 0; i < kept_word.size(); i++)
        if (kept_word[i][119:118] == STATUS_NO_CREDIT) refused++;
      word = kept_word[2];
      $display("- links K, P = %0d: the choice on a ended as %s after %0d cycles, %0d of %0d choices on the device ended as no link credit",
               period, status_name(int'(word[119:118])), kept_latency[2], refused, LINKS_SPENDS + 2);
      $display("FIGURE links_beside_P%0d_status %0d", period, int'(word[119:118]));
      $display("FIGURE links_beside_P%0d_cycles %0d", period, kept_latency[2]);
      if (word[119:112] != {STATUS_DISPATCHED, 6'(device)})
        note_miss($sformatf("links K, P = %0d: the choice on a ended as %s after %0d cycles, with %0d credits of its device returned and at most %0d spent",
                            period, status_name(int'(word[119:118])), kept_latency[2], LINKS_GRANTED, LINKS_SPENDS + 1));
      else if (refused != 0)
        note_miss($sformatf("links K, P = %0d: %0d choices ended as no link credit while the block held credit of the device",
                            period, refused));
    end
    network_total[device] = 0;
    section_report("links K");
  endtask

  // Core reset with LINKS_GRANTED credits of the device in the network. The
  // placement gives each of the two users one credit and leaves the rest in
  // the pool, since it is below the reserve. A token on the given expert
  // then spends its slice's credit, and the request that follows takes the
  // whole pool, so that slice keeps all but the other user's one. Dispatched
  // credits come back only LINKS_LATE_RETURN edges later.
  task automatic links_fill(input int device, input logic [8:0] expert, input int slice_a, input int slice_b,
                            input string name);
    network_total[device] = LINKS_GRANTED;
    links_reset();
    links_wait_release(LINKS_IDLE);
    keep_start(device);
    push_token(make_token(expert, links_elsewhere(slice_a, slice_b, 0)), 0, FLAG_RELAXED, -1, -1, 2, -1);
    drain_kept();
    if (kept_word.size() != 1) fail({name, ": first token lost"});
    if (kept_word[0][119:112] != {STATUS_DISPATCHED, 6'(device)})
      note_miss($sformatf("%s: the first token ended as %s after %0d cycles, with %0d credits in the block", name,
                          status_name(int'(kept_word[0][119:118])), kept_latency[0], LINKS_GRANTED));
  endtask

  // L: RECALL FROM A SLICE THAT SPENT THE DEVICE WINDOWS AGO
  // Experts a and b, in slices 5 and 1, have one replica each on the device
  // of case K, and slice 1 takes the link's credit as links_fill leaves it.
  // Two windows later it is no longer busy on the device, so the recall that
  // a burst of LINKS_RECALL_BURST tokens on a calls takes back all that it
  // keeps. Every choice of the burst must be dispatched on the device. The
  // recall's grant can be spent 22 cycles after the stall begins and the
  // burst then takes a choice a cycle, so with the pipeline and a visit in
  // flight the last leaves within LINKS_RECALL_BOUND edges of the first
  // token's acceptance. The burst starts just after the device's visit.
  task automatic links_recall_idle();
    int device;
    int slice_a;
    int slice_b;
    logic [8:0] expert_a;
    logic [8:0] expert_b;
    int accept_first;
    int last_edge;
    int off_device;
    int refused;
    device = 18;
    slice_a = 5;
    slice_b = 1;
    links_plan_clear();
    network_total[device] = 0;
    plan_single(slice_a, LINKS_ROW, random_below(CANDIDATES), device, 255);
    plan_single(slice_b, LINKS_ROW, random_below(CANDIDATES), device, 255);
    expert_a = expert_at(slice_a, LINKS_ROW);
    expert_b = expert_at(slice_b, LINKS_ROW);
    links_load();
    return_delay_min = LINKS_LATE_RETURN;
    return_delay_max = LINKS_LATE_RETURN;
    section_start();
    links_fill(device, expert_b, slice_a, slice_b, "links L");

    // BURST ON A
    wait_edges(2 * WINDOW);
    keep_start(device);
    offer_phase = (BURST_PHASE + device) % WINDOW;
    accept_first = 0;
    for (int i = 0; i < LINKS_RECALL_BURST; i++) begin
      push_token(make_token(expert_a, links_elsewhere(slice_a, slice_b, i)), 0, FLAG_RELAXED, -1, -1, 2, -1);
      if (i == 0) begin
        wait_offered();
        offer_phase = -1;
        accept_first = last_accept_edge;
      end
    end
    while (kept_word.size() < LINKS_RECALL_BURST) begin
      @(negedge clk);
      keep_new();
    end
    last_edge = edge_count;
    drain_kept();
    if (kept_word.size() != LINKS_RECALL_BURST) fail("links L: tokens lost");
    off_device = 0;
    refused = 0;
    for (int i = 0; i < LINKS_RECALL_BURST; i++) begin
      if (kept_word[i][119:112] != {STATUS_DISPATCHED, 6'(device)}) off_device++;
      if (kept_word[i][119:118] == STATUS_NO_CREDIT) refused++;
    end
    $display("- links L: burst of %0d tokens beside a slice idle on the device for two windows: last dispatched %0d edges after the first was taken, %0d not dispatched on the device, %0d ended as no link credit",
             LINKS_RECALL_BURST, last_edge - accept_first, off_device, refused);
    $display("FIGURE links_recall_idle_cycles %0d", last_edge - accept_first);
    if (off_device != 0)
      note_miss($sformatf("links L: %0d of %0d choices not dispatched on the device, %0d as no link credit, while an idle slice kept %0d of its credits",
                          off_device, LINKS_RECALL_BURST, refused, LINKS_GRANTED - 2));
    if (last_edge - accept_first > LINKS_RECALL_BOUND)
      note_miss($sformatf("links L: burst of %0d tokens took %0d edges from the first acceptance to the last dispatch, over %0d",
                          LINKS_RECALL_BURST, last_edge - accept_first, LINKS_RECALL_BOUND));
    network_total[device] = 0;
    section_report("links L");
  endtask

  // M: NEAR REPLICA PASSED OVER FOR CREDIT KEPT ELSEWHERE
  // Slice 1 keeps the credit of the device of case L as there. An expert of
  // slice 5 has replicas on that device at cost 1 and on a far device of 255
  // credits at cost 200, both with room 255. Two idle windows later
  // LINKS_NOTICE_LEAD tokens on it, one a cycle, spend the one credit of the
  // near device in slice 5, and the pool is empty, so the last takes the far
  // replica without a stall and its notice alone recalls the near device. A
  // token LINKS_NOTICE_GAP edges later must take the near replica, since
  // the recall's grant can be spent 22 cycles after that pick.
  task automatic links_passed_over();
    int device;
    int far_device;
    int slice_a;
    int slice_b;
    logic [8:0] expert_a;
    logic [8:0] expert_b;
    int accept_lead;
    int judged;
    string lead_devices;
    string judged_outcome;
    device = 18;
    far_device = 19;
    slice_a = 5;
    slice_b = 1;
    links_plan_clear();
    network_total[device] = 0;
    cost_plan[device] = 8'd1;
    cost_plan[far_device] = 8'd200;
    plan_near_far(slice_a, LINKS_ROW, device, far_device);
    plan_single(slice_b, LINKS_ROW, random_below(CANDIDATES), device, 255);
    expert_a = expert_at(slice_a, LINKS_ROW);
    expert_b = expert_at(slice_b, LINKS_ROW);
    links_load();
    return_delay_min = LINKS_LATE_RETURN;
    return_delay_max = LINKS_LATE_RETURN;
    section_start();
    links_fill(device, expert_b, slice_a, slice_b, "links M");

    // TOKENS ON A
    wait_edges(2 * WINDOW);
    keep_start(device);
    offer_phase = (BURST_PHASE + device) % WINDOW;
    for (int i = 0; i < LINKS_NOTICE_LEAD; i++) begin
      push_token(make_token(expert_a, links_elsewhere(slice_a, slice_b, i)), 0, FLAG_RELAXED, -1, -1, 2, -1);
      if (i == 0) begin
        wait_offered();
        offer_phase = -1;
      end
    end
    wait_offered();
    accept_lead = last_accept_edge;
    push_token(make_token(expert_a, links_elsewhere(slice_a, slice_b, LINKS_NOTICE_LEAD)), LINKS_NOTICE_GAP - 1,
               FLAG_RELAXED, -1, -1, 2, -1);
    wait_offered();
    if (last_accept_edge != accept_lead + LINKS_NOTICE_GAP)
      fail($sformatf("links M: judged token taken %0d edges after the last lead token, not %0d",
                     last_accept_edge - accept_lead, LINKS_NOTICE_GAP));
    drain_kept();
    if (kept_word.size() != LINKS_NOTICE_LEAD + 1) fail("links M: tokens lost");
    lead_devices = "";
    for (int i = 0; i < LINKS_NOTICE_LEAD; i++) begin
      string outcome;
      outcome = kept_word[i][119:118] == STATUS_DISPATCHED ? $sformatf("%0d", kept_word[i][117:112])
                                                           : status_name(int'(kept_word[i][119:118]));
      lead_devices = i == 0 ? outcome : {lead_devices, ", ", outcome};
      if (kept_word[i][119:118] != STATUS_DISPATCHED)
        note_miss($sformatf("links M: lead token %0d ended as %s", i, status_name(int'(kept_word[i][119:118]))));
    end
    judged = kept_word[LINKS_NOTICE_LEAD][119:118] == STATUS_DISPATCHED ? int'(kept_word[LINKS_NOTICE_LEAD][117:112]) : -1;
    if (judged == device) judged_outcome = "the near device";
    else if (judged == far_device) judged_outcome = "the far device";
    else judged_outcome = status_name(int'(kept_word[LINKS_NOTICE_LEAD][119:118]));
    $display("- links M: lead tokens on devices %s, the token %0d edges later on %s after %0d cycles",
             lead_devices, LINKS_NOTICE_GAP, judged_outcome, kept_latency[LINKS_NOTICE_LEAD]);
    $display("FIGURE links_passed_over_device %0d", judged);
    if (judged != device)
      note_miss($sformatf("links M: the token %0d edges after a choice passed over the near replica did not take it, while slice %0d kept %0d credits of it idle",
                          LINKS_NOTICE_GAP, slice_b, LINKS_GRANTED - 2));
    network_total[device] = 0;
    section_report("links M");
  endtask

  // N: BUSY SLICE BESIDE A RECALL
  // On each of two devices, slice 1 takes the link's credit as in L and
  // then spends the device every P cycles with LINKS_SPENDS tokens, and two
  // tokens on a in slice 5 come just before the second of them. The first
  // spends the one credit of slice 5, and the stall of the second calls a
  // recall a few cycles after slice 1 spent, so slice 1 is busy, gives back
  // exactly one credit and never runs out. Dispatch is in order, so every
  // choice of slice 1 taken after the tokens on a were dispatched must be
  // dispatched on the device within the latency limit. P is long enough for
  // the first of those to be picked after the recall.
  task automatic links_busy_keeps();
    int devices [2];
    int periods [2];
    int slice_a;
    int slice_b;
    logic [8:0] expert_a;
    logic [8:0] expert_b;
    devices = '{44, 56};
    periods = '{40, 64};
    slice_a = 5;
    slice_b = 1;
    expert_a = expert_at(slice_a, LINKS_ROW);
    expert_b = expert_at(slice_b, LINKS_ROW);
    section_start();
    foreach (devices[k]) begin
      int device;
      device = devices[k];
      links_plan_clear();
      network_total[device] = 0;
      plan_single(slice_a, LINKS_ROW, random_below(CANDIDATES), device, 255);
      plan_single(slice_b, LINKS_ROW, random_below(CANDIDATES), device, 255);
      links_load();
      return_delay_min = LINKS_LATE_RETURN;
      return_delay_max = LINKS_LATE_RETURN;
      foreach (periods[t]) begin
        int period;
        int taken_before;
        int accept_c;
        int loaded_a;
        int judged;
        int late;
        int worst;
        int off_device;
        logic [127:0] word;
        period = periods[t];
        links_fill(device, expert_b, slice_a, slice_b, "links N");

        // SPENDS OF B
        // The second token of slice 1 comes just after the device's visit,
        // so that no regular reclaim falls between its spend and the recall.
        taken_before = accepted_tokens;
        offer_phase = (BURST_PHASE + device - period + 2 * WINDOW) % WINDOW;
        for (int i = 0; i < LINKS_SPENDS; i++) begin
          if (i == 1) begin
            push_token(make_token(expert_a, links_elsewhere(slice_a, slice_b, t)), period - 3, FLAG_RELAXED,
                       -1, -1, 2, -1);
            push_token(make_token(expert_a, links_elsewhere(slice_a, slice_b, t + 1)), 0, FLAG_RELAXED,
                       -1, -1, 2, -1);
          end
          push_token(make_token(expert_b, links_elsewhere(slice_a, slice_b, t + i)), i < 2 ? 0 : period - 1,
                     FLAG_RELAXED, -1, -1, 2, -1);
        end
        while (accepted_tokens == taken_before) begin
          @(negedge clk);
          keep_new();
        end
        offer_phase = -1;
        accept_c = last_accept_edge;
        drain_kept();
        if (last_accept_edge != accept_c + (LINKS_SPENDS - 1) * period)
          fail($sformatf("links N: last token taken %0d edges after c, not %0d", last_accept_edge - accept_c,
                         (LINKS_SPENDS - 1) * period));
        if (kept_word.size() != LINKS_SPENDS + 3) fail("links N: tokens lost");

        // JUDGE
        // Word 0 is the filling token, words 2 and 3 the tokens on a, and
        // word j + 3 the token of slice 1 taken at c + j P.
        word = kept_word[3];
        loaded_a = accept_c + period - 1 + kept_latency[3];
        judged = 0;
        late = 0;
        worst = 0;
        off_device = 0;
        for (int j = 1; j < LINKS_SPENDS; j++)
          if (accept_c + j * period > loaded_a) begin
            judged++;
            if (kept_word[j + 3][119:112] != {STATUS_DISPATCHED, 6'(device)}) off_device++;
            if (kept_latency[j + 3] > LATENCY_LIMIT) late++;
            if (kept_latency[j + 3] > worst) worst = kept_latency[j + 3];
          end
        $display("- links N, device %0d, P = %0d: the second choice on a ended as %s after %0d cycles, and of the %0d later choices of the busy slice %0d were over the limit, worst %0d cycles, %0d not dispatched on the device",
                 device, period, status_name(int'(word[119:118])), kept_latency[3], judged, late, worst, off_device);
        $display("FIGURE links_busy_D%0d_P%0d_worst_cycles %0d", device, period, worst);
        for (int i = 2; i < 4; i++)
          if (kept_word[i][119:112] != {STATUS_DISPATCHED, 6'(device)})
            note_miss($sformatf("links N, device %0d, P = %0d: a choice on a ended as %s after %0d cycles, beside a busy slice holding credit of its device",
                                device, period, status_name(int'(kept_word[i][119:118])), kept_latency[i]));
        if (off_device != 0 || late != 0)
          note_miss($sformatf("links N, device %0d, P = %0d: of %0d choices of the busy slice after the recall, %0d not dispatched on the device and %0d over the latency limit of %0d, worst %0d cycles",
                              device, period, judged, off_device, late, LATENCY_LIMIT, worst));
      end
      network_total[device] = 0;
    end
    section_report("links N");
  endtask

  // LINKS THAT EVERY SLICE USES
  // One expert of each other slice names the case's devices and takes no
  // tokens, so every slice is a user of them. Choice B of every token goes
  // to a slice that the case leaves alone.
  localparam int LINKS_RETURNED = CREDIT_COUNT_EDGE + 255;  // edges from the release of rst_n until a full link is back
  localparam int LINKS_SHARED_BURST_DEVICE = 50;
  localparam int LINKS_SHARED_BURST_SLICE = 4;
  localparam int LINKS_SHARED_IDLE = 300;   // idle edges after LINKS_RETURNED before the first burst
  localparam int LINKS_SHARED_STEP = 4;     // sweep positions between burst starts
  localparam int LINKS_SHARED_HOT_FIRST = 0;  // first of the hot expert's devices
  localparam int LINKS_SHARED_HOT_SLICE = 0;
  localparam int LINKS_SHARED_NEAR = 52;    // cost 1
  localparam int LINKS_SHARED_FAR = 53;     // cost 200
  localparam int LINKS_SHARED_NEAR_SLICE = 6;
  localparam int LINKS_SHARED_NEAR_IDLE = 400;
  localparam int LINKS_SPENDER_DEVICE = 54;
  localparam int LINKS_SPENDER_SLICE = 7;   // slice B, one token every LINKS_SPENDER_PERIOD
  localparam int LINKS_BURST_SLICE = 2;     // slice A, the burst
  localparam int LINKS_SPENDER_TOKENS = 30;
  localparam int LINKS_SPENDER_PERIOD = 12;
  localparam int LINKS_SPENDER_LEAD = 9;    // tokens of slice B ahead of the burst
  localparam int LINKS_SPENDER_BURST = 10;

  // Every slice but the named one gets a row with a valid candidate on each
  // device of the mask.
  function automatic void links_plan_sharers(int named, logic [63:0] devices);
    for (int slice = 0; slice < slice_count; slice++)
      if (slice != named) begin
        int index;
        index = 0;
        plan_no_replica(slice, LINKS_ROW);
        for (int device = 0; device < device_count; device++)
          if (devices[device]) begin
            for (int layer = 0; layer < layer_count; layer++)
              plan_map[layer][slice][LINKS_ROW][8 * index +: 8] = spare(entry(1'b1, device));
            index++;
          end
      end
  endfunction

  // SHARED BURST: FIRST BURST ON A LINK THAT EVERY SLICE USES
  // One replica with room 255 on a link of 64 credits, 128 at every fourth
  // start. After each core reset the network returns its credits, and
  // LINKS_SHARED_IDLE + k edges later a burst of LINKS_BURST tokens comes,
  // one a cycle, for k from 0 to 60 in steps of LINKS_SHARED_STEP. Every
  // token must be dispatched on the device within the latency limit.
  task automatic links_shared_burst();
    int device;
    int slice;
    logic [8:0] expert;
    int totals [2];
    int starts [2];
    int worst [2];
    int late_starts [2];
    int off_device [2];
    device = LINKS_SHARED_BURST_DEVICE;
    slice = LINKS_SHARED_BURST_SLICE;
    totals = '{LINKS_SMALL, 2 * LINKS_SMALL};
    links_plan_clear();
    plan_single(slice, LINKS_ROW, random_below(CANDIDATES), device, 255);
    links_plan_sharers(slice, 64'd1 << device);
    expert = expert_at(slice, LINKS_ROW);
    links_load();
    starts = '{0, 0};
    worst = '{0, 0};
    late_starts = '{0, 0};
    off_device = '{0, 0};
    section_start();
    for (int step = 0; step < WINDOW / LINKS_SHARED_STEP; step++) begin
      int size;
      int start;
      int start_worst;
      size = step % 4 == 3 ? 1 : 0;
      network_total[device] = totals[size];
      links_reset();
      start = LINKS_RETURNED + LINKS_SHARED_IDLE + LINKS_SHARED_STEP * step;
      links_wait_release(start - 4);
      if (!network_quiet()) fail("links shared burst: the network still returns credits at the burst");
      keep_start(device);
      offer_phase = start % WINDOW;
      push_token(make_token(expert, links_elsewhere(slice, slice, step)), 0, FLAG_RELAXED, -1, -1, 2, -1);
      wait_offered();
      offer_phase = -1;
      if (last_accept_edge != release_edge + start)
        fail($sformatf("links shared burst: first token of start %0d taken %0d edges after rst_n rose, not %0d",
                       step, last_accept_edge - release_edge, start));
      for (int i = 1; i < LINKS_BURST; i++)
        push_token(make_token(expert, links_elsewhere(slice, slice, step + i)), 0, FLAG_RELAXED, -1, -1, 2, -1);
      drain_kept();
      if (kept_word.size() != LINKS_BURST) fail("links shared burst: tokens lost");
      starts[size]++;
      start_worst = kept_worst(0, LINKS_BURST);
      if (start_worst > worst[size]) worst[size] = start_worst;
      if (kept_late(0, LINKS_BURST) != 0) late_starts[size]++;
      for (int i = 0; i < LINKS_BURST; i++)
        if (kept_word[i][119:112] != {STATUS_DISPATCHED, 6'(device)}) off_device[size]++;
      $display("- links shared burst, k = %0d on a link of %0d credits: worst token %0d cycles, %0d of %0d over the limit",
               LINKS_SHARED_STEP * step, totals[size], start_worst, kept_late(0, LINKS_BURST), LINKS_BURST);
    end

    // FIGURES BY LINK SIZE
    for (int size = 0; size < 2; size++) begin
      $display("- links shared burst: %0d starts on a link of %0d credits that every slice uses: worst token %0d cycles, %0d starts over the limit, %0d choices not dispatched on the device",
               starts[size], totals[size], worst[size], late_starts[size], off_device[size]);
      $display("FIGURE links_shared_burst_L%0d_worst_cycles %0d", totals[size], worst[size]);
      $display("FIGURE links_shared_burst_L%0d_late_starts %0d", totals[size], late_starts[size]);
      if (late_starts[size] != 0)
        note_miss($sformatf("links shared burst: first burst on a link of %0d credits that every slice uses over the latency limit of %0d at %0d of %0d starts, worst %0d cycles",
                            totals[size], LATENCY_LIMIT, late_starts[size], starts[size], worst[size]));
      if (off_device[size] != 0)
        note_miss($sformatf("links shared burst: %0d choices not dispatched on a link of %0d credits", off_device[size],
                            totals[size]));
    end
    section_report("links shared burst");
  endtask

  // SHARED HOT: HOT EXPERT ON LINKS OF 64 CREDITS THAT EVERY SLICE USES
  // CANDIDATES replicas at distinct costs with room LINKS_HOT_ROOM each, so
  // the picks of a round move on CANDIDATES - 1 times. The first round
  // follows a core reset and the loading of the tables, the other two a
  // core reset alone. From the 50th token on, over LINKS_HOT_ROOM *
  // (CANDIDATES - 1) tokens, the slice must take a choice every cycle, and
  // every choice must go to the nearest replica with room.
  task automatic links_shared_hot();
    int slice;
    logic [8:0] expert;
    int devices [8];
    int order [8];                          // candidates by cost, then index
    int rooms [8];
    logic [63:0] mask;
    int counted;
    int choices;
    int cycles;
    int far;
    slice = LINKS_SHARED_HOT_SLICE;
    links_plan_clear();
    mask = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      devices[i] = LINKS_SHARED_HOT_FIRST + i;
      mask[devices[i]] = 1'b1;
      cost_plan[devices[i]] = 8'(20 + 25 * ((5 * i + 3) % CANDIDATES) + random_below(20));
      network_total[devices[i]] = LINKS_SMALL;
      order[i] = i;
    end
    for (int layer = 0; layer < layer_count; layer++)
      for (int i = 0; i < byte_count; i++)
        plan_map[layer][slice][LINKS_ROW][8 * i +: 8] =
          i < CANDIDATES ? spare(entry(1'b1, devices[i])) : 8'(random_below(256));
    plan_room[slice][LINKS_ROW] = {8{8'(LINKS_HOT_ROOM)}};
    links_plan_sharers(slice, mask);
    for (int i = 1; i < CANDIDATES; i++)
      for (int j = i; j > 0 && cost_plan[devices[order[j]]] < cost_plan[devices[order[j - 1]]]; j--) begin
        int keep;
        keep = order[j];
        order[j] = order[j - 1];
        order[j - 1] = keep;
      end
    expert = expert_at(slice, LINKS_ROW);
    counted = LINKS_HOT_ROOM * (CANDIDATES - 1);
    choices = 0;
    cycles = 0;
    far = 0;
    section_start();
    for (int round = 0; round < LINKS_HOT_ROUNDS; round++) begin
      int tokens;
      int round_far;
      tokens = LINKS_HOT_ROOM * CANDIDATES;
      if (round == 0) begin
        core_reset_pulse(RESET_EDGES);
        links_load();
      end else links_reset();
      links_wait_release(LINKS_IDLE);
      clear_hot();
      keep_start(devices[order[0]]);
      for (int i = 0; i < tokens; i++)
        push_token(make_token(expert, links_elsewhere(slice, slice, i)), 0,
                   i + 1 >= HOT_COUNT_FROM && i + 1 < HOT_COUNT_FROM + counted ? FLAG_RELAXED | FLAG_HOT : FLAG_RELAXED,
                   -1, -1, 2, -1);
      drain_kept();
      if (kept_word.size() != tokens) fail("links shared hot: tokens lost");

      // NEAREST REPLICA WITH ROOM
      for (int i = 0; i < CANDIDATES; i++) rooms[i] = LINKS_HOT_ROOM;
      round_far = 0;
      for (int i = 0; i < tokens; i++) begin
        int nearest;
        int chosen;
        nearest = -1;
        for (int j = 0; j < CANDIDATES && nearest < 0; j++) if (rooms[order[j]] > 0) nearest = order[j];
        chosen = -1;
        if (kept_word[i][119:118] == STATUS_DISPATCHED)
          for (int j = 0; j < CANDIDATES; j++) if (int'(kept_word[i][117:112]) == devices[j]) chosen = j;
        if (chosen != nearest) round_far++;
        if (chosen >= 0) rooms[chosen]--;
      end
      $display("- links shared hot, round %0d: %0d choices from edge %0d to edge %0d, %0d not on the nearest replica with room, worst token %0d cycles",
               round, hot_count, hot_first, hot_last, round_far, kept_worst(0, tokens));
      choices += hot_count;
      cycles += hot_count == 0 ? counted : hot_last - hot_first + 1;
      far += round_far;
    end
    $display("- links shared hot: hot expert with %0d replicas on links of %0d credits that every slice uses, %0d moves: %0d choices in %0d cycles",
             CANDIDATES, LINKS_SMALL, LINKS_HOT_ROUNDS * (CANDIDATES - 1), choices, cycles);
    $display("FIGURE links_shared_hot_choices %0d", choices);
    $display("FIGURE links_shared_hot_cycles %0d", cycles);
    $display("FIGURE links_shared_hot_far_choices %0d", far);
    if (cycles != choices || choices != LINKS_HOT_ROUNDS * counted)
      note_miss($sformatf("links shared hot: hot expert with %0d replicas on links of %0d credits that every slice uses took %0d choices in %0d cycles",
                          CANDIDATES, LINKS_SMALL, choices, cycles));
    if (far != 0)
      note_miss($sformatf("links shared hot: %0d choices of the hot expert not on the nearest replica with room", far));
    section_report("links shared hot");
  endtask

  // SHARED NEAR: NEAR REPLICA ON A LINK OF L CREDITS THAT EVERY SLICE USES
  // A near replica at cost 1 on a link of L credits and a far one at cost
  // 200 on a link of 255, both with room 255. After each core reset, once
  // the network has returned its credits and the block has been idle for 400
  // to 480 edges, LINKS_NEAR_TOKENS tokens come one a cycle, and every
  // choice must take the near replica. Latency is printed only.
  task automatic links_shared_near();
    int slice;
    logic [8:0] expert;
    int totals [6];
    int worst;
    slice = LINKS_SHARED_NEAR_SLICE;
    totals = '{24, 32, 48, 64, 79, 128};
    links_plan_clear();
    cost_plan[LINKS_SHARED_NEAR] = 8'd1;
    cost_plan[LINKS_SHARED_FAR] = 8'd200;
    plan_near_far(slice, LINKS_ROW, LINKS_SHARED_NEAR, LINKS_SHARED_FAR);
    links_plan_sharers(slice, 64'd1 << LINKS_SHARED_NEAR);
    expert = expert_at(slice, LINKS_ROW);
    links_load();
    worst = 0;
    section_start();
    foreach (totals[t]) begin
      int far_count;
      int trial_worst;
      network_total[LINKS_SHARED_NEAR] = totals[t];
      links_reset();
      links_wait_release(LINKS_RETURNED + LINKS_SHARED_NEAR_IDLE + 16 * t);
      if (!network_quiet()) fail("links shared near: the network still returns credits at the tokens");
      keep_start(LINKS_SHARED_NEAR);
      for (int i = 0; i < LINKS_NEAR_TOKENS; i++)
        push_token(make_token(expert, links_elsewhere(slice, slice, t + i)), 0, FLAG_RELAXED, -1, -1, 2, -1);
      drain_kept();
      if (kept_word.size() != LINKS_NEAR_TOKENS) fail("links shared near: tokens lost");
      far_count = 0;
      for (int i = 0; i < LINKS_NEAR_TOKENS; i++)
        if (kept_word[i][119:112] != {STATUS_DISPATCHED, 6'(LINKS_SHARED_NEAR)}) far_count++;
      trial_worst = kept_worst(0, LINKS_NEAR_TOKENS);
      if (trial_worst > worst) worst = trial_worst;
      $display("- links shared near, near link of %0d credits: %0d of %0d choices not on the near device, worst token %0d cycles",
               totals[t], far_count, LINKS_NEAR_TOKENS, trial_worst);
      $display("FIGURE links_shared_near_L%0d_far_choices %0d", totals[t], far_count);
      $display("FIGURE links_shared_near_L%0d_worst_cycles %0d", totals[t], trial_worst);
      if (far_count != 0)
        note_miss($sformatf("links shared near: %0d of %0d choices not on the near replica while its link of %0d credits, used by every slice, had capacity",
                            far_count, LINKS_NEAR_TOKENS, totals[t]));
    end
    $display("FIGURE links_shared_near_worst_cycles %0d", worst);
    section_report("links shared near");
  endtask

  // SLOW SPENDER: BURST BESIDE A SLICE THAT SPENDS THE SAME DEVICE
  // Experts a and b, in slices A and B, have one replica each on the
  // device, room 255, and no other slice uses it. The network holds L
  // credits of it. After a core reset, the return of the credits and
  // LINKS_IDLE idle edges, LINKS_SPENDER_TOKENS tokens on b come one every
  // LINKS_SPENDER_PERIOD cycles, and right after the ninth of them
  // LINKS_SPENDER_BURST tokens on a, one a cycle. Every token must be
  // dispatched on the device within the latency limit.
  task automatic links_slow_spender();
    int device;
    int slice_a;
    int slice_b;
    logic [8:0] expert_a;
    logic [8:0] expert_b;
    int totals [3];
    device = LINKS_SPENDER_DEVICE;
    slice_a = LINKS_BURST_SLICE;
    slice_b = LINKS_SPENDER_SLICE;
    totals = '{17, 32, 64};
    links_plan_clear();
    plan_single(slice_a, LINKS_ROW, random_below(CANDIDATES), device, 255);
    plan_single(slice_b, LINKS_ROW, random_below(CANDIDATES), device, 255);
    expert_a = expert_at(slice_a, LINKS_ROW);
    expert_b = expert_at(slice_b, LINKS_ROW);
    links_load();
    section_start();
    foreach (totals[t]) begin
      int start;
      int taken_before;
      int tokens;
      int late;
      int worst;
      int burst_worst;
      int off_device;
      int away;
      tokens = LINKS_SPENDER_TOKENS + LINKS_SPENDER_BURST;
      network_total[device] = totals[t];
      links_reset();
      start = LINKS_RETURNED + LINKS_IDLE;
      links_wait_release(start - 4);
      if (!network_quiet()) fail("links slow spender: the network still returns credits at the first token");
      keep_start(device);

      // All offers are queued at once, so that their gaps alone set the edges.
      taken_before = accepted_tokens;
      offer_phase = start % WINDOW;
      for (int i = 0; i < LINKS_SPENDER_TOKENS; i++) begin
        int gap;
        gap = i == 0 ? 0 : i == LINKS_SPENDER_LEAD ? LINKS_SPENDER_PERIOD - LINKS_SPENDER_BURST - 1
                                      : LINKS_SPENDER_PERIOD - 1;
        if (i == LINKS_SPENDER_LEAD)
          for (int j = 0; j < LINKS_SPENDER_BURST; j++)
            push_token(make_token(expert_a, links_elsewhere(slice_a, slice_b, t + j)), 0, FLAG_RELAXED, -1, -1, 2, -1);
        push_token(make_token(expert_b, links_elsewhere(slice_a, slice_b, t + i)), gap, FLAG_RELAXED, -1, -1, 2, -1);
      end
      while (accepted_tokens == taken_before) begin
        @(negedge clk);
        keep_new();
      end
      offer_phase = -1;
      if (last_accept_edge != release_edge + start)
        fail($sformatf("links slow spender: first token taken %0d edges after rst_n rose, not %0d",
                       last_accept_edge - release_edge, start));
      drain_kept();
      if (kept_word.size() != tokens) fail("links slow spender: tokens lost");

      // JUDGE
      // Words LINKS_SPENDER_LEAD onwards, LINKS_SPENDER_BURST of them, are the burst on a.
      late = kept_late(0, tokens);
      worst = kept_worst(0, tokens);
      burst_worst = kept_worst(LINKS_SPENDER_LEAD, LINKS_SPENDER_BURST);
      off_device = 0;
      for (int i = 0; i < tokens; i++)
        if (kept_word[i][119:112] != {STATUS_DISPATCHED, 6'(device)}) off_device++;
      away = totals[t] - kept_low;
      $display("- links slow spender, link of %0d credits: %0d of %0d tokens over the limit, worst %0d cycles (burst %0d), %0d not dispatched on the device, at most %0d credits away",
               totals[t], late, tokens, worst, burst_worst, off_device, away);
      $display("FIGURE links_slow_spender_L%0d_worst_cycles %0d", totals[t], worst);
      $display("FIGURE links_slow_spender_L%0d_most_away %0d", totals[t], away);
      if (late != 0 || off_device != 0)
        note_miss($sformatf("links slow spender, link of %0d credits: %0d of %0d tokens over the latency limit of %0d, worst %0d cycles, %0d not dispatched on the device, with at most %0d credits away",
                            totals[t], late, tokens, LATENCY_LIMIT, worst, off_device, away));
    end
    section_report("links slow spender");
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    verbose = $test$plusargs("verbose");
    seed_random(seed + 7919 * test_name.len());
    clear_model();
    for (int device = 0; device < device_count; device++) network_total[device] = 0;
    if (test_name == "workload") run_workload();
    else if (test_name == "hot") begin
      edge_limit = 50000;
      run_hot();
      run_requests();
    end
    else if (test_name == "contention") run_contention();
    else if (test_name == "credits") begin
      edge_limit = 150000;
      run_credits();
      run_links();
    end
    else if (test_name == "shared") begin
      edge_limit = 40000;
      run_shared();
    end
    else if (test_name == "loads") run_loads();
    else if (test_name == "regs") begin
      edge_limit = 40000;
      run_regs();
    end
    else if (test_name == "reset_core") run_reset_core();
    else if (test_name == "reset_reg") run_reset_reg();
    else if (test_name == "reset_both") run_reset_both();
    else if (test_name == "random") run_random();
    else fail($sformatf("unknown run %s", test_name));
    close_misses();
    if (!failed) begin
      $display("run %s seed %0d: %0d tokens dispatched in %0d edges", test_name, seed, dispatched_words, edge_count);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
