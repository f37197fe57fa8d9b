// ============================================================================
// wgr_tb_source.sv  --  engine record driver with random gaps
// ============================================================================

module wgr_tb_source
  import wgr_tb_pkg::*;
#(
  parameter int PRODUCER = 0
) (
  input  logic             clk,
  input  logic             run,
  input  logic [6:0]       gap_percent,
  input  logic [6:0]       withdraw_percent,
  input  logic [3:0]       node_count,
  input  logic [7:0][7:0]  nodes,
  input  logic [31:0]      quota,
  input  logic             sweep,
  input  logic             interleave,
  input  logic             in_turn,
  output logic             valid,
  output logic [127:0]     flit,
  input  logic             ready,
  output logic [31:0]      accepted
);

  logic [31:0] random_state;
  int          seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed_for(seed, 16 + PRODUCER);
    valid        = 1'b0;
    flit         = '0;
    accepted     = '0;
  end

  // Next record
  always_ff @(posedge clk) begin
    logic [31:0] count;
    logic [31:0] draw;
    logic [31:0] pick;
    logic [3:0]  choices;
    logic [7:0]  node;

    count        = accepted + 32'(valid && ready);
    draw         = shuffle(random_state);
    pick         = shuffle(draw);
    random_state <= pick;
    choices      = (node_count == 4'd0) ? 4'd1 : node_count;

    // Node of the next record
    if (sweep && interleave) begin
      node = {count[3:0], count[7:4]};
    end else if (sweep) begin
      node = 8'(count);
    end else if (in_turn) begin
      node = nodes[count % 32'(choices)];
    end else begin
      node = nodes[pick % 32'(choices)];
    end

    // An engine may take back a record that has not been transferred
    if (valid && !ready && (draw >> 16) % 100 < 32'(withdraw_percent)) begin
      valid <= 1'b0;
    end else if (valid && ready || !valid) begin
      if (run && count < quota && draw % 100 >= 32'(gap_percent)) begin
        valid <= 1'b1;
        flit  <= make_flit(PRODUCER, int'(count), node);
      end else begin
        valid <= 1'b0;
      end
    end

    accepted <= count;
  end

endmodule
