// ============================================================================
// wgr_top.sv  --  Crawfish-WGR work-graph record router
// ============================================================================

module wgr_top
  import wgr_pkg::*;
(
  // Clocks and resets
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  // Engine 0
  input  logic                  eng0_in_valid,
  output logic                  eng0_in_ready,
  input  logic [FLIT_W-1:0]     eng0_in_flit,
  output logic                  eng0_out_valid,
  input  logic                  eng0_out_ready,
  output logic [FLIT_W-1:0]     eng0_out_flit,

  // Engine 1
  input  logic                  eng1_in_valid,
  output logic                  eng1_in_ready,
  input  logic [FLIT_W-1:0]     eng1_in_flit,
  output logic                  eng1_out_valid,
  input  logic                  eng1_out_ready,
  output logic [FLIT_W-1:0]     eng1_out_flit,

  // Engine 2
  input  logic                  eng2_in_valid,
  output logic                  eng2_in_ready,
  input  logic [FLIT_W-1:0]     eng2_in_flit,
  output logic                  eng2_out_valid,
  input  logic                  eng2_out_ready,
  output logic [FLIT_W-1:0]     eng2_out_flit,

  // Engine 3
  input  logic                  eng3_in_valid,
  output logic                  eng3_in_ready,
  input  logic [FLIT_W-1:0]     eng3_in_flit,
  output logic                  eng3_out_valid,
  input  logic                  eng3_out_ready,
  output logic [FLIT_W-1:0]     eng3_out_flit,

  // Die-to-die link
  output logic                  d2d_tx_valid,
  output logic [PEER_W-1:0]     d2d_tx_dest,
  output logic [FLIT_W-1:0]     d2d_tx_flit,
  input  logic                  d2d_tx_credit,
  input  logic                  d2d_rx_valid,
  input  logic [PEER_W-1:0]     d2d_rx_dest,
  input  logic [FLIT_W-1:0]     d2d_rx_flit,
  output logic                  d2d_rx_credit,
  output logic                  d2d_link_up,
  input  logic                  d2d_peer_up,

  // APB
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [15:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // Scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

endmodule
