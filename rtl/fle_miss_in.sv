// -----------------------------------------------------------------------------
// fle_miss_in.sv : miss port, skid buffer and M1 arbiter
// -----------------------------------------------------------------------------
module fle_miss_in
  import fle_pkg::*;
#(
  parameter int WINDOW = 48
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              engine_ready,

  // Miss port
  input  logic              miss_valid,
  input  logic [REC_W-1:0]  miss_data,
  output logic              miss_ready_q,

  // Re-queued misses
  input  logic              requeue_valid,
  input  logic [REC_W-1:0]  requeue_record,
  input  logic              requeue_pinned,
  input  logic              requeue_software,
  input  logic [WINDOW-1:0] requeue_exclude,
  output logic              requeue_ready,

  // Software inserts
  input  logic              sw_insert_valid,
  input  logic [REC_W-1:0]  sw_insert_record,
  input  logic              sw_insert_pinned,
  output logic              sw_insert_ready,
  input  logic              software_busy,
  input  logic              software_retry,
  input  logic              entry_freeing,

  // Item offered to M1
  output logic              m1_valid,
  output logic [REC_W-1:0]  m1_record,
  output logic              m1_pinned,
  output logic [WINDOW-1:0] m1_exclude,
  output logic [1:0]        m1_kind,

  // Counter pulses
  output logic              miss_accepted,
  output logic              requeue_dropped
);

  localparam logic [5:0] WAIT_LAST     = 6'd63;

  logic             port_valid_q;
  logic [REC_W-1:0] port_data_q;
  logic             port_ready_q;
  logic             engine_ready_q;
  logic             port_miss;

  logic [1:0]       skid_count_q;
  logic [1:0]       skid_count_next;
  logic             skid_busy_q;
  logic [REC_W-1:0] skid_head_q;
  logic [REC_W-1:0] skid_tail_q;
  logic             skid_head_load;
  logic             skid_tail_load;

  logic             sw_valid_q;
  logic [REC_W-1:0] sw_record_q;
  logic             sw_pinned_q;
  logic [5:0]       sw_wait_q;
  logic             sw_force_q;
  logic             sw_offered_q;
  logic             sw_retry_q;
  logic             sw_capture;

  logic [5:0]       requeue_wait_q;
  logic             requeue_force_q;
  logic             requeue_offered_q;
  logic             requeue_retry_q;
  logic             requeue_release;
  logic             requeue_drop;

  logic             take_miss;
  logic             take_requeue;
  logic             take_software;
  logic             select_skid;
  logic             select_port;

  // ---------------------------------------------------------------------------
  // Port flops
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    port_valid_q <= miss_valid;
    port_data_q  <= miss_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready_q   <= 1'b0;
      engine_ready_q <= 1'b0;
    end else begin
      port_ready_q   <= miss_ready_q;
      engine_ready_q <= engine_ready;
    end
  end

  assign port_miss     = port_valid_q & port_ready_q;
  assign miss_accepted = port_miss;

  // ---------------------------------------------------------------------------
  // M1 arbitration
  // ---------------------------------------------------------------------------
  // Misses first, oldest in the skid buffer first. A software insert that has
  // waited 64 cycles, new or re-queued, takes the cycle and the miss goes to
  // the skid buffer. Each select is a single gate of flops, because the tag
  // leaves on the M1 merge-or-allocate path. A force flag is set only while
  // its item is held, and the re-queued item goes first when both are set.
  assign select_skid   = skid_busy_q & ~sw_force_q & ~requeue_force_q;
  assign select_port   = port_miss & ~skid_busy_q & ~sw_force_q & ~requeue_force_q;
  assign take_requeue  = requeue_force_q
                       | (requeue_valid & ~requeue_offered_q & ~skid_busy_q & ~port_miss & ~sw_force_q);
  assign take_software = (sw_force_q & ~requeue_force_q)
                       | (sw_valid_q & ~sw_offered_q & ~skid_busy_q & ~port_miss & ~requeue_valid & ~software_busy);
  assign take_miss     = select_skid | select_port;

  assign m1_valid = take_miss | take_requeue | take_software;

  always_comb begin
    m1_record = ({REC_W{select_skid}} & skid_head_q)
              | ({REC_W{select_port}} & port_data_q)
              | ({REC_W{take_requeue}} & requeue_record)
              | ({REC_W{take_software}} & sw_record_q);
  end

  assign m1_pinned  = (take_requeue & requeue_pinned) | (take_software & sw_pinned_q);
  assign m1_exclude = {WINDOW{take_requeue}} & requeue_exclude;

  always_comb begin
    m1_kind = KIND_MISS;
    if (take_requeue) begin
      m1_kind = KIND_REQUEUE;
    end
    if (take_software) begin
      m1_kind = KIND_SOFTWARE;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  assign skid_count_next = skid_count_q + {1'b0, port_miss} - {1'b0, take_miss};

  always_comb begin
    skid_head_load = 1'b0;
    skid_tail_load = 1'b0;
    case (skid_count_q)
      2'd0: begin
        skid_head_load = port_miss & ~take_miss;
      end
      2'd1: begin
        skid_head_load = port_miss & take_miss;
        skid_tail_load = port_miss & ~take_miss;
      end
      default: begin
        skid_head_load = take_miss;
        skid_tail_load = port_miss & take_miss;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (skid_head_load) begin
      skid_head_q <= (skid_count_q == 2'd2) ? skid_tail_q : port_data_q;
    end
    if (skid_tail_load) begin
      skid_tail_q <= port_data_q;
    end
  end

  // Ready falls when the buffer could overflow, because a miss may already be
  // on its way in the cycle that ready is lowered.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= 2'd0;
      skid_busy_q  <= 1'b0;
      miss_ready_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      skid_busy_q  <= skid_count_next != 2'd0;
      miss_ready_q <= engine_ready_q & ~((skid_count_next == 2'd2) & miss_ready_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Re-queued misses
  // ---------------------------------------------------------------------------
  // The coalescing unit holds the re-queued miss in its output register, so
  // only the wait is counted here. A re-queued software insert is never
  // dropped, it is forced into M1 instead. It leaves the register one cycle
  // after M1, once it has merged or allocated, and is offered again when it
  // found no entry. After that it is also forced in as an entry is freed.
  assign requeue_drop    = requeue_valid & ~requeue_software & ~take_requeue & (requeue_wait_q == WAIT_LAST);
  assign requeue_release = requeue_offered_q & ~software_retry;
  assign requeue_ready   = (take_requeue & ~requeue_software) | requeue_drop | requeue_release;
  assign requeue_dropped = requeue_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      requeue_offered_q <= 1'b0;
    end else begin
      requeue_offered_q <= take_requeue & requeue_software;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      requeue_retry_q <= 1'b0;
    end else if (requeue_ready) begin
      requeue_retry_q <= 1'b0;
    end else if (requeue_offered_q & software_retry) begin
      requeue_retry_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      requeue_force_q <= 1'b0;
    end else if (take_requeue) begin
      requeue_force_q <= 1'b0;
    end else if (requeue_valid & requeue_software & ~requeue_offered_q
                 & ((requeue_wait_q == WAIT_LAST) | (requeue_retry_q & entry_freeing))) begin
      requeue_force_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      requeue_wait_q <= '0;
    end else if (requeue_valid & ~requeue_ready) begin
      requeue_wait_q <= requeue_wait_q + 6'd1;
    end else begin
      requeue_wait_q <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Software inserts
  // ---------------------------------------------------------------------------
  // One software insert at a time past M1, so that two inserts of one flow
  // take effect in the order they arrived. The wait stops while the one
  // before is still being merged, so the force flag is never set then. The
  // register is freed one cycle after M1, once the insert has merged or
  // allocated. One that found no entry waits again, and is also forced in
  // as an entry is freed.
  assign sw_insert_ready = engine_ready_q & ~sw_valid_q;
  assign sw_capture      = sw_insert_valid & sw_insert_ready;

  always_ff @(posedge clk) begin
    if (sw_capture) begin
      sw_record_q <= sw_insert_record;
      sw_pinned_q <= sw_insert_pinned;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sw_valid_q   <= 1'b0;
      sw_wait_q    <= '0;
      sw_force_q   <= 1'b0;
      sw_offered_q <= 1'b0;
      sw_retry_q   <= 1'b0;
    end else if (sw_capture) begin
      sw_valid_q   <= 1'b1;
      sw_wait_q    <= '0;
      sw_force_q   <= 1'b0;
      sw_retry_q   <= 1'b0;
    end else if (take_software) begin
      sw_force_q   <= 1'b0;
      sw_offered_q <= 1'b1;
    end else if (sw_offered_q) begin
      sw_offered_q <= 1'b0;
      sw_valid_q   <= software_retry;
      sw_retry_q   <= software_retry;
    end else if (sw_valid_q & ~sw_force_q & ~software_busy) begin
      sw_wait_q  <= sw_wait_q + 6'd1;
      sw_force_q <= (sw_wait_q == WAIT_LAST) | (sw_retry_q & entry_freeing);
    end
  end

endmodule
