// -----------------------------------------------------------------------------
// fle_coalesce.sv : coalescing entries, key checks and entry life
// -----------------------------------------------------------------------------
module fle_coalesce
  import fle_pkg::*;
#(
  parameter int WINDOW = 48
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              miss_ready,

  // Configuration
  input  logic              cfg_learn_enable,
  input  logic [15:0]       cfg_class_mask,
  input  logic [7:0]        cfg_linger_cycles,

  // Item in M1
  input  logic              m1_valid,
  input  logic [REC_W-1:0]  m1_record,
  input  logic              m1_pinned,
  input  logic [WINDOW-1:0] m1_exclude,
  input  logic [1:0]        m1_kind,

  // Re-queued miss
  output logic              requeue_valid,
  output logic [REC_W-1:0]  requeue_record,
  output logic              requeue_pinned,
  output logic              requeue_software,
  output logic [WINDOW-1:0] requeue_exclude,
  input  logic              requeue_ready,
  output logic              software_busy,
  output logic              software_retry,
  output logic              entry_freeing,

  // Inserter
  output logic              entry_available,
  input  logic              entry_pop,
  output logic              record_valid,
  output logic [5:0]        record_entry,
  output logic [REC_W-1:0]  record_data,
  output logic              record_pinned,
  input  logic              insert_done,
  input  logic [5:0]        insert_done_entry,
  input  logic              insert_done_ok,
  input  logic              entry_released,
  input  logic [5:0]        entry_released_id,

  // Flow locations, from the command pushes
  input  logic              command_push,
  input  logic [30:0]       command_head,
  input  logic [5:0]        command_owner,
  input  logic              delete_push,
  input  logic [LOCK_W-1:0] delete_bucket,
  input  logic [3:0]        delete_mask,
  input  logic [5:0]        location_entry,
  output logic              location_valid,
  output logic [FLOW_W-1:0] location,

  // Counter pulses
  output logic              merged,
  output logic              allocated,
  output logic              dropped_full,
  output logic              dropped_class,
  output logic              check_mismatch
);

  localparam int         ENTRY_W      = 6;
  localparam int         CHECK_DEPTH  = 8;
  localparam int         CHECK_PTR_W  = 3;
  localparam int         CACHE_LINES  = 4;
  localparam logic [3:0] CHECK_FULL   = 4'd8;
  localparam int         FIFO_COUNT_W = 7;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  // Lowest set bit by a parallel prefix OR, so the depth grows with log2(WINDOW)
  function automatic logic [WINDOW-1:0] lowest_one(input logic [WINDOW-1:0] vector);
    logic [WINDOW-1:0] below;
    below = vector << 1;
    for (int span = 1; span < WINDOW; span = span * 2) begin
      below = below | (below << span);
    end
    return vector & ~below;
  endfunction

  function automatic logic [ENTRY_W-1:0] encode(input logic [WINDOW-1:0] onehot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int e = 0; e < WINDOW; e++) begin
      index = index | ({ENTRY_W{onehot[e]}} & ENTRY_W'(e));
    end
    return index;
  endfunction

  function automatic logic [ENTRY_W-1:0] next_fifo_index(input logic [ENTRY_W-1:0] index);
    return (index == ENTRY_W'(WINDOW - 1)) ? '0 : index + ENTRY_W'(1);
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // Entries
  logic [WINDOW-1:0]        entry_active_q;
  logic [WINDOW-1:0]        entry_linger_q;
  logic [7:0]               linger_count_q [WINDOW];
  logic [WINDOW-1:0]        allocatable_q;
  logic [WINDOW-1:0]        blocked;
  logic [WINDOW-1:0]        entry_waiting_q;
  logic [WINDOW-1:0]        entry_ending;
  logic [WINDOW-1:0]        stale_q;
  logic [WINDOW-1:0]        rejoin_q;
  logic [WINDOW-1:0]        popped;

  // M1 decision
  logic [TAG_W-1:0]         item_tag;
  logic [CLASS_W-1:0]       item_class;
  logic                     class_drop;
  logic                     eligible;
  logic [WINDOW-1:0]        match;
  logic                     any_match;
  logic [WINDOW-1:0]        free_onehot;
  logic                     any_free;
  logic                     merge_go;
  logic                     alloc_go;
  logic                     full_drop;
  logic [WINDOW-1:0]        alloc_onehot;

  // M2 registers
  logic                     m2_alloc_q;
  logic                     m2_merge_q;
  logic                     m2_clk;
  logic [WINDOW-1:0]        m2_match_q;
  logic [ENTRY_W-1:0]       m2_free_entry_q;
  logic [WINDOW-1:0]        m2_merge_onehot;
  logic [ENTRY_W-1:0]       m2_entry;
  logic [REC_W-1:0]         m2_record_q;
  logic                     m2_pinned_q;
  logic                     m2_software_q;
  logic [WINDOW-1:0]        m2_exclude_q;
  logic [WINDOW-1:0]        m2_alloc_onehot;
  logic [WINDOW-1:0]        m2_hold;

  // Check queue
  logic [CHECK_DEPTH-1:0]   slot_valid_q;
  logic [ENTRY_W-1:0]       slot_entry   [CHECK_DEPTH];
  logic [REC_W-1:0]         slot_record  [CHECK_DEPTH];
  logic                     slot_pinned  [CHECK_DEPTH];
  logic                     slot_software [CHECK_DEPTH];
  logic [WINDOW-1:0]        slot_exclude [CHECK_DEPTH];
  logic [WINDOW-1:0]        slot_hold    [CHECK_DEPTH];
  logic [WINDOW-1:0]        slot_hold_next [CHECK_DEPTH];
  logic [CHECK_PTR_W-1:0]   write_ptr_q;
  logic [CHECK_PTR_W-1:0]   launch_ptr_q;
  logic [CHECK_PTR_W-1:0]   retire_ptr_q;
  logic [CHECK_PTR_W:0]     check_count_q;
  logic [CHECK_PTR_W:0]     check_count_next;
  logic                     check_room_q;
  logic                     check_spare_q;

  // Check launch (C0) and compare (C1)
  logic [ENTRY_W-1:0]       launch_entry;
  logic                     launch_waiting;
  logic [CACHE_LINES-1:0]   line_hit;
  logic [1:0]               hit_line;
  logic                     cache_hit;
  logic                     compare_free;
  logic                     check_read;
  logic                     check_granted;
  logic                     launch;
  logic                     c1_valid_q;
  logic                     c1_from_cache_q;
  logic [1:0]               c1_line_q;
  logic                     c1_resolved_q;
  logic                     c1_equal_q;
  logic                     c1_equal;
  logic                     c1_software;
  logic                     c1_entry_ended;
  logic                     c1_resend;
  logic                     c1_write;
  logic [KEY_W-1:0]         c1_key;
  logic [KEY_W-1:0]         reference_key;
  logic                     key_equal;
  logic                     mismatch_found;
  logic                     check_complete;

  // Flow of each entry
  logic [WINDOW-1:0]        location_valid_q;
  logic [FLOW_W-1:0]        location_q [WINDOW];

  // Software update of an entry's record
  logic                     update_write;
  logic [ENTRY_W-1:0]       update_entry;
  logic                     update_written_q;
  logic [ENTRY_W-1:0]       update_entry_q;

  // Verified-key cache
  logic [CACHE_LINES-1:0]   line_valid_q;
  logic [ENTRY_W-1:0]       line_entry [CACHE_LINES];
  logic [KEY_W-1:0]         line_key   [CACHE_LINES];
  logic [1:0]               victim_q;
  logic [1:0]               victim;
  logic                     fill_present;
  logic                     fill;

  // Software item without an entry
  logic                     requeue_waiting;
  logic                     item_room;
  logic                     full_q;
  logic [WINDOW-1:0]        freeing;

  // Re-queue register
  logic                     requeue_free;
  logic                     requeue_load;
  logic                     requeue_clk;
  logic                     requeue_hold_clk;
  logic [WINDOW-1:0]        requeue_hold;
  logic [WINDOW-1:0]        tag_pending;

  // Key store reads
  logic                     pop;
  logic                     pop_q;
  logic [ENTRY_W-1:0]       pop_entry_q;
  logic                     read_done_q;
  logic                     read_for_record_q;
  logic [ENTRY_W-1:0]       read_entry_q;
  logic [REC_W-1:0]         read_record;
  logic                     read_pinned;
  logic                     record_clk;

  // Allocation order
  logic [ENTRY_W-1:0]       fifo_q [WINDOW];
  logic [ENTRY_W-1:0]       fifo_head_q;
  logic [ENTRY_W-1:0]       fifo_tail_q;
  logic [FIFO_COUNT_W-1:0]  fifo_count_q;
  logic [WINDOW-1:0]        rejoin_onehot;
  logic                     rejoin_append;
  logic                     fifo_append;
  logic [ENTRY_W-1:0]       fifo_append_entry;

  // ---------------------------------------------------------------------------
  // M1 merge or allocate
  // ---------------------------------------------------------------------------
  assign item_tag   = m1_record[TAG_LSB +: TAG_W];
  assign item_class = m1_record[CLASS_LSB +: CLASS_W];

  // Learn filter, skipped by re-queued misses
  assign class_drop = m1_valid & (m1_kind != KIND_REQUEUE) & (~cfg_learn_enable | cfg_class_mask[item_class]);
  assign eligible   = m1_valid & ~class_drop;

  assign any_match    = |match;
  assign free_onehot  = lowest_one(allocatable_q);
  assign any_free     = |allocatable_q;

  // A re-queued software insert keeps its register until it merges or
  // allocates. Other merges leave it a check queue slot meanwhile, because a
  // full queue could only drain through that register.
  assign requeue_waiting = requeue_valid & requeue_software;
  assign item_room       = check_room_q & (check_spare_q | ~requeue_waiting | (m1_kind == KIND_REQUEUE));

  // A merge reserves its check queue slot here, so that each item has
  // exactly one outcome in M1.
  assign merge_go     = eligible & any_match & item_room;
  assign alloc_go     = eligible & ~any_match & any_free;
  assign full_drop    = eligible & ~merge_go & ~alloc_go;
  assign alloc_onehot = free_onehot & {WINDOW{alloc_go}};

  // ---------------------------------------------------------------------------
  // Linger hold
  // ---------------------------------------------------------------------------
  // A re-queued miss can carry the key of a lingering entry, which must not be
  // freed before that miss has merged or allocated, or the flow is inserted
  // twice. An entry whose linger ends while a miss is re-queued, or within 63
  // cycles of one re-entering M1 (a full check queue ahead of its check),
  // lingers once more for 127 cycles, which covers the 64-cycle re-queue wait
  // and that check. The extension is single, so a tag shared with a flow that
  // keeps missing cannot hold the entry for ever.
  localparam logic [5:0] REQUEUE_SETTLE = 6'd63;
  localparam logic [7:0] LINGER_EXTEND  = 8'd127;

  logic [5:0] requeue_settle_q;
  logic       linger_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      requeue_settle_q <= '0;
    end else if (m1_valid & (m1_kind == KIND_REQUEUE)) begin
      requeue_settle_q <= REQUEUE_SETTLE;
    end else if (requeue_settle_q != '0) begin
      requeue_settle_q <= requeue_settle_q - 6'd1;
    end
  end

  assign linger_hold = requeue_valid | (requeue_settle_q != '0);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < WINDOW; e++) begin : g_entry
    logic             tag_clk;
    logic [TAG_W-1:0] tag_q;
    logic             failed;
    logic             released;
    logic             linger_end;
    logic             active_next;
    logic             update_set;
    logic             stale;
    logic             rejoin;

    fle_icg u_tag_gate (
      .clk         (clk),
      .enable      (alloc_onehot[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= item_tag;
    end

    assign match[e] = entry_active_q[e] & ~m1_exclude[e] & (tag_q == item_tag);

    // Life events. A successful insert_done changes nothing, because the
    // entry leaves INSERTING only on the release of its last lock.
    assign failed     = insert_done & ~insert_done_ok & (insert_done_entry == ENTRY_W'(e));
    assign released   = entry_released & (entry_released_id == ENTRY_W'(e));
    logic             linger_last;
    logic             linger_extend;
    logic             extended_q;

    assign linger_last   = entry_linger_q[e] & miss_ready & (linger_count_q[e] == 8'd1);
    assign linger_extend = linger_last & linger_hold & ~extended_q;
    assign linger_end    = linger_last & ~linger_extend & ~tag_pending[e];
    assign entry_ending[e] = failed | linger_end;

    // A software record written after the entry's record was read makes the
    // entry stale. A stale entry waits again instead of lingering or being
    // freed, so the inserter replaces the flow with the new record. The state
    // follows one cycle after the write, to keep the key compare off these
    // flops, and a pop in the write cycle reads the record after the write.
    assign update_set = update_written_q & (update_entry_q == ENTRY_W'(e)) & ~entry_waiting_q[e]
                      & ~(pop_q & (pop_entry_q == ENTRY_W'(e)));
    assign stale      = stale_q[e] | update_set;
    assign rejoin     = (stale & (released | failed))
                      | (update_set & (entry_linger_q[e] | ~entry_active_q[e]));

    always_comb begin
      active_next = entry_active_q[e];
      if (alloc_onehot[e] | rejoin) begin
        active_next = 1'b1;
      end else if (failed | linger_end) begin
        active_next = 1'b0;
      end else if (released & (cfg_linger_cycles == 8'd0)) begin
        active_next = 1'b0;
      end
    end

    // Entry that a waiting software item may take next cycle
    assign freeing[e] = entry_active_q[e] & ~rejoin & ~blocked[e]
                      & (failed | linger_end | (released & (cfg_linger_cycles == 8'd0)));

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_active_q[e]  <= 1'b0;
        entry_linger_q[e]  <= 1'b0;
        allocatable_q[e]   <= 1'b1;
        entry_waiting_q[e] <= 1'b0;
        stale_q[e]         <= 1'b0;
        rejoin_q[e]        <= 1'b0;
      end else begin
        entry_active_q[e] <= active_next;
        if (alloc_onehot[e] | rejoin) begin
          entry_waiting_q[e] <= 1'b1;
        end else if (popped[e]) begin
          entry_waiting_q[e] <= 1'b0;
        end
        if (alloc_onehot[e] | popped[e]) begin
          stale_q[e] <= 1'b0;
        end else if (update_set) begin
          stale_q[e] <= 1'b1;
        end
        if (rejoin) begin
          rejoin_q[e] <= 1'b1;
        end else if (rejoin_append & rejoin_onehot[e]) begin
          rejoin_q[e] <= 1'b0;
        end
        if (alloc_onehot[e] | linger_end | rejoin) begin
          entry_linger_q[e] <= 1'b0;
        end else if (released & (cfg_linger_cycles != 8'd0)) begin
          entry_linger_q[e] <= 1'b1;
        end

        // A matched entry stays blocked for one cycle, because its merge is
        // not yet visible in the check queue.
        allocatable_q[e] <= ~active_next & ~blocked[e] & ~match[e];
      end
    end

    always_ff @(posedge clk) begin
      if (released) begin
        linger_count_q[e] <= cfg_linger_cycles;
        extended_q        <= 1'b0;
      end else if (linger_extend) begin
        linger_count_q[e] <= LINGER_EXTEND;
        extended_q        <= 1'b1;
      end else if (entry_linger_q[e] & miss_ready & ~(linger_last & tag_pending[e])) begin
        linger_count_q[e] <= linger_count_q[e] - 8'd1;
      end
    end

    // An entry stays blocked while a check against it is pending or while a
    // miss that failed against it is still excluding it. Its key is needed
    // by the check, and a new key in it could be that of the excluded miss.
    always_comb begin
      blocked[e] = m2_merge_q & (m2_exclude_q[e] | m2_merge_onehot[e]);
      blocked[e] = blocked[e] | (requeue_valid & requeue_exclude[e]);
      for (int slot = 0; slot < CHECK_DEPTH; slot++) begin
        blocked[e] = blocked[e] | (slot_valid_q[slot] & slot_exclude[slot][e]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // M2 registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      m2_alloc_q <= 1'b0;
      m2_merge_q <= 1'b0;
    end else begin
      m2_alloc_q <= alloc_go;
      m2_merge_q <= merge_go;
    end
  end

  fle_icg u_m2_gate (
    .clk         (clk),
    .enable      (m1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  // The merge target is picked in M2, which keeps the priority pick and its
  // encoder off the M1 loop.
  always_ff @(posedge m2_clk) begin
    m2_match_q      <= match;
    m2_free_entry_q <= encode(free_onehot);
    m2_record_q     <= m1_record;
    m2_pinned_q     <= m1_pinned;
    m2_software_q   <= (m1_kind == KIND_SOFTWARE) | ((m1_kind == KIND_REQUEUE) & requeue_software);
    m2_exclude_q    <= m1_exclude;
  end

  assign m2_merge_onehot = lowest_one(m2_match_q);
  assign m2_entry        = m2_merge_q ? encode(m2_merge_onehot) : m2_free_entry_q;
  assign m2_alloc_onehot = {WINDOW{m2_alloc_q}} & (WINDOW'(1) << m2_free_entry_q);
  assign m2_hold         = m2_match_q & ~m2_merge_onehot;

  // ---------------------------------------------------------------------------
  // Entries held for pending misses of their tag
  // ---------------------------------------------------------------------------
  // A merged or re-queued miss can still carry the key of another entry of its
  // tag, which it has not been compared with. Such an entry must outlive the
  // miss, or the miss allocates later and its flow is inserted twice. Each
  // pending miss keeps a mask of these entries. An allocation sets or clears
  // its entry's bit in every mask by tag, which also drops a bit left over
  // from a failed chain.
  always_comb begin
    tag_pending = {WINDOW{m2_merge_q}} & m2_hold;
    tag_pending = tag_pending | ({WINDOW{requeue_valid}} & requeue_hold);
    for (int slot = 0; slot < CHECK_DEPTH; slot++) begin
      tag_pending = tag_pending | ({WINDOW{slot_valid_q[slot]}} & slot_hold[slot]);
    end
  end

  // ---------------------------------------------------------------------------
  // Software insert past M1
  // ---------------------------------------------------------------------------
  // A merged software insert is pending in M2, in the check queue or in the
  // re-queue register until its check writes the entry or it allocates. The
  // flag is registered off the M1 select. Its one-cycle lag is safe, because
  // the next software insert is offered two cycles after the last one at the
  // earliest, and the item moves between the three places without a gap.
  logic software_pending;

  always_comb begin
    software_pending = (m2_merge_q & m2_software_q) | (requeue_valid & requeue_software);
    for (int slot = 0; slot < CHECK_DEPTH; slot++) begin
      software_pending = software_pending | (slot_valid_q[slot] & slot_software[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      software_busy <= 1'b0;
    end else begin
      software_busy <= software_pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter pulses
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      merged         <= 1'b0;
      allocated      <= 1'b0;
      full_q         <= 1'b0;
      dropped_class  <= 1'b0;
      check_mismatch <= 1'b0;
    end else begin
      merged         <= merge_go;
      allocated      <= alloc_go;
      full_q         <= full_drop;
      dropped_class  <= class_drop;
      check_mismatch <= mismatch_found;
    end
  end

  // A software item that finds no entry is not dropped. Its source offers it
  // again, so only misses are counted.
  assign dropped_full   = full_q & ~m2_software_q;
  assign software_retry = full_q & m2_software_q;
  assign entry_freeing  = |freeing;

  // ---------------------------------------------------------------------------
  // Allocation order
  // ---------------------------------------------------------------------------
  assign entry_available = fifo_count_q != '0;

  logic [ENTRY_W-1:0] entry_head;

  always_comb begin
    entry_head = '0;
    for (int index = 0; index < WINDOW; index++) begin
      entry_head = entry_head | ({ENTRY_W{fifo_head_q == ENTRY_W'(index)}} & fifo_q[index]);
    end
  end
  assign pop             = entry_pop & entry_available;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      popped[e] = pop & (entry_head == ENTRY_W'(e));
    end
  end

  // Rejoining entries take the cycles with no allocation
  assign rejoin_onehot     = lowest_one(rejoin_q);
  assign rejoin_append     = ~m2_alloc_q & (|rejoin_q);
  assign fifo_append       = m2_alloc_q | rejoin_append;
  assign fifo_append_entry = m2_alloc_q ? m2_entry : encode(rejoin_onehot);

  always_ff @(posedge clk) begin
    for (int index = 0; index < WINDOW; index++) begin
      if (fifo_append & (fifo_tail_q == ENTRY_W'(index))) begin
        fifo_q[index] <= fifo_append_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head_q  <= '0;
      fifo_tail_q  <= '0;
      fifo_count_q <= '0;
    end else begin
      if (fifo_append) begin
        fifo_tail_q <= next_fifo_index(fifo_tail_q);
      end
      if (pop) begin
        fifo_head_q <= next_fifo_index(fifo_head_q);
      end
      fifo_count_q <= fifo_count_q + FIFO_COUNT_W'(fifo_append) - FIFO_COUNT_W'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Key store
  // ---------------------------------------------------------------------------
  // The popped entry is read one cycle after the pop, which also keeps the
  // read behind the allocation write of the same entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    pop_entry_q <= entry_head;
  end

  // The allocation write has priority, and a software update waits in C1
  assign update_entry = slot_entry[retire_ptr_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      update_written_q <= 1'b0;
    end else begin
      update_written_q <= update_write;
    end
    update_entry_q <= update_entry;
  end

  fle_key_store u_key_store (
    .clk           (clk),
    .write         (m2_alloc_q | update_write),
    .write_entry   (m2_alloc_q ? m2_entry : update_entry),
    .write_record  (m2_alloc_q ? m2_record_q : slot_record[retire_ptr_q]),
    .write_pinned  (m2_alloc_q ? m2_pinned_q : slot_pinned[retire_ptr_q]),
    .record_read   (pop_q),
    .record_entry  (pop_entry_q),
    .check_read    (check_read),
    .check_entry   (launch_entry),
    .check_granted (check_granted),
    .read_record   (read_record),
    .read_pinned   (read_pinned)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done_q       <= 1'b0;
      read_for_record_q <= 1'b0;
    end else begin
      read_done_q       <= pop_q | check_granted;
      read_for_record_q <= pop_q;
    end
  end

  always_ff @(posedge clk) begin
    read_entry_q <= pop_q ? pop_entry_q : launch_entry;
  end

  // Record to the inserter
  fle_icg u_record_gate (
    .clk         (clk),
    .enable      (read_for_record_q | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_entry  <= read_entry_q;
    record_data   <= read_record;
    record_pinned <= read_pinned;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= read_for_record_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Check queue
  // ---------------------------------------------------------------------------
  for (genvar slot = 0; slot < CHECK_DEPTH; slot++) begin : g_slot
    logic               slot_clk;
    logic [ENTRY_W-1:0] entry_q;
    logic [REC_W-1:0]   record_q;
    logic               pinned_q;
    logic               software_q;
    logic [WINDOW-1:0]  exclude_q;
    logic               hold_clk;
    logic               slot_write;
    logic               same_tag;
    logic [WINDOW-1:0]  hold_q;

    fle_icg u_slot_gate (
      .clk         (clk),
      .enable      ((m2_merge_q & (write_ptr_q == CHECK_PTR_W'(slot))) | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q    <= m2_entry;
      record_q   <= m2_record_q;
      pinned_q   <= m2_pinned_q;
      software_q <= m2_software_q;
      exclude_q  <= m2_exclude_q | m2_merge_onehot;
    end

    assign slot_entry[slot]    = entry_q;
    assign slot_record[slot]   = record_q;
    assign slot_pinned[slot]   = pinned_q;
    assign slot_software[slot] = software_q;
    assign slot_exclude[slot]  = exclude_q;

    // Hold mask, written with the slot and updated by every allocation
    assign slot_write = m2_merge_q & (write_ptr_q == CHECK_PTR_W'(slot));
    assign same_tag   = record_q[TAG_LSB +: TAG_W] == m2_record_q[TAG_LSB +: TAG_W];

    assign slot_hold[slot]      = hold_q;
    assign slot_hold_next[slot] = (hold_q & ~m2_alloc_onehot) | ({WINDOW{same_tag}} & m2_alloc_onehot);

    fle_icg u_hold_gate (
      .clk         (clk),
      .enable      (slot_write | (m2_alloc_q & slot_valid_q[slot]) | rst),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= slot_write ? m2_hold : slot_hold_next[slot];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid_q[slot] <= 1'b0;
      end else if (m2_merge_q & (write_ptr_q == CHECK_PTR_W'(slot))) begin
        slot_valid_q[slot] <= 1'b1;
      end else if (check_complete & (retire_ptr_q == CHECK_PTR_W'(slot))) begin
        slot_valid_q[slot] <= 1'b0;
      end
    end
  end

  always_comb begin
    check_count_next = check_count_q;
    if (merge_go & ~check_complete) begin
      check_count_next = check_count_q + 1'b1;
    end else if (~merge_go & check_complete) begin
      check_count_next = check_count_q - 1'b1;
    end
  end

  // Room ignores a slot freed in the same cycle, which keeps the key compare
  // out of the M1 loop at the cost of one cycle at a full queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q   <= '0;
      launch_ptr_q   <= '0;
      retire_ptr_q  <= '0;
      check_count_q <= '0;
      check_room_q  <= 1'b1;
      check_spare_q <= 1'b1;
    end else begin
      write_ptr_q   <= write_ptr_q + CHECK_PTR_W'(m2_merge_q);
      launch_ptr_q   <= launch_ptr_q + CHECK_PTR_W'(launch);
      retire_ptr_q  <= retire_ptr_q + CHECK_PTR_W'(check_complete);
      check_count_q <= check_count_next;
      check_room_q  <= ~((check_count_q == CHECK_FULL) | ((check_count_q == CHECK_FULL - 1'b1) & merge_go));
      check_spare_q <= ~((check_count_q >= CHECK_FULL - 1'b1) | ((check_count_q == CHECK_FULL - 4'd2) & merge_go));
    end
  end

  // ---------------------------------------------------------------------------
  // C0 check launch
  // ---------------------------------------------------------------------------
  assign launch_entry   = slot_entry[launch_ptr_q];
  assign launch_waiting = slot_valid_q[launch_ptr_q] & ~(c1_valid_q & (launch_ptr_q == retire_ptr_q));

  always_comb begin
    hit_line = '0;
    for (int line = 0; line < CACHE_LINES; line++) begin
      line_hit[line] = line_valid_q[line] & (line_entry[line] == launch_entry);
      hit_line = hit_line | ({2{line_hit[line]}} & 2'(line));
    end
  end

  assign cache_hit = |line_hit;

  // C1 surely empties this cycle when the re-queue register can take a miss,
  // unless it holds a software insert that may wait for the write port
  assign requeue_free = ~requeue_valid | requeue_ready;
  assign compare_free = ~c1_valid_q | (requeue_free & ~(c1_software & m2_alloc_q));
  assign check_read   = launch_waiting & compare_free & ~cache_hit;
  assign launch        = launch_waiting & compare_free & (cache_hit | check_granted);

  // ---------------------------------------------------------------------------
  // C1 key compare
  // ---------------------------------------------------------------------------
  assign c1_key        = slot_record[retire_ptr_q][KEY_LSB +: KEY_W];
  assign reference_key = c1_from_cache_q ? line_key[c1_line_q] : read_record[KEY_LSB +: KEY_W];
  assign key_equal     = c1_key == reference_key;
  assign c1_software   = slot_software[retire_ptr_q];

  // A software insert whose entry has ended without a flow in the table (its
  // chain failed, or the flow was deleted) is re-queued and not written. A
  // miss of the flow may already have taken another entry, and a revived
  // entry would insert the flow a second time. An entry that fails or ends
  // its linger in the compare cycle counts as ended, because a miss in M1 in
  // the next cycle no longer finds it.
  always_comb begin
    c1_entry_ended = 1'b0;
    for (int e = 0; e < WINDOW; e++) begin
      c1_entry_ended = c1_entry_ended
                     | ((update_entry == ENTRY_W'(e)) & (~entry_active_q[e] | entry_ending[e]) & ~location_valid_q[e]);
    end
  end

  assign c1_resend = c1_software & c1_entry_ended;

  // The read data lasts one cycle, so a held compare keeps its result. A
  // re-queue is counted once, a resend when it leaves C1.
  assign c1_equal       = c1_resolved_q ? c1_equal_q : key_equal;
  assign c1_write       = c1_equal & ~c1_resend;
  assign mismatch_found = (c1_valid_q & ~c1_resolved_q & ~key_equal) | (requeue_load & c1_equal);
  assign requeue_load   = c1_valid_q & ~c1_write & requeue_free;
  assign update_write   = c1_valid_q & c1_write & c1_software & ~m2_alloc_q;
  assign check_complete = c1_valid_q & (c1_write ? (~c1_software | ~m2_alloc_q) : requeue_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid_q      <= 1'b0;
      c1_resolved_q   <= 1'b0;
      c1_equal_q      <= 1'b0;
      c1_from_cache_q <= 1'b0;
      c1_line_q       <= '0;
    end else if (launch) begin
      c1_valid_q      <= 1'b1;
      c1_resolved_q   <= 1'b0;
      c1_from_cache_q <= cache_hit;
      c1_line_q       <= hit_line;
    end else if (check_complete) begin
      c1_valid_q      <= 1'b0;
      c1_resolved_q   <= 1'b0;
    end else if (c1_valid_q) begin
      c1_resolved_q   <= 1'b1;
      c1_equal_q      <= c1_equal;
    end
  end

  // ---------------------------------------------------------------------------
  // Verified-key cache
  // ---------------------------------------------------------------------------
  // Every key store read fills a line. The line that C0 has just hit is never
  // the victim, because C1 reads it in the next cycle.
  always_comb begin
    fill_present = 1'b0;
    for (int line = 0; line < CACHE_LINES; line++) begin
      fill_present = fill_present | (line_valid_q[line] & (line_entry[line] == read_entry_q));
    end
  end

  assign fill   = read_done_q & ~fill_present;
  assign victim = (launch & cache_hit & (hit_line == victim_q)) ? victim_q + 2'd1 : victim_q;

  for (genvar line = 0; line < CACHE_LINES; line++) begin : g_line
    logic               line_clk;
    logic               line_fill;
    logic [ENTRY_W-1:0] entry_q;
    logic [KEY_W-1:0]   key_q;

    assign line_fill = fill & (victim == 2'(line));

    fle_icg u_line_gate (
      .clk         (clk),
      .enable      (line_fill | rst),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      entry_q <= read_entry_q;
      key_q   <= read_record[KEY_LSB +: KEY_W];
    end

    assign line_entry[line] = entry_q;
    assign line_key[line]   = key_q;

    // A re-allocated entry gets a new key
    always_ff @(posedge clk) begin
      if (rst) begin
        line_valid_q[line] <= 1'b0;
      end else if (line_fill) begin
        line_valid_q[line] <= 1'b1;
      end else if (m2_alloc_q & (line_entry[line] == m2_entry)) begin
        line_valid_q[line] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_q <= '0;
    end else if (fill) begin
      victim_q <= victim + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Re-queue register
  // ---------------------------------------------------------------------------
  fle_icg u_requeue_gate (
    .clk         (clk),
    .enable      (requeue_load | rst),
    .test_enable (scan_en),
    .gated_clk   (requeue_clk)
  );

  always_ff @(posedge requeue_clk) begin
    requeue_record   <= slot_record[retire_ptr_q];
    requeue_pinned   <= slot_pinned[retire_ptr_q];
    requeue_software <= slot_software[retire_ptr_q];
    requeue_exclude  <= slot_exclude[retire_ptr_q];
  end

  logic requeue_same_tag;

  assign requeue_same_tag = requeue_record[TAG_LSB +: TAG_W] == m2_record_q[TAG_LSB +: TAG_W];

  fle_icg u_requeue_hold_gate (
    .clk         (clk),
    .enable      (requeue_load | (m2_alloc_q & requeue_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (requeue_hold_clk)
  );

  always_ff @(posedge requeue_hold_clk) begin
    if (requeue_load) begin
      requeue_hold <= slot_hold_next[retire_ptr_q];
    end else begin
      requeue_hold <= (requeue_hold & ~m2_alloc_onehot) | ({WINDOW{requeue_same_tag}} & m2_alloc_onehot);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      requeue_valid <= 1'b0;
    end else if (requeue_load) begin
      requeue_valid <= 1'b1;
    end else if (requeue_ready) begin
      requeue_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Flow locations
  // ---------------------------------------------------------------------------
  // Every command that changes a flow is pushed while its owner holds the
  // bucket, so an insert that holds both buckets of its flow sees a final
  // location.
  logic                     insert_push;
  logic                     move_push;
  logic [FLOW_W-1:0]        command_from;
  logic [FLOW_W-1:0]        command_to;

  // Head of a command: opcode, INSERT location or MOVE from, MOVE to
  assign insert_push  = command_push & (command_head[30:28] == CMD_INSERT);
  assign move_push    = command_push & (command_head[30:28] == CMD_MOVE);
  assign command_from = command_head[27:14];
  assign command_to   = command_head[13:0];

  for (genvar e = 0; e < WINDOW; e++) begin : g_location
    logic              location_clk;
    logic              inserted_here;
    logic              moved_here;
    logic              deleted_here;
    logic [FLOW_W-1:0] here_q;

    assign inserted_here = insert_push & (command_owner == ENTRY_W'(e));
    assign moved_here    = move_push & location_valid_q[e] & (location_q[e] == command_from);
    assign deleted_here  = delete_push & location_valid_q[e]
                         & (location_q[e][FLOW_W-1:2] == delete_bucket) & delete_mask[location_q[e][1:0]];

    fle_icg u_location_gate (
      .clk         (clk),
      .enable      (inserted_here | moved_here | rst),
      .test_enable (scan_en),
      .gated_clk   (location_clk)
    );

    always_ff @(posedge location_clk) begin
      here_q <= inserted_here ? command_from : command_to;
    end

    assign location_q[e] = here_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        location_valid_q[e] <= 1'b0;
      end else if (inserted_here) begin
        location_valid_q[e] <= 1'b1;
      end else if (alloc_onehot[e] | deleted_here) begin
        location_valid_q[e] <= 1'b0;
      end
    end
  end

  always_comb begin
    location_valid = 1'b0;
    location       = '0;
    for (int e = 0; e < WINDOW; e++) begin
      location_valid = location_valid | ((location_entry == ENTRY_W'(e)) & location_valid_q[e]);
      location       = location | ({FLOW_W{location_entry == ENTRY_W'(e)}} & location_q[e]);
    end
  end

endmodule
