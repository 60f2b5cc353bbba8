// Register file in the clk domain with the receiving side of the register handshake.
module tdu_csr
  import tdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                           // core reset, synchronized
  input  logic port_rst_n,                      // register-port reset, synchronized into clk

  // CROSSING FROM REG_CLK
  input  logic request,
  input  logic hold_write,
  input  logic [15:0] hold_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] hold_wdata,               // only ENABLE and the ERROR bits are writable
  // verilator lint_on UNUSEDSIGNAL

  // CROSSING INTO REG_CLK
  output logic acknowledge,
  output logic [31:0] read_data,

  // CONTROL AND STATUS
  input  logic enable,
  input  logic layer,
  input  logic swap_active,
  output logic enable_write,
  output logic enable_value,

  // ERROR EVENTS
  input  logic map_active_write,
  input  logic pool_saturated,

  // COUNTS AND POOLS
  input  logic [31:0] tokens,
  input  logic [31:0] drop_room,
  input  logic [31:0] drop_replica,
  input  logic [31:0] drop_credit,
  output logic [DEVICE_W-1:0] pool_read_device,
  input  logic [COUNT_W-1:0] pool_read_value
);

  // ADDRESS MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_ERROR = 16'h000C;
  localparam logic [15:0] ADDR_TOKENS = 16'h0010;
  localparam logic [15:0] ADDR_DROP_ROOM = 16'h0014;
  localparam logic [15:0] ADDR_DROP_REPLICA = 16'h0018;
  localparam logic [15:0] ADDR_DROP_CREDIT = 16'h001C;
  localparam logic [7:0] POOL_PAGE = 8'h01;     // 0x0100 to 0x01FC

  localparam logic [31:0] ID_VALUE = 32'h7D01_0000 | 32'(CANDIDATES);

  // REQUEST SYNCHRONIZER
  logic request_sync;

  tdu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // HANDSHAKE
  // The receiver and its read data are cleared only by the register-port
  // reset, so an access that meets a core reset either completes with the
  // value from before it or waits for its end.
  logic busy;
  logic pool_address;
  logic done;
  logic [31:0] read_value;

  assign pool_address = (hold_addr[15:8] == POOL_PAGE) & (hold_addr[1:0] == 2'b00);
  assign done = busy & rst_n;
  assign pool_read_device = hold_addr[2 +: DEVICE_W];

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      read_data <= '0;
    end else begin
      if (done) begin
        busy <= 1'b0;
      end else if (request_sync && !acknowledge && !busy && rst_n) begin
        busy <= 1'b1;
      end
      if (done) begin
        acknowledge <= 1'b1;
        read_data <= read_value;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // WRITES
  logic write;
  logic error_clear_map;
  logic error_clear_pool;

  assign write = done & hold_write;
  assign enable_write = write & (hold_addr == ADDR_CONTROL);
  assign enable_value = hold_wdata[0];
  assign error_clear_map = write & (hold_addr == ADDR_ERROR) & hold_wdata[0];
  assign error_clear_pool = write & (hold_addr == ADDR_ERROR) & hold_wdata[1];

  // ERROR BITS
  logic error_map;
  logic error_pool;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_map <= 1'b0;
      error_pool <= 1'b0;
    end else begin
      error_map <= map_active_write | (error_map & ~error_clear_map);
      error_pool <= pool_saturated | (error_pool & ~error_clear_pool);
    end
  end

  // READS
  always_comb begin
    read_value = '0;
    if (pool_address) begin
      read_value = 32'(pool_read_value);
    end else begin
      case (hold_addr)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CONTROL: read_value = 32'(enable);
        ADDR_STATUS: read_value = {29'd0, enable & ~swap_active, swap_active, layer};
        ADDR_ERROR: read_value = {30'd0, error_pool, error_map};
        ADDR_TOKENS: read_value = tokens;
        ADDR_DROP_ROOM: read_value = drop_room;
        ADDR_DROP_REPLICA: read_value = drop_replica;
        ADDR_DROP_CREDIT: read_value = drop_credit;
        default: read_value = '0;
      endcase
    end
  end

endmodule
