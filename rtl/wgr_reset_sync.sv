// ============================================================================
// wgr_reset_sync.sv  --  reset synchronizer, both edges on the clock
// ============================================================================

module wgr_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // Assertion is synchronized as well as release, so that every handshake
  // output closes on a clock edge and never inside a receiver's setup window.
  logic meta;

  always_ff @(posedge clk) begin
    meta       <= async_rst_n;
    sync_rst_n <= meta;
  end

endmodule
