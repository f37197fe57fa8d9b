// ============================================================================
// wgr_slice.sv  --  engine slice partition
// ============================================================================

module wgr_slice
  import wgr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [1:0]                     slice_id,

  // Engine ingress
  input  logic                           eng_in_valid,
  output logic                           eng_in_ready,
  input  logic [FLIT_W-1:0]              eng_in_flit,

  // Engine delivery
  output logic                           eng_out_valid,
  input  logic                           eng_out_ready,
  output logic [FLIT_W-1:0]              eng_out_flit,

  // Crossbar transmit
  output logic                           xb_tx_valid,
  output logic [DEST_W-1:0]              xb_tx_dest,
  output logic [PEER_W-1:0]              xb_tx_peer,
  output logic [FLIT_W-1:0]              xb_tx_flit,
  input  logic                           xb_tx_credit,

  // Crossbar receive
  input  logic                           xb_rx_valid,
  input  logic [FLIT_W-1:0]              xb_rx_flit,
  output logic                           xb_rx_credit,

  // Configuration access
  input  logic                           cfg_req_valid,
  input  logic                           cfg_req_write,
  input  logic                           cfg_req_target,
  input  logic [NODE_W-1:0]              cfg_req_node,
  input  logic [MAP_W-1:0]               cfg_req_wdata,
  output logic                           cfg_rsp_valid,
  output logic [MAP_W-1:0]               cfg_rsp_rdata,
  input  logic                           cfg_enable,
  input  logic [CLASSES*THRESHOLD_W-1:0] cfg_threshold,
  output logic                           cfg_clear_done,
  output logic                           cfg_idle,

  // Queue pressure
  output logic [BANKS*OCCUPANCY_W-1:0]   prs_occupancy,
  input  logic [PORTS*PRESSURE_W-1:0]    prs_pressure,
  input  logic                           prs_d2d_up,

  // Scan
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [PART_CHAINS-1:0]         scan_in,
  output logic [PART_CHAINS-1:0]         scan_out
);

endmodule
