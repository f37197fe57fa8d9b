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

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  // Crossbar links of the slices
  logic [ENGINES-1:0]                         xb_tx_valid;
  logic [ENGINES-1:0][DEST_W-1:0]             xb_tx_dest;
  logic [ENGINES-1:0][PEER_W-1:0]             xb_tx_peer;
  logic [ENGINES-1:0][FLIT_W-1:0]             xb_tx_flit;
  logic [ENGINES-1:0]                         xb_tx_credit;
  logic [ENGINES-1:0]                         xb_rx_valid;
  logic [ENGINES-1:0][FLIT_W-1:0]             xb_rx_flit;
  logic [ENGINES-1:0]                         xb_rx_credit;

  // Crossbar port 4
  logic                                       p4_in_valid;
  logic [DEST_W-1:0]                          p4_in_dest;
  logic [PEER_W-1:0]                          p4_in_peer;
  logic [FLIT_W-1:0]                          p4_in_flit;
  logic                                       p4_in_credit;
  logic                                       p4_out_valid;
  logic [PEER_W-1:0]                          p4_out_peer;
  logic [FLIT_W-1:0]                          p4_out_flit;
  logic                                       p4_out_credit;
  logic                                       p4_link_up;

  // Configuration
  logic [ENGINES-1:0]                         cfg_req_valid;
  logic                                       cfg_req_write;
  logic                                       cfg_req_target;
  logic [NODE_W-1:0]                          cfg_req_node;
  logic [MAP_W-1:0]                           cfg_req_wdata;
  logic [ENGINES-1:0]                         cfg_rsp_valid;
  logic [ENGINES-1:0][MAP_W-1:0]              cfg_rsp_rdata;
  logic                                       cfg_enable;
  logic [CLASSES*THRESHOLD_W-1:0]             cfg_threshold;
  logic [4:0]                                 d2d_credits;

  // Pressure
  logic [ENGINES-1:0][BANKS*OCCUPANCY_W-1:0]  occupancy;
  logic [PORTS*PRESSURE_W-1:0]                pressure;
  logic                                       d2d_up;

  // Status
  logic [ENGINES-1:0]                         slice_clear_done;
  logic [ENGINES-1:0]                         slice_idle;
  logic                                       xbar_idle;
  logic                                       d2d_idle;
  logic                                       peer_up;
  logic                                       clear_done;
  logic                                       router_idle;

  // APB request crossing
  logic                                       apb_req;
  logic                                       apb_req_write;
  logic [13:0]                                apb_req_addr;
  logic [31:0]                                apb_req_wdata;
  logic                                       apb_ack;
  logic [31:0]                                apb_ack_rdata;
  logic                                       core_active;
  logic                                       core_active_echo;

  // Scan chains through the partitions
  logic [ENGINES+1:0][PART_CHAINS-1:0]        scan_chain;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Every partition takes the synchronized core reset straight from this
  // flop, so all of them leave reset on the same edge.
  wgr_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  wgr_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  // ==========================================================================
  // Engine slices
  // ==========================================================================

  wgr_slice u_slice0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slice_id       (2'd0),
    .eng_in_valid   (eng0_in_valid),
    .eng_in_ready   (eng0_in_ready),
    .eng_in_flit    (eng0_in_flit),
    .eng_out_valid  (eng0_out_valid),
    .eng_out_ready  (eng0_out_ready),
    .eng_out_flit   (eng0_out_flit),
    .xb_tx_valid    (xb_tx_valid[0]),
    .xb_tx_dest     (xb_tx_dest[0]),
    .xb_tx_peer     (xb_tx_peer[0]),
    .xb_tx_flit     (xb_tx_flit[0]),
    .xb_tx_credit   (xb_tx_credit[0]),
    .xb_rx_valid    (xb_rx_valid[0]),
    .xb_rx_flit     (xb_rx_flit[0]),
    .xb_rx_credit   (xb_rx_credit[0]),
    .cfg_req_valid  (cfg_req_valid[0]),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_target (cfg_req_target),
    .cfg_req_node   (cfg_req_node),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid[0]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[0]),
    .cfg_enable     (cfg_enable),
    .cfg_threshold  (cfg_threshold),
    .cfg_clear_done (slice_clear_done[0]),
    .cfg_idle       (slice_idle[0]),
    .prs_occupancy  (occupancy[0]),
    .prs_pressure   (pressure),
    .prs_d2d_up     (d2d_up),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  wgr_slice u_slice1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slice_id       (2'd1),
    .eng_in_valid   (eng1_in_valid),
    .eng_in_ready   (eng1_in_ready),
    .eng_in_flit    (eng1_in_flit),
    .eng_out_valid  (eng1_out_valid),
    .eng_out_ready  (eng1_out_ready),
    .eng_out_flit   (eng1_out_flit),
    .xb_tx_valid    (xb_tx_valid[1]),
    .xb_tx_dest     (xb_tx_dest[1]),
    .xb_tx_peer     (xb_tx_peer[1]),
    .xb_tx_flit     (xb_tx_flit[1]),
    .xb_tx_credit   (xb_tx_credit[1]),
    .xb_rx_valid    (xb_rx_valid[1]),
    .xb_rx_flit     (xb_rx_flit[1]),
    .xb_rx_credit   (xb_rx_credit[1]),
    .cfg_req_valid  (cfg_req_valid[1]),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_target (cfg_req_target),
    .cfg_req_node   (cfg_req_node),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid[1]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[1]),
    .cfg_enable     (cfg_enable),
    .cfg_threshold  (cfg_threshold),
    .cfg_clear_done (slice_clear_done[1]),
    .cfg_idle       (slice_idle[1]),
    .prs_occupancy  (occupancy[1]),
    .prs_pressure   (pressure),
    .prs_d2d_up     (d2d_up),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  wgr_slice u_slice2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slice_id       (2'd2),
    .eng_in_valid   (eng2_in_valid),
    .eng_in_ready   (eng2_in_ready),
    .eng_in_flit    (eng2_in_flit),
    .eng_out_valid  (eng2_out_valid),
    .eng_out_ready  (eng2_out_ready),
    .eng_out_flit   (eng2_out_flit),
    .xb_tx_valid    (xb_tx_valid[2]),
    .xb_tx_dest     (xb_tx_dest[2]),
    .xb_tx_peer     (xb_tx_peer[2]),
    .xb_tx_flit     (xb_tx_flit[2]),
    .xb_tx_credit   (xb_tx_credit[2]),
    .xb_rx_valid    (xb_rx_valid[2]),
    .xb_rx_flit     (xb_rx_flit[2]),
    .xb_rx_credit   (xb_rx_credit[2]),
    .cfg_req_valid  (cfg_req_valid[2]),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_target (cfg_req_target),
    .cfg_req_node   (cfg_req_node),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid[2]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[2]),
    .cfg_enable     (cfg_enable),
    .cfg_threshold  (cfg_threshold),
    .cfg_clear_done (slice_clear_done[2]),
    .cfg_idle       (slice_idle[2]),
    .prs_occupancy  (occupancy[2]),
    .prs_pressure   (pressure),
    .prs_d2d_up     (d2d_up),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  wgr_slice u_slice3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slice_id       (2'd3),
    .eng_in_valid   (eng3_in_valid),
    .eng_in_ready   (eng3_in_ready),
    .eng_in_flit    (eng3_in_flit),
    .eng_out_valid  (eng3_out_valid),
    .eng_out_ready  (eng3_out_ready),
    .eng_out_flit   (eng3_out_flit),
    .xb_tx_valid    (xb_tx_valid[3]),
    .xb_tx_dest     (xb_tx_dest[3]),
    .xb_tx_peer     (xb_tx_peer[3]),
    .xb_tx_flit     (xb_tx_flit[3]),
    .xb_tx_credit   (xb_tx_credit[3]),
    .xb_rx_valid    (xb_rx_valid[3]),
    .xb_rx_flit     (xb_rx_flit[3]),
    .xb_rx_credit   (xb_rx_credit[3]),
    .cfg_req_valid  (cfg_req_valid[3]),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_target (cfg_req_target),
    .cfg_req_node   (cfg_req_node),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid[3]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[3]),
    .cfg_enable     (cfg_enable),
    .cfg_threshold  (cfg_threshold),
    .cfg_clear_done (slice_clear_done[3]),
    .cfg_idle       (slice_idle[3]),
    .prs_occupancy  (occupancy[3]),
    .prs_pressure   (pressure),
    .prs_d2d_up     (d2d_up),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  // Outputs 0 to 3 carry no peer, since only the other die uses it.
  wgr_xbar u_xbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .p0_in_valid     (xb_tx_valid[0]),
    .p0_in_dest      (xb_tx_dest[0]),
    .p0_in_peer      (xb_tx_peer[0]),
    .p0_in_flit      (xb_tx_flit[0]),
    .p0_in_credit    (xb_tx_credit[0]),
    .p0_out_valid    (xb_rx_valid[0]),
    .p0_out_peer     (),
    .p0_out_flit     (xb_rx_flit[0]),
    .p0_out_credit   (xb_rx_credit[0]),
    .p1_in_valid     (xb_tx_valid[1]),
    .p1_in_dest      (xb_tx_dest[1]),
    .p1_in_peer      (xb_tx_peer[1]),
    .p1_in_flit      (xb_tx_flit[1]),
    .p1_in_credit    (xb_tx_credit[1]),
    .p1_out_valid    (xb_rx_valid[1]),
    .p1_out_peer     (),
    .p1_out_flit     (xb_rx_flit[1]),
    .p1_out_credit   (xb_rx_credit[1]),
    .p2_in_valid     (xb_tx_valid[2]),
    .p2_in_dest      (xb_tx_dest[2]),
    .p2_in_peer      (xb_tx_peer[2]),
    .p2_in_flit      (xb_tx_flit[2]),
    .p2_in_credit    (xb_tx_credit[2]),
    .p2_out_valid    (xb_rx_valid[2]),
    .p2_out_peer     (),
    .p2_out_flit     (xb_rx_flit[2]),
    .p2_out_credit   (xb_rx_credit[2]),
    .p3_in_valid     (xb_tx_valid[3]),
    .p3_in_dest      (xb_tx_dest[3]),
    .p3_in_peer      (xb_tx_peer[3]),
    .p3_in_flit      (xb_tx_flit[3]),
    .p3_in_credit    (xb_tx_credit[3]),
    .p3_out_valid    (xb_rx_valid[3]),
    .p3_out_peer     (),
    .p3_out_flit     (xb_rx_flit[3]),
    .p3_out_credit   (xb_rx_credit[3]),
    .p4_in_valid     (p4_in_valid),
    .p4_in_dest      (p4_in_dest),
    .p4_in_peer      (p4_in_peer),
    .p4_in_flit      (p4_in_flit),
    .p4_in_credit    (p4_in_credit),
    .p4_out_valid    (p4_out_valid),
    .p4_out_peer     (p4_out_peer),
    .p4_out_flit     (p4_out_flit),
    .p4_out_credit   (p4_out_credit),
    .p4_link_up      (p4_link_up),
    .p4_credit_init  (d2d_credits),
    .idle            (xbar_idle),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_chain[ENGINES]),
    .scan_out        (scan_chain[ENGINES+1])
  );

  // ==========================================================================
  // Die-to-die adapter
  // ==========================================================================

  wgr_d2d_adapter u_d2d_adapter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .d2d_tx_valid   (d2d_tx_valid),
    .d2d_tx_dest    (d2d_tx_dest),
    .d2d_tx_flit    (d2d_tx_flit),
    .d2d_tx_credit  (d2d_tx_credit),
    .d2d_rx_valid   (d2d_rx_valid),
    .d2d_rx_dest    (d2d_rx_dest),
    .d2d_rx_flit    (d2d_rx_flit),
    .d2d_rx_credit  (d2d_rx_credit),
    .d2d_link_up    (d2d_link_up),
    .d2d_peer_up    (d2d_peer_up),
    .p4_in_valid    (p4_in_valid),
    .p4_in_dest     (p4_in_dest),
    .p4_in_peer     (p4_in_peer),
    .p4_in_flit     (p4_in_flit),
    .p4_in_credit   (p4_in_credit),
    .p4_out_valid   (p4_out_valid),
    .p4_out_peer    (p4_out_peer),
    .p4_out_flit    (p4_out_flit),
    .p4_out_credit  (p4_out_credit),
    .p4_link_up     (p4_link_up),
    .peer_up        (peer_up),
    .idle           (d2d_idle)
  );

  // ==========================================================================
  // Queue pressure
  // ==========================================================================

  wgr_pressure u_pressure (
    .clk         (clk),
    .occupancy   (occupancy),
    .link_active (p4_link_up),
    .pressure    (pressure),
    .d2d_up      (d2d_up)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  wgr_apb_frontend u_apb_frontend (
    .pclk             (pclk),
    .rst_n            (apb_rst_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .req              (apb_req),
    .req_write        (apb_req_write),
    .req_addr         (apb_req_addr),
    .req_wdata        (apb_req_wdata),
    .ack              (apb_ack),
    .ack_rdata        (apb_ack_rdata),
    .core_active      (core_active),
    .core_active_echo (core_active_echo)
  );

  wgr_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .apb_req          (apb_req),
    .apb_req_write    (apb_req_write),
    .apb_req_addr     (apb_req_addr),
    .apb_req_wdata    (apb_req_wdata),
    .apb_ack          (apb_ack),
    .apb_ack_rdata    (apb_ack_rdata),
    .core_active      (core_active),
    .core_active_echo (core_active_echo),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_target   (cfg_req_target),
    .cfg_req_node     (cfg_req_node),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_rdata    (cfg_rsp_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_threshold    (cfg_threshold),
    .clear_done       (clear_done),
    .router_idle      (router_idle),
    .link_up          (d2d_link_up),
    .peer_up          (peer_up),
    .pressure         (pressure),
    .d2d_credits      (d2d_credits)
  );

  // Status
  always_ff @(posedge clk) begin
    clear_done  <= &slice_clear_done;
    router_idle <= &slice_idle && xbar_idle && d2d_idle;
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The partitions' chains run through the four slices and the crossbar.
  // The flow stitches the top's own flops, and the last chain holds the
  // pclk flops, so it has no partition in it.
  assign scan_chain[0] = scan_in[PART_CHAINS-1:0];
  assign scan_out      = {1'b0, scan_chain[ENGINES+1]};

endmodule
