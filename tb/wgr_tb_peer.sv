// ============================================================================
// wgr_tb_peer.sv  --  other die and its link at PHY latency 2
// ============================================================================

module wgr_tb_peer
  import wgr_tb_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Link pins of the router
  input  logic         tx_valid,
  input  logic [1:0]   tx_dest,
  input  logic [127:0] tx_flit,
  output logic         tx_credit,
  output logic         rx_valid,
  output logic [1:0]   rx_dest,
  output logic [127:0] rx_flit,
  input  logic         rx_credit,
  input  logic         link_up,
  output logic         peer_up,

  // Records towards the router
  input  logic         send_run,
  input  logic [6:0]   send_gap_percent,
  input  logic [3:0]   send_targets,
  input  logic [31:0]  send_quota,
  input  logic [4:0]   send_credits,
  output logic [31:0]  sent,

  // Receiver of this die
  input  logic [6:0]   sink_ready_percent,
  input  logic         sink_hold,
  output logic         accept_valid,
  output logic [1:0]   accept_dest,
  output logic [127:0] accept_flit,

  // State
  output logic [4:0]   occupancy,
  output int           errors
);

  localparam int FIFO_DEPTH = 16;
  localparam int RECORD_W   = 131;

  // PHY in both directions
  logic [PHY_LATENCY-1:0][RECORD_W-1:0] toward_peer;
  logic [PHY_LATENCY-1:0][RECORD_W-1:0] toward_router;
  logic [PHY_LATENCY-1:0]               credit_toward_peer;
  logic [PHY_LATENCY-1:0]               credit_toward_router;
  logic [PHY_LATENCY-1:0]               up_toward_peer;
  logic [PHY_LATENCY-1:0]               up_toward_router;

  // Link state
  logic        up;
  logic        seen_up;
  logic        was_active;
  int          low_cycles;

  // Receive side, whose FIFO is counted only: a record is checked as it enters
  logic [RECORD_W-1:0] receive_first;
  logic [RECORD_W-1:0] receive_second;
  logic                sink_ready;
  logic [1:0]          credit_return;

  // Send side
  logic [2:0]          credit_arrival;
  int                  credits;
  logic [RECORD_W-1:0] send_grant;
  logic [RECORD_W-1:0] send_output;
  logic [RECORD_W-1:0] send_first;
  logic [RECORD_W-1:0] send_second;

  logic [31:0] random_state;
  int          seed;
  longint      cycle;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state         = seed_for(seed, 48);
    toward_peer          = '0;
    toward_router        = '0;
    credit_toward_peer   = '0;
    credit_toward_router = '0;
    up_toward_peer       = '0;
    up_toward_router     = '0;
    seen_up              = 1'b0;
    was_active           = 1'b0;
    low_cycles           = 0;
    receive_first        = '0;
    receive_second       = '0;
    occupancy            = '0;
    sink_ready           = 1'b0;
    credit_return        = '0;
    credit_arrival       = '0;
    credits              = 0;
    send_grant           = '0;
    send_output          = '0;
    send_first           = '0;
    send_second          = '0;
    sent                 = '0;
    up                   = 1'b0;
    accept_valid         = 1'b0;
    accept_dest          = '0;
    accept_flit          = '0;
    errors               = 0;
    cycle                = 0;
  end

  // Router pins
  assign {rx_valid, rx_dest, rx_flit} = toward_router[PHY_LATENCY-1];
  assign tx_credit = credit_toward_router[PHY_LATENCY-1];
  assign peer_up   = up_toward_router[PHY_LATENCY-1];

  // PHY
  always_ff @(posedge clk) begin
    toward_peer          <= {toward_peer[PHY_LATENCY-2:0], {tx_valid, tx_dest, tx_flit}};
    credit_toward_peer   <= {credit_toward_peer[PHY_LATENCY-2:0], rx_credit};
    up_toward_peer       <= {up_toward_peer[PHY_LATENCY-2:0], link_up};
    toward_router        <= {toward_router[PHY_LATENCY-2:0], send_second};
    credit_toward_router <= {credit_toward_router[PHY_LATENCY-2:0], credit_return[1]};
    up_toward_router     <= {up_toward_router[PHY_LATENCY-2:0], up};
  end

  function automatic logic [1:0] pick_target(logic [3:0] targets, logic [31:0] draw);
    int choices;
    int wanted;
    choices = $countones(targets);
    if (choices == 0) return 2'd0;
    wanted = int'(draw % 32'(choices));
    for (int target = 0; target < 4; target++) begin
      if (targets[target]) begin
        if (wanted == 0) return 2'(target);
        wanted--;
      end
    end
    return 2'd0;
  endfunction

  function automatic void fail(string reason);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d peer: %s", cycle, reason);
  endfunction

  // The other die, built as the Specification's D2D loop gives it edge by edge: two receive stages, the
  // receive FIFO, two credit stages, and on the sending side two credit stages, the credit capture, the
  // grant, the output register and two transmit stages. Its link state has one input register.
  always_ff @(posedge clk) begin
    logic [RECORD_W-1:0] arrival;
    logic                router_up;
    logic                active;
    logic                dropping;
    logic                leave;
    logic                send;
    logic [31:0]         draw;
    int                  usable;
    int                  count;

    cycle        <= cycle + 1;
    draw         = shuffle(random_state);
    random_state <= shuffle(draw);
    arrival      = toward_peer[PHY_LATENCY-1];
    router_up    = up_toward_peer[PHY_LATENCY-1];
    accept_valid <= 1'b0;

    if (reset) begin
      up             <= 1'b0;
      seen_up        <= 1'b0;
      was_active     <= 1'b0;
      low_cycles     <= 0;
      receive_first  <= '0;
      receive_second <= '0;
      occupancy      <= '0;
      credit_return  <= '0;
      credit_arrival <= '0;
      credits        <= 0;
      send_grant     <= '0;
      send_output    <= '0;
      send_first     <= '0;
      send_second    <= '0;
      sink_ready     <= 1'b0;
    end else begin
      // Link state
      active     = up && seen_up;
      dropping   = up && was_active && !seen_up;
      seen_up    <= router_up;
      was_active <= active;
      if (dropping) begin
        up         <= 1'b0;
        low_cycles <= 0;
      end else if (!up) begin
        low_cycles <= low_cycles + 1;
        if (low_cycles + 1 >= LINK_LOW_CYCLES && occupancy == 0 && !receive_first[RECORD_W-1]
            && !receive_second[RECORD_W-1] && credit_return == 2'd0) begin
          up <= 1'b1;
        end
      end

      // A record is taken when the router's link_up is high in its own cycle and this die's two cycles later
      receive_first  <= router_up ? arrival : '0;
      receive_second <= receive_first;
      count = int'(occupancy);
      leave = sink_ready && count > 0;
      if (leave) count--;
      if (receive_second[RECORD_W-1] && up) begin
        if (int'(occupancy) >= FIFO_DEPTH) begin
          fail("a record arrived with the receive FIFO full: the router sent without a credit");
        end else begin
          count++;
          accept_valid <= 1'b1;
          accept_dest  <= receive_second[129:128];
          accept_flit  <= receive_second[127:0];
        end
      end
      occupancy     <= 5'(count);
      sink_ready    <= !sink_hold && draw % 100 < 32'(sink_ready_percent);
      credit_return <= active ? {credit_return[0], leave} : 2'd0;

      // Send side, with the credits loaded in the first active cycle
      credit_arrival <= active ? {credit_arrival[1:0], credit_toward_peer[PHY_LATENCY-1] && router_up} : 3'd0;
      usable = was_active ? credits + int'(credit_arrival[2]) : int'(send_credits);
      if (active && usable > int'(send_credits)) begin
        fail($sformatf("the router returned %0d credits for a %0d-entry receive FIFO", usable, send_credits));
      end
      send = active && send_run && sent < send_quota && (draw >> 8) % 100 >= 32'(send_gap_percent) && usable > 0;
      credits <= active ? usable - int'(send) : 0;
      if (send) begin
        send_grant <= {1'b1, pick_target(send_targets, draw >> 16), make_flit(LINK_PRODUCER, int'(sent), 8'(draw >> 4))};
        sent       <= sent + 1;
      end else begin
        send_grant <= '0;
      end
      send_output <= active ? send_grant : '0;
      send_first  <= active ? send_output : '0;
      send_second <= active ? send_first : '0;
    end
  end

endmodule
