// -----------------------------------------------------------------------------
// scan_shift_tb.sv : shift through every scan chain, netlist
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;
  import fle_pkg::*;

  // Chain lengths and flop positions from the chain report, written by the
  // script that runs this bench
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  SPARE     = 8;
  localparam int  EDGES     = 2 * LONGEST + SPARE;
  localparam int  REPORT_LIMIT = 20;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================
  logic                  core_clk = 1'b0;
  logic                  ref_clk  = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in  = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  // Scan mode, shift enabled, resets released, functional inputs idle
  balkhash_fle dut (
    .core_clk       (core_clk),
    .ref_clk        (ref_clk),
    .core_rst_n     (1'b1),
    .ref_rst_n      (1'b1),
    .miss_valid     (1'b0),
    .miss_data      ({REC_W{1'b0}}),
    .miss_ready     (),
    .hit_valid      (1'b0),
    .hit_flow       ({FLOW_W{1'b0}}),
    .hold_q_valid   (1'b0),
    .hold_q_bucket0 ({BUCKET_W{1'b0}}),
    .hold_q_bucket1 ({BUCKET_W{1'b0}}),
    .hold_a_valid   (),
    .hold_a_hold    (),
    .cmd_valid      (),
    .cmd_data       (),
    .cmd_ready      (1'b1),
    .host_in_valid  (1'b0),
    .host_in_last   (1'b0),
    .host_in_data   (64'd0),
    .host_in_ready  (),
    .host_out_valid (),
    .host_out_last  (),
    .host_out_data  (),
    .host_out_ready (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Shift pattern
  // ===========================================================================
  // A 31-bit LFSR per chain, each from its own seed, so that no two chains
  // carry the same stream
  logic [30:0] lfsr [SCAN_PORTS];

  logic [SCAN_PORTS-1:0] sent [EDGES];
  logic [SCAN_PORTS-1:0] seen [EDGES];

  function automatic logic [30:0] lfsr_step(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Both clocks rise together: every chain holds flops of one domain only,
  // so no chain crosses between them
  task automatic shift_edge(input int edge_index);
    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      lfsr[chain] = lfsr_step(lfsr[chain]);
      scan_in[chain] = lfsr[chain][0];
    end
    sent[edge_index] = scan_in;
    #(PERIOD_NS / 2);
    core_clk = 1'b1;
    ref_clk  = 1'b1;
    #(PERIOD_NS / 4);
    seen[edge_index] = scan_out;
    #(PERIOD_NS / 4);
    core_clk = 1'b0;
    ref_clk  = 1'b0;
  endtask

  // ===========================================================================
  // Positions
  // ===========================================================================
  // After edge `last`, the flop at position p of a chain holds the bit sent
  // at edge last - p, inverted once per stage up to and including itself
  int position_errors = 0;
  int positions_checked = 0;

  task automatic check_flop(input int chain, input int position, input string name,
                            input logic value, input int last);
    logic expected;
    expected = sent[last - position][chain] ^ logic'((position + 1) % 2);
    positions_checked++;
    if (value !== expected) begin
      position_errors++;
      if (position_errors <= REPORT_LIMIT)
        $display("POSITION chain %0d position %0d %s holds %b, expected %b",
                 chain, position, name, value, expected);
    end
  endtask

  // ===========================================================================
  // Arrival at each scan output
  // ===========================================================================
  // A chain of length L shows the bit sent at edge e on scan_out after edge
  // e + L - 1, inverted when L is odd
  function automatic bit stream_matches(input int chain, input int length, input bit inverted);
    for (int edge_index = length - 1; edge_index < EDGES; edge_index++) begin
      if (seen[edge_index][chain] !== (sent[edge_index - length + 1][chain] ^ inverted))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The length and inversion that the output shows, or -1 when none fits
  function automatic int measured_length(input int chain, output bit inverted);
    for (int length = 1; length <= LONGEST + SPARE; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (stream_matches(chain, length, polarity[0])) begin
          inverted = polarity[0];
          return length;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // ===========================================================================
  // Run
  // ===========================================================================
  int failures = 0;

  initial begin
    for (int chain = 0; chain < SCAN_PORTS; chain++)
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h9e3779b;

    // Let scan_en reach every flop and clock gate before the first edge
    #(PERIOD_NS);

    for (int edge_index = 0; edge_index < LONGEST + SPARE; edge_index++)
      shift_edge(edge_index);

    check_positions(LONGEST + SPARE - 1);
    $display("positions: %0d flops checked, %0d wrong", positions_checked, position_errors);
    if (positions_checked != FLOPS)
      $display("positions: the report lists %0d flops, %0d checked", FLOPS, positions_checked);
    if (position_errors != 0 || positions_checked != FLOPS)
      failures++;

    for (int edge_index = LONGEST + SPARE; edge_index < EDGES; edge_index++)
      shift_edge(edge_index);

    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      int length;
      bit inverted;
      bit expected_inverted;
      length = CHAIN_LENGTH[chain];
      expected_inverted = length % 2;
      if (length == 0) begin
        $display("chain %0d  no flops in the report, not shifted", chain);
        continue;
      end
      if (stream_matches(chain, length, expected_inverted)) begin
        $display("chain %0d  %s  length %0d  %s  PASS", chain, CHAIN_DOMAIN[chain], length,
                 expected_inverted ? "inverted" : "true");
      end else begin
        int measured;
        measured = measured_length(chain, inverted);
        failures++;
        if (measured < 0)
          $display("chain %0d  %s  length %0d  %s  FAIL  no length up to %0d fits scan_out",
                   chain, CHAIN_DOMAIN[chain], length, expected_inverted ? "inverted" : "true",
                   LONGEST + SPARE);
        else
          $display("chain %0d  %s  length %0d  %s  FAIL  scan_out shows length %0d, %s",
                   chain, CHAIN_DOMAIN[chain], length, expected_inverted ? "inverted" : "true",
                   measured, inverted ? "inverted" : "true");
      end
    end

    $display("scan_shift: %0d chains, %0d flops, %0d edges, %0d failures",
             CHAINS, FLOPS, EDGES, failures);
    if (failures != 0)
      $error("scan_shift FAIL");
    else
      $display("scan_shift PASS");
    $finish;
  end

endmodule
