// ============================================================================
// ICGx1_ASAP7_75t_R.v  --  simulation model of the kit clock gate
// ============================================================================

// Used only by the project's own simulations, outside the sign-off bench,
// which takes the cell from the kit's Liberty.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
