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

  // Asserts and releases two edges after the pin changes. No asynchronous
  // clear, so that the reset reaches the logic and the ports only from an edge.
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  // Scan gives the pin direct control
  assign reset_sync_n = scan_mode ? reset_n : stage2;

endmodule
