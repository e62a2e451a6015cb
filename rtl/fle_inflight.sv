// -----------------------------------------------------------------------------
// fle_inflight.sv : owner-tagged bucket locks and hold answers
// -----------------------------------------------------------------------------
module fle_inflight
  import fle_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic [2:0]          cfg_apply_cycles,
  input  logic                flush_accepted,

  // Hold query and answer
  input  logic                hold_q_valid,
  input  logic [BUCKET_W-1:0] hold_q_bucket0,
  input  logic [BUCKET_W-1:0] hold_q_bucket1,
  output logic                hold_a_valid_q,
  output logic                hold_a_hold_q,

  // Inserter locks
  input  logic                lock_request,
  input  logic [LOCK_W-1:0]   lock_bucket,
  input  logic [5:0]          lock_owner,
  output logic                lock_granted,
  input  logic                lock_abort,
  input  logic [5:0]          lock_abort_owner,
  input  logic                unlock,
  input  logic [LOCK_W-1:0]   unlock_bucket,
  input  logic [5:0]          unlock_owner,
  output logic [4:0]          lock_free,

  // Scanner locks
  input  logic                scan_lock_request,
  input  logic [LOCK_W-1:0]   scan_lock_bucket,
  output logic                scan_lock_granted,
  output logic [1:0]          scan_lock_id,
  input  logic                scan_lock_abort,
  input  logic [1:0]          scan_lock_abort_id,

  // Commands accepted north
  input  logic                accepted,
  input  logic [6:0]          accepted_owner,
  input  logic                accepted_last,
  output logic                entry_released,
  output logic [5:0]          entry_released_id
);

  localparam int ENTRIES        = 16;
  localparam int INSERT_ENTRIES = 12;
  localparam int SCAN_ENTRIES   = 4;

  // ---------------------------------------------------------------------------
  // Lock table
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]                   lock_valid;
  logic [ENTRIES-1:0][LOCK_W-1:0]       lock_address;
  logic [INSERT_ENTRIES-1:0][5:0]       lock_holder;
  logic [ENTRIES-1:0]                   lock_counting;
  logic [ENTRIES-1:0][2:0]              lock_countdown;

  // ---------------------------------------------------------------------------
  // Inserter request
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]                   request_match;
  logic [ENTRIES-1:0]                   request_own;
  logic                                 request_blocked;
  logic                                 request_held;
  logic [INSERT_ENTRIES-1:0]            insert_free;
  logic                                 insert_free_any;
  logic [3:0]                           insert_free_index;
  logic                                 allocate;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      request_match[i] = lock_valid[i] & (lock_address[i] == lock_bucket);
    end

    // Scanner entries never belong to an inserter owner
    request_own = '0;
    for (int i = 0; i < INSERT_ENTRIES; i++) begin
      request_own[i] = request_match[i] & (lock_holder[i] == lock_owner);
    end

    request_blocked = |(request_match & ~request_own);
    request_held    = |request_own;
  end

  assign insert_free     = ~lock_valid[INSERT_ENTRIES-1:0];
  assign insert_free_any = |insert_free;

  always_comb begin
    insert_free_index = '0;
    for (int i = INSERT_ENTRIES - 1; i >= 0; i--) begin
      if (insert_free[i]) begin
        insert_free_index = 4'(i);
      end
    end
  end

  assign lock_granted = lock_request & ~request_blocked & (request_held | insert_free_any);
  assign allocate     = lock_granted & ~request_held;

  // Free count straight from the valid flops
  always_comb begin
    lock_free = '0;
    for (int i = 0; i < INSERT_ENTRIES; i++) begin
      lock_free = lock_free + 5'(insert_free[i]);
    end
  end

  // ---------------------------------------------------------------------------
  // Scanner request
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]                   scan_match;
  logic                                 scan_same_request;
  logic [SCAN_ENTRIES-1:0]              scan_free;
  logic                                 scan_allocate;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      scan_match[i] = lock_valid[i] & (lock_address[i] == scan_lock_bucket);
    end
  end

  // The inserter wins a bucket that both ask for in one cycle
  assign scan_same_request = lock_request & (lock_bucket == scan_lock_bucket);
  assign scan_free         = ~lock_valid[ENTRIES-1:INSERT_ENTRIES];

  always_comb begin
    scan_lock_id = '0;
    for (int j = SCAN_ENTRIES - 1; j >= 0; j--) begin
      if (scan_free[j]) begin
        scan_lock_id = 2'(j);
      end
    end
  end

  assign scan_allocate     = scan_lock_request & ~(|scan_match) & ~scan_same_request & (|scan_free);
  assign scan_lock_granted = scan_allocate;

  // ---------------------------------------------------------------------------
  // Release after the last command is accepted
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]                   apply_start;
  logic [ENTRIES-1:0]                   expired;
  logic [3:0]                           release_index;
  logic [5:0]                           release_owner;
  logic                                 release_any;
  logic [ENTRIES-1:0]                   release_now;
  logic [ENTRIES-1:0]                   abort;
  logic [INSERT_ENTRIES-1:0]            unlock_now;

  always_comb begin
    apply_start = '0;
    for (int i = 0; i < INSERT_ENTRIES; i++) begin
      apply_start[i] = accepted & accepted_last & ~accepted_owner[6]
                     & (lock_holder[i] == accepted_owner[5:0]);
    end
    for (int j = 0; j < SCAN_ENTRIES; j++) begin
      apply_start[INSERT_ENTRIES + j] = accepted & accepted_last & accepted_owner[6]
                                      & (accepted_owner[1:0] == 2'(j));
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      expired[i] = lock_valid[i] & lock_counting[i] & (lock_countdown[i] == 3'd0);
    end
  end

  // Two owners can reach zero together only after an apply_cycles change,
  // so one owner is released per cycle and the other waits a cycle longer.
  always_comb begin
    release_index = '0;
    for (int i = INSERT_ENTRIES - 1; i >= 0; i--) begin
      if (expired[i]) begin
        release_index = 4'(i);
      end
    end
  end

  // release_index stays below INSERT_ENTRIES; the guard keeps the read known
  assign release_owner = (release_index < 4'(INSERT_ENTRIES)) ? lock_holder[release_index] : '0;
  assign release_any   = |expired[INSERT_ENTRIES-1:0];

  always_comb begin
    release_now = '0;
    for (int i = 0; i < INSERT_ENTRIES; i++) begin
      release_now[i] = expired[i] & (lock_holder[i] == release_owner);
    end
    release_now[ENTRIES-1:INSERT_ENTRIES] = expired[ENTRIES-1:INSERT_ENTRIES];
  end

  always_comb begin
    abort = '0;
    for (int i = 0; i < INSERT_ENTRIES; i++) begin
      abort[i] = lock_abort & lock_valid[i] & (lock_holder[i] == lock_abort_owner);
    end
    for (int j = 0; j < SCAN_ENTRIES; j++) begin
      abort[INSERT_ENTRIES + j] = scan_lock_abort & (scan_lock_abort_id == 2'(j));
    end
  end

  // A decided insert drops the lock of the bucket it leaves unchanged
  always_comb begin
    for (int i = 0; i < INSERT_ENTRIES; i++) begin
      unlock_now[i] = unlock & lock_valid[i] & (lock_address[i] == unlock_bucket)
                    & (lock_holder[i] == unlock_owner);
    end
  end

  // ---------------------------------------------------------------------------
  // Table update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      lock_valid    <= '0;
      lock_counting <= '0;
    end else begin
      for (int i = 0; i < INSERT_ENTRIES; i++) begin
        if (release_now[i] | abort[i] | unlock_now[i]) begin
          lock_valid[i] <= 1'b0;
        end else if (allocate & (insert_free_index == 4'(i))) begin
          lock_valid[i]    <= 1'b1;
          lock_counting[i] <= 1'b0;
        end else if (lock_valid[i] & apply_start[i]) begin
          lock_counting[i] <= 1'b1;
        end
      end
      for (int j = 0; j < SCAN_ENTRIES; j++) begin
        if (release_now[INSERT_ENTRIES + j] | abort[INSERT_ENTRIES + j]) begin
          lock_valid[INSERT_ENTRIES + j] <= 1'b0;
        end else if (scan_allocate & (scan_lock_id == 2'(j))) begin
          lock_valid[INSERT_ENTRIES + j]    <= 1'b1;
          lock_counting[INSERT_ENTRIES + j] <= 1'b0;
        end else if (lock_valid[INSERT_ENTRIES + j] & apply_start[INSERT_ENTRIES + j]) begin
          lock_counting[INSERT_ENTRIES + j] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSERT_ENTRIES; i++) begin
      if (allocate & (insert_free_index == 4'(i))) begin
        lock_address[i] <= lock_bucket;
        lock_holder[i]  <= lock_owner;
      end
    end
    for (int j = 0; j < SCAN_ENTRIES; j++) begin
      if (scan_allocate & (scan_lock_id == 2'(j))) begin
        lock_address[INSERT_ENTRIES + j] <= scan_lock_bucket;
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (apply_start[i]) begin
        lock_countdown[i] <= cfg_apply_cycles;
      end else if (lock_countdown[i] != 3'd0) begin
        lock_countdown[i] <= lock_countdown[i] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_released <= 1'b0;
    end else begin
      entry_released <= release_any;
    end
    entry_released_id <= release_owner;
  end

  // ---------------------------------------------------------------------------
  // Hold answers
  // ---------------------------------------------------------------------------
  logic                                 query_valid_q;
  logic [BUCKET_W-1:0]                  query_bucket0_q;
  logic [BUCKET_W-1:0]                  query_bucket1_q;
  logic                                 compare_valid;
  logic [BUCKET_W-1:0]                  compare_bucket0;
  logic [BUCKET_W-1:0]                  compare_bucket1;
  logic [ENTRIES-1:0]                   compare_match;

  // Port flops
  always_ff @(posedge clk) begin
    query_valid_q   <= hold_q_valid;
    query_bucket0_q <= hold_q_bucket0;
    query_bucket1_q <= hold_q_bucket1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= query_valid_q;
    end
    compare_bucket0 <= query_bucket0_q;
    compare_bucket1 <= query_bucket1_q;
  end

  // Recovery after a core reset
  // Every bucket counts as held until the last flush DELETE has been applied,
  // timed like a lock released by that command, because the flow table still
  // holds the old flows until then.
  logic                                 recovering;
  logic                                 recovery_counting;
  logic [2:0]                           recovery_countdown;

  always_ff @(posedge clk) begin
    if (rst) begin
      recovering        <= 1'b1;
      recovery_counting <= 1'b0;
    end else if (flush_accepted) begin
      recovery_counting <= 1'b1;
    end else if (recovery_counting & (recovery_countdown == 3'd0)) begin
      recovering        <= 1'b0;
      recovery_counting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_accepted) begin
      recovery_countdown <= cfg_apply_cycles;
    end else if (recovery_countdown != 3'd0) begin
      recovery_countdown <= recovery_countdown - 3'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      compare_match[i] = lock_valid[i]
                       & ((lock_address[i] == {1'b0, compare_bucket0})
                        | (lock_address[i] == {1'b1, compare_bucket1}));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_a_valid_q <= 1'b0;
      hold_a_hold_q  <= 1'b0;
    end else begin
      hold_a_valid_q <= compare_valid;
      hold_a_hold_q  <= compare_valid & (recovering | (|compare_match));
    end
  end

endmodule
