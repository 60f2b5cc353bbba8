// Slices that hold a replica on each destination device, gathered from the replica map rows written.
module tdu_link_users
  import tdu_pkg::*;
#(
  localparam int SLICE_W = $clog2(SLICES)
) (
  input  logic clk,
  input  logic clear,                           // both resets asserted

  // MAP ROWS
  input  logic map_write,
  input  logic [SLICE_W-1:0] map_slice,
  input  logic [63:0] map_row,

  output logic [DEVICES-1:0] recorded,          // pulse, devices that gained a user

  // LOOKUPS
  input  logic [DEVICE_W-1:0] lookup_device,
  output logic [SLICES-1:0] lookup_users,       // every slice when none is known
  input  logic [DEVICE_W-1:0] visit_device,
  output logic [SLICES-1:0] visit_users
);

  // The map is kept through a core reset, so the users are kept as well and
  // only a reset of both domains, as at power-up, clears them. A row that is
  // written again leaves its old devices set, which only lets that slice keep
  // credit of a device that it no longer uses.
  logic [SLICES-1:0][DEVICES-1:0] users;
  logic [DEVICES-1:0] row_devices;

  always_comb begin
    row_devices = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (map_row[8*i+7]) begin
        row_devices[map_row[8*i +: DEVICE_W]] = 1'b1;
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_users
    always_ff @(posedge clk) begin
      if (clear) begin
        users[s] <= '0;
      end else if (map_write && map_slice == SLICE_W'(s)) begin
        users[s] <= users[s] | row_devices;
      end
    end
  end

  // NEW USERS
  logic [DEVICES-1:0] written_users;

  always_comb begin
    written_users = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (map_slice == SLICE_W'(s)) begin
        written_users = users[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      recorded <= '0;
    end else begin
      recorded <= map_write ? row_devices & ~written_users : '0;
    end
  end

  // LOOKUPS
  logic [SLICES-1:0] known;
  logic [SLICES-1:0] visit_known;

  for (genvar s = 0; s < SLICES; s++) begin : g_lookup
    logic [DEVICES-1:0] slice_users;

    assign slice_users = users[s];
    assign known[s] = slice_users[lookup_device];
    assign visit_known[s] = slice_users[visit_device];
  end

  assign lookup_users = known != '0 ? known : '1;
  assign visit_users = visit_known != '0 ? visit_known : '1;

endmodule
