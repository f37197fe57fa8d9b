// ============================================================================
// wgr_slice_delivery.sv  --  crossbar arrivals and local records to the engine
// ============================================================================

module wgr_slice_delivery
  import wgr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              out_rst_n,
  input  logic              scan_en,

  // Crossbar receive
  input  logic              xb_rx_valid,
  input  logic [FLIT_W-1:0] xb_rx_flit,
  output logic              xb_rx_credit,

  // Local records from ingress
  input  logic              local_valid,
  output logic              local_ready,
  input  logic [FLIT_W-1:0] local_flit,

  // Engine delivery
  output logic              eng_out_valid,
  input  logic              eng_out_ready,
  output logic [FLIT_W-1:0] eng_out_flit,

  output logic              idle
);

  localparam int DELIVERY_COUNT_W = $clog2(DELIVERY_DEPTH + 1);
  localparam int LOCAL_COUNT_W    = $clog2(LOCAL_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Crossbar capture
  // --------------------------------------------------------------------------

  logic              capture_valid;
  logic [FLIT_W-1:0] capture_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= xb_rx_valid;
    end
  end

  // The capture register loads on the free clock with xb_rx_valid as its
  // enable. The enable reaches the slice 613 ps into the cycle, and a clock
  // gate, clocked about 220 ps ahead of the flops it feeds, left it no setup
  // time (sign-off, runs 15 and 17); an enable flop has the whole cycle.
  always_ff @(posedge clk) begin
    if (xb_rx_valid) begin
      capture_flit <= xb_rx_flit;
    end
  end

  // --------------------------------------------------------------------------
  // Delivery FIFO
  // --------------------------------------------------------------------------

  localparam logic [DELIVERY_DEPTH-1:0] DELIVERY_FIRST = DELIVERY_DEPTH'(1);

  logic [DELIVERY_DEPTH-1:0]             delivery_write_slot;
  logic [DELIVERY_DEPTH-1:0]             delivery_read_slot;
  logic [DELIVERY_COUNT_W-1:0]           delivery_count;
  logic [DELIVERY_COUNT_W-1:0]           delivery_count_next;
  logic [DELIVERY_DEPTH-1:0][FLIT_W-1:0] delivery_flit;
  logic [DELIVERY_DEPTH-1:0]             delivery_clk;
  logic                                  delivery_empty;
  logic                                  delivery_push;
  logic                                  delivery_pop;
  logic                                  bypass;
  logic                                  xbar_pop;

  // While the FIFO is empty a flit goes straight from the capture register
  // to the engine register, so its credit returns an edge earlier and the
  // delivery credit loop is five edges.
  assign bypass              = xbar_pop && delivery_empty;
  assign delivery_push       = capture_valid && !bypass;
  assign delivery_pop        = xbar_pop && !delivery_empty;
  assign delivery_count_next = delivery_count + DELIVERY_COUNT_W'(delivery_push) - DELIVERY_COUNT_W'(delivery_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivery_write_slot <= DELIVERY_FIRST;
      delivery_read_slot  <= DELIVERY_FIRST;
      delivery_count      <= '0;
      delivery_empty      <= 1'b1;
    end else begin
      if (delivery_push) begin
        delivery_write_slot <= {delivery_write_slot[DELIVERY_DEPTH-2:0], delivery_write_slot[DELIVERY_DEPTH-1]};
      end
      if (delivery_pop) begin
        delivery_read_slot <= {delivery_read_slot[DELIVERY_DEPTH-2:0], delivery_read_slot[DELIVERY_DEPTH-1]};
      end
      delivery_count <= delivery_count_next;
      delivery_empty <= delivery_count_next == '0;
    end
  end

  // The crossbar never holds more credits than free entries, so the entry
  // under the write slot is free whenever a flit is captured. Writing it
  // before the bypass is known keeps eng_out_ready off the gate enables.
  for (genvar slot = 0; slot < DELIVERY_DEPTH; slot++) begin : g_delivery
    logic [FLIT_W-1:0] entry_flit;

    wgr_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid && delivery_write_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (delivery_clk[slot])
    );

    always_ff @(posedge delivery_clk[slot]) begin
      entry_flit <= capture_flit;
    end

    assign delivery_flit[slot] = entry_flit;
  end

  // --------------------------------------------------------------------------
  // Local FIFO
  // --------------------------------------------------------------------------

  localparam logic [LOCAL_DEPTH-1:0] LOCAL_FIRST = LOCAL_DEPTH'(1);

  logic [LOCAL_DEPTH-1:0]             local_write_slot;
  logic [LOCAL_DEPTH-1:0]             local_read_slot;
  logic [LOCAL_COUNT_W-1:0]           local_count;
  logic [LOCAL_COUNT_W-1:0]           local_count_next;
  logic                               local_available;
  logic [LOCAL_DEPTH-1:0][FLIT_W-1:0] local_entry;
  logic [LOCAL_DEPTH-1:0]             local_clk;
  logic                               local_push;
  logic                               local_pop;

  assign local_ready      = local_count != LOCAL_COUNT_W'(LOCAL_DEPTH);
  assign local_push       = local_valid && local_ready;
  assign local_count_next = local_count + LOCAL_COUNT_W'(local_push) - LOCAL_COUNT_W'(local_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_write_slot <= LOCAL_FIRST;
      local_read_slot  <= LOCAL_FIRST;
      local_count      <= '0;
      local_available  <= 1'b0;
    end else begin
      if (local_push) begin
        local_write_slot <= {local_write_slot[LOCAL_DEPTH-2:0], local_write_slot[LOCAL_DEPTH-1]};
      end
      if (local_pop) begin
        local_read_slot <= {local_read_slot[LOCAL_DEPTH-2:0], local_read_slot[LOCAL_DEPTH-1]};
      end
      local_count     <= local_count_next;
      local_available <= local_count_next != '0;
    end
  end

  for (genvar slot = 0; slot < LOCAL_DEPTH; slot++) begin : g_local
    logic [FLIT_W-1:0] entry_flit;

    wgr_clock_gate u_gate (
      .clk         (clk),
      .enable      (local_push && local_write_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (local_clk[slot])
    );

    always_ff @(posedge local_clk[slot]) begin
      entry_flit <= local_flit;
    end

    assign local_entry[slot] = entry_flit;
  end

  // --------------------------------------------------------------------------
  // Merge into the engine output register
  // --------------------------------------------------------------------------

  logic                      xbar_available;
  logic                      prefer_local;
  logic                      pick_local;
  logic                      pick_delivery;
  logic                      pick_capture;
  logic [LOCAL_DEPTH-1:0]    local_select;
  logic [DELIVERY_DEPTH-1:0] delivery_select;
  logic                      out_free;
  logic                      load;
  logic [FLIT_W-1:0]         next_flit;
  logic                      out_clk;

  assign xbar_available  = capture_valid || !delivery_empty;

  // Every select below comes from registered state alone
  assign pick_local      = local_available && (prefer_local || !xbar_available);
  assign pick_delivery   = !pick_local && !delivery_empty;
  assign pick_capture    = !pick_local && delivery_empty;
  assign local_select    = local_read_slot & {LOCAL_DEPTH{pick_local}};
  assign delivery_select = delivery_read_slot & {DELIVERY_DEPTH{pick_delivery}};

  always_comb begin
    next_flit = capture_flit & {FLIT_W{pick_capture}};
    for (int slot = 0; slot < LOCAL_DEPTH; slot++) begin
      next_flit = next_flit | (local_entry[slot] & {FLIT_W{local_select[slot]}});
    end
    for (int slot = 0; slot < DELIVERY_DEPTH; slot++) begin
      next_flit = next_flit | (delivery_flit[slot] & {FLIT_W{delivery_select[slot]}});
    end
  end

  assign out_free  = !eng_out_valid || eng_out_ready;
  assign load      = out_free && (local_available || xbar_available);
  assign local_pop = load && pick_local;
  assign xbar_pop  = load && !pick_local;

  // Round robin between the two sources
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_local <= 1'b0;
    end else if (load) begin
      prefer_local <= !pick_local;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      eng_out_valid <= 1'b0;
      xb_rx_credit  <= 1'b0;
    end else begin
      eng_out_valid <= local_available || xbar_available || (eng_out_valid && !eng_out_ready);
      xb_rx_credit  <= xbar_pop;
    end
  end

  wgr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    eng_out_flit <= next_flit;
  end

  assign idle = !capture_valid && delivery_empty && !local_available && !eng_out_valid;

endmodule
