// -----------------------------------------------------------------------------
// fle_reset_sync.sv : reset synchroniser with scan bypass
// -----------------------------------------------------------------------------
module fle_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset_sync_n
);

  logic stage1;
  logic stage2;

  // Asserts at once, releases two edges after the pin rises
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan gives the pin direct control
  assign reset_sync_n = scan_mode ? reset_n : stage2;

endmodule
