// Core reset requested by the CONTROL register
//
// The request comes from a register that the core reset itself clears, so it is
// caught in a flip-flop that only the PLL and board resets touch, and clk_aon holds
// the core reset for HOLD_CYCLES before acknowledging. The hold reaches the core
// reset synchronizer's asynchronous input, so the core enters reset at once and
// leaves it synchronously. A lock loss clears the request while the hold
// counts, and the hold then ends with it, since the lock loss resets the core
// by itself.
module soft_reset #(parameter int HOLD_CYCLES = 32) (
  input  logic clk_core,
  input  logic rst_core_pll_n,
  input  logic request,
  input  logic clk_aon,
  input  logic rst_aon_n,
  output logic hold
);

  logic pending, pending_aon, done_aon, done_core;
  logic [$clog2(HOLD_CYCLES+1)-1:0] count;

  // request latch in clk_core
  always_ff @(posedge clk_core or negedge rst_core_pll_n)
    if (!rst_core_pll_n)           pending <= 1'b0;
    else if (request)              pending <= 1'b1;
    else if (done_core)            pending <= 1'b0;

  sync_2ff request_to_aon (.clk(clk_aon), .rst_n(rst_aon_n), .d(pending), .q(pending_aon));

  // hold in clk_aon
  always_ff @(posedge clk_aon or negedge rst_aon_n)
    if (!rst_aon_n) begin
      count    <= '0;
      hold     <= 1'b0;
      done_aon <= 1'b0;
    end else if (pending_aon && !done_aon) begin
      hold <= 1'b1;
      if (count == HOLD_CYCLES[$bits(count)-1:0]) begin
        hold     <= 1'b0;
        done_aon <= 1'b1;
      end else begin
        count <= count + 1'b1;
      end
    end else if (!pending_aon) begin
      count    <= '0;
      hold     <= 1'b0;
      done_aon <= 1'b0;
    end

  sync_2ff done_to_core (.clk(clk_core), .rst_n(rst_core_pll_n), .d(done_aon), .q(done_core));

endmodule
