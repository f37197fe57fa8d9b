// ============================================================================
// wgr_regs.sv  --  core-domain register block and slice configuration
// ============================================================================

module wgr_regs
  import wgr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Request from the APB domain
  input  logic                           apb_req,
  input  logic                           apb_req_write,
  input  logic [13:0]                    apb_req_addr,
  input  logic [31:0]                    apb_req_wdata,
  output logic                           apb_ack,
  output logic [31:0]                    apb_ack_rdata,
  output logic                           core_active,
  input  logic                           core_active_echo,

  // Slice configuration
  output logic [ENGINES-1:0]             cfg_req_valid,
  output logic                           cfg_req_write,
  output logic                           cfg_req_target,
  output logic [NODE_W-1:0]              cfg_req_node,
  output logic [MAP_W-1:0]               cfg_req_wdata,
  input  logic [ENGINES-1:0]             cfg_rsp_valid,
  input  logic [ENGINES*MAP_W-1:0]       cfg_rsp_rdata,
  output logic                           cfg_enable,
  output logic [CLASSES*THRESHOLD_W-1:0] cfg_threshold,

  // Status sources
  input  logic                           clear_done,
  input  logic                           router_idle,
  input  logic                           link_up,
  input  logic                           peer_up,
  input  logic [PORTS*PRESSURE_W-1:0]    pressure,

  // Link credits
  output logic [4:0]                     d2d_credits
);

  // Register words
  localparam logic [3:0] CTRL_WORD        = 4'h0;
  localparam logic [3:0] STATUS_WORD      = 4'h1;
  localparam logic [3:0] D2D_CREDITS_WORD = 4'h2;
  localparam logic [1:0] THRESHOLD_GROUP  = 2'b01;

  localparam logic [4:0] D2D_CREDITS_RESET = 5'd16;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SLICE_WAIT
  } state_t;

  state_t                    state;
  logic                      rst_q_n;
  logic                      req_sync;
  logic                      echo_sync;
  logic                      echo_low_q;
  logic                      start;
  logic                      busy;
  logic                      abandoned;
  logic                      finish;
  logic                      capture_clk;
  logic                      write_q;
  logic [13:0]               addr_q;
  logic [31:0]               wdata_q;
  logic                      local_space;
  logic                      broadcast;
  logic                      counter_space;
  logic [1:0]                slice_select;
  logic [ENGINES-1:0]        slice_mask;
  logic [ENGINES-1:0]        pending;
  logic [ENGINES-1:0]        pending_next;
  logic                      local_write;
  logic [31:0]               local_rdata;
  logic [3:0]                local_word;
  logic [THRESHOLD_W-1:0]    threshold_read;
  logic [PRESSURE_W-1:0]     pressure_read;
  logic [MAP_W-1:0]          slice_select_rdata;
  logic [MAP_W-1:0]          slice_rdata;
  logic                      read_clk;
  logic [CLASSES-1:0]        threshold_enable;

  // Logic reset
  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // Request and echo synchronizers
  // Both come out of reset at 1. core_active then rises only once the front
  // end's echo of it has been seen low at two clk edges in a row and the
  // request is low at the second, so the front end sees every core reset,
  // however short, and no request raised before it is served after it.
  // The front end can raise the request on the pclk edge at which the echo
  // falls, and the two synchronizers can deliver those changes one clk edge
  // apart in either order. Once the front end's view of core_active is low
  // it raises no request, so the request is settled from that edge on, and
  // one clk edge after the echo's fall is seen, the request synchronizer
  // shows it.
  wgr_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_q_n),
    .async_in (apb_req),
    .sync_out (req_sync)
  );

  wgr_sync #(
    .RESET_VALUE (1'b1)
  ) u_echo_sync (
    .clk      (clk),
    .rst_n    (rst_q_n),
    .async_in (core_active_echo),
    .sync_out (echo_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      echo_low_q <= 1'b0;
    end else begin
      echo_low_q <= !echo_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= core_active || (!echo_sync && echo_low_q && !req_sync);
    end
  end

  // Request capture
  // The APB side holds its request fields stable while the request is high.
  assign start = state == IDLE && core_active && req_sync && !apb_ack;

  wgr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_q <= apb_req_write;
    addr_q  <= apb_req_addr;
    wdata_q <= apb_req_wdata;
  end

  // Address decode
  assign local_space   = addr_q[13:4] == '0;
  assign broadcast     = addr_q[13:8] == 6'b000100;
  assign counter_space = addr_q[13:10] == 4'b0011;
  assign slice_select  = broadcast ? 2'd0 : addr_q[9:8];
  assign slice_mask    = broadcast && write_q ? '1 : ENGINES'(1) << slice_select;

  // Access sequence
  assign busy         = state != IDLE;
  assign pending_next = pending & ~cfg_rsp_valid;
  assign finish       = (state == DECODE && local_space) || (state == SLICE_WAIT && pending_next == '0);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      state     <= IDLE;
      abandoned <= 1'b0;
      pending   <= '0;
    end else begin
      abandoned <= !start && (abandoned || (busy && !req_sync));
      pending   <= pending_next;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (local_space) begin
            state <= IDLE;
          end else begin
            state   <= SLICE_WAIT;
            pending <= slice_mask;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Acknowledge
  // A request that fell while it was being served was abandoned by an APB
  // reset. It still completes here but is not acknowledged, so that its
  // acknowledge cannot answer the next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_ack <= 1'b0;
    end else if (apb_ack) begin
      apb_ack <= req_sync;
    end else begin
      apb_ack <= finish && req_sync && !abandoned;
    end
  end

  // Slice requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_valid <= '0;
    end else if (state == DECODE && !local_space) begin
      cfg_req_valid <= slice_mask;
    end else begin
      cfg_req_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      cfg_req_target <= counter_space;
    end
  end

  assign cfg_req_write = write_q;
  assign cfg_req_node  = addr_q[NODE_W-1:0];
  assign cfg_req_wdata = wdata_q;

  // Control registers
  assign local_write = state == DECODE && local_space && write_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      cfg_enable  <= 1'b0;
      d2d_credits <= D2D_CREDITS_RESET;
    end else if (local_write && local_word == CTRL_WORD) begin
      cfg_enable <= wdata_q[0];
    end else if (local_write && local_word == D2D_CREDITS_WORD) begin
      d2d_credits <= wdata_q[4:0];
    end
  end

  // Class thresholds
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : gen_threshold
    logic                   threshold_clk;
    logic [THRESHOLD_W-1:0] threshold;

    assign threshold_enable[class_index] = !rst_q_n || (local_write && addr_q[3:2] == THRESHOLD_GROUP && addr_q[1:0] == class_index);

    wgr_clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      (threshold_enable[class_index]),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!rst_q_n) begin
        threshold <= '1;
      end else begin
        threshold <= wdata_q[THRESHOLD_W-1:0];
      end
    end

    assign cfg_threshold[class_index*THRESHOLD_W +: THRESHOLD_W] = threshold;
  end

  // Local read mux
  assign local_word     = addr_q[3:0];
  assign threshold_read = cfg_threshold[addr_q[1:0]*THRESHOLD_W +: THRESHOLD_W];
  assign pressure_read  = pressure[addr_q[2:0]*PRESSURE_W +: PRESSURE_W];

  always_comb begin
    case (local_word)
      CTRL_WORD:                    local_rdata = 32'(cfg_enable);
      STATUS_WORD:                  local_rdata = 32'({peer_up, link_up, router_idle, clear_done});
      D2D_CREDITS_WORD:             local_rdata = 32'(d2d_credits);
      4'h4, 4'h5, 4'h6, 4'h7:       local_rdata = 32'(threshold_read);
      4'h8, 4'h9, 4'hA, 4'hB, 4'hC: local_rdata = 32'(pressure_read);
      default:                      local_rdata = '0;
    endcase
  end

  // Slice read data
  // Counter reads return the 9-bit count with the upper bits clear.
  assign slice_select_rdata = cfg_rsp_rdata[slice_select*MAP_W +: MAP_W];
  assign slice_rdata        = cfg_req_target ? MAP_W'(slice_select_rdata[INFLIGHT_W-1:0]) : slice_select_rdata;

  // Read data
  wgr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (state == DECODE) begin
      apb_ack_rdata <= local_rdata;
    end else begin
      apb_ack_rdata <= slice_rdata;
    end
  end

endmodule
