// ============================================================================
// wgr_slice_nodemap.sv  --  node map SRAM, clear and port arbitration
// ============================================================================

module wgr_slice_nodemap
  import wgr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              clear_done,

  // Configuration access
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [NODE_W-1:0] cfg_node,
  input  logic [MAP_W-1:0]  cfg_wdata,
  output logic              cfg_grant,

  // Ingress lookup
  input  logic              lookup_valid,
  input  logic [NODE_W-1:0] lookup_node,
  output logic              lookup_grant,

  // Read data, valid in the cycle after a granted read
  output logic [MAP_W-1:0]  rdata
);

  logic [NODE_W-1:0] clear_node;
  logic              clearing;
  logic              ram_enable;
  logic              ram_write;
  logic [NODE_W-1:0] ram_addr;
  logic [MAP_W-1:0]  ram_wdata;

  // Hardware clear
  assign clearing = !clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_node <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_node <= clear_node + 1'b1;
      clear_done <= &clear_node;
    end
  end

  // Port arbitration
  assign cfg_grant    = cfg_valid && clear_done;
  assign lookup_grant = lookup_valid && clear_done && !cfg_valid;

  assign ram_enable = clearing || cfg_grant || lookup_grant;
  assign ram_write  = clearing || (cfg_grant && cfg_write);
  assign ram_addr   = clearing ? clear_node : (cfg_valid ? cfg_node : lookup_node);
  assign ram_wdata  = clearing ? '0 : cfg_wdata;

  wgr_sram_256x32 u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (rdata)
  );

endmodule
