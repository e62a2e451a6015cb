// -----------------------------------------------------------------------------
// formal_clock.v : clock of the formal checks, one edge per step
// -----------------------------------------------------------------------------
module chain_ready_top;
  (* gclk *) wire step;
  reg clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  chain_ready_check u_check (.clk(clk));
endmodule
