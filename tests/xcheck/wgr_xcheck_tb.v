// ============================================================================
// wgr_xcheck_tb.v  --  four-state reset check of the router's controls
// ============================================================================

`timescale 1ps/1ps

module wgr_xcheck_tb;

  localparam CLK_PS       = 943;
  localparam PCLK_PS      = 10000;
  localparam RESET_CYCLES = 16;
  localparam CHECK_CYCLES = 600;

  reg clk  = 1'b0;
  reg pclk = 1'b0;
  reg rst_n   = 1'b0;
  reg presetn = 1'b0;

  always #(CLK_PS / 2) clk = ~clk;
  always #(PCLK_PS / 2) pclk = ~pclk;

  // Quiet inputs
  reg          in_valid    = 1'b0;
  reg  [127:0] in_flit     = 128'd0;
  reg          out_ready   = 1'b1;
  reg          peer_up     = 1'b0;
  reg          tx_credit   = 1'b0;
  reg          rx_valid    = 1'b0;
  reg  [1:0]   rx_dest     = 2'd0;
  reg  [127:0] rx_flit     = 128'd0;
  reg          psel        = 1'b0;
  reg          penable     = 1'b0;
  reg          pwrite      = 1'b0;
  reg  [15:0]  paddr       = 16'd0;
  reg  [31:0]  pwdata      = 32'd0;
  reg  [8:0]   scan_in     = 9'd0;

  // Control outputs under test
  wire [3:0]   in_ready;
  wire [3:0]   out_valid;
  wire         tx_valid;
  wire         rx_credit;
  wire         link_up;
  wire         pready;
  wire         pslverr;
  wire [31:0]  prdata;
  wire [127:0] out_flit [0:3];
  wire [127:0] tx_flit;
  wire [1:0]   tx_dest;
  wire [8:0]   scan_out;

  wgr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .eng0_in_valid  (in_valid),
    .eng0_in_ready  (in_ready[0]),
    .eng0_in_flit   (in_flit),
    .eng0_out_valid (out_valid[0]),
    .eng0_out_ready (out_ready),
    .eng0_out_flit  (out_flit[0]),
    .eng1_in_valid  (in_valid),
    .eng1_in_ready  (in_ready[1]),
    .eng1_in_flit   (in_flit),
    .eng1_out_valid (out_valid[1]),
    .eng1_out_ready (out_ready),
    .eng1_out_flit  (out_flit[1]),
    .eng2_in_valid  (in_valid),
    .eng2_in_ready  (in_ready[2]),
    .eng2_in_flit   (in_flit),
    .eng2_out_valid (out_valid[2]),
    .eng2_out_ready (out_ready),
    .eng2_out_flit  (out_flit[2]),
    .eng3_in_valid  (in_valid),
    .eng3_in_ready  (in_ready[3]),
    .eng3_in_flit   (in_flit),
    .eng3_out_valid (out_valid[3]),
    .eng3_out_ready (out_ready),
    .eng3_out_flit  (out_flit[3]),
    .d2d_tx_valid   (tx_valid),
    .d2d_tx_dest    (tx_dest),
    .d2d_tx_flit    (tx_flit),
    .d2d_tx_credit  (tx_credit),
    .d2d_rx_valid   (rx_valid),
    .d2d_rx_dest    (rx_dest),
    .d2d_rx_flit    (rx_flit),
    .d2d_rx_credit  (rx_credit),
    .d2d_link_up    (link_up),
    .d2d_peer_up    (peer_up),
    .apb_psel       (psel),
    .apb_penable    (penable),
    .apb_pwrite     (pwrite),
    .apb_paddr      (paddr),
    .apb_pwdata     (pwdata),
    .apb_prdata     (prdata),
    .apb_pready     (pready),
    .apb_pslverr    (pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Controls and read data must be known in every cycle after reset
  wire [14:0] controls = {in_ready, out_valid, tx_valid, rx_credit, link_up, pready, pslverr, |prdata};
  integer errors = 0;
  integer cycle;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge pclk);
    @(posedge pclk);
    @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      if (^controls === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("XCHECK unknown control at cycle %0d after reset: %b", cycle, controls);
        end
      end
    end

    if (errors == 0) begin
      $display("XCHECK PASS %0d cycles, %0d controls known", CHECK_CYCLES, 15);
    end else begin
      $display("XCHECK FAIL %0d cycles with an unknown control", errors);
    end
    $finish;
  end

endmodule
