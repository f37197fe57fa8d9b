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

endmodule
