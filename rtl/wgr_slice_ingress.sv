// ============================================================================
// wgr_slice_ingress.sv  --  engine ingress, node map lookup and steering
// ============================================================================

module wgr_slice_ingress
  import wgr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                out_rst_n,
  input  logic                                scan_en,
  input  logic [1:0]                          slice_id,

  // Routing settings
  input  logic                                enable,
  input  logic                                d2d_up,
  input  logic [CLASSES-1:0][THRESHOLD_W-1:0] threshold,
  input  logic [PORTS-1:0][PRESSURE_W-1:0]    pressure,

  // Engine ingress
  input  logic                                eng_in_valid,
  output logic                                eng_in_ready,
  input  logic [FLIT_W-1:0]                   eng_in_flit,

  // Node map lookup
  input  logic                                clear_done,
  output logic                                lookup_valid,
  output logic [NODE_W-1:0]                   lookup_node,
  input  logic                                lookup_grant,
  input  logic [MAP_W-1:0]                    map_rdata,

  // In-flight counters
  output logic [NODE_W-1:0]                   count_node,
  input  logic                                count_busy,
  input  logic [INFLIGHT_W-1:0]               count_value,
  output logic [NODE_W-1:0]                   check_node,
  input  logic                                check_full,
  output logic                                inc_valid,
  output logic [NODE_W-1:0]                   inc_node,

  // Egress banks
  output logic [BANKS-1:0]                    push_valid,
  input  logic [BANKS-1:0]                    push_ready,
  output logic [FLIT_W-1:0]                   push_flit,
  output logic [PEER_W-1:0]                   push_peer,

  // Local FIFO
  output logic                                local_valid,
  input  logic                                local_ready,
  output logic [FLIT_W-1:0]                   local_flit,

  output logic                                idle
);

  localparam int HOME_W     = 3;
  localparam int CLASS_W    = 2;
  localparam int STEER_BITS = MAP_CLASS_LSB + CLASS_W;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [1:0]             skid_held;
  logic                   skid_write_index;
  logic                   skid_read_index;
  logic [1:0][FLIT_W-1:0] skid_flit;
  logic [1:0]             skid_load;
  logic [1:0]             skid_clear;
  logic [1:0]             skid_held_next;
  logic [1:0]             head_select;
  logic [1:0]             skid_clk;
  logic [FLIT_W-1:0]      head_flit;
  logic                   accept;
  logic                   pop;
  logic                   read_free;

  assign accept = eng_in_valid && eng_in_ready;
  assign pop    = (|skid_held) && lookup_grant && read_free;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic [FLIT_W-1:0] entry_flit;

    assign skid_load[entry]   = accept && (skid_write_index == entry[0]);
    assign skid_clear[entry]  = pop && (skid_read_index == entry[0]);
    assign head_select[entry] = skid_held[entry] && (skid_read_index == entry[0]);

    wgr_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[entry])
    );

    always_ff @(posedge skid_clk[entry]) begin
      entry_flit <= eng_in_flit;
    end

    assign skid_flit[entry] = entry_flit;
  end

  assign skid_held_next = (skid_held & ~skid_clear) | skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_held        <= '0;
      skid_write_index <= 1'b0;
      skid_read_index  <= 1'b0;
    end else begin
      skid_held        <= skid_held_next;
      skid_write_index <= skid_write_index ^ accept;
      skid_read_index  <= skid_read_index ^ pop;
    end
  end

  // The ready register may stay high only while one entry is still free
  // after this edge, because the engine can send again before it sees ready.
  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      eng_in_ready <= 1'b0;
    end else begin
      eng_in_ready <= clear_done && enable && !(&skid_held_next);
    end
  end

  // Oldest entry, for the lookup and the read stage
  assign head_flit    = (skid_flit[0] & {FLIT_W{head_select[0]}}) | (skid_flit[1] & {FLIT_W{head_select[1]}});
  assign lookup_valid = |skid_held;
  assign lookup_node  = head_flit[NODE_W-1:0];

  // --------------------------------------------------------------------------
  // Node map read stage
  // --------------------------------------------------------------------------

  logic                  read_valid;
  logic                  read_fresh;
  logic [STEER_BITS-1:0] read_map_held;
  logic [FLIT_W-1:0]     read_flit;
  logic                  read_clk;
  logic                  read_advance;
  logic                  steer_free;

  // The counter read port serves configuration first, and a record leaves
  // this stage only in a cycle in which its own count was read.
  assign read_advance = read_valid && steer_free && !count_busy;
  assign read_free    = !read_valid || (steer_free && !count_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_fresh <= 1'b0;
    end else begin
      read_valid <= pop || (read_valid && !read_advance);
      read_fresh <= pop;
    end
  end

  // The SRAM output is valid only in the cycle after the read, so a stalled
  // record keeps its steering fields here.
  always_ff @(posedge clk) begin
    if (read_fresh) begin
      read_map_held <= map_rdata[STEER_BITS-1:0];
    end
  end

  wgr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_flit <= head_flit;
  end

  // Pressure against threshold for every destination and class, compared a
  // cycle ahead so that the node map read sees only a select. Records for the
  // other die stay local while the link is down, whatever the threshold.
  logic [PORTS-1:0][CLASSES-1:0] under_threshold;

  always_ff @(posedge clk) begin
    for (int destination = 0; destination < PORTS; destination++) begin
      for (int level = 0; level < CLASSES; level++) begin
        under_threshold[destination][level] <= (pressure[destination] <= threshold[level]) && (d2d_up || destination != D2D_PORT);
      end
    end
  end

  // Steering decision
  logic [STEER_BITS-1:0] map_entry;
  logic [HOME_W-1:0]     home;
  logic                  ordered;
  logic [CLASS_W-1:0]    node_class;
  logic [2:0]            pressure_index;
  logic                  go_home;
  logic                  home_here;
  logic                  to_local;
  logic [1:0]            home_bank;

  assign map_entry  = read_fresh ? map_rdata[STEER_BITS-1:0] : read_map_held;
  assign home       = map_entry[MAP_HOME_LSB +: HOME_W];
  assign ordered    = map_entry[MAP_ORDERED];
  assign node_class = map_entry[MAP_CLASS_LSB +: CLASS_W];

  assign pressure_index = home[2] ? 3'(D2D_PORT) : {1'b0, home[1:0]};

  assign go_home   = ordered || under_threshold[pressure_index][node_class];
  assign home_here = !home[2] && (home[1:0] == slice_id);
  assign to_local  = !go_home || home_here;
  assign home_bank = home[2] ? 2'd0 : home[1:0] - slice_id;

  // --------------------------------------------------------------------------
  // Steering stage
  // --------------------------------------------------------------------------

  logic              steer_valid;
  logic              steer_local;
  logic [BANKS-1:0]  steer_bank;
  logic [PEER_W-1:0] steer_peer;
  logic              steer_full;
  logic [FLIT_W-1:0] steer_flit;
  logic              steer_clk;
  logic              bank_commit;
  logic              local_commit;
  logic              commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid <= 1'b0;
      steer_local <= 1'b0;
      steer_bank  <= '0;
    end else if (read_advance) begin
      steer_valid <= 1'b1;
      steer_local <= to_local;
      steer_bank  <= to_local ? '0 : BANKS'(1) << home_bank;
    end else if (commit) begin
      steer_valid <= 1'b0;
      steer_local <= 1'b0;
      steer_bank  <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_advance) begin
      steer_peer <= home[1:0];
    end
  end

  wgr_clock_gate u_steer_gate (
    .clk         (clk),
    .enable      (read_advance),
    .test_enable (scan_en),
    .gated_clk   (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    steer_flit <= read_flit;
  end

  // --------------------------------------------------------------------------
  // In-flight limit
  // --------------------------------------------------------------------------

  // The counter port is a full cycle from register to register, so the count
  // of the record in the read stage is addressed from the edge it arrives
  // and registered when it moves on, together with a commit of the same node
  // on that edge. Decrements are left out, which can only hold a record a
  // cycle too long. From its second cycle a waiting record uses the
  // registered check of its own count.
  logic [NODE_W-1:0]     read_node;
  logic [NODE_W-1:0]     counter_node;
  logic [INFLIGHT_W-1:0] steer_count;
  logic                  steer_inc;
  logic                  steer_fresh;
  logic                  steer_checked;

  assign read_node  = read_flit[NODE_W-1:0];
  assign count_node = pop ? head_flit[NODE_W-1:0] : read_node;
  assign check_node = counter_node;

  // The counter decoders get their own copy of the node, because the flit
  // copy also drives the bank and local FIFO write data.
  always_ff @(posedge clk) begin
    if (read_advance) begin
      counter_node <= read_node;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_fresh <= 1'b0;
    end else begin
      steer_fresh <= read_advance;
    end
  end

  // Loaded on every edge and used only in the cycle after a move
  always_ff @(posedge clk) begin
    steer_count   <= count_value;
    steer_inc     <= bank_commit && (counter_node == read_node);
    steer_checked <= check_full;
  end

  // Limit reached
  always_comb begin
    if (steer_fresh) begin
      steer_full = (steer_count == '1) || (steer_inc && (steer_count == INFLIGHT_W'((1 << INFLIGHT_W) - 2)));
    end else begin
      steer_full = steer_checked;
    end
  end

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------

  assign bank_commit  = (|(steer_bank & push_ready)) && !steer_full;
  assign local_commit = steer_local && local_ready;
  assign commit       = bank_commit || local_commit;
  assign steer_free   = !steer_valid || commit;

  assign push_valid = steer_full ? '0 : steer_bank;
  assign push_flit  = steer_flit;
  assign push_peer  = steer_peer;

  assign inc_valid = bank_commit;
  assign inc_node  = counter_node;

  assign local_valid = steer_local;
  assign local_flit  = steer_flit;

  assign idle = (skid_held == '0) && !read_valid && !steer_valid;

endmodule
