// Reorder buffer that joins both choices of a token and dispatches tokens in order.
module tdu_reorder
  import tdu_pkg::*;
#(
  localparam int PAYLOAD_W = 112,
  localparam int RESULT_W = DEVICE_W + 2,
  localparam int WORD_W = PAYLOAD_W + 2 * RESULT_W,
  localparam int FILL_W = $clog2(REORDER_ENTRIES + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // ALLOCATION AT INTAKE
  input  logic alloc,
  input  logic [PAYLOAD_W-1:0] alloc_payload,
  output logic free,
  output logic [TAG_W-1:0] tail,

  // RESULTS
  input  logic [REORDER_ENTRIES-1:0][1:0] result_write,
  input  logic [REORDER_ENTRIES-1:0][1:0][RESULT_W-1:0] result_data,

  // DISPATCH PORT
  output logic dispatch_valid,
  output logic [WORD_W-1:0] dispatch_data,
  input  logic dispatch_ready,

  // COUNTS
  output logic [31:0] tokens,
  output logic [31:0] drop_room,
  output logic [31:0] drop_replica,
  output logic [31:0] drop_credit
);

  // ENTRY STATE
  logic [REORDER_ENTRIES-1:0][PAYLOAD_W-1:0] payload;
  logic [REORDER_ENTRIES-1:0][1:0][RESULT_W-1:0] result;
  logic [REORDER_ENTRIES-1:0][1:0] result_valid;
  logic [REORDER_ENTRIES-1:0] head;             // one-hot
  logic [FILL_W-1:0] count;

  // HEAD READ
  logic head_complete;
  logic [WORD_W-1:0] head_word;

  always_comb begin
    head_complete = 1'b0;
    head_word = '0;
    for (int e = 0; e < REORDER_ENTRIES; e++) begin
      if (head[e]) begin
        head_complete = head_complete | (result_valid[e] == 2'b11);
        head_word = head_word | {result[e], payload[e]};
      end
    end
  end

  // OUTPUT SKID BUFFER
  // The reorder buffer pops only into an empty skid entry, so the head read
  // never waits on dispatch_ready.
  logic skid_valid;
  logic [WORD_W-1:0] skid_word;
  logic pop;
  logic main_free;
  logic main_load;
  logic skid_load;

  // The output valid drops with the synchronized core reset, which is
  // cleared asynchronously, so no edge while rst_n is low makes a transfer.
  logic output_valid;

  assign dispatch_valid = output_valid & rst_n;

  assign pop = head_complete & ~skid_valid;
  assign main_free = ~dispatch_valid | dispatch_ready;
  assign main_load = main_free & (skid_valid | pop);
  assign skid_load = pop & ~main_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        output_valid <= skid_valid | pop;
      end
      if (skid_valid) begin
        skid_valid <= ~main_free;
      end else begin
        skid_valid <= skid_load;
      end
    end
  end

  logic main_clk;
  logic skid_clk;

  tdu_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  tdu_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    dispatch_data <= skid_valid ? skid_word : head_word;
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= head_word;
  end

  // POINTERS AND RESULT FLAGS
  logic [FILL_W-1:0] count_next;

  assign count_next = count + FILL_W'(alloc) - FILL_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= REORDER_ENTRIES'(1);
      count <= '0;
      free <= 1'b1;
      result_valid <= '0;
    end else begin
      if (alloc) begin
        tail <= tail + TAG_W'(1);
      end
      if (pop) begin
        head <= {head[REORDER_ENTRIES-2:0], head[REORDER_ENTRIES-1]};
      end
      count <= count_next;
      free <= count_next != FILL_W'(REORDER_ENTRIES);
      for (int e = 0; e < REORDER_ENTRIES; e++) begin
        result_valid[e] <= result_write[e] | (pop && head[e] ? 2'b00 : result_valid[e]);
      end
    end
  end

  // ENTRY STORAGE
  // The payload and each result field are written once per token, so every
  // one of them sits behind its own clock gate instead of a hold mux.
  for (genvar e = 0; e < REORDER_ENTRIES; e++) begin : g_entry
    logic payload_clk;
    logic [PAYLOAD_W-1:0] entry_payload;

    tdu_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (alloc && tail == TAG_W'(e)),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      entry_payload <= alloc_payload;
    end

    assign payload[e] = entry_payload;

    for (genvar k = 0; k < 2; k++) begin : g_side
      logic result_clk;
      logic [RESULT_W-1:0] entry_result;

      tdu_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (result_write[e][k]),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
      );

      always_ff @(posedge result_clk) begin
        entry_result <= result_data[e][k];
      end

      assign result[e][k] = entry_result;
    end
  end

  // COUNTS
  // Counts follow the words that the network has taken. Each count moves by
  // at most two a cycle, so its low byte wraps at most once in 128 cycles.
  // The upper part therefore takes its increment from a register loaded with
  // the upper part plus one, which keeps the long carry out of the cycle.
  logic taken;
  logic [3:0][1:0] taken_amount;                // indexed by status, 0 counts tokens
  logic [1:0] status_a;
  logic [1:0] status_b;
  logic [3:0][7:0] count_low;
  logic [3:0][23:0] count_high;
  logic [3:0][23:0] count_high_next;

  assign status_a = dispatch_data[PAYLOAD_W+DEVICE_W +: 2];
  assign status_b = dispatch_data[PAYLOAD_W+RESULT_W+DEVICE_W +: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      taken_amount <= '0;
      count_low <= '0;
      count_high <= '0;
      count_high_next <= {4{24'd1}};
    end else begin
      taken <= dispatch_valid & dispatch_ready;
      taken_amount[0] <= 2'd1;
      for (int c = 1; c < 4; c++) begin
        taken_amount[c] <= 2'(status_a == 2'(c)) + 2'(status_b == 2'(c));
      end
      for (int c = 0; c < 4; c++) begin
        logic [8:0] low_sum;
        low_sum = {1'b0, count_low[c]} + (taken ? 9'(taken_amount[c]) : 9'd0);
        count_low[c] <= low_sum[7:0];
        if (low_sum[8]) begin
          count_high[c] <= count_high_next[c];
        end
        count_high_next[c] <= count_high[c] + 24'd1;
      end
    end
  end

  assign tokens = {count_high[0], count_low[0]};
  assign drop_room = {count_high[STATUS_NO_ROOM], count_low[STATUS_NO_ROOM]};
  assign drop_replica = {count_high[STATUS_NO_REPLICA], count_low[STATUS_NO_REPLICA]};
  assign drop_credit = {count_high[STATUS_NO_CREDIT], count_low[STATUS_NO_CREDIT]};

endmodule
