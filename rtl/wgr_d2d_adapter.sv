// ============================================================================
// wgr_d2d_adapter.sv  --  die-to-die link pipeline, receive FIFO and link state
// ============================================================================

module wgr_d2d_adapter
  import wgr_pkg::*;
#(
  parameter int RX_DEPTH   = D2D_RX_DEPTH,
  parameter int PHY_CYCLES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Link transmit
  output logic                d2d_tx_valid,
  output logic [PEER_W-1:0]   d2d_tx_dest,
  output logic [FLIT_W-1:0]   d2d_tx_flit,
  input  logic                d2d_tx_credit,

  // Link receive
  input  logic                d2d_rx_valid,
  input  logic [PEER_W-1:0]   d2d_rx_dest,
  input  logic [FLIT_W-1:0]   d2d_rx_flit,
  output logic                d2d_rx_credit,

  // Link state
  output logic                d2d_link_up,
  input  logic                d2d_peer_up,

  // Crossbar port 4
  output logic                p4_in_valid,
  output logic [DEST_W-1:0]   p4_in_dest,
  output logic [PEER_W-1:0]   p4_in_peer,
  output logic [FLIT_W-1:0]   p4_in_flit,
  input  logic                p4_in_credit,
  input  logic                p4_out_valid,
  input  logic [PEER_W-1:0]   p4_out_peer,
  input  logic [FLIT_W-1:0]   p4_out_flit,
  output logic                p4_out_credit,
  output logic                p4_link_up,

  // Status
  output logic                peer_up,
  output logic                idle
);

  localparam int ENTRY_W   = PEER_W + FLIT_W;
  localparam int INDEX_W   = $clog2(RX_DEPTH);
  localparam int COUNT_W   = $clog2(RX_DEPTH + 1);
  localparam int CREDIT_W  = $clog2(XBAR_DEPTH + 1);
  localparam int PIPE_EDGES = 2;

  // A drop holds link_up low for the link_up round trip: two stages and the
  // PHY out to the other die, and back. A die that drops first has then seen
  // the other die react before it goes up again, and never opens the link on
  // the stale high level of a peer that is about to drop.
  localparam int DOWN_CYCLES = 2 * (PIPE_EDGES + PHY_CYCLES);
  localparam int DOWN_W      = $clog2(DOWN_CYCLES);

  logic                            rst_q_n;

  logic                            tx_stage_valid;
  logic [PEER_W-1:0]               tx_stage_dest;
  logic [FLIT_W-1:0]               tx_stage_flit;
  logic                            tx_stage_clk;
  logic                            tx_pin_clk;
  logic                            tx_credit_stage;

  logic                            rx_pin_valid;
  logic [PEER_W-1:0]               rx_pin_dest;
  logic [FLIT_W-1:0]               rx_pin_flit;
  logic                            rx_stage_valid;
  logic [PEER_W-1:0]               rx_stage_dest;
  logic [FLIT_W-1:0]               rx_stage_flit;
  logic                            rx_stage_clk;

  logic [RX_DEPTH-1:0][ENTRY_W-1:0] fifo_entry;
  logic [INDEX_W-1:0]              write_index;
  logic [RX_DEPTH-1:0]             read_select;
  logic [ENTRY_W-1:0]              fifo_head;
  logic [COUNT_W-1:0]              fifo_count;
  logic                            fifo_empty;
  logic                            fifo_full;
  logic                            push;
  logic                            send;

  logic [CREDIT_W-1:0]             xbar_credits;
  logic                            xbar_credit_return;
  logic                            credit_available;
  logic                            send_clk;
  logic [PEER_W-1:0]               p4_in_engine;

  logic                            rx_credit_stage;
  logic                            peer_up_stage;
  logic [DOWN_W-1:0]               down_count;
  logic                            drained;
  logic                            drop;
  logic                            raise;
  logic                            link_up_next;

  // Logic reset
  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // ==========================================================================
  // Transmit
  // ==========================================================================

  // Valid stages
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      tx_stage_valid <= 1'b0;
    end else begin
      tx_stage_valid <= p4_out_valid && p4_link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2d_tx_valid <= 1'b0;
    end else begin
      d2d_tx_valid <= tx_stage_valid && p4_link_up;
    end
  end

  // Flit stages
  wgr_clock_gate u_tx_stage_gate (
    .clk         (clk),
    .enable      (p4_out_valid),
    .test_enable (scan_en),
    .gated_clk   (tx_stage_clk)
  );

  always_ff @(posedge tx_stage_clk) begin
    tx_stage_dest <= p4_out_peer;
    tx_stage_flit <= p4_out_flit;
  end

  wgr_clock_gate u_tx_pin_gate (
    .clk         (clk),
    .enable      (tx_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (tx_pin_clk)
  );

  always_ff @(posedge tx_pin_clk) begin
    d2d_tx_dest <= tx_stage_dest;
    d2d_tx_flit <= tx_stage_flit;
  end

  // Credit stages
  // The crossbar ignores credits while port 4 is down, so these pass as is.
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      tx_credit_stage <= 1'b0;
      p4_out_credit   <= 1'b0;
    end else begin
      tx_credit_stage <= d2d_tx_credit;
      p4_out_credit   <= tx_credit_stage;
    end
  end

  // ==========================================================================
  // Receive
  // ==========================================================================

  // Valid stages
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      rx_pin_valid   <= 1'b0;
      rx_stage_valid <= 1'b0;
    end else begin
      rx_pin_valid   <= d2d_rx_valid;
      rx_stage_valid <= rx_pin_valid;
    end
  end

  // Flit stages
  // The pin stage captures on every edge and is read only behind
  // rx_pin_valid. A clock gate enabled straight from d2d_rx_valid left the
  // input no time, because the gate is clocked well ahead of the flops.
  always_ff @(posedge clk) begin
    rx_pin_dest <= d2d_rx_dest;
    rx_pin_flit <= d2d_rx_flit;
  end

  wgr_clock_gate u_rx_stage_gate (
    .clk         (clk),
    .enable      (rx_pin_valid),
    .test_enable (scan_en),
    .gated_clk   (rx_stage_clk)
  );

  always_ff @(posedge rx_stage_clk) begin
    rx_stage_dest <= rx_pin_dest;
    rx_stage_flit <= rx_pin_flit;
  end

  // Receive FIFO
  // Arrivals are discarded while the link is down. An arrival at a full FIFO
  // breaks the credit contract and is discarded as well.
  assign fifo_empty = fifo_count == '0;
  assign fifo_full  = fifo_count == COUNT_W'(RX_DEPTH);
  assign push       = rx_stage_valid && p4_link_up && !fifo_full;

  for (genvar entry = 0; entry < RX_DEPTH; entry++) begin : gen_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_data;

    wgr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_W'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {rx_stage_dest, rx_stage_flit};
    end

    assign fifo_entry[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      write_index <= '0;
      read_select <= RX_DEPTH'(1);
      fifo_count  <= '0;
    end else begin
      if (push) begin
        write_index <= write_index == INDEX_W'(RX_DEPTH - 1) ? '0 : write_index + 1'b1;
      end
      if (send) begin
        read_select <= {read_select[RX_DEPTH-2:0], read_select[RX_DEPTH-1]};
      end
      fifo_count <= fifo_count + COUNT_W'(push) - COUNT_W'(send);
    end
  end

  // Head select
  // The read side uses a one-hot select, so that each select line drives
  // one entry's bits instead of half of the whole array.
  always_comb begin
    fifo_head = '0;
    for (int entry = 0; entry < RX_DEPTH; entry++) begin
      fifo_head = fifo_head | ({ENTRY_W{read_select[entry]}} & fifo_entry[entry]);
    end
  end

  // Crossbar input credits
  // A returned credit is captured, then counted on the next edge, which may
  // also send on it.
  assign credit_available = xbar_credits != '0 || xbar_credit_return;
  assign send             = !fifo_empty && credit_available;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      xbar_credit_return <= 1'b0;
      xbar_credits       <= CREDIT_W'(XBAR_DEPTH);
    end else begin
      xbar_credit_return <= p4_in_credit;
      xbar_credits       <= xbar_credits + CREDIT_W'(xbar_credit_return) - CREDIT_W'(send);
    end
  end

  // Crossbar input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_in_valid <= 1'b0;
    end else begin
      p4_in_valid <= send;
    end
  end

  wgr_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    {p4_in_engine, p4_in_flit} <= fifo_head;
  end

  assign p4_in_dest = {1'b0, p4_in_engine};
  assign p4_in_peer = '0;

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      rx_credit_stage <= 1'b0;
    end else begin
      rx_credit_stage <= send && p4_link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2d_rx_credit <= 1'b0;
    end else begin
      d2d_rx_credit <= rx_credit_stage && p4_link_up;
    end
  end

  // ==========================================================================
  // Link state
  // ==========================================================================

  // Peer state stages
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      peer_up_stage <= 1'b0;
    end else begin
      peer_up_stage <= d2d_peer_up;
    end
  end

  // Drop and restart
  // A drop is the peer going down while the link is up. The link then stays
  // down until every record received before the drop has left the FIFO and
  // no credit for it is still on its way out, so that the other die can
  // load a full set of credits when the link comes up again.
  assign drop    = p4_link_up && !peer_up_stage;
  assign drained = fifo_empty && !rx_credit_stage && !d2d_rx_credit;
  assign raise   = down_count == DOWN_W'(DOWN_CYCLES - 1) && drained;

  assign link_up_next = d2d_link_up ? !drop : raise;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      down_count <= '0;
    end else if (d2d_link_up) begin
      down_count <= '0;
    end else if (down_count != DOWN_W'(DOWN_CYCLES - 1)) begin
      down_count <= down_count + 1'b1;
    end
  end

  // Link registers
  // p4_link_up equals d2d_link_up and peer_up, registered from their next
  // values so that it changes on the same edge as they do.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2d_link_up <= 1'b0;
      p4_link_up  <= 1'b0;
      peer_up     <= 1'b0;
    end else begin
      d2d_link_up <= link_up_next;
      p4_link_up  <= link_up_next && peer_up_stage;
      peer_up     <= peer_up_stage;
    end
  end

  // Idle status
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      idle <= 1'b0;
    end else begin
      idle <= fifo_empty && !rx_pin_valid && !rx_stage_valid && !tx_stage_valid && !d2d_tx_valid && !p4_in_valid;
    end
  end

endmodule
