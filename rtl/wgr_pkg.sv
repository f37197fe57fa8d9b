// ============================================================================
// wgr_pkg.sv  --  router-wide sizes and field positions
// ============================================================================

package wgr_pkg;

  // Flit and sideband
  localparam int FLIT_W     = 128;
  localparam int NODE_W     = 8;
  localparam int DEST_W     = 3;
  localparam int PEER_W     = 2;
  localparam int ENGINES    = 4;
  localparam int PORTS      = 5;
  localparam int D2D_PORT   = 4;

  // Node map entry fields
  localparam int MAP_W        = 32;
  localparam int MAP_HOME_LSB = 0;
  localparam int MAP_ORDERED  = 3;
  localparam int MAP_CLASS_LSB = 4;

  // Queue and buffer depths
  localparam int BANKS          = 4;
  localparam int BANK_DEPTH     = 256;
  localparam int HEAD_DEPTH     = 3;
  localparam int XBAR_DEPTH     = 5;
  localparam int DELIVERY_DEPTH = 6;
  localparam int LOCAL_DEPTH    = 4;
  localparam int D2D_RX_DEPTH   = 16;

  // Counters and pressure
  localparam int INFLIGHT_W  = 9;
  localparam int OCCUPANCY_W = 9;
  localparam int PRESSURE_W  = 10;
  localparam int THRESHOLD_W = 10;
  localparam int CLASSES     = 4;

  // Scan chains per level
  localparam int PART_CHAINS = 8;
  localparam int TOP_CHAINS  = PART_CHAINS + 1;

endpackage
