// ============================================================================
// wgr_tb_sink.sv  --  engine record receiver with programmable ready
// ============================================================================

module wgr_tb_sink
  import wgr_tb_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic       clk,
  input  logic [6:0] ready_percent,
  input  logic       hold,
  output logic       ready
);

  logic [31:0] random_state;
  int          seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed_for(seed, 32 + ENGINE);
    ready        = 1'b0;
  end

  always_ff @(posedge clk) begin
    logic [31:0] draw;
    draw         = shuffle(random_state);
    random_state <= draw;
    ready        <= !hold && draw % 100 < 32'(ready_percent);
  end

endmodule
