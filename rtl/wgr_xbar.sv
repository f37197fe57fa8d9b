// ============================================================================
// wgr_xbar.sv  --  5x5 crossbar partition
// ============================================================================

module wgr_xbar
  import wgr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Port 0
  input  logic                p0_in_valid,
  input  logic [DEST_W-1:0]   p0_in_dest,
  input  logic [PEER_W-1:0]   p0_in_peer,
  input  logic [FLIT_W-1:0]   p0_in_flit,
  output logic                p0_in_credit,
  output logic                p0_out_valid,
  output logic [PEER_W-1:0]   p0_out_peer,
  output logic [FLIT_W-1:0]   p0_out_flit,
  input  logic                p0_out_credit,

  // Port 1
  input  logic                p1_in_valid,
  input  logic [DEST_W-1:0]   p1_in_dest,
  input  logic [PEER_W-1:0]   p1_in_peer,
  input  logic [FLIT_W-1:0]   p1_in_flit,
  output logic                p1_in_credit,
  output logic                p1_out_valid,
  output logic [PEER_W-1:0]   p1_out_peer,
  output logic [FLIT_W-1:0]   p1_out_flit,
  input  logic                p1_out_credit,

  // Port 2
  input  logic                p2_in_valid,
  input  logic [DEST_W-1:0]   p2_in_dest,
  input  logic [PEER_W-1:0]   p2_in_peer,
  input  logic [FLIT_W-1:0]   p2_in_flit,
  output logic                p2_in_credit,
  output logic                p2_out_valid,
  output logic [PEER_W-1:0]   p2_out_peer,
  output logic [FLIT_W-1:0]   p2_out_flit,
  input  logic                p2_out_credit,

  // Port 3
  input  logic                p3_in_valid,
  input  logic [DEST_W-1:0]   p3_in_dest,
  input  logic [PEER_W-1:0]   p3_in_peer,
  input  logic [FLIT_W-1:0]   p3_in_flit,
  output logic                p3_in_credit,
  output logic                p3_out_valid,
  output logic [PEER_W-1:0]   p3_out_peer,
  output logic [FLIT_W-1:0]   p3_out_flit,
  input  logic                p3_out_credit,

  // Port 4, die-to-die
  input  logic                p4_in_valid,
  input  logic [DEST_W-1:0]   p4_in_dest,
  input  logic [PEER_W-1:0]   p4_in_peer,
  input  logic [FLIT_W-1:0]   p4_in_flit,
  output logic                p4_in_credit,
  output logic                p4_out_valid,
  output logic [PEER_W-1:0]   p4_out_peer,
  output logic [FLIT_W-1:0]   p4_out_flit,
  input  logic                p4_out_credit,
  input  logic                p4_link_up,
  input  logic [4:0]          p4_credit_init,

  // Status
  output logic                idle,

  // Scan
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  // Port arrays
  logic [PORTS-1:0]                    in_valid;
  logic [PORTS-1:0][DEST_W-1:0]        in_dest;
  logic [PORTS-1:0][PEER_W-1:0]        in_peer;
  logic [PORTS-1:0][FLIT_W-1:0]        in_flit;
  logic [PORTS-1:0]                    in_credit;
  logic [PORTS-1:0]                    out_valid;
  logic [PORTS-1:0][PEER_W-1:0]        out_peer;
  logic [PORTS-1:0][FLIT_W-1:0]        out_flit;
  logic [PORTS-1:0]                    out_credit;

  // Internal
  logic                                rst_q_n;
  logic [PORTS-1:0][PORTS-1:0]         request;
  logic [PORTS-1:0][PORTS-1:0]         grant;
  logic [PORTS-1:0][PORTS-1:0]         output_grant;
  logic [PORTS-1:0]                    available;
  logic [PORTS-1:0][PEER_W-1:0]        read_peer;
  logic [PORTS-1:0][FLIT_W-1:0]        read_flit;
  logic [PORTS-1:0]                    occupied;
  logic [PORTS-1:0]                    busy;

  // Port 0
  assign in_valid[0]   = p0_in_valid;
  assign in_dest[0]    = p0_in_dest;
  assign in_peer[0]    = p0_in_peer;
  assign in_flit[0]    = p0_in_flit;
  assign out_credit[0] = p0_out_credit;
  assign p0_in_credit  = in_credit[0];
  assign p0_out_valid  = out_valid[0];
  assign p0_out_peer   = out_peer[0];
  assign p0_out_flit   = out_flit[0];

  // Port 1
  assign in_valid[1]   = p1_in_valid;
  assign in_dest[1]    = p1_in_dest;
  assign in_peer[1]    = p1_in_peer;
  assign in_flit[1]    = p1_in_flit;
  assign out_credit[1] = p1_out_credit;
  assign p1_in_credit  = in_credit[1];
  assign p1_out_valid  = out_valid[1];
  assign p1_out_peer   = out_peer[1];
  assign p1_out_flit   = out_flit[1];

  // Port 2
  assign in_valid[2]   = p2_in_valid;
  assign in_dest[2]    = p2_in_dest;
  assign in_peer[2]    = p2_in_peer;
  assign in_flit[2]    = p2_in_flit;
  assign out_credit[2] = p2_out_credit;
  assign p2_in_credit  = in_credit[2];
  assign p2_out_valid  = out_valid[2];
  assign p2_out_peer   = out_peer[2];
  assign p2_out_flit   = out_flit[2];

  // Port 3
  assign in_valid[3]   = p3_in_valid;
  assign in_dest[3]    = p3_in_dest;
  assign in_peer[3]    = p3_in_peer;
  assign in_flit[3]    = p3_in_flit;
  assign out_credit[3] = p3_out_credit;
  assign p3_in_credit  = in_credit[3];
  assign p3_out_valid  = out_valid[3];
  assign p3_out_peer   = out_peer[3];
  assign p3_out_flit   = out_flit[3];

  // Port 4
  assign in_valid[4]   = p4_in_valid;
  assign in_dest[4]    = p4_in_dest;
  assign in_peer[4]    = p4_in_peer;
  assign in_flit[4]    = p4_in_flit;
  assign out_credit[4] = p4_out_credit;
  assign p4_in_credit  = in_credit[4];
  assign p4_out_valid  = out_valid[4];
  assign p4_out_peer   = out_peer[4];
  assign p4_out_flit   = out_flit[4];

  // The port's rst_n clears only the valid and credit flops, so the outputs
  // close one edge before the logic behind them is reset.
  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // Input buffers
  for (genvar input_port = 0; input_port < PORTS; input_port++) begin : g_input
    wgr_xbar_input u_input (
      .clk       (clk),
      .rst_n     (rst_n),
      .rst_q_n   (rst_q_n),
      .scan_en   (scan_en),
      .in_valid  (in_valid[input_port]),
      .in_dest   (in_dest[input_port]),
      .in_peer   (in_peer[input_port]),
      .in_flit   (in_flit[input_port]),
      .in_credit (in_credit[input_port]),
      .request   (request[input_port]),
      .grant     (grant[input_port]),
      .read_peer (read_peer[input_port]),
      .read_flit (read_flit[input_port]),
      .occupied  (occupied[input_port])
    );
  end

  // Allocator
  wgr_xbar_allocator u_allocator (
    .clk       (clk),
    .rst_n     (rst_q_n),
    .request   (request),
    .available (available),
    .grant     (grant)
  );

  // Grants by output
  for (genvar output_port = 0; output_port < PORTS; output_port++) begin : g_output_grant
    for (genvar input_port = 0; input_port < PORTS; input_port++) begin : g_input
      assign output_grant[output_port][input_port] = grant[input_port][output_port];
    end
  end

  // Engine outputs
  localparam int ENGINE_COUNT_W = $clog2(DELIVERY_DEPTH + 1);

  for (genvar output_port = 0; output_port < ENGINES; output_port++) begin : g_engine_output
    wgr_xbar_output #(
      .LINKED  (1'b0),
      .CREDITS (DELIVERY_DEPTH),
      .COUNT_W (ENGINE_COUNT_W)
    ) u_output (
      .clk         (clk),
      .rst_n       (rst_n),
      .rst_q_n     (rst_q_n),
      .scan_en     (scan_en),
      .grant       (output_grant[output_port]),
      .available   (available[output_port]),
      .read_peer   (read_peer),
      .read_flit   (read_flit),
      .out_valid   (out_valid[output_port]),
      .out_peer    (out_peer[output_port]),
      .out_flit    (out_flit[output_port]),
      .out_credit  (out_credit[output_port]),
      .link_up     (1'b1),
      .credit_init (ENGINE_COUNT_W'(DELIVERY_DEPTH)),
      .busy        (busy[output_port])
    );
  end

  // Die-to-die output
  wgr_xbar_output #(
    .LINKED  (1'b1),
    .CREDITS (0),
    .COUNT_W ($bits(p4_credit_init))
  ) u_d2d_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_q_n     (rst_q_n),
    .scan_en     (scan_en),
    .grant       (output_grant[D2D_PORT]),
    .available   (available[D2D_PORT]),
    .read_peer   (read_peer),
    .read_flit   (read_flit),
    .out_valid   (out_valid[D2D_PORT]),
    .out_peer    (out_peer[D2D_PORT]),
    .out_flit    (out_flit[D2D_PORT]),
    .out_credit  (out_credit[D2D_PORT]),
    .link_up     (p4_link_up),
    .credit_init (p4_credit_init),
    .busy        (busy[D2D_PORT])
  );

  // Idle status
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !(|occupied) & !(|busy);
    end
  end

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
