// -----------------------------------------------------------------------------
// fle_scanner.sv : idle sweep, locked clears and deletes
// -----------------------------------------------------------------------------
module fle_scanner
  import fle_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 engine_ready,
  input  logic                 cfg_sweep_enable,
  input  logic [4:0]           cfg_hold_lead,
  input  logic                 epoch_advance,
  output logic [15:0]          sweep_cycles,

  // Bank reads
  output logic [3:0]           scan_read,
  output logic [3:0][7:0]      scan_read_row,
  input  logic [3:0]           scan_read_ready,
  input  logic [3:0]           scan_read_resp,
  input  logic [3:0][15:0]     scan_read_expired,

  // Bank clears
  output logic [3:0]           scan_clear,
  output logic [3:0][7:0]      scan_clear_row,
  output logic [3:0][1:0]      scan_clear_sub,
  output logic [3:0][3:0]      scan_clear_mask,
  output logic [3:0]           scan_clear_defer,
  input  logic [3:0]           scan_clear_ready,
  input  logic [3:0]           scan_clear_resp,
  input  logic [3:0][3:0]      scan_clear_done,

  // Locks
  output logic                 scan_lock_request,
  output logic [LOCK_W-1:0]    scan_lock_bucket,
  input  logic                 scan_lock_granted,
  input  logic [1:0]           scan_lock_id,
  output logic                 scan_lock_abort,
  output logic [1:0]           scan_lock_abort_id,

  // Deletes and reports
  output logic                 delete_valid,
  output logic [LOCK_W-1:0]    delete_bucket,
  output logic [3:0]           delete_mask,
  output logic [1:0]           delete_lock_id,
  input  logic                 delete_ready,
  output logic                 expired_valid,
  output logic [LOCK_W-1:0]    expired_bucket,
  output logic [3:0]           expired_mask,

  // Events
  output logic [4:0]           deferred_count,
  output logic                 expired_slots,
  output logic                 sweep_done
);

  localparam int BANKS         = 4;
  localparam int LOCKS         = 4;
  localparam int ROW_CYCLES    = 6;

  typedef enum logic [1:0] {
    LOCK_FREE,
    LOCK_CLEARING,
    LOCK_DELETE,
    LOCK_ABORT
  } lock_state_t;

  // ---------------------------------------------------------------------------
  // Sweep progress
  // ---------------------------------------------------------------------------
  logic                  running;
  logic                  sweep_start;
  logic                  sweep_end;
  logic [10:0]           elapsed;
  logic [2:0]            pace;
  logic [8:0]            schedule;
  logic [BANKS-1:0][8:0] read_row;
  logic [BANKS-1:0][8:0] answer_row;
  logic [BANKS-1:0]      bank_finished;

  assign sweep_start = epoch_advance & cfg_sweep_enable & engine_ready & ~running;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      bank_finished[bank] = answer_row[bank][8];
  end

  assign sweep_end = running & (&bank_finished);

  // The schedule advances one row every ROW_CYCLES cycles. A bank that is not
  // behind it waits for its candidates to drain before reading on.
  always_ff @(posedge clk) begin
    if (rst) begin
      running  <= 1'b0;
      elapsed  <= '0;
      pace     <= '0;
      schedule <= '0;
    end else if (sweep_start) begin
      running  <= 1'b1;
      elapsed  <= '0;
      pace     <= '0;
      schedule <= '0;
    end else if (sweep_end) begin
      running  <= 1'b0;
    end else if (running) begin
      elapsed  <= elapsed + 11'd1;
      pace     <= (pace == 3'(ROW_CYCLES - 1)) ? 3'd0 : pace + 3'd1;
      schedule <= schedule + 9'((pace == 3'(ROW_CYCLES - 1)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_done   <= 1'b0;
      sweep_cycles <= '0;
    end else begin
      sweep_done <= sweep_end;
      if (sweep_end)
        sweep_cycles <= {5'd0, elapsed};
    end
  end

  // ---------------------------------------------------------------------------
  // Row reads
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0][7:0]  candidate_row;
  logic [BANKS-1:0][15:0] candidate_expired;
  logic [BANKS-1:0][3:0]  candidate_pending;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      scan_read[bank]     = running & ~read_row[bank][8] &
                            ((read_row[bank] <= schedule) |
                             ((candidate_pending[bank] == 4'd0) & (read_row[bank] == answer_row[bank])));
      scan_read_row[bank] = read_row[bank][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_row   <= '0;
      answer_row <= '0;
    end else if (sweep_start) begin
      read_row   <= '0;
      answer_row <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (scan_read[bank] && scan_read_ready[bank])
          read_row[bank] <= read_row[bank] + 9'd1;
        if (scan_read_resp[bank])
          answer_row[bank] <= answer_row[bank] + 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate buckets
  // ---------------------------------------------------------------------------
  logic [LOCKS-1:0] [1:0] lock_state;
  logic [BANKS-1:0]       bank_busy;
  logic [BANKS-1:0]       bank_eligible;
  logic [BANKS-1:0]       bank_pick;
  logic [1:0]             pick_turn;
  logic [1:0]             pick_bank;
  logic [1:0]             pick_sub;
  logic [3:0]             pick_sub_bit;
  logic                   pick_valid;
  logic [2:0]             locks_free;
  logic                   lock_available;
  logic                   lock_valid;
  logic [1:0]             lock_bank;
  logic [7:0]             lock_row;
  logic [1:0]             lock_sub;
  logic [3:0]             lock_mask;
  logic [BANKS-1:0]       clear_valid;
  logic [BANKS-1:0]       clear_wait;

  always_comb begin
    locks_free = '0;
    for (int lock = 0; lock < LOCKS; lock++)
      locks_free = locks_free + 3'(lock_state[lock] == LOCK_FREE);
  end

  // The lock request in flight may take the last free lock
  assign lock_available = lock_valid ? (locks_free >= 3'd2) : (locks_free != 3'd0);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_busy[bank]     = clear_valid[bank] | clear_wait[bank] | (lock_valid & (lock_bank == 2'(bank)));
      bank_eligible[bank] = (candidate_pending[bank] != 4'd0) & ~bank_busy[bank] & lock_available &
                            ~scan_read_resp[bank];
    end
  end

  // Round robin over the banks, lowest bucket first
  logic [2*BANKS-1:0] eligible_twice;
  logic [2*BANKS-1:0] eligible_rotated;

  assign eligible_twice   = {bank_eligible, bank_eligible};
  assign eligible_rotated = eligible_twice >> pick_turn;

  always_comb begin
    pick_bank = '0;
    for (int offset = BANKS - 1; offset >= 0; offset--) begin
      if (eligible_rotated[offset])
        pick_bank = pick_turn + 2'(offset);
    end
  end

  assign pick_valid = |bank_eligible;
  assign bank_pick  = pick_valid ? (BANKS'(1) << pick_bank) : '0;

  always_comb begin
    pick_sub = '0;
    for (int sub = 3; sub >= 0; sub--) begin
      if (candidate_pending[pick_bank][sub])
        pick_sub = 2'(sub);
    end
  end

  assign pick_sub_bit = 4'(1) << pick_sub;

  // A response that replaces untried buckets leaves them for the next sweep.
  // The bank is not picked in that cycle.
  logic [BANKS-1:0][3:0] candidate_lost;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      candidate_lost[bank] = scan_read_resp[bank] ? candidate_pending[bank] : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_pending <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (scan_read_resp[bank]) begin
          for (int sub = 0; sub < 4; sub++)
            candidate_pending[bank][sub] <= |scan_read_expired[bank][4*sub +: 4];
        end else if (bank_pick[bank]) begin
          candidate_pending[bank] <= candidate_pending[bank] & ~pick_sub_bit;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (scan_read_resp[bank]) begin
        candidate_row[bank]     <= answer_row[bank][7:0];
        candidate_expired[bank] <= scan_read_expired[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      pick_turn <= '0;
    else if (pick_valid)
      pick_turn <= pick_bank + 2'd1;
  end

  // ---------------------------------------------------------------------------
  // Lock request, driven from flops
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      lock_valid <= 1'b0;
    else
      lock_valid <= pick_valid;
    lock_bank <= pick_bank;
    lock_row  <= candidate_row[pick_bank];
    lock_sub  <= pick_sub;
    lock_mask <= candidate_expired[pick_bank][4*pick_sub +: 4];
  end

  assign scan_lock_request = lock_valid;
  assign scan_lock_bucket  = {lock_bank, lock_row, lock_sub};

  logic lock_taken;
  logic lock_refused;

  assign lock_taken   = lock_valid & scan_lock_granted;
  assign lock_refused = lock_valid & ~scan_lock_granted;

  // ---------------------------------------------------------------------------
  // Delete queue room
  // ---------------------------------------------------------------------------
  // A clear without defer holds a place in the delete queue until its delete
  // is pushed, so the queue never overflows.
  logic [LOCKS-1:0] lock_defer;
  logic [LOCKS-1:0] lock_reserving;
  logic [2:0]       delete_reserved;
  logic [1:0]       delete_count;
  logic             delete_room;

  always_comb begin
    delete_reserved = '0;
    for (int lock = 0; lock < LOCKS; lock++) begin
      lock_reserving[lock] = ((lock_state[lock] == LOCK_CLEARING) & ~lock_defer[lock]) |
                             (lock_state[lock] == LOCK_DELETE);
      delete_reserved      = delete_reserved + 3'(lock_reserving[lock]);
    end
  end

  assign delete_room = (3'(delete_count) + delete_reserved) < 3'd2;

  // ---------------------------------------------------------------------------
  // Clear requests, one per bank
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0][1:0] clear_lock;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid <= '0;
      clear_wait  <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (lock_taken && (lock_bank == 2'(bank)))
          clear_valid[bank] <= 1'b1;
        else if (scan_clear_ready[bank])
          clear_valid[bank] <= 1'b0;

        if (clear_valid[bank] && scan_clear_ready[bank])
          clear_wait[bank] <= 1'b1;
        else if (scan_clear_resp[bank])
          clear_wait[bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (lock_taken && (lock_bank == 2'(bank))) begin
        scan_clear_row[bank]   <= lock_row;
        scan_clear_sub[bank]   <= lock_sub;
        scan_clear_mask[bank]  <= lock_mask;
        scan_clear_defer[bank] <= ~delete_room;
        clear_lock[bank]       <= scan_lock_id;
      end
    end
  end

  assign scan_clear = clear_valid;

  // ---------------------------------------------------------------------------
  // Scanner locks
  // ---------------------------------------------------------------------------
  logic [LOCKS-1:0][LOCK_W-1:0] lock_bucket;
  logic [LOCKS-1:0][3:0]        lock_done;
  logic [LOCKS-1:0][4:0]        lock_age;
  logic [LOCKS-1:0]             lock_ripe;
  logic [LOCKS-1:0]             lock_push;
  logic [LOCKS-1:0]             lock_release;
  logic [1:0]                   push_lock;
  logic [1:0]                   release_lock;
  logic                         push;

  logic [LOCKS-1:0]             lock_aborting;

  always_comb begin
    for (int lock = 0; lock < LOCKS; lock++) begin
      lock_ripe[lock]     = (lock_state[lock] == LOCK_DELETE) & (lock_age[lock] >= cfg_hold_lead);
      lock_aborting[lock] = (lock_state[lock] == LOCK_ABORT);
    end
  end

  always_comb begin
    push_lock    = '0;
    release_lock = '0;
    for (int lock = LOCKS - 1; lock >= 0; lock--) begin
      if (lock_ripe[lock])
        push_lock = 2'(lock);
      if (lock_aborting[lock])
        release_lock = 2'(lock);
    end
  end

  assign push         = |lock_ripe;
  assign lock_push    = push ? (LOCKS'(1) << push_lock) : '0;
  assign lock_release = (|lock_aborting) ? (LOCKS'(1) << release_lock) : '0;

  // Clear answers, at most one per bank and cycle
  logic [LOCKS-1:0]      lock_answered;
  logic [LOCKS-1:0][3:0] lock_answer;
  logic [LOCKS-1:0]      lock_answer_defer;

  always_comb begin
    lock_answered     = '0;
    lock_answer       = '0;
    lock_answer_defer = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (scan_clear_resp[bank]) begin
        lock_answered[clear_lock[bank]]     = 1'b1;
        lock_answer[clear_lock[bank]]       = scan_clear_done[bank];
        lock_answer_defer[clear_lock[bank]] = scan_clear_defer[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_state <= {LOCKS{LOCK_FREE}};
    end else begin
      for (int lock = 0; lock < LOCKS; lock++) begin
        if (lock_taken && (scan_lock_id == 2'(lock)))
          lock_state[lock] <= LOCK_CLEARING;
        else if (lock_answered[lock])
          lock_state[lock] <= (lock_answer_defer[lock] || (lock_answer[lock] == 4'd0)) ? LOCK_ABORT : LOCK_DELETE;
        else if (lock_push[lock] || lock_release[lock])
          lock_state[lock] <= LOCK_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lock = 0; lock < LOCKS; lock++) begin
      if (lock_taken && (scan_lock_id == 2'(lock))) begin
        lock_bucket[lock] <= scan_lock_bucket;
        lock_defer[lock]  <= ~delete_room;
        lock_age[lock]    <= 5'd1;
      end else if (lock_age[lock] != 5'd31) begin
        lock_age[lock]    <= lock_age[lock] + 5'd1;
      end
      if (lock_answered[lock])
        lock_done[lock] <= lock_answer[lock];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_lock_abort <= 1'b0;
    end else begin
      scan_lock_abort <= |lock_release;
    end
    scan_lock_abort_id <= release_lock;
  end

  // ---------------------------------------------------------------------------
  // Delete queue and report
  // ---------------------------------------------------------------------------
  logic [1:0][LOCK_W-1:0] queue_bucket;
  logic [1:0][3:0]        queue_mask;
  logic [1:0][1:0]        queue_lock;
  logic                   queue_write;
  logic                   queue_read;
  logic                   pop;

  assign pop = delete_valid & delete_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      delete_count <= '0;
      queue_write  <= 1'b0;
      queue_read   <= 1'b0;
    end else begin
      delete_count <= delete_count + 2'(push) - 2'(pop);
      if (push)
        queue_write <= ~queue_write;
      if (pop)
        queue_read <= ~queue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_bucket[queue_write] <= lock_bucket[push_lock];
      queue_mask[queue_write]   <= lock_done[push_lock];
      queue_lock[queue_write]   <= push_lock;
    end
  end

  assign delete_valid   = delete_count != 2'd0;
  assign delete_bucket  = queue_bucket[queue_read];
  assign delete_mask    = queue_mask[queue_read];
  assign delete_lock_id = queue_lock[queue_read];

  // The report is offered once and never waits
  always_ff @(posedge clk) begin
    if (rst)
      expired_valid <= 1'b0;
    else
      expired_valid <= push;
    expired_bucket <= lock_bucket[push_lock];
    expired_mask   <= lock_done[push_lock];
  end

  assign expired_slots = expired_valid;

  // ---------------------------------------------------------------------------
  // Deferred buckets
  // ---------------------------------------------------------------------------
  // Up to 21 buckets can be deferred in one cycle. Their registered sum is
  // added to the counter in the next cycle.
  logic [4:0]       deferred_events;
  logic [4:0]       deferred_sum;
  logic [BANKS-1:0] clear_deferred;

  always_comb begin
    deferred_sum = 5'(lock_refused);
    for (int bank = 0; bank < BANKS; bank++) begin
      clear_deferred[bank] = scan_clear_resp[bank] & scan_clear_defer[bank] & (scan_clear_done[bank] != 4'd0);
      deferred_sum         = deferred_sum + 5'(clear_deferred[bank]);
      for (int sub = 0; sub < 4; sub++)
        deferred_sum = deferred_sum + 5'(candidate_lost[bank][sub]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      deferred_events <= '0;
    else
      deferred_events <= deferred_sum;
  end

  assign deferred_count = deferred_events;

endmodule
