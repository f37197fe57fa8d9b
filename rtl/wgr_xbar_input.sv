// ============================================================================
// wgr_xbar_input.sv  --  crossbar input buffer with age-ordered requests
// ============================================================================

module wgr_xbar_input
  import wgr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_q_n,
  input  logic              scan_en,

  // Sender side
  input  logic              in_valid,
  input  logic [DEST_W-1:0] in_dest,
  input  logic [PEER_W-1:0] in_peer,
  input  logic [FLIT_W-1:0] in_flit,
  output logic              in_credit,

  // Allocator side
  output logic [PORTS-1:0]  request,
  input  logic [PORTS-1:0]  grant,

  // Switch side
  output logic [PEER_W-1:0] read_peer,
  output logic [FLIT_W-1:0] read_flit,
  output logic              occupied
);

  localparam int DEPTH = XBAR_DEPTH;

  // Entry storage
  logic [DEPTH-1:0]              entry_clk;
  logic [PEER_W-1:0]             entry_peer [DEPTH];
  logic [FLIT_W-1:0]             entry_flit [DEPTH];

  // Entry state
  logic [PORTS-1:0]              waiting [DEPTH];
  logic [DEPTH-1:0]              entry_granted;
  logic [DEPTH-1:0]              entry_used;
  logic [DEPTH-1:0]              older [DEPTH];

  // Write side
  logic [DEPTH-1:0]              write_slot;
  logic [DEPTH-1:0]              write_enable;
  logic                          free_seen;
  logic [PORTS-1:0]              arrival;

  // Selection
  logic [DEPTH-1:0]              oldest [PORTS];
  logic [PORTS-1:0]              more_waiting;
  logic [PORTS-1:0]              request_next;
  logic [DEPTH-1:0]              granted_next;

  // Write slot
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_used[entry] = entry_granted[entry] | (|waiting[entry]);
    end
  end

  always_comb begin
    free_seen = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      write_slot[entry] = !entry_used[entry] & !free_seen;
      free_seen         = free_seen | !entry_used[entry];
    end
  end

  assign write_enable = write_slot & {DEPTH{in_valid}};

  always_comb begin
    for (int output_port = 0; output_port < PORTS; output_port++) begin
      arrival[output_port] = in_valid & (in_dest == DEST_W'(output_port));
    end
  end

  // Entry registers, clocked on write
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [PEER_W-1:0] stored_peer;
    logic [FLIT_W-1:0] stored_flit;

    wgr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      stored_peer <= in_peer;
      stored_flit <= in_flit;
    end

    assign entry_peer[entry] = stored_peer;
    assign entry_flit[entry] = stored_flit;
  end

  // Age order, one bit for each pair of entries. The bits have no reset,
  // because a pair is ordered again whenever either entry is written.
  for (genvar first = 0; first < DEPTH; first++) begin : g_age
    assign older[first][first] = 1'b0;

    for (genvar second = first + 1; second < DEPTH; second++) begin : g_pair
      logic first_older;

      always_ff @(posedge clk) begin
        if (write_enable[second]) begin
          first_older <= 1'b1;
        end else if (write_enable[first]) begin
          first_older <= 1'b0;
        end
      end

      assign older[first][second] = first_older;
      assign older[second][first] = !first_older;
    end
  end

  // Oldest waiting entry for each output
  always_comb begin
    for (int output_port = 0; output_port < PORTS; output_port++) begin
      more_waiting[output_port] = 1'b0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        oldest[output_port][entry] = waiting[entry][output_port];
        for (int other = 0; other < DEPTH; other++) begin
          if (waiting[other][output_port] && older[other][entry]) begin
            oldest[output_port][entry] = 1'b0;
          end
        end
        more_waiting[output_port] = more_waiting[output_port] | (waiting[entry][output_port] & !oldest[output_port][entry]);
      end
    end
  end

  // The request is a register of its own, so the allocator starts at a flop.
  // A granted output keeps requesting only for a second entry or an arrival.
  always_comb begin
    for (int output_port = 0; output_port < PORTS; output_port++) begin
      request_next[output_port] = arrival[output_port] | (grant[output_port] ? more_waiting[output_port] : request[output_port]);
    end
  end

  always_comb begin
    granted_next = '0;
    for (int output_port = 0; output_port < PORTS; output_port++) begin
      granted_next = granted_next | (oldest[output_port] & {DEPTH{grant[output_port]}});
    end
  end

  // Entry leaves the request set at its grant and is freed one edge later
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        waiting[entry] <= '0;
      end
      request       <= '0;
      entry_granted <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        for (int output_port = 0; output_port < PORTS; output_port++) begin
          if (write_enable[entry]) begin
            waiting[entry][output_port] <= arrival[output_port];
          end else if (grant[output_port] && oldest[output_port][entry]) begin
            waiting[entry][output_port] <= 1'b0;
          end
        end
      end
      request       <= request_next;
      entry_granted <= granted_next;
    end
  end

  // Read of the granted entry
  always_comb begin
    read_peer = '0;
    read_flit = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_peer = read_peer | (entry_peer[entry] & {PEER_W{entry_granted[entry]}});
      read_flit = read_flit | (entry_flit[entry] & {FLIT_W{entry_granted[entry]}});
    end
  end

  // Credit for the freed entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= |entry_granted;
    end
  end

  assign occupied = |entry_used;

endmodule
