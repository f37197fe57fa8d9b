// ============================================================================
// wgr_rr_arbiter.sv  --  round-robin arbiter with registered priority
// ============================================================================

module wgr_rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] mask_next;
  logic             masked_seen;
  logic             plain_seen;
  logic             grant_seen;

  // Requests above the last grant first
  assign masked_request = request & priority_mask;

  // Lowest position wins
  always_comb begin
    masked_seen = 1'b0;
    plain_seen  = 1'b0;
    for (int position = 0; position < WIDTH; position++) begin
      masked_grant[position] = masked_request[position] & !masked_seen;
      plain_grant[position]  = request[position] & !plain_seen;
      masked_seen            = masked_seen | masked_request[position];
      plain_seen             = plain_seen | request[position];
    end
  end

  assign grant = masked_seen ? masked_grant : plain_grant;

  // Priority moves past an accepted grant
  always_comb begin
    grant_seen = 1'b0;
    for (int position = 0; position < WIDTH; position++) begin
      mask_next[position] = grant_seen;
      grant_seen          = grant_seen | grant[position];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (advance) begin
      priority_mask <= mask_next;
    end
  end

endmodule
