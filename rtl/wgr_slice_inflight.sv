// ============================================================================
// wgr_slice_inflight.sv  --  per-node counters of records queued for the crossbar
// ============================================================================

module wgr_slice_inflight
  import wgr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Updates
  input  logic                  inc_valid,
  input  logic [NODE_W-1:0]     inc_node,
  input  logic                  dec_valid,
  input  logic [NODE_W-1:0]     dec_node,

  // Ingress check
  input  logic [NODE_W-1:0]     check_node,
  output logic                  check_full,

  // Configuration read
  input  logic [NODE_W-1:0]     read_node,
  output logic [INFLIGHT_W-1:0] read_count
);

  localparam int NODES  = 1 << NODE_W;
  localparam int HALF_W = NODE_W / 2;
  localparam int GROUPS = 1 << HALF_W;

  typedef logic [GROUPS-1:0]     select_t;
  typedef logic [INFLIGHT_W-1:0] count_t;

  // ==========================================================================
  // Node selects
  // ==========================================================================

  // One-hot select from half of a node number
  function automatic select_t decode(input logic [HALF_W-1:0] half);
    return select_t'(1) << half;
  endfunction

  // Counter read, by the low half inside each group of nodes, then by group
  function automatic count_t pick_count(input count_t [NODES-1:0] counts, input select_t high, input select_t low);
    count_t [GROUPS-1:0] group_count;
    count_t              result;
    group_count = '0;
    for (int node = 0; node < NODES; node++) begin
      group_count[node / GROUPS] = group_count[node / GROUPS] | (counts[node] & {INFLIGHT_W{low[node % GROUPS]}});
    end
    result = '0;
    for (int group = 0; group < GROUPS; group++) begin
      result = result | (group_count[group] & {INFLIGHT_W{high[group]}});
    end
    return result;
  endfunction

  // Full flag read, same structure
  function automatic logic pick_full(input logic [NODES-1:0] flags, input select_t high, input select_t low);
    select_t group_flag;
    logic    result;
    group_flag = '0;
    for (int node = 0; node < NODES; node++) begin
      group_flag[node / GROUPS] = group_flag[node / GROUPS] | (flags[node] & low[node % GROUPS]);
    end
    result = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      result = result | (group_flag[group] & high[group]);
    end
    return result;
  endfunction

  count_t [NODES-1:0] count;
  logic   [NODES-1:0] full;

  logic               dec_request;
  logic [NODE_W-1:0]  dec_request_node;
  logic               same_node;
  logic               inc_forward_inc;
  logic               inc_forward_dec;
  logic               dec_forward_inc;
  logic               dec_forward_dec;
  logic               check_forward_inc;
  logic               check_forward_dec;
  logic               read_forward_inc;
  logic               read_forward_dec;
  count_t             inc_next;
  count_t             dec_next;

  logic               inc_pending;
  logic [NODE_W-1:0]  inc_pending_node;
  count_t             inc_pending_value;
  logic               dec_pending;
  logic [NODE_W-1:0]  dec_pending_node;
  count_t             dec_pending_value;

  select_t            inc_write_high;
  select_t            inc_write_low;
  select_t            dec_write_high;
  select_t            dec_write_low;
  count_t             dec_write_value;

  // ==========================================================================
  // Decrement request
  // ==========================================================================

  // Sends come from the transmit register at the far side of the slice, so
  // they are registered here first and decrement one edge later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_request <= 1'b0;
    end else begin
      dec_request <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    dec_request_node <= dec_node;
  end

  // ==========================================================================
  // Update values
  // ==========================================================================

  // An update is computed in the cycle it arrives and written to its counter
  // on the next edge, so the value fanout to every counter starts from a
  // register. Each port reads a pending update in place of its counter, so
  // the ports behave as if the counter were written on the first edge.
  assign inc_forward_inc = inc_pending && inc_node == inc_pending_node;
  assign inc_forward_dec = dec_pending && inc_node == dec_pending_node;
  assign dec_forward_inc = inc_pending && dec_request_node == inc_pending_node;
  assign dec_forward_dec = dec_pending && dec_request_node == dec_pending_node;

  // Forwarded values are stepped in parallel with the counter read
  always_comb begin
    if (inc_forward_inc) begin
      inc_next = inc_pending_value + 1'b1;
    end else if (inc_forward_dec) begin
      inc_next = dec_pending_value + 1'b1;
    end else begin
      inc_next = pick_count(count, decode(inc_node[NODE_W-1:HALF_W]), decode(inc_node[HALF_W-1:0])) + 1'b1;
    end
  end

  always_comb begin
    if (dec_forward_inc) begin
      dec_next = inc_pending_value - 1'b1;
    end else if (dec_forward_dec) begin
      dec_next = dec_pending_value - 1'b1;
    end else begin
      dec_next = pick_count(count, decode(dec_request_node[NODE_W-1:HALF_W]), decode(dec_request_node[HALF_W-1:0])) - 1'b1;
    end
  end

  // Both updates on one node cancel
  assign same_node = inc_valid && dec_request && inc_node == dec_request_node;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_pending <= 1'b0;
      dec_pending <= 1'b0;
    end else begin
      inc_pending <= inc_valid && !same_node;
      dec_pending <= dec_request && !same_node;
    end
  end

  always_ff @(posedge clk) begin
    inc_pending_node  <= inc_node;
    inc_pending_value <= inc_next;
    dec_pending_node  <= dec_request_node;
    dec_pending_value <= dec_next;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Reset selects every counter on the decrement side, forced to zero
  assign inc_write_high  = decode(inc_pending_node[NODE_W-1:HALF_W]) & {GROUPS{inc_pending}};
  assign inc_write_low   = decode(inc_pending_node[HALF_W-1:0]);
  assign dec_write_high  = rst_n ? decode(dec_pending_node[NODE_W-1:HALF_W]) & {GROUPS{dec_pending}} : '1;
  assign dec_write_low   = rst_n ? decode(dec_pending_node[HALF_W-1:0]) : '1;
  assign dec_write_value = rst_n ? dec_pending_value : '0;

  for (genvar node = 0; node < NODES; node++) begin : g_node
    logic   inc_hit;
    logic   dec_hit;
    count_t node_count;

    assign inc_hit = inc_write_high[node / GROUPS] && inc_write_low[node % GROUPS];
    assign dec_hit = dec_write_high[node / GROUPS] && dec_write_low[node % GROUPS];

    // Enable flops on the free clock: a clock gate for each counter split
    // the tree into hundreds of small branches that the tree builder could
    // not balance (run record 08).
    always_ff @(posedge clk) begin
      if (inc_hit || dec_hit) begin
        node_count <= (inc_pending_value & {INFLIGHT_W{inc_hit}}) | (dec_write_value & {INFLIGHT_W{dec_hit}});
      end
    end

    assign count[node] = node_count;
    assign full[node]  = &node_count;
  end

  // ==========================================================================
  // Check and read ports
  // ==========================================================================

  assign check_forward_inc = inc_pending && check_node == inc_pending_node;
  assign check_forward_dec = dec_pending && check_node == dec_pending_node;
  assign read_forward_inc  = inc_pending && read_node == inc_pending_node;
  assign read_forward_dec  = dec_pending && read_node == dec_pending_node;

  always_comb begin
    if (check_forward_inc) begin
      check_full = &inc_pending_value;
    end else if (check_forward_dec) begin
      // a decremented count is below 511
      check_full = 1'b0;
    end else begin
      check_full = pick_full(full, decode(check_node[NODE_W-1:HALF_W]), decode(check_node[HALF_W-1:0]));
    end
  end

  always_comb begin
    if (read_forward_inc) begin
      read_count = inc_pending_value;
    end else if (read_forward_dec) begin
      read_count = dec_pending_value;
    end else begin
      read_count = pick_count(count, decode(read_node[NODE_W-1:HALF_W]), decode(read_node[HALF_W-1:0]));
    end
  end

endmodule
