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

  // --------------------------------------------------------------------------
  // Resets and straps
  // --------------------------------------------------------------------------

  // The port rst_n closes the handshake flops. This copy resets the logic
  // behind them one edge later, so no port is open while its logic resets.
  logic       rst_q_n;
  logic [1:0] slice_id_q;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    slice_id_q <= slice_id;
  end

  // --------------------------------------------------------------------------
  // Internal signals
  // --------------------------------------------------------------------------

  // Registered settings
  logic                                enable;
  logic [CLASSES*THRESHOLD_W-1:0]      threshold;
  logic [PORTS*PRESSURE_W-1:0]         pressure;
  logic                                d2d_up;

  // Node map
  logic                                clear_done;
  logic                                lookup_valid;
  logic [NODE_W-1:0]                   lookup_node;
  logic                                lookup_grant;
  logic                                map_valid;
  logic                                map_write;
  logic [NODE_W-1:0]                   map_node;
  logic [MAP_W-1:0]                    map_wdata;
  logic                                map_grant;
  logic [MAP_W-1:0]                    map_rdata;

  // In-flight counters
  logic [NODE_W-1:0]                   count_node;
  logic                                count_busy;
  logic [NODE_W-1:0]                   check_node;
  logic                                check_full;
  logic                                inc_valid;
  logic [NODE_W-1:0]                   inc_node;
  logic                                send_valid;
  logic [NODE_W-1:0]                   send_node;
  logic [NODE_W-1:0]                   read_node;
  logic [INFLIGHT_W-1:0]               read_count;

  // Egress banks
  logic [BANKS-1:0]                    push_valid;
  logic [BANKS-1:0]                    push_ready;
  logic [FLIT_W-1:0]                   push_flit;
  logic [PEER_W-1:0]                   push_peer;
  logic [BANKS-1:0]                    head_valid;
  logic [BANKS-1:0][FLIT_W-1:0]        head_flit;
  logic [BANKS-1:0][PEER_W-1:0]        head_peer;
  logic [BANKS-1:0]                    pop;
  logic [BANKS-1:0][OCCUPANCY_W-1:0]   occupancy;
  logic [BANKS-1:0]                    bank_empty;

  // Local FIFO
  logic                                local_valid;
  logic                                local_ready;
  logic [FLIT_W-1:0]                   local_flit;

  // Idle status
  logic                                ingress_idle;
  logic                                delivery_idle;
  logic                                idle;

  // --------------------------------------------------------------------------
  // Configuration and status
  // --------------------------------------------------------------------------

  wgr_slice_cfg u_cfg (
    .clk            (clk),
    .rst_n          (rst_q_n),
    .out_rst_n      (rst_n),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_target (cfg_req_target),
    .cfg_req_node   (cfg_req_node),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_rdata  (cfg_rsp_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_threshold  (cfg_threshold),
    .cfg_clear_done (cfg_clear_done),
    .cfg_idle       (cfg_idle),
    .prs_occupancy  (prs_occupancy),
    .prs_pressure   (prs_pressure),
    .prs_d2d_up     (prs_d2d_up),
    .enable         (enable),
    .threshold      (threshold),
    .pressure       (pressure),
    .d2d_up         (d2d_up),
    .clear_done     (clear_done),
    .idle           (idle),
    .occupancy      (occupancy),
    .map_valid      (map_valid),
    .map_write      (map_write),
    .map_node       (map_node),
    .map_wdata      (map_wdata),
    .map_grant      (map_grant),
    .map_rdata      (map_rdata),
    .count_node     (count_node),
    .count_busy     (count_busy),
    .read_node      (read_node),
    .read_count     (read_count)
  );

  assign idle = ingress_idle && delivery_idle && (&bank_empty) && !xb_tx_valid;

  // --------------------------------------------------------------------------
  // Node map
  // --------------------------------------------------------------------------

  wgr_slice_nodemap u_nodemap (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .clear_done   (clear_done),
    .cfg_valid    (map_valid),
    .cfg_write    (map_write),
    .cfg_node     (map_node),
    .cfg_wdata    (map_wdata),
    .cfg_grant    (map_grant),
    .lookup_valid (lookup_valid),
    .lookup_node  (lookup_node),
    .lookup_grant (lookup_grant),
    .rdata        (map_rdata)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  wgr_slice_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .out_rst_n    (rst_n),
    .scan_en      (scan_en),
    .slice_id     (slice_id_q),
    .enable       (enable),
    .d2d_up       (d2d_up),
    .threshold    (threshold),
    .pressure     (pressure),
    .eng_in_valid (eng_in_valid),
    .eng_in_ready (eng_in_ready),
    .eng_in_flit  (eng_in_flit),
    .clear_done   (clear_done),
    .lookup_valid (lookup_valid),
    .lookup_node  (lookup_node),
    .lookup_grant (lookup_grant),
    .map_rdata    (map_rdata),
    .count_node   (count_node),
    .count_busy   (count_busy),
    .count_value  (read_count),
    .check_node   (check_node),
    .check_full   (check_full),
    .inc_valid    (inc_valid),
    .inc_node     (inc_node),
    .push_valid   (push_valid),
    .push_ready   (push_ready),
    .push_flit    (push_flit),
    .push_peer    (push_peer),
    .local_valid  (local_valid),
    .local_ready  (local_ready),
    .local_flit   (local_flit),
    .idle         (ingress_idle)
  );

  // --------------------------------------------------------------------------
  // In-flight counters
  // --------------------------------------------------------------------------

  // Ingress reads the count of its next record through the read port that it
  // shares with configuration, because it needs 510 as well as 511 to
  // register its full flag a stage early.
  wgr_slice_inflight u_inflight (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .inc_valid  (inc_valid),
    .inc_node   (inc_node),
    .dec_valid  (send_valid),
    .dec_node   (send_node),
    .check_node (check_node),
    .check_full (check_full),
    .read_node  (read_node),
    .read_count (read_count)
  );

  // --------------------------------------------------------------------------
  // Egress banks
  // --------------------------------------------------------------------------

  // Bank 0 to the other die
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    wgr_slice_bank #(
      .STORE_PEER (bank == 0)
    ) u_bank (
      .clk        (clk),
      .rst_n      (rst_q_n),
      .scan_en    (scan_en),
      .push_valid (push_valid[bank]),
      .push_ready (push_ready[bank]),
      .push_flit  (push_flit),
      .push_peer  (push_peer),
      .head_valid (head_valid[bank]),
      .head_flit  (head_flit[bank]),
      .head_peer  (head_peer[bank]),
      .pop        (pop[bank]),
      .occupancy  (occupancy[bank]),
      .empty      (bank_empty[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Bank scheduler and crossbar transmit
  // --------------------------------------------------------------------------

  wgr_slice_sched u_sched (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .out_rst_n    (rst_n),
    .scan_en      (scan_en),
    .slice_id     (slice_id_q),
    .d2d_up       (d2d_up),
    .head_valid   (head_valid),
    .head_flit    (head_flit),
    .head_peer    (head_peer),
    .pop          (pop),
    .xb_tx_valid  (xb_tx_valid),
    .xb_tx_dest   (xb_tx_dest),
    .xb_tx_peer   (xb_tx_peer),
    .xb_tx_flit   (xb_tx_flit),
    .xb_tx_credit (xb_tx_credit),
    .send_valid   (send_valid),
    .send_node    (send_node)
  );

  // --------------------------------------------------------------------------
  // Delivery
  // --------------------------------------------------------------------------

  wgr_slice_delivery u_delivery (
    .clk           (clk),
    .rst_n         (rst_q_n),
    .out_rst_n     (rst_n),
    .scan_en       (scan_en),
    .xb_rx_valid   (xb_rx_valid),
    .xb_rx_flit    (xb_rx_flit),
    .xb_rx_credit  (xb_rx_credit),
    .local_valid   (local_valid),
    .local_ready   (local_ready),
    .local_flit    (local_flit),
    .eng_out_valid (eng_out_valid),
    .eng_out_ready (eng_out_ready),
    .eng_out_flit  (eng_out_flit),
    .idle          (delivery_idle)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
