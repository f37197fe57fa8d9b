// ============================================================================
// wgr_xbar_allocator.sv  --  input-first separable switch allocator
// ============================================================================

module wgr_xbar_allocator
  import wgr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [PORTS-1:0][PORTS-1:0] request,
  input  logic [PORTS-1:0]            available,
  output logic [PORTS-1:0][PORTS-1:0] grant
);

  // Indexed [input][output]
  logic [PORTS-1:0][PORTS-1:0] eligible;
  logic [PORTS-1:0][PORTS-1:0] choice;
  logic [PORTS-1:0]            accepted;

  // Indexed [output][input]
  logic [PORTS-1:0][PORTS-1:0] bid;
  logic [PORTS-1:0][PORTS-1:0] award;
  logic [PORTS-1:0]            awarded;

  // Input arbiters over outputs with a credit
  for (genvar input_port = 0; input_port < PORTS; input_port++) begin : g_input_arbiter
    assign eligible[input_port] = request[input_port] & available;

    wgr_rr_arbiter #(
      .WIDTH (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (eligible[input_port]),
      .advance (accepted[input_port]),
      .grant   (choice[input_port])
    );
  end

  // Output arbiters over inputs
  for (genvar output_port = 0; output_port < PORTS; output_port++) begin : g_output_arbiter
    for (genvar input_port = 0; input_port < PORTS; input_port++) begin : g_bid
      assign bid[output_port][input_port] = choice[input_port][output_port];
    end

    assign awarded[output_port] = |award[output_port];

    wgr_rr_arbiter #(
      .WIDTH (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (bid[output_port]),
      .advance (awarded[output_port]),
      .grant   (award[output_port])
    );
  end

  // Grants by input
  for (genvar input_port = 0; input_port < PORTS; input_port++) begin : g_grant
    for (genvar output_port = 0; output_port < PORTS; output_port++) begin : g_output
      assign grant[input_port][output_port] = award[output_port][input_port];
    end

    assign accepted[input_port] = |grant[input_port];
  end

endmodule
