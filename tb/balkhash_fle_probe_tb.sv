// -----------------------------------------------------------------------------
// balkhash_fle_probe_tb.sv : testbench with probes inside the design
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

// The sign-off bench sees the design only at its ports. This top adds what a
// few checks need from inside: edge probes on the reset synchronisers and the
// clock gates, views of the re-queue register and M1, which place port gaps
// in the re-queue runs, the count of active entries of one tag, and the
// deferral count that a READ of SCAN_DEFERRED must return.
module balkhash_fle_probe_tb;
  import fle_pkg::*;

  balkhash_fle_tb bench ();

  bind fle_reset_sync fle_edge_probe u_reset_probe (.clk(clk), .watched(reset_sync_n));
  bind fle_icg fle_edge_probe #(.TIMED_INPUTS(1'b1)) u_enable_probe (.clk(clk), .watched(enable));

  initial
    bench.probe_bench = 1'b1;

  // Re-queue views
  always @* begin
    bench.requeue_view_valid = bench.dut.requeue_valid === 1'b1;
    bench.requeue_view_ready = bench.dut.requeue_ready === 1'b1;
    bench.requeue_view_key   = bench.dut.requeue_record[KEY_LSB +: KEY_W];
    bench.m1_view_requeue    = bench.dut.m1_valid === 1'b1 && bench.dut.m1_kind == KIND_REQUEUE;
    bench.m1_view_key        = bench.dut.m1_record[KEY_LSB +: KEY_W];
    bench.m1_view_software   = bench.dut.m1_valid === 1'b1 && bench.dut.m1_kind == KIND_SOFTWARE;
  end

  // Active entries of one tag
  logic [bench.dut.WINDOW-1:0] tag_view;

  for (genvar e = 0; e < bench.dut.WINDOW; e++) begin : g_tag_view
    assign tag_view[e] = bench.dut.u_coalesce.entry_active_q[e] === 1'b1
                         && bench.dut.u_coalesce.g_entry[e].tag_q == bench.tag_view_tag;
  end

  always @*
    bench.tag_view_entries = $countones(tag_view);

  // Deferral count at each READ
  // The scanner registers the sum of a cycle's deferrals and the counter adds
  // it one cycle later, so a READ returns every deferral decided up to two
  // cycles before it executes. A READ executes at least one cycle after its
  // beat is taken at host_in, so it counts every deferral made before that.
  longint deferral_total    = 0;
  longint deferral_previous = 0;

  always @(posedge bench.dut.core_clk) begin
    if (bench.dut.rst !== 1'b0) begin
      deferral_total    = 0;
      deferral_previous = 0;
    end else begin
      if (bench.dut.csr_read === 1'b1 && bench.dut.csr_address == 8'(REG_COUNT_BASE + CNT_SCAN_DEFERRED)
          && bench.dut.u_csr.counter[CNT_SCAN_DEFERRED] !== 32'(deferral_previous))
        bench.fail($sformatf("SCAN_DEFERRED read as %0d, %0d buckets deferred up to two cycles before the READ",
                             bench.dut.u_csr.counter[CNT_SCAN_DEFERRED], deferral_previous));
      deferral_previous = deferral_total;
      deferral_total    = deferral_total + longint'(bench.dut.u_scanner.deferred_sum);
    end
  end

  // Chain queue of the command port
  // Every queued chain command belongs to an owner that holds at least as many
  // inserter locks as it has commands not yet accepted. With 12 such locks the
  // 16-deep queue never fills, so chain_ready is high whenever chain_valid is.
  always @(posedge bench.dut.core_clk)
    if (bench.dut.core_rst_sync_n === 1'b1 && bench.dut.chain_valid === 1'b1
        && bench.dut.chain_ready !== 1'b1)
      bench.fail("chain command offered while the chain queue is not ready");

endmodule
