// ============================================================================
// wgr_tb_apb.sv  --  APB master with abort on its reset
// ============================================================================

module wgr_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 400;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // One transfer, driven at falling edges so that every rising edge samples settled inputs. It starts at
  // once or at the next falling edge, and ends at an APB reset or after the time-out.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data, input logic immediate,
                        output logic [31:0] read_data, output logic error, output logic aborted,
                        output logic timed_out, output int waits);
    read_data = '0;
    error     = 1'b0;
    aborted   = 1'b0;
    timed_out = 1'b0;
    waits     = 0;

    // Setup phase
    if (!immediate) @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;

    // Access phase: pready seen now is sampled at the next rising edge
    @(negedge pclk or negedge presetn);
    if (presetn) penable = 1'b1;
    forever begin
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error     = pslverr;
        @(negedge pclk);
        break;
      end
      waits++;
      if (waits >= TIMEOUT_CYCLES) begin
        timed_out = 1'b1;
        break;
      end
      @(negedge pclk or negedge presetn);
    end

    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  // A transfer held in its access phase for a number of cycles whatever pready does
  task automatic hold_access(input logic write, input logic [15:0] address, input logic [31:0] data, input int length,
                             output int ready_cycles);
    ready_cycles = 0;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    repeat (length) begin
      @(posedge pclk);
      if (pready) ready_cycles++;
      @(negedge pclk);
    end
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

endmodule
