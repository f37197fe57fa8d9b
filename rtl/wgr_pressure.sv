// ============================================================================
// wgr_pressure.sv  --  queue pressure sums by destination
// ============================================================================

module wgr_pressure
  import wgr_pkg::*;
(
  input  logic                                   clk,
  input  logic [ENGINES*BANKS*OCCUPANCY_W-1:0]   occupancy,
  input  logic                                   link_active,
  output logic [PORTS*PRESSURE_W-1:0]            pressure,
  output logic                                   d2d_up
);

  localparam int SUM_W = OCCUPANCY_W + 2;

  localparam logic [PRESSURE_W-1:0] PRESSURE_MAX = '1;

  logic [ENGINES-1:0][BANKS-1:0][OCCUPANCY_W-1:0] occupancy_q;
  logic [PORTS-1:0][SUM_W-1:0]                    sum;
  logic [PORTS-1:0][PRESSURE_W-1:0]               saturated;
  logic [PORTS-1:0][PRESSURE_W-1:0]               broadcast;

  // Occupancy capture
  // No reset: every stage reloads each cycle from the slices, which hold
  // their occupancy at zero in reset, and the link input forces port 4.
  always_ff @(posedge clk) begin
    occupancy_q <= occupancy;
  end

  // Sums by destination
  // Bank 0 of every slice feeds the other die; bank b of slice s feeds
  // engine (s + b) mod 4, so each engine sums the three other slices.
  for (genvar port = 0; port < ENGINES; port++) begin : gen_engine_sum
    assign sum[port] = SUM_W'(occupancy_q[(port + 1) % ENGINES][3]) + SUM_W'(occupancy_q[(port + 2) % ENGINES][2]) + SUM_W'(occupancy_q[(port + 3) % ENGINES][1]);
  end

  assign sum[D2D_PORT] = SUM_W'(occupancy_q[0][0]) + SUM_W'(occupancy_q[1][0]) + SUM_W'(occupancy_q[2][0]) + SUM_W'(occupancy_q[3][0]);

  // Saturation to 10 bits
  for (genvar port = 0; port < PORTS; port++) begin : gen_saturate
    assign saturated[port] = sum[port][SUM_W-1:PRESSURE_W] != '0 ? PRESSURE_MAX : sum[port][PRESSURE_W-1:0];
  end

  // Broadcast registers
  // The other die counts as full while the link is down, so that records
  // that are not ordered stay on their own engine.
  always_ff @(posedge clk) begin
    broadcast[ENGINES-1:0] <= saturated[ENGINES-1:0];
    broadcast[D2D_PORT]    <= link_active ? saturated[D2D_PORT] : PRESSURE_MAX;
    d2d_up                 <= link_active;
  end

  assign pressure = broadcast;

endmodule
