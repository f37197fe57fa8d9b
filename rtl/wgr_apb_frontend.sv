// ============================================================================
// wgr_apb_frontend.sv  --  APB slave with request handshake to the core
// ============================================================================

module wgr_apb_frontend (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Request to the core domain
  output logic        req,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        core_active,
  output logic        core_active_echo
);

  // Register words
  localparam logic [3:0] CTRL_WORD        = 4'h0;
  localparam logic [3:0] STATUS_WORD      = 4'h1;
  localparam logic [3:0] D2D_CREDITS_WORD = 4'h2;
  localparam logic [1:0] THRESHOLD_GROUP  = 2'b01;
  localparam logic [3:0] PRESSURE_FIRST   = 4'h8;
  localparam logic [3:0] PRESSURE_LAST    = 4'hC;

  logic        rst_q_n;
  logic        ack_sync;
  logic        core_active_sync;
  logic        inactive_seen;
  logic [3:0]  word;
  logic        local_space;
  logic        local_writable;
  logic        local_readonly;
  logic        node_space;
  logic        counter_space;
  logic        writable;
  logic        readable;
  logic        decode_error;
  logic        access;
  logic        reject;
  logic        start;
  logic        abort;
  logic        complete;
  logic        respond;
  logic        hold_enable;
  logic        hold_clk;
  logic        read_enable;
  logic        read_clk;

  // Logic reset
  always_ff @(posedge pclk) begin
    rst_q_n <= rst_n;
  end

  // Crossings from the core
  // The acknowledge comes out of reset at 1, so the front end raises no
  // request until it has seen it low. An acknowledge still held for an
  // access abandoned by this reset is then never taken for a new one.
  wgr_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (rst_q_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // core_active is sampled through the APB reset as well, so that its echo
  // and the view of the core stay true whatever presetn does.
  wgr_sync u_core_active_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (core_active),
    .sync_out (core_active_sync)
  );

  // A request can rise on the edge at which the echo falls. The core takes
  // the echo as low only at the second clk edge that sees it low, by which
  // time its own synchronizer shows that request.
  assign core_active_echo = core_active_sync;

  // Core seen inactive during this transfer
  // From its setup phase on. After a core reset the core becomes active
  // only once this echo is low, so every core reset that overlaps a
  // transfer shows here as core_active low at one of its edges.
  always_ff @(posedge pclk) begin
    inactive_seen <= apb_psel && ((inactive_seen && apb_penable) || !core_active_sync);
  end

  // Address decode
  assign word           = apb_paddr[5:2];
  assign local_space    = apb_paddr[15:6] == '0;
  assign local_writable = local_space && (word == CTRL_WORD || word == D2D_CREDITS_WORD || word[3:2] == THRESHOLD_GROUP);
  assign local_readonly = local_space && (word == STATUS_WORD || (word >= PRESSURE_FIRST && word <= PRESSURE_LAST));
  assign node_space     = apb_paddr[15:10] == 6'b000100 || apb_paddr[15:12] == 4'b0010;
  assign counter_space  = apb_paddr[15:12] == 4'b0011;
  assign writable       = local_writable || node_space;
  assign readable       = writable || local_readonly || counter_space;
  assign decode_error   = apb_pwrite ? !writable : !readable;

  // Transfer control
  assign access   = apb_psel && apb_penable && !apb_pready && !req && rst_q_n;
  assign reject   = access && (decode_error || !core_active_sync || inactive_seen);
  assign start    = access && !decode_error && core_active_sync && !inactive_seen && !ack_sync;
  assign abort    = req && !core_active_sync;
  assign complete = req && core_active_sync && ack_sync;
  assign respond  = reject || abort || complete;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      req         <= start || (req && !abort && !complete);
      apb_pready  <= respond;
      apb_pslverr <= reject || abort;
    end
  end

  // Held request
  // Loaded through the setup and access phases while no request is out, so
  // it never changes on the edge that raises the request.
  assign hold_enable = apb_psel && !req;

  wgr_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_write <= apb_pwrite;
    req_addr  <= apb_paddr[15:2];
    req_wdata <= apb_pwdata;
  end

  // Read data, zero outside the last cycle of a read
  assign read_enable = respond || apb_pready || !rst_n;

  wgr_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n || !complete || req_write) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= ack_rdata;
    end
  end

endmodule
