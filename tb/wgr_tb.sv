// ============================================================================
// wgr_tb.sv  --  self-checking top-level testbench of the router
// ============================================================================

module wgr_tb;
  import wgr_tb_pkg::*;

  localparam logic [4:0]  ALL_PORTS        = 5'b11111;
  localparam logic [4:0]  ENGINE_PORTS     = 5'b01111;
  localparam logic [31:0] UNLIMITED        = 32'hFFFF_FFFF;
  localparam int          STREAM_LENGTH    = 100;
  localparam int          CROSSBAR_CREDITS = 5;
  localparam int          CLEAR_CYCLES     = 256;
  localparam int          HOLD_NODE        = 40;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns;
  real  high_ns;
  real  pclk_half_ns;
  logic pclk_stopped;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk     = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    pclk_half_ns = 5.0;
    pclk_stopped = 1'b0;
    pclk         = 1'b0;
    #3.3;
    forever #(pclk_half_ns) pclk = !pclk && !pclk_stopped;
  end

  // ==========================================================================
  // Design and its surroundings
  // ==========================================================================

  logic [3:0]        in_valid;
  logic [3:0]        in_ready;
  logic [3:0][127:0] in_flit;
  logic [3:0]        out_valid;
  logic [3:0]        out_ready;
  logic [3:0][127:0] out_flit;

  logic              d2d_tx_valid;
  logic [1:0]        d2d_tx_dest;
  logic [127:0]      d2d_tx_flit;
  logic              d2d_tx_credit;
  logic              d2d_rx_valid;
  logic [1:0]        d2d_rx_dest;
  logic [127:0]      d2d_rx_flit;
  logic              d2d_rx_credit;
  logic              d2d_link_up;
  logic              d2d_peer_up;

  logic              apb_psel;
  logic              apb_penable;
  logic              apb_pwrite;
  logic [15:0]       apb_paddr;
  logic [31:0]       apb_pwdata;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;

  logic [8:0]        scan_out;

  wgr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .eng0_in_valid  (in_valid[0]),
    .eng0_in_ready  (in_ready[0]),
    .eng0_in_flit   (in_flit[0]),
    .eng0_out_valid (out_valid[0]),
    .eng0_out_ready (out_ready[0]),
    .eng0_out_flit  (out_flit[0]),
    .eng1_in_valid  (in_valid[1]),
    .eng1_in_ready  (in_ready[1]),
    .eng1_in_flit   (in_flit[1]),
    .eng1_out_valid (out_valid[1]),
    .eng1_out_ready (out_ready[1]),
    .eng1_out_flit  (out_flit[1]),
    .eng2_in_valid  (in_valid[2]),
    .eng2_in_ready  (in_ready[2]),
    .eng2_in_flit   (in_flit[2]),
    .eng2_out_valid (out_valid[2]),
    .eng2_out_ready (out_ready[2]),
    .eng2_out_flit  (out_flit[2]),
    .eng3_in_valid  (in_valid[3]),
    .eng3_in_ready  (in_ready[3]),
    .eng3_in_flit   (in_flit[3]),
    .eng3_out_valid (out_valid[3]),
    .eng3_out_ready (out_ready[3]),
    .eng3_out_flit  (out_flit[3]),
    .d2d_tx_valid   (d2d_tx_valid),
    .d2d_tx_dest    (d2d_tx_dest),
    .d2d_tx_flit    (d2d_tx_flit),
    .d2d_tx_credit  (d2d_tx_credit),
    .d2d_rx_valid   (d2d_rx_valid),
    .d2d_rx_dest    (d2d_rx_dest),
    .d2d_rx_flit    (d2d_rx_flit),
    .d2d_rx_credit  (d2d_rx_credit),
    .d2d_link_up    (d2d_link_up),
    .d2d_peer_up    (d2d_peer_up),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // Engine controls
  logic [3:0]            source_run;
  logic [3:0][6:0]       source_gap;
  logic [3:0][6:0]       source_withdraw;
  logic [3:0][3:0]       source_count;
  logic [3:0][7:0][7:0]  source_nodes;
  logic [3:0][31:0]      source_quota;
  logic [3:0]            source_sweep;
  logic [3:0]            source_interleave;
  logic [3:0]            source_in_turn;
  logic [3:0][31:0]      source_accepted;
  logic [3:0][6:0]       sink_percent;
  logic [3:0]            sink_hold;

  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    wgr_tb_source #(.PRODUCER(engine)) u_source (
      .clk              (clk),
      .run              (source_run[engine]),
      .gap_percent      (source_gap[engine]),
      .withdraw_percent (source_withdraw[engine]),
      .node_count       (source_count[engine]),
      .nodes            (source_nodes[engine]),
      .quota            (source_quota[engine]),
      .sweep            (source_sweep[engine]),
      .interleave       (source_interleave[engine]),
      .in_turn          (source_in_turn[engine]),
      .valid            (in_valid[engine]),
      .flit             (in_flit[engine]),
      .ready            (in_ready[engine]),
      .accepted         (source_accepted[engine])
    );

    wgr_tb_sink #(.ENGINE(engine)) u_sink (
      .clk           (clk),
      .ready_percent (sink_percent[engine]),
      .hold          (sink_hold[engine]),
      .ready         (out_ready[engine])
    );
  end

  // Other die, with extra credit pulses while the link is not active
  logic         peer_reset;
  logic         peer_tx_credit;
  logic         stray_credit;
  logic         peer_send_run;
  logic [6:0]   peer_send_gap;
  logic [3:0]   peer_targets;
  logic [31:0]  peer_quota;
  logic [31:0]  peer_sent;
  logic [6:0]   peer_sink_percent;
  logic         peer_sink_hold;
  logic         peer_accept_valid;
  logic [1:0]   peer_accept_dest;
  logic [127:0] peer_accept_flit;
  logic [4:0]   peer_occupancy;
  int           peer_errors;

  wgr_tb_peer u_peer (
    .clk                (clk),
    .reset              (peer_reset),
    .tx_valid           (d2d_tx_valid),
    .tx_dest            (d2d_tx_dest),
    .tx_flit            (d2d_tx_flit),
    .tx_credit          (peer_tx_credit),
    .rx_valid           (d2d_rx_valid),
    .rx_dest            (d2d_rx_dest),
    .rx_flit            (d2d_rx_flit),
    .rx_credit          (d2d_rx_credit),
    .link_up            (d2d_link_up),
    .peer_up            (d2d_peer_up),
    .send_run           (peer_send_run),
    .send_gap_percent   (peer_send_gap),
    .send_targets       (peer_targets),
    .send_quota         (peer_quota),
    .send_credits       (5'd16),
    .sent               (peer_sent),
    .sink_ready_percent (peer_sink_percent),
    .sink_hold          (peer_sink_hold),
    .accept_valid       (peer_accept_valid),
    .accept_dest        (peer_accept_dest),
    .accept_flit        (peer_accept_flit),
    .occupancy          (peer_occupancy),
    .errors             (peer_errors)
  );

  assign d2d_tx_credit = peer_tx_credit || stray_credit;

  // APB master and scoreboard
  wgr_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  logic ingress_allowed;

  wgr_tb_scoreboard u_score (
    .clk               (clk),
    .armed             (checks_armed),
    .rst_n             (rst_n),
    .ingress_allowed   (ingress_allowed),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_flit           (in_flit),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_flit          (out_flit),
    .tx_valid          (d2d_tx_valid),
    .tx_dest           (d2d_tx_dest),
    .tx_flit           (d2d_tx_flit),
    .rx_valid          (d2d_rx_valid),
    .rx_dest           (d2d_rx_dest),
    .rx_flit           (d2d_rx_flit),
    .rx_credit         (d2d_rx_credit),
    .link_up           (d2d_link_up),
    .peer_up           (d2d_peer_up),
    .peer_accept_valid (peer_accept_valid),
    .peer_accept_dest  (peer_accept_dest),
    .peer_accept_flit  (peer_accept_flit)
  );

  // Vectors from the model
  logic [31:0] node_map        [256];
  logic [63:0] steer_vectors   [512];
  logic [63:0] counter_vectors [256];

  // Bench state
  string       test;
  int          seed;
  int          errors;
  int          printed;
  int          reported [string];
  longint      cycle;
  logic        checks_armed;
  logic [31:0] random_state;
  int          reset_edges;
  int          apb_waits;
  int          tx_outstanding;
  int          tx_outstanding_most;
  int          tx_credit_limit;
  longint      release_cycle;
  int          release_edges;
  int          preset_edges;
  logic [2:0]  link_history;
  logic [2:0]  peer_history;
  logic [3:0]  reset_history;
  int          link_low_cycles;
  int          link_rises;
  int          link_falls;
  int          peer_rises;
  int          peer_falls;

  initial begin
    for (int line = 0; line < 512; line++) steer_vectors[line] = '0;
    for (int line = 0; line < 256; line++) counter_vectors[line] = '0;
    $readmemh("tb/vectors/node_map.hex", node_map);
    $readmemh("tb/vectors/steer.hex", steer_vectors);
    $readmemh("tb/vectors/counters.hex", counter_vectors);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state        = seed_for(seed, 64);
    errors              = 0;
    printed             = 0;
    cycle               = 0;
    checks_armed        = 1'b0;
    reset_edges         = 0;
    apb_waits           = 0;
    tx_outstanding      = 0;
    tx_outstanding_most = 0;
    tx_credit_limit     = 16;
    release_cycle       = 0;
    release_edges       = 0;
    preset_edges        = 0;
    link_history        = '0;
    peer_history        = '0;
    reset_history       = '0;
    link_low_cycles     = 0;
    link_rises          = 0;
    link_falls          = 0;
    peer_rises          = 0;
    peer_falls          = 0;
    rst_n               = 1'b0;
    presetn             = 1'b0;
    ingress_allowed     = 1'b0;
    source_run          = '0;
    source_gap          = '0;
    source_withdraw     = '0;
    source_count        = '0;
    source_nodes        = '0;
    source_quota        = '0;
    source_sweep        = '0;
    source_interleave   = '0;
    source_in_turn      = '0;
    sink_percent        = {4{7'd100}};
    sink_hold           = '0;
    peer_reset          = 1'b1;
    stray_credit        = 1'b0;
    peer_send_run       = 1'b0;
    peer_send_gap       = '0;
    peer_targets        = 4'b0001;
    peer_quota          = UNLIMITED;
    peer_sink_percent   = 7'd100;
    peer_sink_hold      = 1'b0;
  end

  // ==========================================================================
  // Checks on every cycle
  // ==========================================================================

  function automatic void fail(string reason);
    errors++;
    printed++;
    if (printed <= 20) $display("ERROR cycle %0d %s: %s", cycle, test, reason);
  endfunction

  // A check made on every cycle reports its first failure only
  function automatic void fail_once(string check, string detail);
    if (reported.exists(check)) begin
      errors++;
      return;
    end
    reported[check] = 1;
    fail({check, " ", detail});
  endfunction

  function automatic int draw(int range);
    random_state = shuffle(random_state);
    return int'(random_state % 32'(range));
  endfunction

  // The input register takes a fall of peer_up one edge after the pins show it, and link_up falls on the
  // next edge. The history holds the last three cycles, newest in bit 0.
  function automatic void check_link_state();
    logic in_reset;
    logic peer_fell;
    in_reset  = !(&reset_history);
    peer_fell = peer_history[2] && !peer_history[1];
    if (link_history[0] && !d2d_link_up && !in_reset && !peer_fell) begin
      fail_once("d2d_link_up fell without a core reset or a fall of d2d_peer_up", "");
    end
    if (link_history[1] && link_history[0] && d2d_link_up && !in_reset && peer_fell) begin
      fail_once("d2d_link_up stayed high after d2d_peer_up fell on an active link", "");
    end
    if (!link_history[0] && d2d_link_up && reset_history[1:0] == 2'b11) begin
      if (link_low_cycles < LINK_LOW_CYCLES || release_edges < LINK_LOW_CYCLES) begin
        fail_once("d2d_link_up rose too soon", $sformatf("(low for %0d cycles, %0d after reset)", link_low_cycles, release_edges));
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Handshakes closed through a core reset, from its third edge
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (!rst_n && reset_edges >= 3) begin
      if (in_ready != 4'd0 || out_valid != 4'd0 || d2d_tx_valid || d2d_rx_credit || d2d_link_up) begin
        fail_once("a handshake output is open during a core reset", $sformatf("(%0d cycles in)", reset_edges + 1));
      end
    end

    // Ingress closed until routing is enabled, and through the node map clear
    release_edges <= rst_n ? release_edges + 1 : 0;
    if (checks_armed && in_ready != 4'd0) begin
      if (!ingress_allowed) fail_once("an engine input is ready while ingress must be closed", $sformatf("(ready %04b)", in_ready));
      if (rst_n && release_edges < CLEAR_CYCLES) begin
        fail_once("an engine input is ready before the node map clear can have ended", $sformatf("(%0d cycles after reset)", release_edges));
      end
    end

    // Link state at the pins
    if (checks_armed) check_link_state();
    link_low_cycles <= d2d_link_up ? 0 : link_low_cycles + 1;
    link_rises      <= link_rises + int'(d2d_link_up && !link_history[0]);
    link_falls      <= link_falls + int'(!d2d_link_up && link_history[0]);
    peer_rises      <= peer_rises + int'(d2d_peer_up && !peer_history[0]);
    peer_falls      <= peer_falls + int'(!d2d_peer_up && peer_history[0]);
    link_history    <= {link_history[1:0], d2d_link_up};
    peer_history    <= {peer_history[1:0], d2d_peer_up};
    reset_history   <= {reset_history[2:0], rst_n};

    // Link credits in use
    if (!d2d_link_up || !d2d_peer_up) begin
      tx_outstanding <= 0;
    end else begin
      tx_outstanding <= tx_outstanding + int'(d2d_tx_valid) - int'(d2d_tx_credit && tx_outstanding > 0);
      if (tx_outstanding + int'(d2d_tx_valid) > tx_credit_limit) begin
        fail_once("the router sent without a transmit credit", $sformatf("(%0d records on the link, %0d credits)", tx_outstanding + 1, tx_credit_limit));
      end
      if (tx_outstanding + int'(d2d_tx_valid) > tx_outstanding_most) tx_outstanding_most <= tx_outstanding + int'(d2d_tx_valid);
    end
  end

  // An asynchronous reset must not reach a handshake output between clock edges
  always @(in_ready or out_valid or d2d_tx_valid or d2d_rx_credit or d2d_link_up) begin
    if (checks_armed && !clk) fail_once("a core handshake output changed away from a rising clk edge", "");
  end

  always @(apb_pready or apb_pslverr) begin
    if (checks_armed && !pclk) fail_once("an APB response changed away from a rising pclk edge", "");
  end

  always @(posedge pclk) begin
    preset_edges <= presetn ? 0 : preset_edges + 1;
    if (!presetn && preset_edges >= 3 && (apb_pready || apb_pslverr || apb_prdata != 32'd0)) begin
      fail_once("an APB output is not at its reset value while presetn is low", $sformatf("(pready %0d, pslverr %0d, prdata %08h)",
                apb_pready, apb_pslverr, apb_prdata));
    end
    if (checks_armed && presetn) begin
      if (apb_pready && !(apb_psel && apb_penable)) begin
        fail_once("apb_pready is high outside an access phase", $sformatf("(psel %0d, penable %0d)", apb_psel, apb_penable));
      end
      if (apb_prdata != 32'd0 && !(apb_pready && !apb_pslverr && !apb_pwrite)) begin
        fail_once("apb_prdata is not 0 outside the last cycle of a read", $sformatf("(%08h with psel %0d, penable %0d, pwrite %0d, pready %0d)",
                  apb_prdata, apb_psel, apb_penable, apb_pwrite, apb_pready));
      end
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Outside the node map clear an access has at most 16 wait states. An error that the front end decides
  // alone ends after exactly one; a larger bound admits an access that the core domain drops in a reset.
  task automatic apb(input logic write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, input int most_waits = 16,
                     input logic immediate = 1'b0);
    logic aborted;
    logic timed_out;
    int   waits;
    u_apb.access(write, address, data, immediate, read_data, error, aborted, timed_out, waits);
    apb_waits = waits;
    if (timed_out) fail($sformatf("APB %s of %04h got no pready", write ? "write" : "read", address));
    if (aborted) fail($sformatf("APB %s of %04h was cut by an APB reset", write ? "write" : "read", address));
    if (error && waits != 1 && most_waits <= 16) begin
      fail($sformatf("APB %s of %04h ended with pslverr after %0d wait states", write ? "write" : "read", address, waits));
    end else if (waits > most_waits && !(error && waits == 1)) begin
      fail($sformatf("APB %s of %04h took %0d wait states", write ? "write" : "read", address, waits));
    end
    @(negedge clk);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    apb(1'b1, address, data, ignored, error);
    if (error) fail($sformatf("APB write of %04h ended with pslverr", address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic error;
    apb(1'b0, address, 32'd0, data, error);
    if (error) fail($sformatf("APB read of %04h ended with pslverr", address));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic expect_error(logic write, logic [15:0] address);
    logic [31:0] ignored;
    logic        error;
    apb(write, address, 32'hFFFF_FFFF, ignored, error);
    if (!error) fail($sformatf("APB %s of %04h ended without pslverr", write ? "write" : "read", address));
  endtask

  task automatic wait_status(int bit_index, logic level, int tries, string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < tries; attempt++) begin
      read_register(REG_STATUS, status);
      if (status[bit_index] == level) return;
    end
    fail($sformatf("STATUS bit %0d never read %0d: %s", bit_index, level, what));
  endtask

  // Ingress may take records until the reset has passed its synchronizer
  task automatic reset_core(int length);
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    cycles(3);
    ingress_allowed = 1'b0;
    cycles(length - 3);
    #0.2;
    rst_n         = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic start_router(logic peer_held);
    logic [31:0] status;
    logic        error;
    int          tries;
    rst_n           = 1'b0;
    presetn         = 1'b0;
    ingress_allowed = 1'b0;
    peer_reset      = 1'b1;
    repeat (6) @(posedge pclk);
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    @(negedge pclk);
    #1;
    presetn      = 1'b1;
    checks_armed = 1'b1;
    peer_reset   = peer_held;

    // STATUS until it reads without pslverr and with CLEAR_DONE. The first read can start before presetn has
    // passed its synchronizer, so a refusal may take more than one wait state.
    tries = 0;
    do begin
      apb(1'b0, REG_STATUS, 32'd0, status, error, 20);
      tries++;
    end while ((error || !status[STATUS_CLEAR_DONE]) && tries < 40);
    if (error || !status[STATUS_CLEAR_DONE]) fail($sformatf("STATUS reads %08h, error %0d, after %0d reads from reset", status, error, tries));
  endtask

  task automatic program_node(int node);
    write_register(node_address(node), node_map[node]);
  endtask

  task automatic program_roles();
    for (int node = 0; node < 16; node++) program_node(node);
  endtask

  task automatic enable_routing();
    ingress_allowed = 1'b1;
    write_register(REG_CTRL, 32'd1);
  endtask

  task automatic wait_link();
    for (int waited = 0; waited < 600; waited++) begin
      if (u_score.link_settled) return;
      cycles(1);
    end
    fail("the link did not come up");
  endtask

  // The front end refuses accesses until it sees the core domain active
  task automatic wait_core_active();
    logic [31:0] data;
    logic        error;
    int          tries;
    tries = 0;
    do begin
      apb(1'b0, REG_STATUS, 32'd0, data, error, 16, 1'b1);
      tries++;
    end while (error && tries < 30);
    if (error) fail("the core domain was never seen active after a core reset");
  endtask

  task automatic start_router_with_roles();
    start_router(1'b0);
    program_roles();
    enable_routing();
    wait_link();
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic stream(int engine, int node, int gap);
    source_nodes[engine] = {8{8'(node)}};
    source_count[engine] = 4'd1;
    source_gap[engine]   = 7'(gap);
    source_quota[engine] = UNLIMITED;
    source_run[engine]   = 1'b1;
  endtask

  task automatic peer_stream(logic [3:0] targets, int gap);
    peer_targets  = targets;
    peer_send_gap = 7'(gap);
    peer_quota    = UNLIMITED;
    peer_send_run = 1'b1;
  endtask

  task automatic stop_traffic();
    source_run    = '0;
    peer_send_run = 1'b0;
  endtask

  // The engine sends exactly count records of node, then goes on with what it sent before
  task automatic insert_records(int engine, int node, int count);
    logic [7:0][7:0] nodes;
    logic [3:0]      choices;
    logic            running;
    nodes   = source_nodes[engine];
    choices = source_count[engine];
    running = source_run[engine];
    source_run[engine] = 1'b0;
    for (int waited = 0; in_valid[engine] && waited < 2000; waited++) cycles(1);
    source_nodes[engine] = {8{8'(node)}};
    source_count[engine] = 4'd1;
    source_quota[engine] = source_accepted[engine] + 32'(count);
    source_run[engine]   = 1'b1;
    for (int waited = 0; source_accepted[engine] < source_quota[engine] && waited < 4000; waited++) cycles(1);
    if (source_accepted[engine] < source_quota[engine]) fail($sformatf("engine %0d could not send %0d records of node %0d", engine, count, node));
    source_run[engine]   = 1'b0;
    for (int waited = 0; in_valid[engine] && waited < 100; waited++) cycles(1);
    source_nodes[engine] = nodes;
    source_count[engine] = choices;
    source_quota[engine] = UNLIMITED;
    source_run[engine]   = running;
  endtask

  task automatic wait_delivered(int limit, string what, logic offers_end = 1'b1);
    for (int waited = 0; waited < limit; waited++) begin
      if (u_score.mandatory_open == 0 && (in_valid == 4'd0 || !offers_end)) return;
      cycles(1);
    end
    fail($sformatf("%0d records still travelling %0d cycles after %s", u_score.mandatory_open, limit, what));
  endtask

  task automatic finish_traffic(string what);
    stop_traffic();
    sink_hold         = '0;
    sink_percent      = {4{7'd100}};
    peer_sink_hold    = 1'b0;
    peer_sink_percent = 7'd100;
    wait_delivered(4000, what);
  endtask

  // ==========================================================================
  // Port rates
  // ==========================================================================

  longint window_in   [5];
  longint window_out  [5];
  longint window_from;
  int     rate_in     [5];
  int     rate_out    [5];

  task automatic measure(int length);
    for (int port = 0; port < 5; port++) begin
      window_in[port]  = u_score.in_count[port];
      window_out[port] = u_score.out_count[port];
    end
    window_from = cycle;
    cycles(length);
    for (int port = 0; port < 5; port++) begin
      rate_in[port]  = int'((u_score.in_count[port] - window_in[port]) * 100 / (cycle - window_from));
      rate_out[port] = int'((u_score.out_count[port] - window_out[port]) * 100 / (cycle - window_from));
    end
    $display("rates over %0d cycles, inputs 0-4 %0d %0d %0d %0d %0d %%, outputs 0-4 %0d %0d %0d %0d %0d %%", cycle - window_from,
             rate_in[0], rate_in[1], rate_in[2], rate_in[3], rate_in[4], rate_out[0], rate_out[1], rate_out[2], rate_out[3], rate_out[4]);
  endtask

  function automatic void expect_rates(logic [4:0] inputs, logic [4:0] outputs, string what);
    for (int port = 0; port < 5; port++) begin
      if (inputs[port] && rate_in[port] < 100) fail($sformatf("%s: input %0d ran at %0d%%", what, port, rate_in[port]));
      if (outputs[port] && rate_out[port] < 100) fail($sformatf("%s: output %0d ran at %0d%%", what, port, rate_out[port]));
    end
  endfunction

  function automatic int lowest_rate();
    int lowest;
    lowest = 100;
    for (int port = 0; port < 5; port++) begin
      if (rate_in[port] < lowest) lowest = rate_in[port];
      if (rate_out[port] < lowest) lowest = rate_out[port];
    end
    return lowest;
  endfunction

  // Deliveries by engine and producer
  longint delivered [4][PRODUCERS];

  initial begin
    for (int engine = 0; engine < 4; engine++) begin
      for (int producer = 0; producer < PRODUCERS; producer++) delivered[engine][producer] = 0;
    end
  end

  always @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (out_valid[engine] && out_ready[engine] && flit_producer(out_flit[engine]) < PRODUCERS) begin
        delivered[engine][flit_producer(out_flit[engine])]++;
      end
    end
  end

  // Permutation in which each crossbar port carries one flit a cycle
  task automatic start_permutation();
    stream(0, 1, 0);
    stream(1, 2, 0);
    stream(2, 3, 0);
    stream(3, 5, 0);
    peer_stream(4'b0001, 0);
  endtask

  // ==========================================================================
  // Test: sustained workload and credit loop
  // ==========================================================================

  // With D credits, record i+D cannot enter the crossbar before the credit of record i has come back, so
  // t[i+D] - t[i] is at least the credit loop whenever the loop is longer than D. Every stage between the
  // slice's credit counter and the output port has a fixed latency, so the spacing at the port is the
  // spacing at the counter. When the loop is D or shorter the stream runs one a cycle and the measure is D.
  task automatic measure_stream(int producer, int node, int target, output int longest);
    int span;
    longest = 0;
    u_score.capture(producer, target);
    if (producer == LINK_PRODUCER) begin
      peer_targets  = 4'(1 << target);
      peer_send_gap = '0;
      peer_quota    = peer_sent + STREAM_LENGTH;
      peer_send_run = 1'b1;
    end else begin
      stream(producer, node, 0);
      source_quota[producer] = source_accepted[producer] + STREAM_LENGTH;
    end
    for (int waited = 0; u_score.capture_count < STREAM_LENGTH && waited < 2000; waited++) cycles(1);
    stop_traffic();
    if (u_score.capture_count < STREAM_LENGTH) begin
      fail($sformatf("the stream from input %0d to output %0d delivered %0d of %0d records", producer, target,
                     u_score.capture_count, STREAM_LENGTH));
      longest = 1000;
      return;
    end
    for (int index = 0; index + CROSSBAR_CREDITS < STREAM_LENGTH; index++) begin
      if (u_score.capture_cycle[index + CROSSBAR_CREDITS] - u_score.capture_cycle[index] > longint'(longest)) begin
        longest = int'(u_score.capture_cycle[index + CROSSBAR_CREDITS] - u_score.capture_cycle[index]);
      end
    end
    span = int'(u_score.capture_cycle[STREAM_LENGTH - 1] - u_score.capture_cycle[0]) + 1;
    $display("stream from input %0d to target %0d: %0d records in %0d cycles, longest t[i+%0d] - t[i] = %0d",
             producer, target, STREAM_LENGTH, span, CROSSBAR_CREDITS, longest);
    if (span != STREAM_LENGTH) fail($sformatf("the stream from input %0d to target %0d took %0d cycles", producer, target, span));
    u_score.capture(-1, -1);
    wait_delivered(1000, "a single stream");
  endtask

  task automatic test_workload();
    int longest;
    int loop;
    start_router_with_roles();

    // Single back-to-back streams from every input
    loop = 0;
    for (int producer = 0; producer < 5; producer++) begin
      int target;
      target = (producer == LINK_PRODUCER) ? 2 : (producer + 1) % 4;
      measure_stream(producer, target, target, longest);
      if (longest > loop) loop = longest;
    end
    measure_stream(0, 6, 6, longest);
    $display("FIGURE credit_loop_cycles %0d", loop);

    // Sustained permutation
    start_permutation();
    cycles(400);
    measure(2000);
    $display("FIGURE port_rate_pct %0d", lowest_rate());
    expect_rates(ALL_PORTS, ALL_PORTS, "the sustained workload");
    finish_traffic("the sustained workload");
  endtask

  // ==========================================================================
  // Test: steering under pressure, from the model's phases
  // ==========================================================================

  task automatic send_one(int engine, int node);
    source_nodes[engine] = {8{8'(node)}};
    source_count[engine] = 4'd1;
    source_gap[engine]   = '0;
    source_quota[engine] = source_accepted[engine] + 1;
    source_run[engine]   = 1'b1;
    for (int waited = 0; source_accepted[engine] < source_quota[engine] && waited < 200; waited++) cycles(1);
    if (source_accepted[engine] < source_quota[engine]) fail($sformatf("engine %0d could not send a record of node %0d", engine, node));
    source_run[engine] = 1'b0;
  endtask

  // Twenty records fill the path past the stopped engine's banks; the rest raise its pressure one by one
  task automatic fill_to_pressure(int producer, int blocked, int target);
    logic [31:0] pressure;
    insert_records(producer, blocked, 20);
    cycles(150);
    read_register(pressure_address(blocked), pressure);
    if (pressure == 0 || pressure > 32'(target)) begin
      fail($sformatf("20 records for a stopped engine %0d left pressure %0d", blocked, pressure));
      return;
    end
    insert_records(producer, blocked, target - int'(pressure));
    cycles(100);
    expect_register(pressure_address(blocked), 32'(target), "pressure after filling");
    expect_register(inflight_address(producer, blocked), 32'(target), "in-flight count after filling");
  endtask

  task automatic test_steer();
    logic [255:0] used;
    int           line;

    used = '0;
    for (int index = 0; index < 512; index++) begin
      if (steer_vectors[index][63:60] == 4'd2) used[steer_vectors[index][15:8]] = 1'b1;
    end
    start_router(1'b0);
    program_roles();
    for (int node = 16; node < 256; node++) begin
      if (used[node]) program_node(node);
    end
    enable_routing();
    wait_link();

    line = 0;
    while (steer_vectors[line][63:60] == 4'd1) begin
      logic [63:0] phase;
      int          producer;
      int          blocked;
      logic        link;
      phase    = steer_vectors[line];
      producer = int'(phase[59:58]);
      blocked  = int'(phase[57:56]);
      link     = phase[55];
      $display("steering phase: engine %0d sends, engine %0d stopped, pressure %0d, thresholds %0d %0d %0d %0d, link %0d",
               producer, blocked, phase[49:40], phase[9:0], phase[19:10], phase[29:20], phase[39:30], link);
      if (!link) begin
        peer_reset = 1'b1;
        cycles(60);
      end
      sink_hold[blocked] = 1'b1;
      fill_to_pressure(producer, blocked, int'(phase[49:40]));
      for (int class_index = 0; class_index < 4; class_index++) begin
        write_register(threshold_address(class_index), 32'(phase[10*class_index +: 10]));
      end
      line++;

      // One record at a time, each after the pressure has settled
      while (steer_vectors[line][63:60] == 4'd2) begin
        u_score.expect_next(producer, int'(steer_vectors[line][2:0]));
        send_one(producer, int'(steer_vectors[line][15:8]));
        cycles(40);
        line++;
      end
      for (int destination = 0; destination < 5; destination++) begin
        expect_register(pressure_address(destination), 32'(steer_vectors[line][10*destination +: 10]), "pressure after the phase");
      end
      line++;
      while (steer_vectors[line][63:60] == 4'd4) begin
        expect_register(inflight_address(producer, int'(steer_vectors[line][15:8])), 32'(steer_vectors[line][24:16]),
                        $sformatf("in-flight count of node %0d", steer_vectors[line][15:8]));
        line++;
      end

      // Release and drain
      sink_hold[blocked] = 1'b0;
      for (int class_index = 0; class_index < 4; class_index++) write_register(threshold_address(class_index), THRESHOLD_RESET);
      if (!link) begin
        peer_reset = 1'b0;
        wait_link();
      end
      wait_delivered(3000, "a steering phase");
      wait_status(STATUS_ROUTER_IDLE, 1'b1, 20, "after a steering phase");
      for (int destination = 0; destination < 5; destination++) begin
        expect_register(pressure_address(destination), 32'd0, "pressure of an idle router");
      end
    end
    if (steer_vectors[line] != 64'd0) fail($sformatf("steering vector line %0d is not understood", line));
  endtask

  // ==========================================================================
  // Test: ordered nodes, bank bypass and remap after idle
  // ==========================================================================

  task automatic test_ordered();
    logic [31:0] status;
    start_router_with_roles();

    // Two ordered streams and the link into engine 2, with short stalls around the bank bypass
    stream(0, 2, 0);
    stream(1, 2, 25);
    stream(3, 10, 40);
    peer_stream(4'b0100, 50);
    for (int burst = 0; burst < 80; burst++) begin
      sink_hold[2] = 1'b1;
      cycles(1 + draw(6));
      sink_hold[2] = 1'b0;
      cycles(1 + draw(12));
    end
    sink_percent[2] = 7'd60;
    cycles(400);
    finish_traffic("ordered streams with stalls");

    // Remap of an ordered node once the router is idle
    stream(0, 1, 0);
    stream(2, 1, 30);
    sink_percent[1] = 7'd70;
    cycles(300);
    sink_hold[1] = 1'b1;
    cycles(50);
    read_register(REG_STATUS, status);
    if (status[STATUS_ROUTER_IDLE]) fail("STATUS shows the router idle while an engine holds records back");
    stop_traffic();
    cycles(20);
    sink_hold[1]    = 1'b0;
    sink_percent[1] = 7'd100;
    wait_status(STATUS_ROUTER_IDLE, 1'b1, 30, "after the stream to engine 1 stopped");
    if (u_score.mandatory_in_router != 0) fail($sformatf("STATUS shows the router idle with %0d records inside", u_score.mandatory_in_router));
    read_register(REG_STATUS, status);
    if (!status[STATUS_ROUTER_IDLE]) fail("the second STATUS read of the remap procedure shows the router busy");
    u_score.remap_begin(1, 3);
    write_register(node_address(1), node_map[3]);
    u_score.remap_end(1);
    for (int slice = 0; slice < 4; slice++) expect_register(node_slice_address(slice, 1), node_map[3], "remapped node 1");
    stream(0, 1, 0);
    stream(2, 1, 30);
    cycles(300);
    finish_traffic("the remapped stream");
    wait_status(STATUS_ROUTER_IDLE, 1'b1, 30, "after the remapped stream");
    u_score.remap_begin(1, 1);
    write_register(node_address(1), node_map[1]);
    u_score.remap_end(1);
  endtask

  // ==========================================================================
  // Test: one engine stops taking records
  // ==========================================================================

  task automatic test_stall();
    logic [3:0][31:0] count;
    logic [3:0][31:0] accepted;
    int               gaps;
    start_router_with_roles();

    // A stall that fills the bank's SRAM, after which one record a cycle follows while ingress keeps
    // pushing, through the SRAM drain and the return to the bypass. The sink raises ready one edge after
    // its hold ends.
    stream(0, 2, 0);
    cycles(200);
    sink_hold[2] = 1'b1;
    cycles(150);
    sink_hold[2] = 1'b0;
    cycles(1);
    gaps = 0;
    for (int index = 0; index < 400; index++) begin
      if (!(out_valid[2] && out_ready[2])) gaps++;
      cycles(1);
    end
    if (gaps != 0) fail($sformatf("one stream after a 150-cycle stall missed %0d of 400 cycles", gaps));
    finish_traffic("the stream after a stall");

    stream(0, 2, 0);
    stream(2, 3, 0);
    stream(3, 5, 0);
    peer_stream(4'b0001, 0);
    cycles(300);

    // A few flits for the stopped engine leave their input open
    sink_hold[1] = 1'b1;
    insert_records(2, 1, 9);
    cycles(200);
    measure(400);
    expect_rates(5'b00000, 5'b10101, "engine 1 stopped, inputs without flits for it");
    if (rate_out[3] == 0) fail("input 2 stopped with free buffer entries behind its flits for the stopped engine");

    // A buffer full of them stops that input alone
    insert_records(2, 1, 12);
    cycles(200);
    measure(300);
    expect_rates(5'b00000, 5'b10101, "engine 1 stopped, input 2 full of flits for it");
    if (rate_out[3] != 0) fail($sformatf("input 2 still sent %0d%% while its buffer held only flits for the stopped engine", rate_out[3]));

    // Pressure keeps unordered records for the stopped engine local
    u_score.set_steer(9, STEER_LOCAL);
    write_register(threshold_address(1), 32'd0);
    insert_records(0, 9, 4);
    cycles(100);

    // Full rate once the engine takes records again
    sink_hold[1] = 1'b0;
    write_register(threshold_address(1), THRESHOLD_RESET);
    u_score.set_steer(9, STEER_EITHER);
    cycles(600);
    measure(500);
    expect_rates(5'b00000, 5'b11101, "after engine 1 took records again");
    finish_traffic("the engine stall");

    // In every slice, records of one node in two banks hold ingress once its in-flight counter reaches 511,
    // with the second bank still short of full
    sink_hold = '1;
    for (int slice = 0; slice < 4; slice++) begin
      write_register(node_slice_address(slice, HOLD_NODE), 32'((slice + 1) % 4));
      u_score.set_route(slice, HOLD_NODE, (slice + 1) % 4);
    end
    fork
      insert_records(0, HOLD_NODE, 200);
      insert_records(1, HOLD_NODE, 200);
      insert_records(2, HOLD_NODE, 200);
      insert_records(3, HOLD_NODE, 200);
    join
    cycles(100);
    for (int slice = 0; slice < 4; slice++) begin
      read_register(inflight_address(slice, HOLD_NODE), count[slice]);
      if (count[slice] == 0 || count[slice] > 256) fail($sformatf("200 records for a stopped engine left slice %0d an in-flight count of %0d", slice, count[slice]));
    end
    fork
      insert_records(0, HOLD_NODE, 256 - int'(count[0]));
      insert_records(1, HOLD_NODE, 256 - int'(count[1]));
      insert_records(2, HOLD_NODE, 256 - int'(count[2]));
      insert_records(3, HOLD_NODE, 256 - int'(count[3]));
    join
    cycles(50);
    for (int slice = 0; slice < 4; slice++) begin
      expect_register(inflight_address(slice, HOLD_NODE), 32'd256, $sformatf("in-flight count of slice %0d with 256 records in bank 1", slice));
      write_register(node_slice_address(slice, HOLD_NODE), 32'((slice + 2) % 4));
      u_score.set_route(slice, HOLD_NODE, (slice + 2) % 4);
    end
    for (int engine = 0; engine < 4; engine++) begin
      source_nodes[engine] = {8{8'(HOLD_NODE)}};
      source_count[engine] = 4'd1;
      source_gap[engine]   = '0;
      source_quota[engine] = source_accepted[engine] + 300;
      source_run[engine]   = 1'b1;
    end
    cycles(600);
    for (int slice = 0; slice < 4; slice++) begin
      expect_register(inflight_address(slice, HOLD_NODE), 32'd511, $sformatf("in-flight count of slice %0d at its maximum", slice));
    end
    accepted = source_accepted;
    cycles(100);
    if (source_accepted != accepted) fail("ingress took records while a node's in-flight counter was at 511");
    for (int destination = 0; destination < 5; destination++) begin
      expect_register(pressure_address(destination), destination < 4 ? 32'd511 : 32'd0, "pressure during the in-flight hold");
    end
    sink_hold = '0;
    for (int waited = 0; source_accepted != source_quota && waited < 2000; waited++) cycles(1);
    finish_traffic("the in-flight counter hold");
    wait_status(STATUS_ROUTER_IDLE, 1'b1, 30, "after the in-flight counter hold");
    for (int slice = 0; slice < 4; slice++) begin
      expect_register(inflight_address(slice, HOLD_NODE), 32'd0, $sformatf("in-flight count of slice %0d after draining", slice));
    end
  endtask

  // ==========================================================================
  // Test: in-flight counters and pressure sums with every bank held
  // ==========================================================================

  localparam int FILLER_RECORDS = 20;

  logic [63:0] phase_records      [4][32];
  int          phase_record_count [4];
  logic [31:0] phase_map_entry    [256];

  function automatic int record_node(logic [63:0] record);
    return int'(record[15:8]);
  endfunction

  function automatic int record_count(logic [63:0] record);
    return int'(record[24:16]);
  endfunction

  // The filler tops up to its own count, less the records that left before its slice's input stopped
  task automatic queue_records(int slice, int filler_left);
    logic [63:0] filler;
    filler = phase_records[slice][0];
    insert_records(slice, record_node(filler), record_count(filler) - filler_left);
    for (int index = 1; index < phase_record_count[slice]; index++) begin
      insert_records(slice, record_node(phase_records[slice][index]), record_count(phase_records[slice][index]));
    end
  endtask

  // One slice's answers to a common node map write of a node's own entry, then to reads of its count,
  // its entry and its count again. Neighbouring answers differ in the bits that are read, so an answer
  // paired with the request before it fails.
  task automatic check_answer_order(int slice, logic [63:0] record);
    int          node;
    logic [31:0] count;
    logic [31:0] entry;

    node  = record_node(record);
    count = 32'(record_count(record));
    entry = phase_map_entry[node];
    if (entry[8:0] == count[8:0]) fail($sformatf("node %0d has entry %08h and count %0d, which the answer order check cannot tell apart", node, entry, count));

    write_register(node_address(node), entry);
    expect_register(inflight_address(slice, node), count, $sformatf("in-flight count of node %0d in slice %0d after a node map write", node, slice));
    expect_register(node_slice_address(slice, node), entry, $sformatf("node map entry %0d in slice %0d after its count", node, slice));
    expect_register(inflight_address(slice, node), count, $sformatf("in-flight count of node %0d in slice %0d after its node map entry", node, slice));
  endtask

  // With every engine stopped, each slice's filler passes bank 1 until its crossbar input buffer holds
  // only records for the stopped engine. Every record committed after that stays in its bank, so each
  // in-flight count and each bank occupancy is exactly what was sent.
  task automatic test_counters();
    int line;
    int left [4];

    start_router(1'b0);
    line            = 0;
    phase_map_entry = '{default: '0};
    while (counter_vectors[line][63:60] == 4'd2) begin
      write_register(node_address(int'(counter_vectors[line][39:32])), counter_vectors[line][31:0]);
      phase_map_entry[counter_vectors[line][39:32]] = counter_vectors[line][31:0];
      line++;
    end
    enable_routing();
    wait_link();

    while (counter_vectors[line][63:60] == 4'd1) begin
      line++;
      phase_record_count = '{default: 0};
      while (counter_vectors[line][63:60] == 4'd3) begin
        int slice;
        slice = int'(counter_vectors[line][57:56]);
        phase_records[slice][phase_record_count[slice]] = counter_vectors[line];
        phase_record_count[slice]++;
        u_score.set_route(slice, record_node(counter_vectors[line]), int'(counter_vectors[line][2:0]));
        line++;
      end

      // Fillers
      sink_hold = '1;
      fork
        insert_records(0, record_node(phase_records[0][0]), FILLER_RECORDS);
        insert_records(1, record_node(phase_records[1][0]), FILLER_RECORDS);
        insert_records(2, record_node(phase_records[2][0]), FILLER_RECORDS);
        insert_records(3, record_node(phase_records[3][0]), FILLER_RECORDS);
      join
      cycles(100);
      for (int slice = 0; slice < 4; slice++) begin
        logic [31:0] count;
        read_register(inflight_address(slice, record_node(phase_records[slice][0])), count);
        if (count == 0 || count >= FILLER_RECORDS) fail($sformatf("%0d records for a stopped engine left slice %0d an in-flight count of %0d",
                                                                   FILLER_RECORDS, slice, count));
        left[slice] = int'(count);
      end
      $display("counter phase: fillers left %0d %0d %0d %0d records in bank 1", left[0], left[1], left[2], left[3]);

      // Held records
      fork
        queue_records(0, left[0]);
        queue_records(1, left[1]);
        queue_records(2, left[2]);
        queue_records(3, left[3]);
      join
      cycles(50);
      for (int slice = 0; slice < 4; slice++) begin
        for (int index = 0; index < phase_record_count[slice]; index++) begin
          expect_register(inflight_address(slice, record_node(phase_records[slice][index])), 32'(record_count(phase_records[slice][index])),
                          $sformatf("in-flight count of node %0d in slice %0d", record_node(phase_records[slice][index]), slice));
        end
      end

      // Answer order, on the filler and the first held record of each slice
      for (int index = 0; index < 2; index++) begin
        for (int slice = 0; slice < 4; slice++) check_answer_order(slice, phase_records[slice][index]);
      end

      for (int destination = 0; destination < 5; destination++) begin
        expect_register(pressure_address(destination), 32'(counter_vectors[line][10*destination +: 10]), "pressure with every bank held");
      end
      line++;

      // Release and drain, except after the last phase
      if (counter_vectors[line][63:60] == 4'd1) begin
        sink_hold = '0;
        wait_delivered(3000, "a phase with every bank held");
        cycles(20);
      end
    end
    if (counter_vectors[line] != 64'd0) fail($sformatf("counter vector line %0d is not understood", line));

    // A core reset with every bank held clears every count
    reset_core(10);
    sink_hold = '0;
    wait_core_active();
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < phase_record_count[slice]; index++) begin
        expect_register(inflight_address(slice, record_node(phase_records[slice][index])), 32'd0, "in-flight count after a core reset");
      end
    end
    wait_link();
    for (int destination = 0; destination < 5; destination++) expect_register(pressure_address(destination), 32'd0, "pressure after a core reset");
  endtask

  // ==========================================================================
  // Test: the die-to-die link
  // ==========================================================================

  // The transmit credits in force change only while the link is down, and credit pulses then are ignored
  task automatic cycle_peer(int length, int credits);
    peer_reset = 1'b1;
    for (int waited = 0; d2d_link_up && d2d_peer_up && waited < 100; waited++) cycles(1);
    tx_credit_limit = credits;
    cycles(4);
    for (int index = 0; index < length; index++) begin
      stray_credit = index[0];
      cycles(1);
    end
    stray_credit = 1'b0;
    peer_reset   = 1'b0;
    wait_link();
  endtask

  // Link signal changes over a reset of one die
  int falls_before;
  int rises_before;
  int peer_falls_before;
  int peer_rises_before;

  task automatic link_counts_before();
    falls_before      = link_falls;
    rises_before      = link_rises;
    peer_falls_before = peer_falls;
    peer_rises_before = peer_rises;
  endtask

  function automatic void expect_link_counts(int changes, string what);
    if (link_falls - falls_before != changes || link_rises - rises_before != changes
        || peer_falls - peer_falls_before != changes || peer_rises - peer_rises_before != changes) begin
      fail($sformatf("%s: d2d_link_up fell %0d and rose %0d times, d2d_peer_up fell %0d and rose %0d times, expected %0d each", what,
                     link_falls - falls_before, link_rises - rises_before, peer_falls - peer_falls_before,
                     peer_rises - peer_rises_before, changes));
    end
  endfunction

  task automatic test_link();
    logic [31:0] status;

    // The other die held in reset while local traffic runs
    start_router(1'b1);
    program_roles();
    enable_routing();
    stream(0, 1, 0);
    stream(1, 2, 0);
    stream(2, 3, 0);
    stream(3, 0, 0);
    cycles(300);
    measure(500);
    expect_rates(ENGINE_PORTS, ENGINE_PORTS, "local traffic with the other die in reset");
    expect_register(pressure_address(4), PRESSURE_MAX, "link pressure with the other die in reset");
    read_register(REG_STATUS, status);
    if (status[STATUS_PEER_UP] || !status[STATUS_LINK_UP] || !status[STATUS_CLEAR_DONE]) fail($sformatf("STATUS reads %08h with the other die in reset", status));

    // Unordered records for it stay local, ordered ones wait in bank 0
    u_score.set_steer(12, STEER_LOCAL);
    write_register(threshold_address(0), 32'd10);
    insert_records(0, 12, 20);
    insert_records(1, 5, 40);
    cycles(100);
    measure(300);
    expect_rates(ENGINE_PORTS, ENGINE_PORTS, "local traffic with records for the other die held in bank 0");
    u_score.set_steer(12, STEER_EITHER);
    cycle_peer(1, 16);
    write_register(threshold_address(0), THRESHOLD_RESET);

    // Every port at full rate through the link
    stream(3, 5, 0);
    peer_stream(4'b0001, 0);
    cycles(600);
    measure(600);
    expect_rates(ALL_PORTS, ALL_PORTS, "the permutation through the link");

    // The other die resets in mid-traffic
    peer_reset = 1'b1;
    cycles(30);
    measure(100);
    expect_rates(5'b00000, 5'b01110, "local traffic while the other die resets");
    cycles(20);
    peer_reset = 1'b0;
    wait_link();
    cycles(500);
    measure(600);
    expect_rates(ALL_PORTS, ALL_PORTS, "after the other die's reset");

    // Credit starvation, sending side
    peer_sink_hold = 1'b1;
    cycles(50);
    measure(300);
    expect_rates(5'b10000, 5'b01111, "the other die takes no records");
    if (peer_occupancy != 5'd16) fail($sformatf("the other die's receive FIFO holds %0d records after the router used its credits", peer_occupancy));
    peer_sink_hold = 1'b0;
    cycles(600);
    measure(400);
    expect_rates(ALL_PORTS, ALL_PORTS, "after the other die took records again");

    // Credit starvation, receiving side
    sink_hold[0] = 1'b1;
    cycles(300);
    sink_hold[0] = 1'b0;
    cycles(300);

    // Flits for the other die fill input 3, and then the other die goes down. Output 4 discards them, and
    // engine 3's local records flow at full rate.
    u_score.set_steer(12, STEER_EITHER);
    peer_send_run   = 1'b0;
    source_run[2]   = 1'b0;
    source_nodes[3] = {4{8'd0, 8'd12}};
    source_count[3] = 4'd2;
    peer_sink_hold  = 1'b1;
    cycles(200);
    measure(100);
    if (rate_out[0] != 0) fail($sformatf("input 3 sent %0d%% to engine 0 while its buffer held only flits for the other die", rate_out[0]));
    peer_reset = 1'b1;
    cycles(400);
    measure(300);
    expect_rates(5'b01000, 5'b00000, "engine 3 with the other die down after its flits filled input 3");
    if (rate_out[0] == 0) fail("input 3 stayed stopped after the other die went down");
    peer_reset      = 1'b0;
    peer_sink_hold  = 1'b0;
    source_nodes[3] = {8{8'd5}};
    source_count[3] = 4'd1;
    source_run[2]   = 1'b1;
    peer_send_run   = 1'b1;
    wait_link();
    cycles(300);

    // A three-cycle reset of the other die while this die's receive FIFO is full. d2d_link_up stays low
    // until the FIFO has drained, and each side's link signal falls and rises once.
    sink_hold[0] = 1'b1;
    cycles(150);
    link_counts_before();
    peer_reset = 1'b1;
    cycles(3);
    peer_reset = 1'b0;
    cycles(20);
    for (int waited = 0; waited < 300; waited++) begin
      if (d2d_link_up) fail_once("d2d_link_up rose while the receive FIFO held records", "");
      cycles(1);
    end
    sink_hold[0] = 1'b0;
    wait_link();
    cycles(300);
    expect_link_counts(1, "a three-cycle reset of the other die");
    measure(400);
    expect_rates(ALL_PORTS, ALL_PORTS, "after the other die's reset with a full receive FIFO");

    // Programmed transmit credits
    write_register(REG_D2D_CREDITS, 32'd6);
    expect_register(REG_D2D_CREDITS, 32'd6, "D2D_CREDITS");
    cycle_peer(40, 6);
    tx_outstanding_most = 0;
    cycles(400);
    if (tx_outstanding_most != 6) fail($sformatf("with 6 transmit credits the link held at most %0d records", tx_outstanding_most));
    write_register(REG_D2D_CREDITS, CREDITS_RESET);
    cycle_peer(40, 16);
    cycles(300);
    finish_traffic("the link test");
  endtask

  // ==========================================================================
  // Test: core reset alone in mid-traffic
  // ==========================================================================

  localparam logic [31:0] NODE_255_ENTRY = 32'hC0DE_5A22;

  // Ingress opens at the end of the clear, before software rewrites the map, so every node starts as
  // the cleared entry: home engine 0, unordered, class 0, as node 8 of the vectors.
  function automatic void expect_cleared_map();
    for (int node = 0; node < 16; node++) begin
      u_score.remap_begin(node, 8);
      u_score.remap_end(node);
    end
  endfunction

  task automatic reprogram_after_clear();
    wait_status(STATUS_CLEAR_DONE, 1'b1, 40, "the clear after a core reset");
    for (int node = 0; node < 16; node++) begin
      u_score.remap_begin(node, node);
      program_node(node);
      u_score.remap_end(node);
    end
  endtask

  // The engines send records of every node in turn
  task automatic sweep_nodes(logic [3:0] engines, int records, int gap);
    for (int engine = 0; engine < 4; engine++) begin
      if (engines[engine]) begin
        source_sweep[engine] = 1'b1;
        source_gap[engine]   = 7'(gap);
        source_quota[engine] = source_accepted[engine] + 32'(records);
        source_run[engine]   = 1'b1;
      end
    end
    for (int waited = 0; source_run != 4'd0 && waited < 3000; waited++) begin
      for (int engine = 0; engine < 4; engine++) begin
        if (source_accepted[engine] == source_quota[engine]) source_run[engine] = 1'b0;
      end
      cycles(1);
    end
    if (source_run != 4'd0) fail($sformatf("engines %04b could not send every node", source_run));
    stop_traffic();
    source_sweep = '0;
    wait_delivered(2000, "a sweep of every node");
  endtask

  // Records of node 0 fill the banks for a stopped engine. Once it takes records again, its crossbar
  // output serves each bank in turn with another input, so every record of the sweep waits in the last
  // ingress stage, where a waiting record is checked against its node's registered full flag. The filler
  // keeps the earlier record of each node away from the bank head, whose decrement would be forwarded
  // to the check.
  task automatic sweep_full_banks(logic [3:0] engines, int stopped);
    sink_hold[stopped] = 1'b1;
    for (int engine = 0; engine < 4; engine++) begin
      if (engines[engine]) begin
        stream(engine, 0, 0);
        source_quota[engine] = source_accepted[engine] + 300;
      end
    end
    cycles(300);
    sink_hold[stopped] = 1'b0;
    sweep_nodes(engines, 300, 0);
  endtask

  // Every entry of the cleared map homes its node on engine 0, so engines 1 to 3 reach a bank with
  // every node. First each node twice, the second record after the first has left the bank, and then
  // through full banks.
  task automatic sweep_cleared_map();
    logic [31:0] status;
    stop_traffic();
    for (int node = 0; node < 255; node++) begin
      u_score.remap_begin(node, 8);
      u_score.remap_end(node);
    end
    u_score.remap_begin(255, 10);
    u_score.remap_end(255);
    enable_routing();
    sweep_nodes(4'b1110, 513, 67);
    sweep_full_banks(4'b1110, 0);
    for (int node = 0; node < 256; node++) begin
      u_score.remap_begin(node, node);
      u_score.remap_end(node);
    end
    read_register(REG_STATUS, status);
    if (!status[STATUS_ROUTER_IDLE]) fail("STATUS shows the router busy after the sweep of the cleared map");
  endtask

  // Sweep order that visits each group of sixteen nodes in turn
  function automatic int interleaved_node(logic [31:0] index);
    return int'({index[3:0], index[7:4]});
  endfunction

  // Slice 0 homes every node on engine 1. With engine 1 stopped, the first records fill the path behind
  // bank 1 and leave it, and the rest fill the bank. Engine 1 then takes records from slice 0 and the
  // other die in turn, so bank 1 is read every other cycle and ingress keeps it full: each node's second
  // record enters before its first leaves. Bank order decides what is left when engine 1 stops again, and
  // every count is read back against the records still in bank 1.
  localparam int PATH_RECORDS  = 32;
  localparam int SWEEP_RECORDS = 512;
  localparam int DRAIN_CYCLES  = 60;

  task automatic read_held_counts();
    logic [31:0] pressure;
    logic [31:0] start;
    logic [31:0] last;
    int          passed;
    int          held;
    int          expected [256];

    // Path behind bank 1
    sink_hold[1]         = 1'b1;
    start                = source_accepted[0];
    source_sweep[0]      = 1'b1;
    source_interleave[0] = 1'b1;
    source_gap[0]        = '0;
    source_quota[0]      = start + PATH_RECORDS;
    source_run[0]        = 1'b1;
    for (int waited = 0; source_accepted[0] < source_quota[0] && waited < 200; waited++) cycles(1);
    if (source_accepted[0] < source_quota[0]) fail("engine 0 stopped short in the records that fill the path behind bank 1");
    cycles(100);
    read_register(pressure_address(1), pressure);
    if (pressure == 0 || pressure > PATH_RECORDS) fail($sformatf("%0d records for a stopped engine left bank 1 holding %0d", PATH_RECORDS, pressure));
    passed = PATH_RECORDS - int'(pressure);
    last   = start + 32'(passed + SWEEP_RECORDS);

    // Bank 1 full, then kept full while it drains
    peer_stream(4'b0010, 0);
    source_quota[0] = last;
    for (int waited = 0; source_accepted[0] < start + 32'(passed + 256) && waited < 1000; waited++) cycles(1);
    cycles(20);
    sink_hold[1] = 1'b0;
    for (int waited = 0; source_accepted[0] < last && waited < 3000; waited++) cycles(1);
    if (source_accepted[0] < last) fail("engine 0 stopped short in a sweep through a full bank 1");
    stop_traffic();
    source_sweep[0]      = 1'b0;
    source_interleave[0] = 1'b0;
    cycles(DRAIN_CYCLES);
    sink_hold[1] = 1'b1;
    cycles(100);

    // Records left in bank 1, the newest of the sweep
    read_register(pressure_address(1), pressure);
    held = int'(pressure);
    if (held == 0 || held > 256) fail($sformatf("bank 1 holds %0d records after a sweep and %0d cycles of drain", held, DRAIN_CYCLES));
    expected = '{default: 0};
    for (int index = 0; index < held; index++) expected[interleaved_node(last - 32'(index + 1))]++;
    $display("in-flight readback: %0d records passed, %0d held", passed, held);

    // Every count, each read starting as the one before ends
    for (int node = 0; node < 256; node++) begin
      logic [31:0] count;
      logic        error;
      apb(1'b0, inflight_address(0, node), 32'd0, count, error, 16, 1'b1);
      if (error || count != 32'(expected[node])) begin
        fail($sformatf("in-flight count of node %0d with bank 1 held reads %08h (error %0d), expected %0d", node, count, error, expected[node]));
      end
    end
    sink_hold[1] = 1'b0;
    wait_delivered(2000, "the in-flight readback");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic        error;
    int          tries;

    start_router(1'b0);
    program_roles();
    program_node(254);
    enable_routing();
    wait_link();
    start_permutation();
    cycles(400);

    // Reset asserted while records pass with valid and ready high
    for (int waited = 0; waited < 100 && !(in_valid == 4'hF && in_ready == 4'hF && out_valid == 4'hF && out_ready == 4'hF); waited++) begin
      cycles(1);
    end
    if (!(in_valid == 4'hF && in_ready == 4'hF && out_valid == 4'hF && out_ready == 4'hF)) fail("no cycle with every handshake open");
    fork
      reset_core(100);
      begin
        cycles(40);
        apb(1'b0, threshold_address(0), 32'd0, data, error, 0);
        if (!error) fail("a register read during a core reset ended without pslverr");
      end
    join

    // Node 255 written and read back from the first cycle after the reset
    tries = 0;
    do begin
      apb(1'b1, node_address(255), NODE_255_ENTRY, data, error, 1000, tries == 0);
      tries++;
    end while (error && tries < 30);
    if (error) fail("the write of node 255 after a core reset never completed");
    for (int slice = 0; slice < 4; slice++) expect_register(node_slice_address(slice, 255), NODE_255_ENTRY, "node 255 written after reset");
    for (int slice = 0; slice < 4; slice++) expect_register(node_slice_address(slice, 254), 32'd0, "node 254 after the clear");
    read_register(REG_STATUS, data);
    if (!data[STATUS_CLEAR_DONE]) fail("STATUS shows the clear running after a node map write completed");
    expect_register(REG_CTRL, 32'd0, "CTRL after a core reset");
    expect_register(threshold_address(3), THRESHOLD_RESET, "THRESHOLD3 after a core reset");
    expect_register(REG_D2D_CREDITS, CREDITS_RESET, "D2D_CREDITS after a core reset");
    expect_register(inflight_address(3, 0), 32'd0, "in-flight count after a core reset");
    sweep_cleared_map();

    // Full rate again
    program_roles();
    enable_routing();
    start_permutation();
    wait_link();
    cycles(500);
    measure(600);
    expect_rates(ALL_PORTS, ALL_PORTS, "after a core reset");

    // Shortest reset during irregular traffic, with routing enabled while the clear runs
    for (int engine = 0; engine < 4; engine++) begin
      source_gap[engine]   = 7'd20;
      sink_percent[engine] = 7'd80;
    end
    peer_sink_percent = 7'd80;
    cycles(300);
    link_counts_before();
    fork
      begin
        apb(1'b0, threshold_address(0), 32'd0, data, error, 200);
        if (!error && data != THRESHOLD_RESET) fail($sformatf("a read overlapping a core reset returned %08h", data));
      end
      begin
        cycles(5);
        reset_core(3);
        expect_cleared_map();
      end
    join
    tries = 0;
    ingress_allowed = 1'b1;
    do begin
      apb(1'b1, REG_CTRL, 32'd1, data, error, 100, tries == 0);
      tries++;
    end while (error && tries < 30);
    if (error) fail("the write of ROUTE_EN after a core reset never completed");
    expect_register(inflight_address(2, 7), 32'd0, "in-flight count during the clear");
    read_register(REG_STATUS, data);
    if (data[STATUS_CLEAR_DONE] && cycle < release_cycle + 256) fail("CLEAR_DONE is set before the clear can have written 256 entries");
    reprogram_after_clear();
    wait_link();
    cycles(300);
    expect_link_counts(1, "a three-cycle core reset");
    finish_traffic("the core resets");

    // Slice 0 reaches a bank with every node once its own map homes them all on engine 1
    for (int node = 0; node < 256; node++) begin
      write_register(node_slice_address(0, node), 32'd1);
      u_score.set_route(0, node, 1);
    end
    sweep_nodes(4'b0001, 513, 0);
    peer_stream(4'b0010, 0);
    sweep_full_banks(4'b0001, 1);
    read_held_counts();
  endtask

  // ==========================================================================
  // Test: APB register map and APB reset
  // ==========================================================================

  task automatic reset_apb_during(input logic write, input logic [15:0] address, input logic [31:0] data, input int delay,
                                  output logic completed);
    logic [31:0] ignored;
    logic        error;
    logic        aborted;
    logic        timed_out;
    int          waits;
    fork
      u_apb.access(write, address, data, 1'b0, ignored, error, aborted, timed_out, waits);
      begin
        @(negedge pclk);
        repeat (1 + delay) @(posedge pclk);
        #7;
        presetn = 1'b0;
        repeat (4) @(posedge pclk);
        #7;
        presetn = 1'b1;
      end
    join
    completed = !aborted && !error;
    if (timed_out) fail("an APB access timed out around an APB reset");
  endtask

  // Write across a core reset
  localparam logic [31:0] SWEEP_THRESHOLD = 32'h0000_0107;

  realtime ready_rise_time;
  int      sweep_writes;
  int      sweep_completed;

  always @(posedge apb_pready) ready_rise_time = $realtime;

  task automatic write_across_reset(logic [15:0] address, int step, int length, int apart);
    logic [31:0] data;
    logic        error;
    logic [31:0] taken;
    real         pclk_period_ns;
    realtime     fall_time;
    realtime     setup_time;
    realtime     last_fall_time;
    realtime     last_rise_time;
    realtime     promised_time;
    realtime     read_time;
    int          tries;
    string       register_name;
    string       trial;

    pclk_period_ns = 2.0 * pclk_half_ns;
    if (address == REG_CTRL) register_name = "CTRL";
    else register_name = "THRESHOLD0";
    trial = $sformatf("%s write %0d/12 pclk before a core reset of %0d cycles%s, pclk %0.0f ns", register_name, step, length,
                      apart == 0 ? "" : $sformatf(" and another %0d cycles later", apart), pclk_period_ns);

    // Setup phase step twelfths of a pclk period before the fall, ingress open until the reset acts
    ingress_allowed = 1'b1;
    ready_rise_time = 0.0;
    @(negedge pclk);
    fall_time  = $realtime + step * pclk_period_ns / 12.0;
    setup_time = $realtime + pclk_half_ns;
    fork
      apb(1'b1, address, address == REG_CTRL ? 32'd1 : SWEEP_THRESHOLD, data, error, 20, 1'b1);
      begin
        #(step * pclk_period_ns / 12.0);
        rst_n          = 1'b0;
        last_fall_time = $realtime;
        #(length * period_ns);
        rst_n          = 1'b1;
        last_rise_time = $realtime;
        if (apart != 0) begin
          #(apart * period_ns);
          rst_n          = 1'b0;
          last_fall_time = $realtime;
          #(length * period_ns);
          rst_n          = 1'b1;
          last_rise_time = $realtime;
        end
        @(negedge clk);
        ingress_allowed = 1'b0;
      end
    join
    sweep_writes++;
    sweep_completed += int'(!error);

    // Only a write that the core domain acknowledged before the reset reached its registers, on the third
    // clk edge after the fall, may end normally. The front end sees that acknowledge two pclk edges later
    // and raises pready on the next, so pready rises within three clk and two pclk periods of the fall.
    if (!error && ready_rise_time > fall_time + 3 * period_ns + 2 * pclk_period_ns) begin
      fail($sformatf("%s: ended without pslverr %0.2f ns after rst_n fell", trial, ready_rise_time - fall_time));
    end

    // The setup phase is taken to begin at the rising pclk edge that samples it. A refusal of an access whose
    // setup edge follows the fall ends within three wait states, because core_active falls within three clk
    // cycles of the fall, before the first edge of the access phase, and the front end sees it by the second edge.
    if (error && setup_time > fall_time && apb_waits > 3) begin
      fail($sformatf("%s: ended with pslverr after %0d wait states", trial, apb_waits));
    end

    // First access that the reset rule serves
    promised_time = last_rise_time + 3 * pclk_period_ns;
    if (last_fall_time + 6 * pclk_period_ns > promised_time) promised_time = last_fall_time + 6 * pclk_period_ns;
    do @(negedge pclk); while ($realtime < promised_time);
    read_time = $realtime;
    apb(1'b0, threshold_address(0), 32'd0, data, error, 16, 1'b1);
    if (error || data != THRESHOLD_RESET) begin
      fail($sformatf("%s: THRESHOLD0 reads %08h, error %0d, from %0.2f ns after rst_n rose and %0.2f ns after it fell", trial, data,
                     error, read_time - last_rise_time, read_time - last_fall_time));
    end

    // Clear ended
    while (release_edges < CLEAR_CYCLES) cycles(1);
    tries = 0;
    do begin
      apb(1'b0, REG_STATUS, 32'd0, data, error, 16, 1'b1);
      tries++;
    end while (!error && !data[STATUS_CLEAR_DONE] && tries < 4);
    if (error || !data[STATUS_CLEAR_DONE]) fail($sformatf("%s: STATUS reads %08h, error %0d, after the clear", trial, data, error));

    // No effect, and ingress closed
    taken         = source_accepted[0];
    source_run[0] = 1'b1;
    apb(1'b0, threshold_address(0), 32'd0, data, error, 16, 1'b1);
    if (error || data != THRESHOLD_RESET) fail($sformatf("%s: THRESHOLD0 reads %08h, error %0d, after the clear", trial, data, error));
    source_withdraw[0] = 7'd100;
    source_run[0]      = 1'b0;
    cycles(2);
    source_withdraw[0] = '0;
    if (source_accepted[0] != taken) fail($sformatf("%s: ingress took %0d records after the clear", trial, source_accepted[0] - taken));
  endtask

  // Pairs of resets start up to four periods before the first, so that some writes are acknowledged in time
  task automatic sweep_core_resets();
    sweep_writes    = 0;
    sweep_completed = 0;
    source_gap[0]   = '0;
    source_quota[0] = UNLIMITED;
    for (int period = 10; period <= 20; period += 10) begin
      pclk_half_ns = period / 2.0;
      for (int length = 3; length <= 4; length++) begin
        for (int step = 0; step <= 24; step++) begin
          write_across_reset(threshold_address(0), step, length, 0);
          write_across_reset(REG_CTRL, step, length, 0);
        end
      end
      for (int step = 0; step <= 48; step += 4) write_across_reset(step % 8 == 0 ? threshold_address(0) : REG_CTRL, step, 3, 2 + step / 4 % 5);
    end
    pclk_half_ns = 5.0;
    $display("core reset sweep: %0d writes, %0d ended without pslverr", sweep_writes, sweep_completed);
  endtask

  // Core reset while pclk is held low between two accesses
  task automatic reset_with_pclk_stopped();
    logic [31:0] data;
    logic        error;

    @(negedge pclk);
    pclk_stopped = 1'b1;
    reset_core(4);
    cycles(20);
    pclk_stopped = 1'b0;

    // The first access may be refused, the next one is served
    apb(1'b1, threshold_address(0), SWEEP_THRESHOLD, data, error);
    write_register(threshold_address(1), 32'h0000_0203);

    // Clear ended
    while (release_edges < CLEAR_CYCLES) cycles(1);
    wait_status(STATUS_CLEAR_DONE, 1'b1, 4, "the node map clear after a reset with pclk stopped");
    expect_register(threshold_address(0), error ? THRESHOLD_RESET : SWEEP_THRESHOLD, "THRESHOLD0 written as pclk ran again");
    expect_register(threshold_address(1), 32'h0000_0203, "THRESHOLD1 written after that");
    write_register(threshold_address(0), THRESHOLD_RESET);
    write_register(threshold_address(1), THRESHOLD_RESET);
    $display("write after a core reset with pclk stopped: %s", error ? "refused" : "served");
  endtask

  localparam logic [7:0][15:0] UNMAPPED = {16'h000C, 16'h0034, 16'h0FFC, 16'h1400, 16'h1FFC, 16'h4000, 16'h8000, 16'hFFFC};

  task automatic test_apb();
    logic [31:0] data;
    logic        completed;
    logic        error;
    int          node;
    int          ready_cycles;

    start_router(1'b0);

    // APB reset while a node map access waits on the clear, then an access in the first cycle after it
    for (int index = 0; index < 4; index++) begin
      node = 70 + index;
      reset_core(10);
      wait_core_active();
      reset_apb_during(index[0], node_slice_address(1, node), 32'h7700_0000 | 32'(node), 1 + index / 2, completed);
      apb(1'b0, threshold_address(1), 32'd0, data, error, 40, 1'b1);
      if (error || data != THRESHOLD_RESET) begin
        fail($sformatf("the first read after an APB reset during the clear returned %08h, error %0d", data, error));
      end
      apb(1'b0, node_slice_address(1, node), 32'd0, data, error, 400);
      if (error || (data != 32'd0 && data != (32'h7700_0000 | 32'(node)))) begin
        fail($sformatf("node %0d reads %08h, error %0d, after its access was cut by an APB reset", node, data, error));
      end
    end

    // Nothing is performed while presetn is low
    fork
      begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (12) @(posedge pclk);
        #7;
        presetn = 1'b1;
      end
      begin
        repeat (3) @(posedge pclk);
        u_apb.hold_access(1'b1, threshold_address(2), 32'h0000_0055, 6, ready_cycles);
      end
    join
    if (ready_cycles != 0) fail("an APB access completed while presetn was low");
    expect_register(threshold_address(2), THRESHOLD_RESET, "THRESHOLD2 after a write offered while presetn was low");

    // Reset values
    expect_register(REG_CTRL, 32'd0, "CTRL after reset");
    expect_register(REG_D2D_CREDITS, CREDITS_RESET, "D2D_CREDITS after reset");
    for (int class_index = 0; class_index < 4; class_index++) expect_register(threshold_address(class_index), THRESHOLD_RESET, "THRESHOLD after reset");
    wait_link();
    for (int destination = 0; destination < 5; destination++) expect_register(pressure_address(destination), 32'd0, "pressure after reset");
    expect_register(REG_STATUS, 32'h0000_000F, "STATUS of an idle router with the link up");
    program_roles();
    enable_routing();
    expect_register(REG_CTRL, 32'd1, "CTRL with routing enabled");

    // Traffic during every access below
    for (int node_index = 8; node_index < 16; node_index++) u_score.set_steer(node_index, STEER_EITHER);
    for (int engine = 0; engine < 4; engine++) begin
      source_nodes[engine] = {8'd0, 8'd9, 8'd2, 8'd11, 8'd4, 8'd13, 8'd6, 8'd15} ^ {8{8'(engine)}};
      source_count[engine] = 4'd8;
      source_gap[engine]   = 7'd30;
      source_quota[engine] = UNLIMITED;
      source_run[engine]   = 1'b1;
      sink_percent[engine] = 7'd85;
    end
    peer_stream(4'b1111, 40);

    // Field widths
    write_register(threshold_address(2), 32'hFFFF_FC15);
    expect_register(threshold_address(2), 32'h0000_0015, "THRESHOLD2 keeps bits 9:0");
    expect_register(threshold_address(2) | 16'h0003, 32'h0000_0015, "THRESHOLD2 with paddr[1:0] set");
    write_register(threshold_address(2), THRESHOLD_RESET);
    write_register(REG_D2D_CREDITS, 32'hFFFF_FFEF);
    expect_register(REG_D2D_CREDITS, 32'h0000_000F, "D2D_CREDITS keeps bits 4:0");
    write_register(REG_D2D_CREDITS, CREDITS_RESET);
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'd1, "CTRL keeps bit 0");

    // Read-only and unmapped addresses
    expect_error(1'b1, REG_STATUS);
    expect_error(1'b1, pressure_address(2));
    expect_error(1'b1, inflight_address(1, 5));
    for (int index = 0; index < 8; index++) begin
      expect_error(1'b0, UNMAPPED[index]);
      expect_error(1'b1, UNMAPPED[index]);
    end
    expect_register(REG_CTRL, 32'd1, "CTRL after refused writes");

    // Node map windows on every address bit
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      node = (bit_index < 4) ? (16 | 1 << bit_index) : 1 << bit_index;
      if (bit_index == 7) node = 255;
      write_register(node_address(node), 32'h5A00_0000 | 32'(node));
      write_register(node_slice_address(bit_index % 4, node), 32'hA500_0000 | 32'(node));
      for (int slice = 0; slice < 4; slice++) begin
        expect_register(node_slice_address(slice, node), (slice == bit_index % 4 ? 32'hA500_0000 : 32'h5A00_0000) | 32'(node),
                        "per-slice node map window");
      end
      expect_register(node_address(node), (bit_index % 4 == 0 ? 32'hA500_0000 : 32'h5A00_0000) | 32'(node), "node map read of slice 0");
      for (int slice = 0; slice < 4; slice++) expect_register(inflight_address(slice, node), 32'd0, "in-flight count of an unused node");
    end
    for (int destination = 0; destination < 5; destination++) begin
      read_register(pressure_address(destination), data);
      if (data > PRESSURE_MAX) fail($sformatf("PRESSURE%0d reads %08h", destination, data));
    end

    // APB reset during a node map write, then an access in the first cycle after it
    for (int delay = 0; delay < 7; delay++) begin
      node = 200 + delay;
      write_register(node_slice_address(1, node), 32'h1111_0000 | 32'(node));
      reset_apb_during(1'b1, node_slice_address(1, node), 32'h2222_0000 | 32'(node), delay, completed);
      apb(1'b0, node_slice_address(1, node), 32'd0, data, error, 40, 1'b1);
      if (error) fail($sformatf("the first read after an APB reset (delay %0d) ended with pslverr", delay));
      if (data != (32'h1111_0000 | 32'(node)) && data != (32'h2222_0000 | 32'(node))) begin
        fail($sformatf("node %0d reads %08h after its write was cut by an APB reset", node, data));
      end
      if (completed && data != (32'h2222_0000 | 32'(node))) fail($sformatf("node %0d lost a write that completed", node));
      write_register(node_slice_address(1, node), 32'h3333_0000 | 32'(node));
      expect_register(node_slice_address(1, node), 32'h3333_0000 | 32'(node), "a write after an APB reset");
    end

    // A common node map write cut by an APB reset reaches all four slices or none
    for (int delay = 0; delay < 7; delay++) begin
      logic [31:0] first;
      node = 210 + delay;
      write_register(node_address(node), 32'h4444_0000 | 32'(node));
      reset_apb_during(1'b1, node_address(node), 32'h5555_0000 | 32'(node), delay, completed);
      apb(1'b0, node_slice_address(0, node), 32'd0, first, error, 40, 1'b1);
      if (error) fail($sformatf("the first read after an APB reset (delay %0d) ended with pslverr", delay));
      for (int slice = 1; slice < 4; slice++) expect_register(node_slice_address(slice, node), first, "a common write cut by an APB reset");
      if (first != (32'h4444_0000 | 32'(node)) && first != (32'h5555_0000 | 32'(node))) fail($sformatf("node %0d reads %08h after an APB reset", node, first));
    end

    // A read cut by an APB reset must not answer the next read
    write_register(threshold_address(1), 32'h111);
    write_register(threshold_address(3), 32'h333);
    for (int delay = 0; delay < 7; delay++) begin
      reset_apb_during(1'b0, threshold_address(1), 32'd0, delay, completed);
      apb(1'b0, threshold_address(3), 32'd0, data, error, 40, 1'b1);
      if (error || data != 32'h333) fail($sformatf("the first read after an APB reset (delay %0d) returned %08h, error %0d", delay, data, error));
      expect_register(threshold_address(1), 32'h111, "THRESHOLD1 after an APB reset");
    end
    write_register(threshold_address(1), THRESHOLD_RESET);
    write_register(threshold_address(3), THRESHOLD_RESET);

    // Clearing ROUTE_EN closes ingress once the write has ended
    peer_send_run = 1'b0;
    write_register(REG_CTRL, 32'd0);
    ingress_allowed = 1'b0;
    wait_delivered(3000, "ROUTE_EN was cleared", 1'b0);
    expect_register(REG_STATUS, 32'h0000_000F, "STATUS with ingress closed and the router drained");
    ingress_allowed = 1'b1;
    write_register(REG_CTRL, 32'd1);
    peer_send_run = 1'b1;
    cycles(200);
    finish_traffic("the APB test");

    // Core resets of 3 and 4 cycles around a write, at pclk 10 and 20 ns
    sweep_core_resets();

    // Core reset with pclk stopped
    reset_with_pclk_stopped();
  endtask

  // ==========================================================================
  // Test: contention for one engine and age order inside an input
  // ==========================================================================

  // While N inputs request one output without a break, its round-robin arbiter grants each of them once in
  // every N grants, and deliveries at the engine port keep the grant order. Over a window of W deliveries
  // each input therefore receives W/N rounded down or up.
  task automatic expect_shares(int engine, logic [4:0] inputs, int length, string what);
    longint opening [PRODUCERS];
    longint share   [PRODUCERS];
    longint total;
    int     count;
    for (int producer = 0; producer < PRODUCERS; producer++) opening[producer] = delivered[engine][producer];
    cycles(length);
    total = 0;
    count = 0;
    for (int producer = 0; producer < PRODUCERS; producer++) begin
      share[producer] = delivered[engine][producer] - opening[producer];
      total += share[producer];
      count += int'(inputs[producer]);
    end
    $display("%s: engine %0d took %0d %0d %0d %0d %0d of %0d in %0d cycles", what, engine, share[0], share[1], share[2],
             share[3], share[4], total, length);

    // Output busy, shares fair
    if (total < longint'(length) * 9 / 10) fail($sformatf("%s: engine %0d took %0d records in %0d cycles", what, engine, total, length));
    for (int producer = 0; producer < PRODUCERS; producer++) begin
      if (!inputs[producer] && share[producer] != 0) fail($sformatf("%s: input %0d reached engine %0d", what, producer, engine));
      if (inputs[producer] && (share[producer] < total / count || share[producer] > (total + count - 1) / count)) begin
        fail($sformatf("%s: input %0d had %0d of %0d grants at engine %0d, not 1 in %0d", what, producer, share[producer], total, engine, count));
      end
    end
  endtask

  // A stopped receiver leaves several entries of one input waiting for it, in slots whose order is not their
  // age, while flits for another output pass and reuse the freed slots. Output 4 is the link, node 4 goes there.
  task automatic hold_and_release(int producer, int held, int passing);
    if (held == LINK_PRODUCER) begin
      peer_sink_hold = 1'b1;
    end else begin
      sink_hold[held] = 1'b1;
    end
    if (producer == LINK_PRODUCER) begin
      peer_stream(4'((1 << held) | (1 << passing)), 0);
    end else begin
      source_nodes[producer] = {4{8'(passing), 8'(held)}};
      source_count[producer] = 4'd2;
      source_gap[producer]   = '0;
      source_quota[producer] = UNLIMITED;
      source_run[producer]   = 1'b1;
    end
    cycles(80);
    sink_hold      = '0;
    peer_sink_hold = 1'b0;
    cycles(60);
    finish_traffic($sformatf("input %0d with output %0d stopped", producer, held));
  endtask

  task automatic test_hotspot();
    start_router_with_roles();

    // All inputs but the engine's own at full rate
    for (int engine = 0; engine < 4; engine++) begin
      for (int producer = 0; producer < 4; producer++) begin
        if (producer != engine) stream(producer, engine, 0);
      end
      peer_stream(4'(1 << engine), 0);
      cycles(200);
      expect_shares(engine, ALL_PORTS & ~5'(1 << engine), 600, "four inputs to one engine");
      finish_traffic($sformatf("four inputs to engine %0d", engine));
    end

    // One input between a contended engine and a free one
    for (int engine = 0; engine < 4; engine++) begin
      int chooser;
      int free;
      chooser = (engine + 2) % 4;
      free    = (engine + 3) % 4;
      source_nodes[chooser] = {4{8'(free), 8'(engine)}};
      source_count[chooser] = 4'd2;
      source_gap[chooser]   = '0;
      source_quota[chooser] = UNLIMITED;
      source_run[chooser]   = 1'b1;
      stream((engine + 1) % 4, engine, 0);
      peer_stream(4'(1 << engine), 0);
      cycles(200);
      expect_shares(engine, 5'b10000 | 5'(1 << chooser) | 5'(1 << ((engine + 1) % 4)), 600, "an input with two engines");
      finish_traffic($sformatf("input %0d between engines %0d and %0d", chooser, engine, free));
    end

    // Entries of one input held for each output it reaches
    for (int producer = 0; producer < PRODUCERS; producer++) begin
      for (int held = 0; held < 5; held++) begin
        int passing;
        passing = (producer == LINK_PRODUCER) ? (held + 1) % 4 : (held == (producer + 1) % 4) ? (producer + 2) % 4 : (producer + 1) % 4;
        if (held != producer) hold_and_release(producer, held, passing);
      end
    end
  endtask

  // ==========================================================================
  // Test: in-flight limit and the idle boundary
  // ==========================================================================

  localparam int  LIMIT_NODE     = 64;
  localparam int  PASSING_NODE   = 200;
  localparam int  CARRY_NODE     = 195;
  localparam int  MIDDLE_NODE    = 139;
  localparam int  MIDDLE_COUNT   = 40;
  localparam int  BURST_LENGTH   = 8;
  localparam int  PROBE_NODE     = 30;
  localparam int  PROBE_OFFSETS  = 32;
  localparam real PHASE_EARLIEST = 0.2;
  localparam real PHASE_LATEST   = 0.4;

  // Rising clk edge times, for the phase at which an APB access starts
  realtime clk_rise_time;
  int      ready_gaps;
  logic    count_gaps;

  initial begin
    clk_rise_time = 0.0;
    ready_gaps    = 0;
    count_gaps    = 1'b0;
  end

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    if (count_gaps && in_valid[0] && !in_ready[0]) ready_gaps++;
  end

  // Engine 0 sends records of the passing node at full rate, with one of the limit node at a position
  task automatic send_burst(int position, int length);
    logic [31:0] first;
    first = source_accepted[0];
    for (int slot = 0; slot < 8; slot++) source_nodes[0][slot] = 8'(PASSING_NODE);
    source_nodes[0][(first + 32'(position)) % 8] = 8'(LIMIT_NODE);
    source_count[0]   = 4'd8;
    source_in_turn[0] = 1'b1;
    source_gap[0]     = '0;
    source_quota[0]   = first + 32'(length);
    ready_gaps        = 0;
    count_gaps        = 1'b1;
    source_run[0]     = 1'b1;
    for (int waited = 0; source_accepted[0] < source_quota[0] && waited < 40; waited++) cycles(1);
    count_gaps = 1'b0;
  endtask

  // One record from engine 1 to engine 0, offered a number of cycles after a STATUS read starts. The read
  // starts on a pclk falling edge in one band of clk phase (ns after a rising clk edge), so that its
  // request always crosses into the clk domain on the same edge and STATUS is sampled a fixed number of
  // cycles after the start. Without the band the sample point shifts by a cycle from one read to the next,
  // and a sweep can step over a single cycle in which a record goes unseen.
  task automatic probe_status(int offset, output logic busy);
    logic [31:0] status;
    logic        error;
    do @(negedge pclk); while ($realtime - clk_rise_time < PHASE_EARLIEST || $realtime - clk_rise_time > PHASE_LATEST);
    fork
      apb(1'b0, REG_STATUS, 32'd0, status, error, 16, 1'b1);
      begin
        repeat (offset) @(negedge clk);
        source_quota[1] = source_accepted[1] + 1;
        source_run[1]   = 1'b1;
      end
    join
    if (error) fail("a STATUS read ended with pslverr");
    busy = !status[STATUS_ROUTER_IDLE];
    wait_delivered(300, "a record sent during a STATUS read");
    source_run[1] = 1'b0;
  endtask

  task automatic test_boundary();
    logic [PROBE_OFFSETS-1:0] busy;
    logic [31:0]              accepted;
    int                       first;
    int                       last;
    logic [31:0]              count;

    start_router(1'b0);
    write_register(node_slice_address(0, LIMIT_NODE), 32'd1);
    write_register(node_slice_address(0, PASSING_NODE), 32'd3);
    u_score.set_route(0, LIMIT_NODE, 1);
    u_score.set_route(0, PASSING_NODE, 3);
    u_score.set_route(1, PROBE_NODE, 0);
    enable_routing();
    wait_link();

    // ROUTER_IDLE is low in every cycle in which the record is inside, so the offsets at which a read sees
    // the router busy form one run
    source_nodes[1] = {8{8'(PROBE_NODE)}};
    source_count[1] = 4'd1;
    for (int offset = 0; offset < PROBE_OFFSETS; offset++) probe_status(offset, busy[offset]);
    first = -1;
    last  = -1;
    for (int offset = 0; offset < PROBE_OFFSETS; offset++) begin
      if (busy[offset] && first < 0) first = offset;
      if (busy[offset]) last = offset;
    end
    $display("STATUS reads busy at offsets %b", busy);
    if (first <= 0 || last >= PROBE_OFFSETS - 1) begin
      fail($sformatf("STATUS reads busy at offsets %0d to %0d, not inside 1 to %0d", first, last, PROBE_OFFSETS - 2));
    end
    for (int offset = first; offset <= last && first >= 0; offset++) begin
      if (!busy[offset]) fail($sformatf("STATUS reads the router idle with a record inside (offset %0d, busy from %0d to %0d)", offset, first, last));
    end

    // Limit node at 510 in banks 1 and 2, behind a crossbar input full of records for stopped engines
    sink_hold[1] = 1'b1;
    sink_hold[2] = 1'b1;
    insert_records(0, LIMIT_NODE, 200);
    cycles(100);
    read_register(inflight_address(0, LIMIT_NODE), count);
    if (count == 0 || count > 200) fail($sformatf("200 records for a stopped engine left an in-flight count of %0d", count));
    insert_records(0, LIMIT_NODE, 256 - int'(count));
    cycles(50);
    expect_register(inflight_address(0, LIMIT_NODE), 32'd256, "in-flight count with 256 records in bank 1");
    write_register(node_slice_address(0, LIMIT_NODE), 32'd2);
    u_score.set_route(0, LIMIT_NODE, 2);
    insert_records(0, LIMIT_NODE, 254);
    cycles(50);
    expect_register(inflight_address(0, LIMIT_NODE), 32'd510, "in-flight count one below the limit");

    // A record that finds 510 commits without a wait, right behind one of another node
    send_burst(3, BURST_LENGTH);
    source_run[0] = 1'b0;
    if (source_accepted[0] != source_quota[0] || ready_gaps != 0) begin
      fail($sformatf("a burst with one record at count 510 took %0d of %0d records with %0d cycles of eng0_in_ready low",
                     source_accepted[0] + BURST_LENGTH - source_quota[0], BURST_LENGTH, ready_gaps));
    end
    cycles(50);
    expect_register(inflight_address(0, LIMIT_NODE), 32'd511, "in-flight count at the limit");
    expect_register(inflight_address(0, PASSING_NODE), 32'(BURST_LENGTH - 1), "in-flight count of the passing node");

    // At 511 the record waits with the records behind it
    send_burst(0, BURST_LENGTH);
    cycles(100);
    accepted = source_accepted[0];
    cycles(100);
    if (source_accepted[0] != accepted || accepted >= source_quota[0]) fail("ingress took records behind one whose node's in-flight counter was at 511");
    expect_register(inflight_address(0, LIMIT_NODE), 32'd511, "in-flight count while a record waits at the limit");
    expect_register(inflight_address(0, PASSING_NODE), 32'(BURST_LENGTH - 1), "in-flight count of a node behind the waiting record");

    // Both engines take records again
    sink_hold = '0;
    for (int waited = 0; source_accepted[0] < source_quota[0] && waited < 2000; waited++) cycles(1);
    source_in_turn[0] = 1'b0;
    finish_traffic("the in-flight limit");
    wait_status(STATUS_ROUTER_IDLE, 1'b1, 30, "after the in-flight limit");
    expect_register(inflight_address(0, LIMIT_NODE), 32'd0, "in-flight count of the limit node after draining");
    expect_register(inflight_address(0, PASSING_NODE), 32'd0, "in-flight count of the passing node after draining");

    // Two nodes in other groups of the counter array: one counted up to 256 in bank 3, so that an increment
    // carries into bit 8, and one held at a count with a middle bit set in bank 2, behind a crossbar input
    // full of records for stopped engine 3
    write_register(node_slice_address(0, CARRY_NODE), 32'd3);
    write_register(node_slice_address(0, MIDDLE_NODE), 32'd2);
    u_score.set_route(0, CARRY_NODE, 3);
    u_score.set_route(0, MIDDLE_NODE, 2);
    sink_hold[3] = 1'b1;
    insert_records(0, CARRY_NODE, 200);
    cycles(100);
    read_register(inflight_address(0, CARRY_NODE), count);
    if (count == 0 || count > 200) fail($sformatf("200 records for a stopped engine left an in-flight count of %0d", count));
    insert_records(0, CARRY_NODE, 256 - int'(count));
    insert_records(0, MIDDLE_NODE, MIDDLE_COUNT);
    cycles(50);
    expect_register(inflight_address(0, CARRY_NODE), 32'd256, "in-flight count with 256 records in bank 3");
    expect_register(inflight_address(0, MIDDLE_NODE), 32'(MIDDLE_COUNT), "in-flight count of records held in bank 2");
    sink_hold = '0;
    finish_traffic("the counts of 256 and 40");
    wait_status(STATUS_ROUTER_IDLE, 1'b1, 30, "after the counts of 256 and 40");
    expect_register(inflight_address(0, CARRY_NODE), 32'd0, "in-flight count of 256 after draining");
    expect_register(inflight_address(0, MIDDLE_NODE), 32'd0, "in-flight count of 40 after draining");
  endtask

  // ==========================================================================
  // Test: random mixed traffic with configuration accesses
  // ==========================================================================

  task automatic test_random();
    logic [7:0]  nodes [32];
    logic [31:0] data;
    int          node;

    start_router(1'b0);
    for (int index = 0; index < 32; index++) begin
      nodes[index] = (index < 16) ? 8'(index) : 8'(16 + draw(240));
      program_node(int'(nodes[index]));
      u_score.set_steer(int'(nodes[index]), STEER_EITHER);
    end
    enable_routing();
    wait_link();

    for (int engine = 0; engine < 4; engine++) begin
      for (int slot = 0; slot < 8; slot++) source_nodes[engine][slot] = nodes[draw(32)];
      source_count[engine]    = 4'd8;
      source_gap[engine]      = 7'(draw(60));
      source_withdraw[engine] = 7'(draw(20));
      source_quota[engine]    = UNLIMITED;
      source_run[engine]      = 1'b1;
      sink_percent[engine]    = 7'(50 + draw(51));
    end
    peer_stream(4'b1111, 30 + draw(40));
    peer_sink_percent = 7'(60 + draw(41));

    for (int step = 0; step < 60; step++) begin
      case (draw(8))
        0: write_register(threshold_address(draw(4)), draw(2) == 0 ? THRESHOLD_RESET : 32'(draw(64)));
        1: begin
          read_register(pressure_address(draw(5)), data);
          if (data > PRESSURE_MAX) fail($sformatf("a pressure register reads %08h", data));
        end
        2: begin
          read_register(inflight_address(draw(4), int'(nodes[draw(32)])), data);
          if (data > 511) fail($sformatf("an in-flight counter reads %08h", data));
        end
        3: begin
          node = int'(nodes[16 + draw(16)]);
          u_score.remap_begin(node, int'(nodes[draw(32)]));
          write_register(node_address(node), node_map[u_score.alias_node[node]]);
          u_score.remap_end(node);
        end
        4: begin
          sink_hold[draw(4)] = 1'b1;
          cycles(20 + draw(300));
          sink_hold = '0;
        end
        5: begin
          peer_sink_hold = 1'b1;
          cycles(20 + draw(200));
          peer_sink_hold = 1'b0;
        end
        6: cycle_peer(1 + draw(60), 16);
        default: begin
          read_register(REG_STATUS, data);
          if (!data[STATUS_CLEAR_DONE]) fail($sformatf("STATUS reads %08h during traffic", data));
        end
      endcase
      cycles(draw(60));
    end
    finish_traffic("random traffic");
    wait_status(STATUS_ROUTER_IDLE, 1'b1, 30, "after random traffic");
    for (int destination = 0; destination < 5; destination++) expect_register(pressure_address(destination), 32'd0, "pressure after random traffic");
    for (int index = 0; index < 4; index++) expect_register(inflight_address(index, int'(nodes[index * 8])), 32'd0, "in-flight count after random traffic");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  localparam longint WATCHDOG_CYCLES = 150000;

  task automatic conclude();
    u_score.check_all_arrived();
    if (errors + u_score.errors + peer_errors == 0) begin
      $display("%s: %0d cycles, records in %0d %0d %0d %0d %0d", test, cycle, u_score.in_count[0], u_score.in_count[1],
               u_score.in_count[2], u_score.in_count[3], u_score.in_count[4]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s, the first listed above", errors + u_score.errors + peer_errors, test);
    end
    $finish;
  endtask

  initial begin
    case (test)
      "workload":   test_workload();
      "steer":      test_steer();
      "ordered":    test_ordered();
      "stall":      test_stall();
      "counters":   test_counters();
      "link":       test_link();
      "core_reset": test_core_reset();
      "apb":        test_apb();
      "random":     test_random();
      "hotspot":    test_hotspot();
      "boundary":   test_boundary();
      default:      fail($sformatf("no test named %s", test));
    endcase
    conclude();
  end

  initial begin
    @(negedge clk);
    while (cycle < WATCHDOG_CYCLES) @(negedge clk);
    fail($sformatf("watchdog: the test did not end within %0d cycles", WATCHDOG_CYCLES));
    conclude();
  end

endmodule
