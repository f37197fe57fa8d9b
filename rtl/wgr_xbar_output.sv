// ============================================================================
// wgr_xbar_output.sv  --  crossbar output switch, register and credits
// ============================================================================

module wgr_xbar_output
  import wgr_pkg::*;
#(
  parameter bit LINKED  = 1'b0,
  parameter int CREDITS = DELIVERY_DEPTH,
  parameter int COUNT_W = $clog2(DELIVERY_DEPTH + 1)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_q_n,
  input  logic                          scan_en,

  // Allocator side
  input  logic [PORTS-1:0]              grant,
  output logic                          available,

  // Switch side
  input  logic [PORTS-1:0][PEER_W-1:0]  read_peer,
  input  logic [PORTS-1:0][FLIT_W-1:0]  read_flit,

  // Receiver side
  output logic                          out_valid,
  output logic [PEER_W-1:0]             out_peer,
  output logic [FLIT_W-1:0]             out_flit,
  input  logic                          out_credit,
  input  logic                          link_up,
  input  logic [COUNT_W-1:0]            credit_init,

  output logic                          busy
);

  localparam logic [COUNT_W-1:0] RESET_COUNT = LINKED ? '0 : COUNT_W'(CREDITS);

  logic                 granted;
  logic [PORTS-1:0]     selected;
  logic                 send;
  logic                 output_clk;
  logic [PEER_W-1:0]    selected_peer [PORTS];
  logic [FLIT_W-1:0]    selected_flit [PORTS];
  logic [PEER_W-1:0]    switch_peer;
  logic [FLIT_W-1:0]    switch_flit;

  logic                 link;
  logic                 link_seen;
  logic [COUNT_W-1:0]   count_init;
  logic                 draining;
  logic                 loading;
  logic                 counting;
  logic                 credit;
  logic                 take;
  logic [COUNT_W-1:0]   count;
  logic                 count_nonzero;
  logic [COUNT_W-1:0]   count_plus;
  logic [COUNT_W-1:0]   count_minus;

  // Link state
  if (LINKED) begin : g_link
    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        link       <= 1'b0;
        link_seen  <= 1'b0;
        count_init <= '0;
      end else begin
        link       <= link_up;
        link_seen  <= link;
        count_init <= credit_init;
      end
    end
  end else begin : g_fixed
    assign link       = 1'b1;
    assign link_seen  = 1'b1;
    assign count_init = RESET_COUNT;
  end

  // While the link is down the output takes every flit offered and drops it,
  // so flits for the other die leave the input buffers.
  assign draining = !link;
  assign loading  = link & !link_seen;
  assign counting = link & link_seen;

  // Credit check
  assign available = draining | (counting & (count_nonzero | credit));

  // Grant register
  assign granted = |grant;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      selected <= '0;
      send     <= 1'b0;
    end else begin
      selected <= grant;
      send     <= granted & !draining;
    end
  end

  // Switch
  for (genvar input_port = 0; input_port < PORTS; input_port++) begin : g_switch
    assign selected_peer[input_port] = read_peer[input_port] & {PEER_W{selected[input_port]}};
    assign selected_flit[input_port] = read_flit[input_port] & {FLIT_W{selected[input_port]}};
  end

  always_comb begin
    switch_peer = '0;
    switch_flit = '0;
    for (int input_port = 0; input_port < PORTS; input_port++) begin
      switch_peer = switch_peer | selected_peer[input_port];
      switch_flit = switch_flit | selected_flit[input_port];
    end
  end

  // Output register
  wgr_clock_gate u_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_peer <= switch_peer;
    out_flit <= switch_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  // Credit capture
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      credit <= 1'b0;
    end else begin
      credit <= out_credit;
    end
  end

  // Credit counter. The zero test is registered beside the count, so the
  // credit check in front of the allocator starts at a flop.
  assign take        = granted & counting;
  assign count_plus  = count + COUNT_W'(credit);
  assign count_minus = count_plus - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      count         <= RESET_COUNT;
      count_nonzero <= (RESET_COUNT != '0);
    end else if (draining) begin
      count         <= '0;
      count_nonzero <= 1'b0;
    end else if (loading) begin
      count         <= count_init;
      count_nonzero <= (count_init != '0);
    end else if (take) begin
      count         <= count_minus;
      count_nonzero <= (count_minus != '0);
    end else begin
      count         <= count_plus;
      count_nonzero <= (count_plus != '0);
    end
  end

  assign busy = (|selected) | out_valid;

endmodule
