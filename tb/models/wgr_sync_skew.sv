// ============================================================================
// wgr_sync_skew.sv  --  synchronizer model with random input delay
// ============================================================================

// Simulation only, in place of rtl/wgr_sync.sv. Every change of async_in
// reaches the first flop after its own random delay, so two synchronizers
// can take changes made at one instant on different clk edges, in either
// order.

module wgr_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic        meta;
  logic        arrived;
  int unsigned skew_ps;
  int unsigned random_state;
  logic        pending_value   [$];
  realtime     pending_arrival [$];
  realtime     last_arrival;

  // Delay range and seed
  // The delay is drawn from 0 to +skew_ps picoseconds. The instance path
  // joins +skew_seed, so every instance has its own sequence.
  initial begin
    int unsigned seed;
    string       path;
    if (!$value$plusargs("skew_seed=%d", seed)) seed = 1;
    if (!$value$plusargs("skew_ps=%d", skew_ps)) skew_ps = 300;
    path         = $sformatf("%m");
    random_state = 32'h811C_9DC5 ^ (seed * 32'h9E37_79B9);
    foreach (path[index]) random_state = (random_state ^ 32'(path[index])) * 32'h0100_0193;
    if (random_state == 0) random_state = 1;
    last_arrival = 0.0;
  end

  function automatic int unsigned draw_ps();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % (skew_ps + 1);
  endfunction

  // Changes in flight
  // Arrivals keep the order of the changes, so a delay exceeds its draw by
  // no more than the delay of the change before it.
  always @(async_in) begin
    realtime arrival;
    arrival = $realtime + draw_ps() / 1000.0;
    if (arrival < last_arrival) arrival = last_arrival;
    last_arrival = arrival;
    pending_value.push_back(async_in);
    pending_arrival.push_back(arrival);
  end

  // Flops
  // A change still in flight leaves the value from before it, which for one
  // bit is its inverse. One block both settles the arrivals and samples, to
  // avoid a race between the two at the edge.
  always @(posedge clk) begin
    while (pending_arrival.size() > 0 && pending_arrival[0] <= $realtime) begin
      void'(pending_value.pop_front());
      void'(pending_arrival.pop_front());
    end
    arrived = pending_value.size() > 0 ? !pending_value[0] : async_in;

    if (!rst_n) begin
      meta     <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      meta     <= arrived;
      sync_out <= meta;
    end
  end

endmodule
