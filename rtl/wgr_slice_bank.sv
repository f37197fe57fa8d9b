// ============================================================================
// wgr_slice_bank.sv  --  egress queue bank, SRAM FIFO with head buffer
// ============================================================================

module wgr_slice_bank
  import wgr_pkg::*;
#(
  parameter bit STORE_PEER = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Ingress commit
  input  logic                   push_valid,
  output logic                   push_ready,
  input  logic [FLIT_W-1:0]      push_flit,
  input  logic [PEER_W-1:0]      push_peer,

  // Scheduler
  output logic                   head_valid,
  output logic [FLIT_W-1:0]      head_flit,
  output logic [PEER_W-1:0]      head_peer,
  input  logic                   pop,

  // Status
  output logic [OCCUPANCY_W-1:0] occupancy,
  output logic                   empty
);

  localparam int ADDR_W  = $clog2(BANK_DEPTH);
  localparam int COUNT_W = $clog2(HEAD_DEPTH + 1);

  logic [ADDR_W-1:0]     write_pointer;
  logic [ADDR_W-1:0]     read_pointer;
  logic [ADDR_W:0]       sram_count;
  logic                  read_returning;
  logic [COUNT_W-1:0]    head_count;
  logic [COUNT_W-1:0]    head_claimed;
  logic [HEAD_DEPTH-1:0] fill_slot;
  logic [HEAD_DEPTH-1:0] drain_slot;

  logic                  sram_empty;
  logic                  sram_full;
  logic                  head_room;
  logic                  sram_read;
  logic                  sram_write;
  logic                  push_accept;
  logic                  bypass;
  logic [HEAD_DEPTH-1:0] bypass_slot;
  logic [HEAD_DEPTH-1:0] load_from_sram;
  logic [HEAD_DEPTH-1:0] load_from_push;
  logic [ADDR_W-1:0]     sram_address;
  logic [FLIT_W-1:0]     sram_rdata;
  logic [PEER_W-1:0]     sram_rpeer;

  logic [HEAD_DEPTH-1:0][FLIT_W-1:0] slot_flit;
  logic [HEAD_DEPTH-1:0][PEER_W-1:0] slot_peer;

  // ==========================================================================
  // Port decisions
  // ==========================================================================

  // The SRAM read and push_ready use registered state only. A read is issued
  // while the head buffer, counting a read still returning, has a free entry,
  // so the SRAM port use of each cycle is known when the cycle starts and
  // push_ready never depends on pop.
  assign sram_empty = sram_count == '0;
  assign sram_full  = sram_count[ADDR_W];
  assign head_room  = head_claimed < COUNT_W'(HEAD_DEPTH);
  assign sram_read  = !sram_empty && head_room;
  assign push_ready = !sram_read && !sram_full;

  // A record bypasses the SRAM into the head buffer when there is head room,
  // which with push_ready high means that the SRAM holds none. A record
  // bypassing while the last SRAM read returns takes the entry after the
  // returning one on the same edge, so order holds and the stream keeps one
  // flit a cycle.
  assign push_accept = push_valid && push_ready;
  assign bypass      = push_accept && head_room;
  assign sram_write  = push_accept && !head_room;

  // ==========================================================================
  // SRAM
  // ==========================================================================

  assign sram_address = sram_read ? read_pointer : write_pointer;

  wgr_sram_256x128 u_sram (
    .clk    (clk),
    .enable (sram_read || sram_write),
    .write  (sram_write),
    .addr   (sram_address),
    .wdata  (push_flit),
    .rdata  (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      sram_count     <= '0;
      read_returning <= 1'b0;
    end else begin
      write_pointer  <= write_pointer + sram_write;
      read_pointer   <= read_pointer + sram_read;
      sram_count     <= sram_count + sram_write - sram_read;
      read_returning <= sram_read;
    end
  end

  // ==========================================================================
  // Peer store
  // ==========================================================================

  // Bank 0 keeps the peer engine beside the SRAM, one entry per address
  if (STORE_PEER) begin : g_peer

    logic [BANK_DEPTH-1:0][PEER_W-1:0] stored_peer;

    for (genvar address = 0; address < BANK_DEPTH; address++) begin : g_entry
      logic [PEER_W-1:0] entry_peer;

      // Enable flops on the free clock: a clock gate for each two-bit entry
      // split the tree into hundreds of small branches (run record 08).
      always_ff @(posedge clk) begin
        if (sram_write && write_pointer == address) begin
          entry_peer <= push_peer;
        end
      end

      assign stored_peer[address] = entry_peer;
    end

    // Read by the low address half inside each group, then by group
    localparam int HALF_W = ADDR_W / 2;
    localparam int GROUPS = 1 << HALF_W;

    logic [GROUPS-1:0]             read_high;
    logic [GROUPS-1:0]             read_low;
    logic [GROUPS-1:0][PEER_W-1:0] group_peer;
    logic [PEER_W-1:0]             read_peer;

    assign read_high = GROUPS'(1) << read_pointer[ADDR_W-1:HALF_W];
    assign read_low  = GROUPS'(1) << read_pointer[HALF_W-1:0];

    always_comb begin
      group_peer = '0;
      for (int address = 0; address < BANK_DEPTH; address++) begin
        group_peer[address / GROUPS] = group_peer[address / GROUPS] | (stored_peer[address] & {PEER_W{read_low[address % GROUPS]}});
      end
      read_peer = '0;
      for (int group = 0; group < GROUPS; group++) begin
        read_peer = read_peer | (group_peer[group] & {PEER_W{read_high[group]}});
      end
    end

    // Captured on every edge, used only on the edge after a read
    always_ff @(posedge clk) begin
      sram_rpeer <= read_peer;
    end

  end else begin : g_no_peer

    assign sram_rpeer = '0;

  end

  // ==========================================================================
  // Head buffer
  // ==========================================================================

  // Entries fill and drain in rotation. A bypassing record takes the entry
  // after a returning read.
  assign bypass_slot = read_returning ? {fill_slot[HEAD_DEPTH-2:0], fill_slot[HEAD_DEPTH-1]} : fill_slot;

  for (genvar slot = 0; slot < HEAD_DEPTH; slot++) begin : g_head
    logic              entry_clk;
    logic [FLIT_W-1:0] entry_flit;

    assign load_from_sram[slot] = read_returning && fill_slot[slot];
    assign load_from_push[slot] = bypass && bypass_slot[slot];

    wgr_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_from_sram[slot] || load_from_push[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_flit <= load_from_sram[slot] ? sram_rdata : push_flit;
    end

    assign slot_flit[slot] = entry_flit;

    if (STORE_PEER) begin : g_peer
      logic [PEER_W-1:0] entry_peer;

      always_ff @(posedge entry_clk) begin
        entry_peer <= load_from_sram[slot] ? sram_rpeer : push_peer;
      end

      assign slot_peer[slot] = entry_peer;
    end else begin : g_no_peer
      assign slot_peer[slot] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot    <= HEAD_DEPTH'(1);
      drain_slot   <= HEAD_DEPTH'(1);
      head_count   <= '0;
      head_claimed <= '0;
    end else begin
      if (bypass) begin
        fill_slot <= {bypass_slot[HEAD_DEPTH-2:0], bypass_slot[HEAD_DEPTH-1]};
      end else begin
        fill_slot <= bypass_slot;
      end
      if (pop) begin
        drain_slot <= {drain_slot[HEAD_DEPTH-2:0], drain_slot[HEAD_DEPTH-1]};
      end
      head_count   <= head_count + read_returning + bypass - pop;
      head_claimed <= head_claimed + (sram_read || bypass) - pop;
    end
  end

  // Head output
  assign head_valid = head_count != '0;

  always_comb begin
    head_flit = '0;
    head_peer = '0;
    for (int slot = 0; slot < HEAD_DEPTH; slot++) begin
      head_flit = head_flit | (slot_flit[slot] & {FLIT_W{drain_slot[slot]}});
      head_peer = head_peer | (slot_peer[slot] & {PEER_W{drain_slot[slot]}});
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + push_accept - pop;
    end
  end

  assign empty = occupancy == '0;

endmodule
