// -----------------------------------------------------------------------------
// fle_ref_tick.sv : microsecond tick counted in Gray code
// -----------------------------------------------------------------------------
module fle_ref_tick (
  input  logic       clk,
  input  logic       rst,
  output logic [2:0] tick_gray
);

  localparam logic [6:0] DIVIDE_LAST = 7'd99;

  logic [6:0] divide_count;
  logic       tick;
  logic [2:0] tick_binary;
  logic [2:0] next_binary;
  logic [2:0] next_gray;

  // Divide by 100
  assign tick = (divide_count == DIVIDE_LAST);

  always_ff @(posedge clk) begin
    if (rst)
      divide_count <= '0;
    else if (tick)
      divide_count <= '0;
    else
      divide_count <= divide_count + 7'd1;
  end

  // Gray increment
  assign tick_binary[2] = tick_gray[2];
  assign tick_binary[1] = tick_gray[2] ^ tick_gray[1];
  assign tick_binary[0] = tick_gray[2] ^ tick_gray[1] ^ tick_gray[0];
  assign next_binary    = tick_binary + 3'd1;
  assign next_gray      = next_binary ^ (next_binary >> 1);

  // The code leaves straight from these flops because it crosses to core_clk,
  // and every increment changes exactly one bit.
  always_ff @(posedge clk) begin
    if (rst)
      tick_gray <= '0;
    else if (tick)
      tick_gray <= next_gray;
  end

endmodule
