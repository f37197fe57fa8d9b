// ============================================================================
// wgr_tb_pkg.sv  --  testbench record format, register map, random numbers
// ============================================================================

package wgr_tb_pkg;

  // Producers and targets
  localparam int PRODUCERS     = 5;
  localparam int LINK_PRODUCER = 4;
  localparam int TARGETS       = 8;
  localparam int SERIALS       = 65536;

  // Link to the other die
  localparam int PHY_LATENCY     = 2;
  localparam int LINK_LOW_CYCLES = 2 * (PHY_LATENCY + 2);

  // Record states in the scoreboard. An optional record may be lost at a link drop. A doomed one was
  // inside the router when the core reset was asserted and may still leave before the reset acts; once
  // the reset ends it is lost, and a lost record must never arrive.
  localparam logic [2:0] UNSEEN    = 3'd0;
  localparam logic [2:0] EXPECTED  = 3'd1;
  localparam logic [2:0] OPTIONAL  = 3'd2;
  localparam logic [2:0] DOOMED    = 3'd3;
  localparam logic [2:0] LOST      = 3'd4;
  localparam logic [2:0] DELIVERED = 3'd5;

  // Steering expected of an unordered node
  localparam logic [1:0] STEER_HOME   = 2'd0;
  localparam logic [1:0] STEER_EITHER = 2'd1;
  localparam logic [1:0] STEER_LOCAL  = 2'd2;

  // Register map
  localparam logic [15:0] REG_CTRL        = 16'h0000;
  localparam logic [15:0] REG_STATUS      = 16'h0004;
  localparam logic [15:0] REG_D2D_CREDITS = 16'h0008;
  localparam logic [15:0] REG_THRESHOLD   = 16'h0010;
  localparam logic [15:0] REG_PRESSURE    = 16'h0020;
  localparam logic [15:0] REG_NODE_MAP    = 16'h1000;
  localparam logic [15:0] REG_NODE_SLICE  = 16'h2000;
  localparam logic [15:0] REG_INFLIGHT    = 16'h3000;

  // Status bits
  localparam int STATUS_CLEAR_DONE  = 0;
  localparam int STATUS_ROUTER_IDLE = 1;
  localparam int STATUS_LINK_UP     = 2;
  localparam int STATUS_PEER_UP     = 3;

  // Reset values
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_03FF;
  localparam logic [31:0] CREDITS_RESET   = 32'd16;
  localparam int          PRESSURE_MAX    = 1023;

  function automatic logic [15:0] threshold_address(int traffic_class);
    return REG_THRESHOLD + 16'(4 * traffic_class);
  endfunction

  function automatic logic [15:0] pressure_address(int destination);
    return REG_PRESSURE + 16'(4 * destination);
  endfunction

  function automatic logic [15:0] node_address(int node);
    return REG_NODE_MAP + 16'(4 * node);
  endfunction

  function automatic logic [15:0] node_slice_address(int slice, int node);
    return REG_NODE_SLICE + 16'(16'h400 * slice + 4 * node);
  endfunction

  function automatic logic [15:0] inflight_address(int slice, int node);
    return REG_INFLIGHT + 16'(16'h400 * slice + 4 * node);
  endfunction

  // Random numbers
  function automatic logic [31:0] shuffle(logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h6D2B_79F5 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_for(int seed, int stream);
    logic [31:0] value;
    value = 32'h9E37_79B9 ^ 32'(seed) ^ (32'(stream) << 24);
    repeat (4) value = shuffle(value);
    return value;
  endfunction

  // Record format: node [7:0], producer [10:8], marker [15:11], serial [31:16], payload [127:32]
  function automatic logic [95:0] payload(int producer, int serial);
    logic [31:0] value;
    logic [95:0] bits;
    value = seed_for(serial, producer + 1);
    for (int word = 0; word < 3; word++) begin
      value = shuffle(value);
      bits[32*word +: 32] = value;
    end
    return bits;
  endfunction

  function automatic logic [4:0] marker(int producer, int serial);
    return 5'(seed_for(serial, producer + 1));
  endfunction

  function automatic logic [127:0] make_flit(int producer, int serial, logic [7:0] node);
    return {payload(producer, serial), 16'(serial), marker(producer, serial), 3'(producer), node};
  endfunction

  function automatic logic [7:0] flit_node(logic [127:0] flit);
    return flit[7:0];
  endfunction

  function automatic int flit_producer(logic [127:0] flit);
    return int'(flit[10:8]);
  endfunction

  function automatic int flit_serial(logic [127:0] flit);
    return int'(flit[31:16]);
  endfunction

  function automatic logic flit_intact(logic [127:0] flit);
    return flit[10:8] < 3'(PRODUCERS)
        && flit[15:11] == marker(flit_producer(flit), flit_serial(flit))
        && flit[127:32] == payload(flit_producer(flit), flit_serial(flit));
  endfunction

endpackage
