// ============================================================================
// wgr_xbar_tb.sv  --  self-checking testbench of the crossbar alone
// ============================================================================

module wgr_xbar_tb;
  import wgr_pkg::*;

  localparam int     LINK_GUARD      = 3;
  localparam int     DRAIN_CYCLES    = 2000;
  localparam longint WATCHDOG_CYCLES = 30000;
  localparam int     PRINT_LIMIT     = 12;

  typedef struct packed {
    logic [31:0]       serial;
    logic [2:0]        source;
    logic [DEST_W-1:0] dest;
    logic [PEER_W-1:0] peer;
    logic [FLIT_W-1:0] flit;
  } flit_record;

  function automatic string describe(flit_record record);
    return $sformatf("flit %0d from input %0d to output %0d", record.serial, record.source, record.dest);
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // One call of step() is one clock edge, and it leaves the outputs of the
  // following cycle. The documents let output 4 act on p4_link_up either at
  // the edge that samples it or one edge later (link_lag), so the bench runs
  // one model of each and fails only when neither matches the design.
  class crossbar_model;
    int         link_lag;
    bit         alive;
    string      failure;
    longint     failed_at;

    // Input buffers, oldest entry first
    flit_record entry [PORTS][XBAR_DEPTH];
    bit         granted [PORTS][XBAR_DEPTH];
    int         used [PORTS];

    // Allocator
    int         input_priority [PORTS];
    int         output_priority [PORTS];
    bit         grant_valid [PORTS];
    bit         grant_discard [PORTS];
    flit_record grant_record [PORTS];

    // Output credits and link state
    int         credit_count [PORTS];
    bit         credit_captured [PORTS];
    bit         link_port_before;
    bit         link_before;
    bit         reset_before;

    // Outputs of the next cycle
    bit         out_valid [PORTS];
    flit_record out_record [PORTS];
    bit         in_credit [PORTS];
    bit         idle;
    bit         idle_either;
    bit         empty_before;
    bit         unsure_before;

    // Totals per input and output
    int         delivered [PORTS][PORTS];
    int         discarded [PORTS][PORTS];
    int         lost [PORTS][PORTS];

    function new(int lag);
      link_lag         = lag;
      alive            = 1'b1;
      failure          = "";
      failed_at        = 0;
      reset_before     = 1'b0;
      link_port_before = 1'b0;
      for (int source = 0; source < PORTS; source++) begin
        used[source] = 0;
        for (int target = 0; target < PORTS; target++) begin
          delivered[source][target] = 0;
          discarded[source][target] = 0;
          lost[source][target]      = 0;
        end
      end
      clear();
    endfunction

    // Reset state, and the contents it loses
    function void clear();
      for (int port = 0; port < PORTS; port++) begin
        for (int slot = 0; slot < used[port]; slot++) lost[port][entry[port][slot].dest]++;
        used[port]            = 0;
        input_priority[port]  = 0;
        output_priority[port] = 0;
        grant_valid[port]     = 1'b0;
        grant_discard[port]   = 1'b0;
        credit_count[port]    = (port == D2D_PORT) ? 0 : DELIVERY_DEPTH;
        credit_captured[port] = 1'b0;
        out_valid[port]       = 1'b0;
        in_credit[port]       = 1'b0;
      end
      link_before   = 1'b0;
      idle          = 1'b1;
      idle_either   = 1'b0;
      empty_before  = 1'b1;
      unsure_before = 1'b0;
    endfunction

    function int oldest(int input_port, int output_port);
      for (int slot = 0; slot < used[input_port]; slot++) begin
        if (int'(entry[input_port][slot].dest) == output_port && !granted[input_port][slot]) return slot;
      end
      return -1;
    endfunction

    function bit available(int output_port, bit link_now);
      int held;
      held = credit_count[output_port] + int'(credit_captured[output_port]);
      if (output_port == D2D_PORT) return !link_now || (link_before && held > 0);
      return held > 0;
    endfunction

    function void release_entry(int input_port, logic [31:0] serial);
      int found;
      found = -1;
      for (int slot = 0; slot < used[input_port]; slot++) begin
        if (entry[input_port][slot].serial == serial) found = slot;
      end
      if (found < 0) begin
        failure = $sformatf("model lost flit %0d of input %0d", serial, input_port);
        alive   = 1'b0;
        return;
      end
      for (int slot = found; slot + 1 < used[input_port]; slot++) begin
        entry[input_port][slot]   = entry[input_port][slot + 1];
        granted[input_port][slot] = granted[input_port][slot + 1];
      end
      used[input_port]--;
    endfunction

    function void step(bit reset_port, logic [PORTS-1:0] arrive, flit_record [PORTS-1:0] arrival,
                       logic [PORTS-1:0] credit_pulse, bit link_port, logic [4:0] credit_init);
      int choice [PORTS];
      int winner [PORTS];
      int slot;
      int source;
      int output_port;
      int input_port;
      bit link_now;
      bit empty;
      bit unsure;

      // The ports close at the first reset edge and the logic one edge later
      if (!reset_port || !reset_before) begin
        for (int port = 0; port < PORTS; port++) begin
          if (arrive[port]) lost[port][arrival[port].dest]++;
        end
        clear();
        reset_before     = reset_port;
        link_port_before = link_port;
        return;
      end
      link_now         = (link_lag != 0) ? link_port_before : link_port;
      link_port_before = link_port;

      // Input arbiters
      for (int port = 0; port < PORTS; port++) begin
        choice[port] = -1;
        for (int offset = 0; offset < PORTS; offset++) begin
          output_port = (input_priority[port] + offset) % PORTS;
          if (choice[port] < 0 && oldest(port, output_port) >= 0 && available(output_port, link_now)) begin
            choice[port] = output_port;
          end
        end
      end

      // Output arbiters
      for (int port = 0; port < PORTS; port++) begin
        winner[port] = -1;
        for (int offset = 0; offset < PORTS; offset++) begin
          input_port = (output_priority[port] + offset) % PORTS;
          if (winner[port] < 0 && choice[input_port] == port) winner[port] = input_port;
        end
      end

      // Switch, entry release and input credit
      unsure = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        out_valid[port] = 1'b0;
        in_credit[port] = 1'b0;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (grant_valid[port]) begin
          source = int'(grant_record[port].source);
          release_entry(source, grant_record[port].serial);
          in_credit[source] = 1'b1;
          if (grant_discard[port]) begin
            discarded[source][port]++;
            unsure = 1'b1;
          end else begin
            out_valid[port]  = 1'b1;
            out_record[port] = grant_record[port];
            delivered[source][port]++;
          end
        end
      end

      // Grants
      for (int port = 0; port < PORTS; port++) begin
        grant_valid[port]   = 1'b0;
        grant_discard[port] = 1'b0;
        if (winner[port] >= 0) begin
          slot                         = oldest(winner[port], port);
          granted[winner[port]][slot]  = 1'b1;
          grant_valid[port]            = 1'b1;
          grant_record[port]           = entry[winner[port]][slot];
          grant_discard[port]          = (port == D2D_PORT) && !link_now;
          input_priority[winner[port]] = (port + 1) % PORTS;
          output_priority[port]        = (winner[port] + 1) % PORTS;
        end
      end

      // Output credit counters
      for (int port = 0; port < D2D_PORT; port++) begin
        credit_count[port]    = credit_count[port] + int'(credit_captured[port]) - int'(grant_valid[port]);
        credit_captured[port] = credit_pulse[port];
      end
      if (!link_now) begin
        credit_count[D2D_PORT] = 0;
      end else if (!link_before) begin
        credit_count[D2D_PORT] = int'(credit_init);
      end else begin
        credit_count[D2D_PORT] = credit_count[D2D_PORT] + int'(credit_captured[D2D_PORT]) - int'(grant_valid[D2D_PORT]);
      end
      credit_captured[D2D_PORT] = credit_pulse[D2D_PORT] && link_now && link_before;
      link_before               = link_now;

      // Arrivals
      for (int port = 0; port < PORTS; port++) begin
        if (arrive[port]) begin
          if (used[port] == XBAR_DEPTH) begin
            failure = $sformatf("input %0d took a flit beyond its %0d entries", port, XBAR_DEPTH);
            alive   = 1'b0;
          end else begin
            entry[port][used[port]]   = arrival[port];
            granted[port][used[port]] = 1'b0;
            used[port]++;
          end
        end
      end

      // The idle output is registered (Crawfish-WGR Specification, section 5.2), so it
      // shows the previous cycle. A discarded flit may or may not count as an output.
      empty = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        if (used[port] != 0 || out_valid[port]) empty = 1'b0;
      end
      idle          = empty_before;
      idle_either   = unsure_before;
      empty_before  = empty;
      unsure_before = unsure;
    endfunction

    function string compare(logic [PORTS-1:0] valid, logic [PORTS-1:0][FLIT_W-1:0] flit,
                            logic [PORTS-1:0][PEER_W-1:0] peer, logic [PORTS-1:0] credit, logic ready);
      for (int port = 0; port < PORTS; port++) begin
        if (valid[port] != out_valid[port]) begin
          return $sformatf("p%0d_out_valid is %0d, expected %0d%s", port, valid[port], out_valid[port],
                           out_valid[port] ? {" with ", describe(out_record[port])} : "");
        end
        if (out_valid[port] && flit[port] != out_record[port].flit) begin
          return $sformatf("p%0d_out_flit differs from %s in bits %h", port, describe(out_record[port]),
                           flit[port] ^ out_record[port].flit);
        end
        if (out_valid[port] && peer[port] != out_record[port].peer) begin
          return $sformatf("p%0d_out_peer is %0d, expected %0d for %s", port, peer[port], out_record[port].peer,
                           describe(out_record[port]));
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (credit[port] != in_credit[port]) begin
          return $sformatf("p%0d_in_credit is %0d, expected %0d", port, credit[port], in_credit[port]);
        end
      end
      if (!idle_either && ready != idle) return $sformatf("idle is %0d, expected %0d", ready, idle);
      return "";
    endfunction
  endclass

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  real  period_ns;
  real  high_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk     = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  logic                          rst_n;
  logic [PORTS-1:0]              in_valid;
  flit_record [PORTS-1:0]        in_record;
  logic [PORTS-1:0]              in_credit;
  logic [PORTS-1:0]              out_valid;
  logic [PORTS-1:0][PEER_W-1:0]  out_peer;
  logic [PORTS-1:0][FLIT_W-1:0]  out_flit;
  logic [PORTS-1:0]              out_credit;
  logic                          link_up;
  logic [4:0]                    credit_init;
  logic                          idle;
  logic [PART_CHAINS-1:0]        scan_out;

  wgr_xbar dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .p0_in_valid    (in_valid[0]),
    .p0_in_dest     (in_record[0].dest),
    .p0_in_peer     (in_record[0].peer),
    .p0_in_flit     (in_record[0].flit),
    .p0_in_credit   (in_credit[0]),
    .p0_out_valid   (out_valid[0]),
    .p0_out_peer    (out_peer[0]),
    .p0_out_flit    (out_flit[0]),
    .p0_out_credit  (out_credit[0]),
    .p1_in_valid    (in_valid[1]),
    .p1_in_dest     (in_record[1].dest),
    .p1_in_peer     (in_record[1].peer),
    .p1_in_flit     (in_record[1].flit),
    .p1_in_credit   (in_credit[1]),
    .p1_out_valid   (out_valid[1]),
    .p1_out_peer    (out_peer[1]),
    .p1_out_flit    (out_flit[1]),
    .p1_out_credit  (out_credit[1]),
    .p2_in_valid    (in_valid[2]),
    .p2_in_dest     (in_record[2].dest),
    .p2_in_peer     (in_record[2].peer),
    .p2_in_flit     (in_record[2].flit),
    .p2_in_credit   (in_credit[2]),
    .p2_out_valid   (out_valid[2]),
    .p2_out_peer    (out_peer[2]),
    .p2_out_flit    (out_flit[2]),
    .p2_out_credit  (out_credit[2]),
    .p3_in_valid    (in_valid[3]),
    .p3_in_dest     (in_record[3].dest),
    .p3_in_peer     (in_record[3].peer),
    .p3_in_flit     (in_record[3].flit),
    .p3_in_credit   (in_credit[3]),
    .p3_out_valid   (out_valid[3]),
    .p3_out_peer    (out_peer[3]),
    .p3_out_flit    (out_flit[3]),
    .p3_out_credit  (out_credit[3]),
    .p4_in_valid    (in_valid[4]),
    .p4_in_dest     (in_record[4].dest),
    .p4_in_peer     (in_record[4].peer),
    .p4_in_flit     (in_record[4].flit),
    .p4_in_credit   (in_credit[4]),
    .p4_out_valid   (out_valid[4]),
    .p4_out_peer    (out_peer[4]),
    .p4_out_flit    (out_flit[4]),
    .p4_out_credit  (out_credit[4]),
    .p4_link_up     (link_up),
    .p4_credit_init (credit_init),
    .idle           (idle),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string         test;
  int            seed;
  int            errors;
  int            printed;
  longint        cycle;
  logic [31:0]   random_state;
  bit            started;
  bit            concluded;
  crossbar_model models [2];
  bit            models_failed;

  // Traffic controls, changed between clock edges
  logic [PORTS-1:0]            send_run;
  int                          send_percent [PORTS];
  logic [PORTS-1:0][PORTS-1:0] send_mask;
  bit                          send_bursty;
  bit                          send_first;
  bit                          slice_timing;
  int                          ready_percent [PORTS];
  logic [PORTS-1:0]            sink_hold;
  bit                          sink_bursty;
  int                          credit_delay [PORTS];
  bit                          link_closing;
  bit                          stray_enable;
  bit                          edge_stray;

  // Senders
  int                          credits [PORTS];
  bit                          credit_held [PORTS];
  bit                          burst_on [PORTS];
  int                          burst_left [PORTS];
  int                          sent [PORTS][PORTS];
  logic [31:0]                 serial;
  logic [PORTS-1:0]            next_valid;
  flit_record [PORTS-1:0]      next_record;

  // Receivers
  int                          occupancy [PORTS];
  int                          capacity [PORTS];
  logic [7:0]                  credit_pipe [PORTS];
  int                          hold_left [PORTS];
  int                          received [PORTS];
  logic [PORTS-1:0]            next_credit;
  int                          link_high_edges;
  bit                          link_last;

  // Reset tracking
  int                          reset_edges;
  bit                          reset_last;
  bit                          settled;

  // Rate window
  bit                          measuring;
  int                          window_cycles;
  int                          window_sends [PORTS];
  int                          window_outputs [PORTS];

  function automatic void initialize();
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    for (int index = 0; index < test.len(); index++) random_state = (random_state ^ 32'(test[index])) * 32'h0100_0193;
    if (random_state == 32'd0) random_state = 32'h6D2B_79F5;
    errors        = 0;
    printed       = 0;
    cycle         = 0;
    concluded     = 1'b0;
    models[0]     = new(0);
    models[1]     = new(1);
    models_failed = 1'b0;
    rst_n         = 1'b0;
    link_up       = 1'b0;
    credit_init   = 5'd16;
    in_valid      = '0;
    in_record     = '0;
    out_credit    = '0;
    send_run      = '0;
    send_mask     = '0;
    send_bursty   = 1'b0;
    send_first    = 1'b0;
    slice_timing  = 1'b0;
    sink_hold     = '0;
    sink_bursty   = 1'b0;
    link_closing  = 1'b0;
    stray_enable  = 1'b0;
    edge_stray    = 1'b0;
    serial        = 32'd1;
    next_valid    = '0;
    next_record   = '0;
    next_credit   = '0;
    link_high_edges = 0;
    link_last     = 1'b0;
    reset_edges   = 0;
    reset_last    = 1'b0;
    settled       = 1'b0;
    measuring     = 1'b0;
    window_cycles = 0;
    for (int port = 0; port < PORTS; port++) begin
      send_percent[port]   = 100;
      ready_percent[port]  = 100;
      credit_delay[port]   = 0;
      credits[port]        = XBAR_DEPTH;
      credit_held[port]    = 1'b0;
      burst_on[port]       = 1'b1;
      burst_left[port]     = 0;
      occupancy[port]      = 0;
      capacity[port]       = (port == D2D_PORT) ? 0 : DELIVERY_DEPTH;
      credit_pipe[port]    = '0;
      hold_left[port]      = 0;
      received[port]       = 0;
      window_sends[port]   = 0;
      window_outputs[port] = 0;
      for (int target = 0; target < PORTS; target++) sent[port][target] = 0;
    end
    started = 1'b1;
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int draw(int range);
    return int'(next_random() % 32'(range));
  endfunction

  function automatic void fail(string reason);
    errors++;
    printed++;
    if (printed <= PRINT_LIMIT) $display("ERROR cycle %0d %s: %s", cycle, test, reason);
  endfunction

  function automatic int pick_output(logic [PORTS-1:0] mask);
    int choices;
    int chosen;
    choices = $countones(mask);
    chosen  = draw(choices);
    for (int port = 0; port < PORTS; port++) begin
      if (mask[port]) begin
        if (chosen == 0) return port;
        chosen--;
      end
    end
    return 0;
  endfunction

  function automatic int alive_model();
    return models[0].alive ? 0 : 1;
  endfunction

  function automatic void conclude();
    crossbar_model model;
    int            total;
    int            discards;
    int            losses;
    if (concluded) return;
    concluded = 1'b1;
    if (!models_failed) begin
      model = models[alive_model()];
      for (int source = 0; source < PORTS; source++) begin
        for (int target = 0; target < PORTS; target++) begin
          total = model.delivered[source][target] + model.discarded[source][target] + model.lost[source][target];
          if (sent[source][target] != total) begin
            fail($sformatf("input %0d sent %0d flits to output %0d, which left %0d times, were discarded %0d and lost %0d",
                           source, sent[source][target], target, model.delivered[source][target],
                           model.discarded[source][target], model.lost[source][target]));
          end
        end
      end
      for (int target = 0; target < PORTS; target++) begin
        total = 0;
        for (int source = 0; source < PORTS; source++) total += model.delivered[source][target];
        if (received[target] != total) fail($sformatf("output %0d delivered %0d flits, the model %0d", target, received[target], total));
      end
    end
    if (errors == 0) begin
      model     = models[alive_model()];
      total     = 0;
      discards  = 0;
      losses    = 0;
      for (int source = 0; source < PORTS; source++) begin
        for (int target = 0; target < PORTS; target++) begin
          total    += sent[source][target];
          discards += model.discarded[source][target];
          losses   += model.lost[source][target];
        end
      end
      $display("%s: %0d cycles, %0d flits sent, delivered %0d %0d %0d %0d %0d, discarded %0d, lost in resets %0d", test, cycle,
               total, received[0], received[1], received[2], received[3], received[4], discards, losses);
      for (int index = 0; index < 2; index++) begin
        if (models[1 - index].alive && !models[index].alive) $display("output 4 acts on p4_link_up %s", reading(1 - index));
      end
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s, the first listed above", errors, test);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Cycle checks, model and port agents
  // ==========================================================================

  function automatic string reading(int index);
    return (index == 0) ? "at the edge that samples it" : "one edge after the edge that samples it";
  endfunction

  function automatic void check_outputs();
    string problem;
    int    last;
    if (!settled || models_failed) return;
    for (int index = 0; index < 2; index++) begin
      if (models[index].alive) begin
        problem = models[index].compare(out_valid, out_flit, out_peer, in_credit, idle);
        if (problem != "") begin
          models[index].alive     = 1'b0;
          models[index].failure   = problem;
          models[index].failed_at = cycle;
        end
      end
    end

    // Report the model that matched longest, then the other
    if (!models[0].alive && !models[1].alive) begin
      models_failed = 1'b1;
      last          = (models[1].failed_at >= models[0].failed_at) ? 1 : 0;
      fail(models[last].failure);
      if (models[1 - last].failed_at < models[last].failed_at) begin
        $display("With output 4 acting on p4_link_up %s, the model had differed from cycle %0d: %s", reading(1 - last),
                 models[1 - last].failed_at, models[1 - last].failure);
      end
    end
  endfunction

  function automatic void step_models();
    for (int index = 0; index < 2; index++) begin
      models[index].step(rst_n, in_valid, in_record, out_credit, link_up, credit_init);
      if (!models[index].alive && models[index].failed_at == 0) models[index].failed_at = cycle;
    end
  endfunction

  function automatic void serve_receivers();
    bit link_rise;
    bit drain;
    link_rise       = link_up && !link_last;
    link_last       = link_up;
    link_high_edges = link_up ? link_high_edges + 1 : 0;
    for (int port = 0; port < PORTS; port++) begin
      next_credit[port] = 1'b0;
      if (settled && out_valid[port]) received[port]++;
      if (measuring) window_outputs[port] += int'(out_valid[port]);

      if (!rst_n) begin
        occupancy[port]   = 0;
        credit_pipe[port] = '0;
        hold_left[port]   = 0;
        continue;
      end

      // Other die, with a fresh receive FIFO at every link-up
      if (port == D2D_PORT) begin
        if (link_rise) capacity[port] = int'(credit_init);
        if (!link_up) begin
          occupancy[port]   = 0;
          credit_pipe[port] = '0;
          next_credit[port] = edge_stray || (stray_enable && draw(100) < 30);
          continue;
        end
      end

      if (settled && out_valid[port]) begin
        occupancy[port]++;
        if (occupancy[port] > capacity[port]) begin
          fail($sformatf("output %0d sent a flit without credit (%0d held downstream, %0d credits)", port,
                         occupancy[port], capacity[port]));
        end
      end

      // Drain with random stalls
      if (sink_bursty && hold_left[port] == 0 && draw(100) < 3) hold_left[port] = 1 + draw(40);
      drain = occupancy[port] > 0 && !sink_hold[port] && hold_left[port] == 0;
      drain = drain && (credit_pipe[port] >> credit_delay[port]) == 8'd0;
      if (port == D2D_PORT && (link_closing || link_high_edges < LINK_GUARD)) drain = 1'b0;
      if (drain && draw(100) < ready_percent[port]) begin
        occupancy[port]--;
        credit_pipe[port][credit_delay[port]] = 1'b1;
      end
      if (hold_left[port] > 0) hold_left[port]--;
      next_credit[port] = credit_pipe[port][0] || (port == D2D_PORT && edge_stray);
      credit_pipe[port] = credit_pipe[port] >> 1;
    end
  endfunction

  function automatic void serve_senders();
    bit         go;
    bit         first;
    flit_record record;
    first = rst_n && !reset_last;
    for (int port = 0; port < PORTS; port++) begin
      next_valid[port]  = 1'b0;
      next_record[port] = in_record[port];
      if (measuring) window_sends[port] += int'(in_valid[port]);

      if (!rst_n) begin
        credits[port]     = XBAR_DEPTH;
        credit_held[port] = 1'b0;
        continue;
      end

      // Returned credits, counted one edge late with slice timing
      credits[port]     = credits[port] + int'(credit_held[port]);
      credit_held[port] = 1'b0;
      if (in_credit[port] && slice_timing) credit_held[port] = 1'b1;
      else if (in_credit[port]) credits[port]++;
      if (credits[port] + int'(credit_held[port]) > XBAR_DEPTH) begin
        fail($sformatf("input %0d returned a credit for no flit", port));
        credits[port] = XBAR_DEPTH;
      end

      // On and off bursts
      if (burst_left[port] == 0) begin
        burst_on[port]   = !burst_on[port] || !send_bursty;
        burst_left[port] = 1 + draw(24);
      end
      burst_left[port]--;

      go = send_run[port] && send_mask[port] != '0 && credits[port] > 0;
      if (!(first && send_first)) go = go && burst_on[port] && draw(100) < send_percent[port];
      if (go) begin
        credits[port]--;
        record.serial = serial;
        record.source = 3'(port);
        record.dest   = DEST_W'(pick_output(send_mask[port]));
        record.peer   = PEER_W'(draw(4));
        for (int word = 0; word < FLIT_W / 32; word++) record.flit[32*word +: 32] = next_random();
        serial            = serial + 32'd1;
        next_valid[port]  = 1'b1;
        next_record[port] = record;
        sent[port][record.dest]++;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (started && !concluded) begin
      check_outputs();
      step_models();
      serve_receivers();
      serve_senders();

      // Outputs hold their reset values from the third reset edge
      reset_edges = rst_n ? 0 : reset_edges + 1;
      settled     = rst_n || reset_edges >= 3;
      reset_last  = rst_n;
      if (measuring) window_cycles++;
      cycle++;
      if (errors > 0) conclude();
    end
  end

  // Inputs change between edges
  always @(negedge clk) begin
    in_valid   <= next_valid;
    in_record  <= next_record;
    out_credit <= next_credit;
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n        = 1'b0;
    link_up      = 1'b0;
    link_closing = 1'b0;
    stray_enable = 1'b0;
    edge_stray   = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  // A stray credit in the cycle of each link change must be dropped
  task automatic raise_link(int loaded, bit strays);
    credit_init = 5'(loaded);
    cycles(LINK_GUARD - 1);
    edge_stray = strays;
    cycles(1);
    link_up    = 1'b1;
    edge_stray = 1'b0;
    cycles(LINK_GUARD);
  endtask

  // Credit returns stop before the fall, so flits for output 4 wait at the fall
  task automatic drop_link(int low_cycles, bit strays);
    link_closing = 1'b1;
    cycles(credit_delay[D2D_PORT] + LINK_GUARD);
    edge_stray = strays;
    cycles(1);
    link_up      = 1'b0;
    link_closing = 1'b0;
    edge_stray   = 1'b0;
    cycles(LINK_GUARD);
    stray_enable = strays;
    cycles(low_cycles);
    stray_enable = 1'b0;
    cycles(LINK_GUARD);
  endtask

  task automatic start(int loaded);
    core_reset(5);
    cycles(2);
    raise_link(loaded, 1'b0);
  endtask

  task automatic set_traffic(logic [PORTS-1:0] mask, int percent);
    for (int port = 0; port < PORTS; port++) begin
      send_mask[port]    = mask;
      send_percent[port] = percent;
    end
    send_run = '1;
  endtask

  task automatic set_shift(int shift);
    for (int port = 0; port < PORTS; port++) send_mask[port] = PORTS'(1) << ((port + shift) % PORTS);
    send_run = '1;
  endtask

  task automatic set_sinks(int percent, int delay);
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = percent;
      credit_delay[port]  = delay;
    end
  endtask

  function automatic bit drained();
    crossbar_model model;
    model = models[alive_model()];
    if (!model.idle || in_valid != '0 || next_valid != '0) return 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (credits[port] + int'(credit_held[port]) != XBAR_DEPTH) return 1'b0;
      if (occupancy[port] != 0 || credit_pipe[port] != '0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic finish_traffic(string phase);
    send_run    = '0;
    sink_hold   = '0;
    sink_bursty = 1'b0;
    set_sinks(100, 0);
    for (int waited = 0; !drained(); waited++) begin
      if (waited == DRAIN_CYCLES) begin
        fail($sformatf("%s: the crossbar did not drain within %0d cycles", phase, DRAIN_CYCLES));
        conclude();
      end
      cycles(1);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Every input toward every output, its own index included
  task automatic test_pairs();
    start(16);
    sink_bursty = 1'b1;
    for (int shift = 0; shift < PORTS; shift++) begin
      set_shift(shift);
      cycles(100);
    end
    finish_traffic("rotations");

    // Each pair alone, with the output held so that entries queue
    for (int source = 0; source < PORTS; source++) begin
      for (int target = 0; target < PORTS; target++) begin
        send_mask         = '0;
        send_mask[source] = PORTS'(1) << target;
        send_run          = PORTS'(1) << source;
        sink_hold[target] = 1'b1;
        cycles(8 + draw(8));
        sink_hold[target] = 1'b0;
        cycles(6);
      end
    end
    finish_traffic("single pairs");

    // All pairs at once, one output stalled at a time
    set_traffic('1, 100);
    sink_bursty = 1'b1;
    for (int target = 0; target < PORTS; target++) begin
      sink_hold[target] = 1'b1;
      cycles(30 + draw(30));
      sink_hold[target] = 1'b0;
      cycles(40);
    end
    finish_traffic("all pairs");
  endtask

  // Permutations at full rate, with the slices' credit timing at both ends
  task automatic test_rate();
    start(16);
    slice_timing = 1'b1;
    set_sinks(100, 2);
    for (int shift = 0; shift < PORTS; shift++) begin
      set_shift(shift);
      cycles(30);
      for (int port = 0; port < PORTS; port++) begin
        window_sends[port]   = 0;
        window_outputs[port] = 0;
      end
      window_cycles = 0;
      measuring     = 1'b1;
      cycles(300);
      measuring     = 1'b0;
      $display("shift %0d over %0d cycles: inputs %0d %0d %0d %0d %0d, outputs %0d %0d %0d %0d %0d flits", shift, window_cycles,
               window_sends[0], window_sends[1], window_sends[2], window_sends[3], window_sends[4],
               window_outputs[0], window_outputs[1], window_outputs[2], window_outputs[3], window_outputs[4]);
      for (int port = 0; port < PORTS; port++) begin
        if (window_sends[port] != window_cycles || window_outputs[port] != window_cycles) begin
          fail($sformatf("shift %0d: port %0d carried %0d flits in and %0d out in %0d cycles", shift, port,
                         window_sends[port], window_outputs[port], window_cycles));
        end
      end
    end
    finish_traffic("rate");
  endtask

  // Every input toward one output
  task automatic test_hotspot();
    int window = 200;
    int earlier [PORTS];
    int share;
    crossbar_model model;
    start(16);
    for (int target = 0; target < PORTS; target++) begin
      set_traffic(PORTS'(1) << target, 100);
      cycles(40);
      model = models[alive_model()];
      for (int source = 0; source < PORTS; source++) earlier[source] = model.delivered[source][target];
      cycles(window);
      model = models[alive_model()];
      for (int source = 0; source < PORTS; source++) begin
        share = model.delivered[source][target] - earlier[source];
        if (share < window / PORTS - 1 || share > window / PORTS + 1) begin
          fail($sformatf("output %0d gave input %0d %0d of %0d grants", target, source, share, window));
        end
      end
      finish_traffic("hotspot");
    end

    // Random weights, slow and bursty sinks
    sink_bursty = 1'b1;
    set_sinks(60, 1);
    for (int round = 0; round < 4; round++) begin
      set_traffic(PORTS'(1) << draw(PORTS), 100);
      send_mask[draw(PORTS)] = '1;
      cycles(150);
    end
    finish_traffic("weighted hotspot");
  endtask

  // One output stops, the others keep flowing until the buffers fill
  task automatic test_stall();
    int target;
    start(16);
    for (int round = 0; round < 3; round++) begin
      target = (round == 0) ? 1 : (round == 1) ? D2D_PORT : 0;
      set_traffic('1, 80);
      sink_hold[target] = 1'b1;
      cycles(300);
      for (int port = 0; port < PORTS; port++) begin
        if (credits[port] + int'(credit_held[port]) != 0) begin
          fail($sformatf("input %0d still has %0d credits with output %0d stopped", port, credits[port], target));
        end
      end
      sink_hold[target] = 1'b0;
      cycles(100);
      finish_traffic("stall");
    end
  endtask

  // Link drops with flits waiting for output 4, stray credits and loads
  task automatic test_link();
    int loads [6] = '{16, 1, 2, 31, 5, 3};
    start(loads[0]);
    sink_bursty = 1'b1;
    for (int round = 1; round < 6; round++) begin
      set_traffic((round % 2 == 1) ? PORTS'(1) << D2D_PORT : '1, 60 + draw(41));
      send_mask[draw(PORTS)] = '1;
      credit_delay[D2D_PORT] = draw(4);
      cycles(80 + draw(80));
      if (round == 3) begin
        sink_hold[D2D_PORT] = 1'b1;
        cycles(40);
      end
      drop_link(30 + draw(50), round != 2);
      sink_hold[D2D_PORT] = 1'b0;
      raise_link(loads[round], round != 4);
    end
    cycles(100);
    finish_traffic("link");

    // Flits to output 4 while the link is down are discarded
    drop_link(20, 1'b1);
    set_traffic('1, 70);
    cycles(150);
    finish_traffic("link down");
    raise_link(16, 1'b1);
    set_traffic('1, 70);
    cycles(100);
    finish_traffic("link up again");
  endtask

  // Resets in mid-traffic, with a flit on every input in the first cycle after each
  task automatic test_reset();
    start(16);
    send_first  = 1'b1;
    sink_bursty = 1'b1;
    for (int round = 0; round < 6; round++) begin
      set_traffic('1, 50 + draw(51));
      cycles(40 + draw(120));
      core_reset(3 + draw(6));
      cycles(draw(20));
      raise_link(1 + draw(16), draw(2) == 1);
    end
    cycles(100);
    finish_traffic("reset");
  endtask

  // Random phases
  task automatic test_random();
    start(1 + draw(31));
    for (int phase = 0; phase < 14; phase++) begin
      for (int port = 0; port < PORTS; port++) begin
        send_mask[port]     = PORTS'(1 + draw(31));
        send_percent[port]  = 10 + draw(91);
        ready_percent[port] = 20 + draw(81);
        credit_delay[port]  = draw(6);
      end
      send_run     = PORTS'(1 + draw(31));
      send_bursty  = draw(2) == 1;
      sink_bursty  = draw(2) == 1;
      slice_timing = draw(2) == 1;
      cycles(60 + draw(140));
      if (draw(4) == 0) begin
        drop_link(10 + draw(40), draw(2) == 1);
        raise_link(1 + draw(31), draw(2) == 1);
      end
    end
    finish_traffic("random");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    started   = 1'b0;
    concluded = 1'b0;
    initialize();
    fork
      begin
        while (cycle < WATCHDOG_CYCLES) @(negedge clk);
        fail($sformatf("watchdog: the test did not end within %0d cycles", WATCHDOG_CYCLES));
        conclude();
      end
    join_none
    case (test)
      "pairs":   test_pairs();
      "rate":    test_rate();
      "hotspot": test_hotspot();
      "stall":   test_stall();
      "link":    test_link();
      "reset":   test_reset();
      "random":  test_random();
      default:   fail($sformatf("no test named %s", test));
    endcase
    conclude();
  end

endmodule
