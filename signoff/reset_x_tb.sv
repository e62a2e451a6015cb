// -----------------------------------------------------------------------------
// reset_x_tb.sv : control outputs known after reset, netlist
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;
  import fle_pkg::*;

  localparam real CORE_HALF_NS = 0.588;
  localparam real REF_HALF_NS  = 5.0;

  // Checking starts this many core edges into the first reset
  localparam int RESET_SETTLE  = 16;
  localparam int RESET_CYCLES  = 64;
  localparam int IDLE_CYCLES   = 3000;
  localparam int ALONE_CYCLES  = 1000;
  localparam int REPORT_LIMIT  = 20;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================
  logic core_clk = 1'b0;
  logic ref_clk  = 1'b0;
  logic core_rst_n;
  logic ref_rst_n;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(REF_HALF_NS) ref_clk = ~ref_clk;

  logic                miss_ready;
  logic                hold_a_valid;
  logic                hold_a_hold;
  logic                cmd_valid;
  logic [CMD_W-1:0]    cmd_data;
  logic                host_in_ready;
  logic                host_out_valid;
  logic                host_out_last;
  logic [63:0]         host_out_data;

  // Idle inputs, with every receiver ready
  balkhash_fle dut (
    .core_clk       (core_clk),
    .ref_clk        (ref_clk),
    .core_rst_n     (core_rst_n),
    .ref_rst_n      (ref_rst_n),
    .miss_valid     (1'b0),
    .miss_data      ({REC_W{1'b0}}),
    .miss_ready     (miss_ready),
    .hit_valid      (1'b0),
    .hit_flow       ({FLOW_W{1'b0}}),
    .hold_q_valid   (1'b0),
    .hold_q_bucket0 ({BUCKET_W{1'b0}}),
    .hold_q_bucket1 ({BUCKET_W{1'b0}}),
    .hold_a_valid   (hold_a_valid),
    .hold_a_hold    (hold_a_hold),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (1'b1),
    .host_in_valid  (1'b0),
    .host_in_last   (1'b0),
    .host_in_data   (64'd0),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_last  (host_out_last),
    .host_out_data  (host_out_data),
    .host_out_ready (1'b1),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // ===========================================================================
  // Control outputs
  // ===========================================================================
  localparam int OUTPUTS = 6;

  string output_name [OUTPUTS] = '{"miss_ready", "host_in_ready", "cmd_valid",
                                   "host_out_valid", "hold_a_valid", "host_out_last"};

  function automatic logic [OUTPUTS-1:0] control_outputs();
    return {host_out_last, hold_a_valid, host_out_valid, cmd_valid, host_in_ready, miss_ready};
  endfunction

  bit    checking = 1'b0;
  string phase    = "start";
  int    samples  = 0;
  int    unknown  = 0;
  int    unknown_of [OUTPUTS];

  // Sampled at the falling edge, half a cycle from any register update
  always @(negedge core_clk) begin
    if (checking) begin
      logic [OUTPUTS-1:0] values;
      values = control_outputs();
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(values[index])) begin
          unknown++;
          unknown_of[index]++;
          if (unknown <= REPORT_LIMIT)
            $display("UNKNOWN  %s = %b at %0.3f ns (%s)", output_name[index], values[index],
                     $realtime, phase);
        end
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  // Both resets from an unknown start, then each alone with the other domain
  // running
  initial begin
    core_rst_n = 1'b0;
    ref_rst_n  = 1'b0;

    phase = "both resets";
    core_cycles(RESET_SETTLE);
    checking = 1'b1;
    core_cycles(RESET_CYCLES - RESET_SETTLE);
    @(negedge ref_clk);
    ref_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    phase = "idle";
    core_cycles(IDLE_CYCLES);

    phase = "ref reset alone";
    @(negedge ref_clk);
    ref_rst_n = 1'b0;
    repeat (4) @(negedge ref_clk);
    ref_rst_n = 1'b1;
    core_cycles(ALONE_CYCLES);

    phase = "core reset alone";
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycles(ALONE_CYCLES);

    // Summary
    for (int index = 0; index < OUTPUTS; index++)
      $display("FIGURE reset_x_unknown_%s %0d", output_name[index], unknown_of[index]);
    $display("reset_x: %0d samples of %0d outputs, %0d unknown", samples, OUTPUTS, unknown);
    if (samples == 0 || unknown != 0)
      $error("reset_x FAIL");
    else
      $display("reset_x PASS");
    $finish;
  end

endmodule
