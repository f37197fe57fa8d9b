// ============================================================================
// wgr_tb_scoreboard.sv  --  record routing, order and loss checks
// ============================================================================

module wgr_tb_scoreboard
  import wgr_tb_pkg::*;
(
  input  logic              clk,
  input  logic              armed,
  input  logic              rst_n,
  input  logic              ingress_allowed,

  // Engine ports
  input  logic [3:0]        in_valid,
  input  logic [3:0]        in_ready,
  input  logic [3:0][127:0] in_flit,
  input  logic [3:0]        out_valid,
  input  logic [3:0]        out_ready,
  input  logic [3:0][127:0] out_flit,

  // Link pins
  input  logic              tx_valid,
  input  logic [1:0]        tx_dest,
  input  logic [127:0]      tx_flit,
  input  logic              rx_valid,
  input  logic [1:0]        rx_dest,
  input  logic [127:0]      rx_flit,
  input  logic              rx_credit,
  input  logic              link_up,
  input  logic              peer_up,

  // Receiver of the other die
  input  logic              peer_accept_valid,
  input  logic [1:0]        peer_accept_dest,
  input  logic [127:0]      peer_accept_flit
);

  localparam int SETTLE_CYCLES  = 4;
  localparam int DROP_ALLOWANCE = 16;
  localparam int CAPTURE_DEPTH  = 1024;

  // Routing expectations from the model
  logic [3:0] route [4 * 256];
  int         alias_node    [256];
  int         previous_node [256];
  logic       remap_pending [256];
  logic [1:0] steer_mode    [256];
  logic       exact_valid   [4];
  int         exact_target  [4];

  // Records
  logic [2:0] state   [PRODUCERS][SERIALS];
  logic [7:0] allowed [PRODUCERS][SERIALS];
  logic       on_link [PRODUCERS][SERIALS];
  logic [7:0] node_of [PRODUCERS][SERIALS];
  int         next_serial    [PRODUCERS];
  int         oldest_open    [PRODUCERS];
  int         last_delivered [PRODUCERS][TARGETS];

  // Counts read by the test
  int                errors;
  int                printed;
  int                reported [string];
  int                mandatory_open;
  int                mandatory_in_router;
  longint            in_count  [5];
  longint            out_count [5];
  longint            cycle;
  logic              link_settled;
  logic              link_up_before;
  logic [1:0]        arrival_valid;
  logic [1:0]        arrival_peer_up;
  logic [1:0][1:0]   arrival_dest;
  logic [1:0][127:0] arrival_flit;
  int                settled_cycles;
  int                cycles_out_of_reset;
  logic [3:0]        held_valid;
  logic [3:0][127:0] held_flit;

  // Stream capture for the credit loop
  int                capture_producer;
  int                capture_target;
  int                capture_count;
  longint            capture_cycle [CAPTURE_DEPTH];

  initial begin
    $readmemh("tb/vectors/route.hex", route);
    for (int node = 0; node < 256; node++) begin
      alias_node[node]    = node;
      previous_node[node] = node;
      remap_pending[node] = 1'b0;
      steer_mode[node]    = STEER_HOME;
    end
    for (int producer = 0; producer < PRODUCERS; producer++) begin
      next_serial[producer] = 0;
      oldest_open[producer]   = 0;
      for (int target = 0; target < TARGETS; target++) last_delivered[producer][target] = -1;
      for (int serial = 0; serial < SERIALS; serial++) begin
        state[producer][serial]   = UNSEEN;
        allowed[producer][serial] = '0;
        on_link[producer][serial] = 1'b0;
        node_of[producer][serial] = '0;
      end
    end
    for (int engine = 0; engine < 4; engine++) begin
      exact_valid[engine]  = 1'b0;
      exact_target[engine] = 0;
    end
    for (int port = 0; port < 5; port++) begin
      in_count[port]  = 0;
      out_count[port] = 0;
    end
    errors              = 0;
    printed             = 0;
    mandatory_open      = 0;
    mandatory_in_router = 0;
    cycle               = 0;
    link_settled        = 1'b0;
    link_up_before      = 1'b0;
    arrival_valid       = '0;
    arrival_peer_up     = '0;
    arrival_dest        = '0;
    arrival_flit        = '0;
    settled_cycles      = 0;
    cycles_out_of_reset = 0;
    held_valid          = '0;
    held_flit           = '0;
    capture_producer    = -1;
    capture_target      = -1;
    capture_count       = 0;
  end

  // ==========================================================================
  // Controls used by the test
  // ==========================================================================

  function automatic void fail(string reason);
    errors++;
    printed++;
    if (printed <= 20) $display("ERROR cycle %0d scoreboard: %s", cycle, reason);
  endfunction

  function automatic void fail_once(string check, string detail);
    if (reported.exists(check)) begin
      errors++;
      return;
    end
    reported[check] = 1;
    fail({check, " ", detail});
  endfunction

  function automatic void set_steer(int node, logic [1:0] mode);
    steer_mode[node] = mode;
  endfunction

  // For an entry written to one slice alone
  function automatic void set_route(int producer, int node, int target);
    route[producer * 256 + node] = 4'(target);
  endfunction

  // Records of the node still in the router may be looked up before or after the write
  function automatic void remap_begin(int node, int as_node);
    previous_node[node] = alias_node[node];
    alias_node[node]    = as_node;
    remap_pending[node] = 1'b1;
    for (int producer = 0; producer < 4; producer++) begin
      for (int serial = oldest_open[producer]; serial < next_serial[producer]; serial++) begin
        if (node_of[producer][serial] == 8'(node) && state[producer][serial] != DELIVERED && state[producer][serial] != LOST) begin
          allowed[producer][serial] = allowed[producer][serial] | targets_of(producer, node, as_node);
        end
      end
    end
  endfunction

  function automatic void remap_end(int node);
    remap_pending[node] = 1'b0;
  endfunction

  function automatic void expect_next(int producer, int target);
    exact_valid[producer]  = 1'b1;
    exact_target[producer] = target;
  endfunction

  function automatic void capture(int producer, int target);
    capture_producer = producer;
    capture_target   = target;
    capture_count    = 0;
  endfunction

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  function automatic void set_state(int producer, int serial, logic [2:0] next);
    if (state[producer][serial] == EXPECTED) begin
      mandatory_open--;
      if (!on_link[producer][serial]) mandatory_in_router--;
    end
    if (next == EXPECTED) begin
      mandatory_open++;
      if (!on_link[producer][serial]) mandatory_in_router++;
    end
    state[producer][serial] = next;
  endfunction

  function automatic void set_on_link(int producer, int serial);
    if (state[producer][serial] == EXPECTED && !on_link[producer][serial]) mandatory_in_router--;
    on_link[producer][serial] = 1'b1;
  endfunction

  function automatic void advance_oldest(int producer);
    while (oldest_open[producer] < next_serial[producer]
           && (state[producer][oldest_open[producer]] == DELIVERED || state[producer][oldest_open[producer]] == LOST)) begin
      oldest_open[producer]++;
    end
  endfunction

  function automatic logic [7:0] targets_of(int producer, int node, int routed_as);
    logic [3:0] code;
    logic [7:0] targets;
    code    = route[producer * 256 + routed_as];
    targets = 8'd1 << code[2:0];
    if (!code[3]) begin
      if (steer_mode[node] == STEER_EITHER) targets = targets | 8'd1 << producer;
      if (steer_mode[node] == STEER_LOCAL) targets = 8'd1 << producer;
    end
    return targets;
  endfunction

  function automatic logic [7:0] allowed_targets(int producer, int node);
    logic [7:0] targets;
    if (exact_valid[producer]) begin
      exact_valid[producer] = 1'b0;
      return 8'd1 << exact_target[producer];
    end
    targets = targets_of(producer, node, alias_node[node]);
    if (remap_pending[node]) targets = targets | targets_of(producer, node, previous_node[node]);
    return targets;
  endfunction

  function automatic string describe(logic [127:0] flit);
    return $sformatf("record %0d of producer %0d (node %0d)", flit_serial(flit), flit_producer(flit), flit_node(flit));
  endfunction

  // ==========================================================================
  // Events
  // ==========================================================================

  function automatic void accept(int producer, logic [127:0] flit, logic [7:0] targets, logic taken = 1'b1);
    int serial;
    serial = flit_serial(flit);
    if (!flit_intact(flit) || flit_producer(flit) != producer) begin
      fail($sformatf("producer %0d presented a malformed record", producer));
      return;
    end
    if (serial < next_serial[producer] || state[producer][serial] != UNSEEN) begin
      fail($sformatf("%s was taken twice at its input", describe(flit)));
      return;
    end
    next_serial[producer] = serial + 1;
    allowed[producer][serial] = targets;
    node_of[producer][serial] = flit_node(flit);
    if (!taken) begin
      set_state(producer, serial, LOST);
    end else if (!rst_n) begin
      set_state(producer, serial, DOOMED);
    end else begin
      set_state(producer, serial, EXPECTED);
    end
  endfunction

  function automatic logic checked(int target, logic [127:0] flit);
    int producer;
    int serial;
    producer = flit_producer(flit);
    serial = flit_serial(flit);
    if (!flit_intact(flit)) begin
      fail($sformatf("a corrupted record reached target %0d (node %0d)", target, flit_node(flit)));
      return 1'b0;
    end
    case (state[producer][serial])
      UNSEEN: begin
        fail($sformatf("%s reached target %0d without being sent", describe(flit), target));
        return 1'b0;
      end
      DELIVERED: begin
        fail($sformatf("%s reached target %0d a second time", describe(flit), target));
        return 1'b0;
      end
      LOST: begin
        fail($sformatf("%s, discarded by the link rules or lost in a core reset, reached target %0d", describe(flit), target));
        return 1'b0;
      end
      default: ;
    endcase
    if (!allowed[producer][serial][target]) begin
      fail($sformatf("%s reached target %0d; the routing rule allows targets %08b", describe(flit), target, allowed[producer][serial]));
    end
    return 1'b1;
  endfunction

  function automatic void arrive(int target, logic [127:0] flit);
    int producer;
    int serial;
    if (!checked(target, flit)) return;
    producer = flit_producer(flit);
    serial = flit_serial(flit);
    if (serial <= last_delivered[producer][target]) begin
      fail($sformatf("%s reached target %0d after record %0d of the same stream", describe(flit), target,
                     last_delivered[producer][target]));
    end
    last_delivered[producer][target] = serial;
    if (target < 4 && !on_link[producer][serial]) set_on_link(producer, serial);
    set_state(producer, serial, DELIVERED);
    if (target < 4 && producer == capture_producer && target == capture_target && capture_count < CAPTURE_DEPTH) begin
      capture_cycle[capture_count] = cycle;
      capture_count++;
    end
  endfunction

  function automatic void leave(logic [1:0] dest, logic [127:0] flit);
    int producer;
    int serial;
    if (!checked(4 + int'(dest), flit)) return;
    producer = flit_producer(flit);
    serial = flit_serial(flit);
    if (on_link[producer][serial]) begin
      fail($sformatf("%s was sent on the link twice", describe(flit)));
      return;
    end
    if (!link_up_before) fail($sformatf("%s was sent on the link after a cycle with d2d_link_up low", describe(flit)));
    set_on_link(producer, serial);

    // Sent as the link stops being active, so the other die may discard it
    if (!(link_up && peer_up) && state[producer][serial] == EXPECTED) set_state(producer, serial, OPTIONAL);
    if (producer == capture_producer && 4 + int'(dest) == capture_target && capture_count < CAPTURE_DEPTH) begin
      capture_cycle[capture_count] = cycle;
      capture_count++;
    end
  endfunction

  // Records inside the router when the core reset asserts are lost; those already on the link may still
  // reach the other die, which discards what arrives after it sees the link go down.
  function automatic void doom_router_contents();
    for (int producer = 0; producer < PRODUCERS; producer++) begin
      advance_oldest(producer);
      for (int serial = oldest_open[producer]; serial < next_serial[producer]; serial++) begin
        if (state[producer][serial] == EXPECTED || state[producer][serial] == OPTIONAL) begin
          set_state(producer, serial, on_link[producer][serial] ? OPTIONAL : DOOMED);
        end
      end
    end
  endfunction

  function automatic void lose_doomed();
    for (int producer = 0; producer < PRODUCERS; producer++) begin
      for (int serial = oldest_open[producer]; serial < next_serial[producer]; serial++) begin
        if (state[producer][serial] == DOOMED) set_state(producer, serial, on_link[producer][serial] ? OPTIONAL : LOST);
      end
      advance_oldest(producer);
    end
  endfunction

  // A link drop discards the records for the other die that have left bank 0 or leave it before bank 0
  // is left out: the slice's flit register, its crossbar buffer, the output 4 and transmit registers, and
  // a few cycles of service. These are the oldest records of each producer still on their way.
  function automatic void excuse_link_drop();
    for (int producer = 0; producer < 4; producer++) begin
      int excused;
      excused = 0;
      advance_oldest(producer);
      for (int serial = oldest_open[producer]; serial < next_serial[producer]; serial++) begin
        if (state[producer][serial] == EXPECTED && allowed[producer][serial][7:4] != 4'd0) begin
          if (on_link[producer][serial]) begin
            set_state(producer, serial, OPTIONAL);
          end else if (excused < DROP_ALLOWANCE) begin
            set_state(producer, serial, OPTIONAL);
            excused++;
          end
        end
      end
    end
  endfunction

  always @(negedge rst_n) doom_router_contents();

  always @(posedge rst_n) lose_doomed();

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Nothing is judged before the first reset has acted
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (armed) monitor();
    link_up_before = link_up;
  end

  function automatic void monitor();
    // Link state seen at the pins
    if (link_up && peer_up) begin
      settled_cycles = settled_cycles + 1;
    end else begin
      if (settled_cycles > 0) excuse_link_drop();
      settled_cycles = 0;
    end
    link_settled = settled_cycles >= SETTLE_CYCLES;
    if (rx_credit && !link_up_before) fail_once("d2d_rx_credit is high after a cycle with d2d_link_up low", "");

    // A delivery once offered stays until it is taken, a core reset aside
    cycles_out_of_reset = rst_n ? cycles_out_of_reset + 1 : 0;
    for (int engine = 0; engine < 4; engine++) begin
      if (held_valid[engine] && cycles_out_of_reset > 4 && (!out_valid[engine] || out_flit[engine] != held_flit[engine])) begin
        fail_once("an engine output withdrew or changed a record before it was taken", $sformatf("(engine %0d)", engine));
      end
      held_valid[engine] = out_valid[engine] && !out_ready[engine];
      held_flit[engine]  = out_flit[engine];
    end

    // Inputs
    for (int engine = 0; engine < 4; engine++) begin
      if (in_valid[engine] && in_ready[engine]) begin
        in_count[engine]++;
        if (!ingress_allowed) fail_once("an engine input took a record while ingress must be closed", $sformatf("(engine %0d)", engine));
        accept(engine, in_flit[engine], allowed_targets(engine, int'(flit_node(in_flit[engine]))));
      end
    end

    // An arrival is judged two cycles later, with peer_up of its own cycle and link_up of that one
    if (arrival_valid[1]) begin
      if (flit_producer(arrival_flit[1]) != LINK_PRODUCER || flit_serial(arrival_flit[1]) < next_serial[LINK_PRODUCER]) begin
        fail("the link delivered a record out of the other die's order");
      end else begin
        next_serial[LINK_PRODUCER] = flit_serial(arrival_flit[1]);
        accept(LINK_PRODUCER, arrival_flit[1], 8'd1 << arrival_dest[1], arrival_peer_up[1] && link_up);
        if (arrival_peer_up[1] && link_up) in_count[4]++;
      end
    end
    arrival_valid   = {arrival_valid[0], rx_valid};
    arrival_peer_up = {arrival_peer_up[0], peer_up};
    arrival_dest    = {arrival_dest[0], rx_dest};
    arrival_flit    = {arrival_flit[0], rx_flit};

    // Outputs
    for (int engine = 0; engine < 4; engine++) begin
      if (out_valid[engine] && out_ready[engine]) begin
        out_count[engine]++;
        arrive(engine, out_flit[engine]);
      end
    end
    if (tx_valid) begin
      out_count[4]++;
      leave(tx_dest, tx_flit);
    end
    if (peer_accept_valid) arrive(4 + int'(peer_accept_dest), peer_accept_flit);
  endfunction

  // ==========================================================================
  // Final check
  // ==========================================================================

  function automatic void check_all_arrived();
    int shown;
    shown = 0;
    for (int producer = 0; producer < PRODUCERS; producer++) begin
      for (int serial = 0; serial < next_serial[producer]; serial++) begin
        if (state[producer][serial] == EXPECTED) begin
          if (shown < 5) begin
            fail($sformatf("record %0d of producer %0d never arrived (allowed targets %08b, %s)", serial, producer,
                           allowed[producer][serial], on_link[producer][serial] ? "sent on the link" : "inside the router"));
          end
          shown++;
        end
      end
    end
    if (shown > 5) fail($sformatf("%0d records never arrived in all", shown));
  endfunction

endmodule
