// Shifts a pseudo-random pattern through the scan chain of the slice netlist and reads it back at scan_out.
`timescale 1ns/1ps
module tdu_slice_scan_tb;

  logic clk = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;

  tdu_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      ('0),
    .req_op         ('0),
    .req_tag        ('0),
    .req_side       ('0),
    .req_layer      ('0),
    .req_row        ('0),
    .req_credit     (),
    .row_push       (1'b0),
    .row_credit     (),
    .cost_write     (1'b0),
    .cost_row       ('0),
    .row_data       ('0),
    .reclaim_valid  (1'b0),
    .reclaim_device ('0),
    .reclaim_hold   (1'b0),
    .refresh_valid  (1'b0),
    .refresh_device ('0),
    .refresh_grant  ('0),
    .reply_valid    (),
    .reply_amount   (),
    .reply_busy     (),
    .reply_waiting  (),
    .reply_empty    (),
    .reply_short    (),
    .stall_valid    (),
    .request_valid  (),
    .request_device (),
    .rsp_valid      (),
    .rsp_tag        (),
    .rsp_side       (),
    .rsp_device     (),
    .rsp_status     ()
  );

  // Shift clock at 100 MHz
  always #5 clk = ~clk;

  // Each SDFH passes ~SI to QN, so the chain inverts when it holds an odd
  // number of flops. A bit driven before edge c is at scan_out after edge
  // c + flops - 1, and is read at the falling edge that follows.
  initial begin
    int flops;
    int checked;
    int errors;
    logic [31:0] lfsr;
    logic pattern [$];
    logic expected;

    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +flops given");
    end
    checked = 0;
    errors = 0;
    lfsr = 32'hace1_2468;

    @(negedge clk);
    for (int cycle = 0; cycle < 2 * flops + 64; cycle++) begin
      if (cycle >= flops) begin
        expected = pattern[cycle - flops] ^ flops[0];
        checked++;
        if (scan_out !== expected) begin
          errors++;
          if (errors <= 5) begin
            $display("bit %0d: scan_out %b, expected %b", cycle - flops, scan_out, expected);
          end
        end
      end
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      pattern.push_back(lfsr[0]);
      scan_in = lfsr[0];
      @(negedge clk);
    end

    if (errors) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d bits wrong through %0d flops", errors, checked, flops);
    end
    $display("SCAN SHIFT PASS: %0d bits through %0d flops", checked, flops);
    $finish;
  end

endmodule
