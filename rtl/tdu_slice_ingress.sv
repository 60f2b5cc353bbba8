// Lane FIFO with bypass, and the row buffer that holds the rows of write operations.
module tdu_slice_ingress
  import tdu_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // LANES
  input  logic [1:0]      lane_valid,
  input  slice_op_t [1:0] lane_op,
  input  logic            advance,           // the map stage takes the head
  output logic            head_valid,
  output slice_op_t       head_op,
  output logic            head_taken,

  // ROWS
  input  logic            row_push,
  input  logic [63:0]     row_data,
  input  logic            row_pop,
  output logic [63:0]     row_head
);

  localparam int POINTER_W = $clog2(LANE_FIFO_DEPTH);
  localparam int ROW_POINTER_W = $clog2(ROW_BUFFER_DEPTH);

  // LANE FIFO
  slice_op_t entry [LANE_FIFO_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] second_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] count;
  logic [1:0] incoming;

  assign incoming = {1'b0, lane_valid[0]} + {1'b0, lane_valid[1]};
  assign second_pointer = write_pointer + POINTER_W'(lane_valid[0]);

  // Every lane operation is written, also one that bypasses the FIFO, so
  // the entry enables do not wait for the stall decision. A bypass only
  // moves the read pointer past the entry.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANE_FIFO_DEPTH; k++) begin
      if (lane_valid[0] && write_pointer == POINTER_W'(k)) begin
        entry[k] <= lane_op[0];
      end else if (lane_valid[1] && second_pointer == POINTER_W'(k)) begin
        entry[k] <= lane_op[1];
      end
    end
  end

  // HEAD AND BYPASS
  assign head_valid = (count != '0) || (lane_valid != 2'b00);
  assign head_taken = head_valid && advance;

  always_comb begin
    if (count != '0) begin
      head_op = entry[read_pointer];
    end else if (lane_valid[0]) begin
      head_op = lane_op[0];
    end else begin
      head_op = lane_op[1];
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(incoming);
      read_pointer <= read_pointer + POINTER_W'(head_taken);
      count <= count + (POINTER_W + 1)'(incoming) - (POINTER_W + 1)'(head_taken);
    end
  end

  // ROW BUFFER
  logic [ROW_BUFFER_DEPTH-1:0][63:0] row_entry;
  logic [ROW_POINTER_W-1:0] row_write_pointer;
  logic [ROW_POINTER_W-1:0] row_read_pointer;

  for (genvar k = 0; k < ROW_BUFFER_DEPTH; k++) begin : g_row
    logic row_clock;
    logic [63:0] stored;

    tdu_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_push && row_write_pointer == ROW_POINTER_W'(k)),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored <= row_data;
    end

    assign row_entry[k] = stored;
  end

  assign row_head = row_entry[row_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      row_write_pointer <= '0;
      row_read_pointer <= '0;
    end else begin
      row_write_pointer <= row_write_pointer + ROW_POINTER_W'(row_push);
      row_read_pointer <= row_read_pointer + ROW_POINTER_W'(row_pop);
    end
  end

  // CHECKS
  // The checks start once a reset has reached the slice, since its flops
  // start at random in simulation until the reset pipeline delivers it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (!reset && reset_seen) begin
      assert (count + (POINTER_W + 1)'(incoming) <= (POINTER_W + 1)'(LANE_FIFO_DEPTH));
    end
  end
`endif

endmodule
