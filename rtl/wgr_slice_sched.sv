// ============================================================================
// wgr_slice_sched.sv  --  bank scheduler, crossbar credits and transmit register
// ============================================================================

module wgr_slice_sched
  import wgr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    out_rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              slice_id,
  input  logic                    d2d_up,

  // Bank heads
  input  logic [BANKS-1:0]        head_valid,
  input  logic [BANKS*FLIT_W-1:0] head_flit,
  input  logic [BANKS*PEER_W-1:0] head_peer,
  output logic [BANKS-1:0]        pop,

  // In-flight decrement
  output logic                    send_valid,
  output logic [NODE_W-1:0]       send_node,

  // Crossbar transmit
  output logic                    xb_tx_valid,
  output logic [DEST_W-1:0]       xb_tx_dest,
  output logic [PEER_W-1:0]       xb_tx_peer,
  output logic [FLIT_W-1:0]       xb_tx_flit,
  input  logic                    xb_tx_credit
);

  localparam int CREDIT_W = $clog2(XBAR_DEPTH + 1);

  logic [CREDIT_W-1:0] credit_count;
  logic                credit_returned;
  logic                credit_available;
  logic [BANKS-1:0]    eligible;
  logic [BANKS-1:0]    grant;
  logic                send;
  logic                tx_clk;
  logic [FLIT_W-1:0]   next_flit;
  logic [PEER_W-1:0]   next_peer;
  logic [DEST_W-1:0]   next_dest;

  // ==========================================================================
  // Crossbar credits
  // ==========================================================================

  // A returned credit is captured on the edge after the crossbar sets it. It
  // is added to the count on the next edge, and a flit may spend it on that
  // same edge, which keeps the loop from xb_tx to a reusable credit at five
  // edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credit_count    <= CREDIT_W'(XBAR_DEPTH);
    end else begin
      credit_returned <= xb_tx_credit;
      credit_count    <= credit_count + credit_returned - send;
    end
  end

  assign credit_available = credit_count != '0 || credit_returned;

  // ==========================================================================
  // Round robin
  // ==========================================================================

  // Bank 0 waits while the die-to-die link is down
  assign eligible = head_valid & {{(BANKS-1){1'b1}}, d2d_up};

  wgr_rr_arbiter #(
    .WIDTH (BANKS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (send),
    .grant   (grant)
  );

  assign send = credit_available && eligible != '0;
  assign pop  = credit_available ? grant : '0;

  // ==========================================================================
  // Bank mux
  // ==========================================================================

  always_comb begin
    next_flit = '0;
    next_peer = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      next_flit = next_flit | (head_flit[bank*FLIT_W +: FLIT_W] & {FLIT_W{grant[bank]}});
      next_peer = next_peer | (head_peer[bank*PEER_W +: PEER_W] & {PEER_W{grant[bank]}});
    end
  end

  // Bank 0 goes to the other die, bank b to engine slice_id + b
  always_comb begin
    next_dest = DEST_W'(D2D_PORT);
    for (int bank = 1; bank < BANKS; bank++) begin
      if (grant[bank]) begin
        next_dest = DEST_W'(2'(slice_id + 2'(bank)));
      end
    end
  end

  // ==========================================================================
  // Transmit register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      xb_tx_valid <= 1'b0;
    end else begin
      xb_tx_valid <= send;
    end
  end

  wgr_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    xb_tx_flit <= next_flit;
    xb_tx_peer <= next_peer;
    xb_tx_dest <= next_dest;
  end

  // A record leaves the in-flight count once it is in the transmit register
  assign send_valid = xb_tx_valid;
  assign send_node  = xb_tx_flit[NODE_W-1:0];

endmodule
