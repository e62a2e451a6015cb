// -----------------------------------------------------------------------------
// fle_inserter.sv : two-table cuckoo inserter with kick chains
// -----------------------------------------------------------------------------
module fle_inserter
  import fle_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [3:0]               cfg_kick_limit,
  input  logic [4:0]               cfg_hold_lead,
  input  logic [2:0]               cfg_apply_cycles,
  input  logic [7:0]               epoch,

  // Coalescing entries
  input  logic                     entry_available,
  output logic                     entry_pop,
  input  logic                     record_valid,
  input  logic [5:0]               record_entry,
  input  logic [REC_W-1:0]         record_data,
  input  logic                     record_pinned,
  output logic                     insert_done,
  output logic [5:0]               insert_done_entry,
  output logic                     insert_done_ok,

  // Locks
  output logic                     lock_request,
  output logic [LOCK_W-1:0]        lock_bucket,
  output logic [5:0]               lock_owner,
  input  logic                     lock_granted,
  output logic                     lock_abort,
  output logic [5:0]               lock_abort_owner,
  output logic                     unlock,
  output logic [LOCK_W-1:0]        unlock_bucket,
  output logic [5:0]               unlock_owner,
  input  logic [4:0]               lock_free,

  // Hits, and their copy to the banks
  input  logic                     hit_valid,
  input  logic [FLOW_W-1:0]        hit_flow,
  output logic                     bank_hit_valid,
  output logic [FLOW_W-1:0]        bank_hit_flow,
  output logic                     bank_hit_moved,

  // Location of an entry's flow
  output logic [5:0]               location_entry,
  input  logic                     location_valid,
  input  logic [FLOW_W-1:0]        location,

  // Bank reads and writes
  output logic [3:0]               bank_read,
  output logic [3:0][7:0]          bank_read_row,
  output logic [3:0][1:0]          bank_read_sub,
  input  logic [3:0]               bank_read_ready,
  input  logic [3:0]               bank_read_resp,
  input  logic [3:0][63:0]         bank_read_bucket,
  input  logic [3:0][31:0]         bank_read_stamps,
  output logic [3:0]               bank_write,
  output logic [3:0][7:0]          bank_write_row,
  output logic [3:0][3:0]          bank_write_lane,
  output logic [3:0][SLOT_W-1:0]   bank_write_slot,
  output logic [3:0][7:0]          bank_write_stamp,
  input  logic [3:0]               bank_write_ready,

  // Commands
  output logic                     chain_valid,
  output logic [CMD_W-1:0]         chain_data,
  output logic [5:0]               chain_owner,
  output logic                     chain_last,
  input  logic                     chain_ready,

  // Commands accepted north
  input  logic                     accepted,
  input  logic [6:0]               accepted_owner,

  // Failure reports
  output logic                     fail_valid,
  output logic [REC_W-1:0]         fail_record,
  output logic                     fail_pinned,
  input  logic                     fail_ready,

  // Counter events
  output logic                     inserted,
  output logic                     insert_failed,
  output logic                     moved
);

  localparam int CONTEXTS       = 6;
  localparam int CONTEXT_W      = 3;
  localparam int KICK_MAX       = 10;
  localparam int RESPONSE_DEPTH = 2;
  localparam int BACKOFF        = 4;
  localparam int DATA_W         = 96;

  localparam logic [1:0] KIND_PENDING = 2'd0;
  localparam logic [1:0] KIND_ROOM    = 2'd1;
  localparam logic [1:0] KIND_CHAIN   = 2'd2;
  localparam logic [1:0] KIND_FAIL    = 2'd3;

  typedef enum logic [2:0] {
    START_IDLE,
    START_LOCK0,
    START_LOCK1,
    START_ABORT,
    START_BACKOFF,
    START_READ,
    START_REWIND
  } start_state_t;

  typedef enum logic [2:0] {
    KICK_IDLE,
    KICK_ELIGIBLE,
    KICK_PICK,
    KICK_LOCK,
    KICK_READ,
    KICK_WAIT,
    KICK_CHECK,
    KICK_HOLD
  } kick_state_t;

  function automatic logic [CONTEXT_W-1:0] next_context(input logic [CONTEXT_W-1:0] index);
    next_context = (index == CONTEXT_W'(CONTEXTS - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [1:0] first_free(input logic [63:0] bucket);
    first_free = 2'd3;
    for (int s = 2; s >= 0; s--) begin
      if (!bucket[SLOT_W * s + SLOT_VALID]) begin
        first_free = 2'(s);
      end
    end
  endfunction

  function automatic logic any_free(input logic [63:0] bucket);
    any_free = 1'b0;
    for (int s = 0; s < 4; s++) begin
      any_free = any_free | ~bucket[SLOT_W * s + SLOT_VALID];
    end
  endfunction

  function automatic logic [DATA_W-1:0] with_hits(input logic [DATA_W-1:0] data,
                                                  input logic [3:0]        hits,
                                                  input logic [7:0]        stamp);
    with_hits = data;
    for (int s = 0; s < 4; s++) begin
      if (hits[s]) begin
        with_hits[64 + 8 * s +: 8] = stamp;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Insert contexts, oldest first
  // ---------------------------------------------------------------------------
  logic [CONTEXTS-1:0][REC_W-1:0]    context_record;
  logic [CONTEXTS-1:0]               context_pinned;
  logic [CONTEXTS-1:0][5:0]          context_entry;
  logic [CONTEXTS-1:0][1:0]          context_kind;
  logic [CONTEXTS-1:0][FLOW_W-1:0]   context_location;
  logic [CONTEXTS-1:0][4:0]          context_lead;
  logic [CONTEXTS-1:0]               context_found;
  logic [CONTEXTS-1:0][FLOW_W-1:0]   context_found_location;

  logic [CONTEXT_W-1:0]              fill_pointer;
  logic [CONTEXT_W-1:0]              start_pointer;
  logic [CONTEXT_W-1:0]              decide_pointer;
  logic [CONTEXT_W-1:0]              commit_pointer;

  // Pointers wrap below CONTEXTS, but an array read past its end would be
  // unknown to the equivalence reference, so reads use these guarded copies
  logic [CONTEXT_W-1:0]              start_index;
  logic [CONTEXT_W-1:0]              decide_index;
  logic [CONTEXT_W-1:0]              commit_index;

  assign start_index  = (start_pointer < CONTEXT_W'(CONTEXTS)) ? start_pointer : '0;
  assign decide_index = (decide_pointer < CONTEXT_W'(CONTEXTS)) ? decide_pointer : '0;
  assign commit_index = (commit_pointer < CONTEXT_W'(CONTEXTS)) ? commit_pointer : '0;
  logic [CONTEXT_W:0]                allocated_count;
  logic [CONTEXT_W:0]                arrived_count;

  logic                              start_fire;
  logic                              rewind_done;
  logic [CONTEXT_W:0]                rewind_total;
  logic                              commit_free;
  logic [CONTEXTS-1:0]               lead_load;

  assign entry_pop = entry_available & (allocated_count != (CONTEXT_W + 1)'(CONTEXTS));

  always_ff @(posedge clk) begin
    if (record_valid) begin
      context_record[fill_pointer] <= record_data;
      context_pinned[fill_pointer] <= record_pinned;
      context_entry[fill_pointer]  <= record_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pointer    <= '0;
      allocated_count <= '0;
      arrived_count   <= '0;
    end else begin
      if (record_valid) begin
        fill_pointer <= next_context(fill_pointer);
      end
      allocated_count <= allocated_count + (CONTEXT_W + 1)'(entry_pop) - (CONTEXT_W + 1)'(commit_free);
      arrived_count   <= arrived_count + (CONTEXT_W + 1)'(record_valid) - (CONTEXT_W + 1)'(start_fire)
                       + (rewind_done ? rewind_total : '0);
    end
  end

  // Hold lead from the last lock of each context
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (lead_load[c]) begin
        context_lead[c] <= cfg_hold_lead;
      end else if (context_lead[c] != 5'd0) begin
        context_lead[c] <= context_lead[c] - 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hits to the two buckets of each context
  // ---------------------------------------------------------------------------
  // A bucket read can miss a hit still queued in its bank, so the hits are
  // kept from the record on, and a chain's victim there takes the epoch.
  logic [3:0]                        hit_slot;
  logic [CONTEXTS-1:0][BUCKET_W-1:0] context_home1;
  logic [CONTEXTS-1:0][7:0]          context_hit_now;
  logic [CONTEXTS-1:0][7:0]          context_hits;

  assign hit_slot = 4'd1 << hit_flow[1:0];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_home1[c]        = context_record[c][B0_LSB +: BUCKET_W] ^ fold11(context_record[c][SIG_LSB +: SIG_W]);
      context_hit_now[c][3:0] = (hit_valid & ~hit_flow[FLOW_W-1]
                                 & (hit_flow[FLOW_W-2:2] == context_record[c][B0_LSB +: BUCKET_W])) ? hit_slot : '0;
      context_hit_now[c][7:4] = (hit_valid & hit_flow[FLOW_W-1]
                                 & (hit_flow[FLOW_W-2:2] == context_home1[c])) ? hit_slot : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (record_valid & (fill_pointer == CONTEXT_W'(c))) begin
        context_hits[c] <= '0;
      end else begin
        context_hits[c] <= context_hits[c] | context_hit_now[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Random eviction, x^16 + x^14 + x^13 + x^11 + 1
  // ---------------------------------------------------------------------------
  logic [15:0]                       lfsr;

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // ---------------------------------------------------------------------------
  // Shared lock, abort and read ports
  // ---------------------------------------------------------------------------
  start_state_t                      start_state;
  kick_state_t                       kick_state;
  logic [BUCKET_W-1:0]               start_bucket0;
  logic [BUCKET_W-1:0]               start_bucket1;
  logic [1:0]                        start_read_done;
  logic [2:0]                        backoff_count;
  logic [LOCK_W-1:0]                 kick_target;
  logic                              kick_lock_request;
  logic                              start_lock_request;
  logic                              start_lock_last;
  logic                              chain_waiting;
  logic [1:0]                        pending_count;
  logic                              decide_abort;
  logic                              kick_abort;
  logic                              start_abort;
  logic                              rewind_abort;
  logic [CONTEXT_W-1:0]              rewind_pointer;
  logic [1:0]                        kick_read;
  logic [1:0]                        start_read;
  logic [1:0]                        table_grant;
  logic [1:0][LOCK_W-1:0]            start_read_bucket;

  // The chain's lock goes first, so no start locks while it waits
  assign kick_lock_request  = (kick_state == KICK_LOCK) & (lock_free != 5'd0);
  assign chain_waiting      = (kick_state == KICK_LOCK) & (lock_free == 5'd0);
  assign start_lock_last    = start_state == START_LOCK1;
  assign start_lock_request = ~kick_lock_request
                            & (((start_state == START_LOCK0) & (lock_free >= 5'd2)
                                & (pending_count <= 2'(RESPONSE_DEPTH)))
                               | start_lock_last);

  assign lock_request = kick_lock_request | start_lock_request;
  assign lock_bucket  = kick_lock_request ? kick_target
                      : start_lock_last   ? {1'b1, start_bucket1}
                      :                     {1'b0, start_bucket0};
  assign lock_owner   = kick_lock_request ? context_entry[decide_index] : context_entry[start_index];

  assign start_abort      = (start_state == START_ABORT) & ~decide_abort & ~kick_abort;
  assign rewind_abort     = (start_state == START_REWIND) & ~decide_abort & ~kick_abort;
  assign lock_abort       = decide_abort | kick_abort | start_abort | rewind_abort;
  assign lock_abort_owner = start_abort  ? context_entry[start_index]
                          : rewind_abort ? context_entry[rewind_pointer]
                          :                context_entry[decide_index];

  always_comb begin
    lead_load = '0;
    if (kick_lock_request & lock_granted) begin
      lead_load[decide_pointer] = 1'b1;
    end
    if (start_lock_request & lock_granted) begin
      lead_load[start_pointer] = 1'b1;
    end
  end

  // Location of the flow when both its buckets are held, which no other
  // owner can change before the decision
  assign location_entry = context_entry[start_index];

  always_ff @(posedge clk) begin
    if (start_lock_request & start_lock_last & lock_granted) begin
      context_found[start_pointer]          <= location_valid;
      context_found_location[start_pointer] <= location;
    end
  end

  assign start_read_bucket[0] = {1'b0, start_bucket0};
  assign start_read_bucket[1] = {1'b1, start_bucket1};

  always_comb begin
    bank_read     = '0;
    bank_read_row = '0;
    bank_read_sub = '0;
    for (int t = 0; t < 2; t++) begin
      kick_read[t]  = (kick_state == KICK_READ) & (kick_target[LOCK_W-1] == 1'(t));
      start_read[t] = (start_state == START_READ) & ~start_read_done[t] & ~kick_read[t];
      for (int half = 0; half < 2; half++) begin
        if (kick_read[t]) begin
          bank_read[2 * t + half] = kick_target[BUCKET_W-1] == 1'(half);
        end else begin
          bank_read[2 * t + half] = start_read[t] & (start_read_bucket[t][BUCKET_W-1] == 1'(half));
        end
        bank_read_row[2 * t + half] = kick_read[t] ? kick_target[9:2] : start_read_bucket[t][9:2];
        bank_read_sub[2 * t + half] = kick_read[t] ? kick_target[1:0] : start_read_bucket[t][1:0];
      end
      table_grant[t] = |(bank_read[2 * t +: 2] & bank_read_ready[2 * t +: 2]);
    end
  end

  // ---------------------------------------------------------------------------
  // Start: lock b0 and b1, then read both buckets
  // ---------------------------------------------------------------------------
  logic                              start_allowed;
  logic [1:0]                        start_read_next;
  logic                              start_read_last;
  logic [CONTEXT_W-1:0]              start_source;
  logic [CONTEXT_W-1:0]              rewind_first;
  logic [CONTEXT_W-1:0]              rewind_start_pointer;
  logic [CONTEXT_W-1:0]              behind_count;
  logic [CONTEXT_W-1:0]              rewind_left;
  logic                              start_between;
  logic                              rewind_start;

  assign start_allowed   = arrived_count != '0;
  assign start_read_next = start_read_done | table_grant & ~kick_read;
  assign start_read_last = (start_state == START_READ) & (start_read_next == 2'b11);
  assign start_fire      = ((start_state == START_IDLE) | start_read_last) & start_allowed & ~rewind_start;
  assign start_source    = start_read_last ? next_context(start_pointer) : start_pointer;

  // ---------------------------------------------------------------------------
  // Rewind of the inserts behind a waiting chain
  // ---------------------------------------------------------------------------
  // Decisions are in order, so inserts started behind a kicking chain hold
  // both locks until it ends. When the chain waits for an entry they drop
  // them and start again. It cannot deadlock: every other inserter lock is
  // then held by a decided insert, which frees it without needing an entry,
  // no insert starts meanwhile, and the chain needs at most 2 + kick_limit
  // <= 12 entries.
  assign rewind_first  = next_context(decide_pointer);
  assign behind_count  = (start_pointer >= rewind_first)
                       ? start_pointer - rewind_first
                       : start_pointer + CONTEXT_W'(CONTEXTS) - rewind_first;
  assign start_between = (start_state == START_IDLE) | (start_state == START_LOCK0)
                       | (start_state == START_BACKOFF);
  assign rewind_start  = chain_waiting & start_between & (behind_count != '0);
  assign rewind_done   = rewind_abort & (rewind_left == CONTEXT_W'(1));

  always_ff @(posedge clk) begin
    if (rewind_start) begin
      rewind_pointer       <= rewind_first;
      rewind_start_pointer <= rewind_first;
      rewind_left          <= behind_count;
      rewind_total         <= (CONTEXT_W + 1)'(behind_count) + (CONTEXT_W + 1)'(start_state != START_IDLE);
    end else if (rewind_abort) begin
      rewind_pointer <= next_context(rewind_pointer);
      rewind_left    <= rewind_left - CONTEXT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_state   <= START_IDLE;
      start_pointer <= '0;
    end else begin
      case (start_state)
        START_IDLE: begin
          if (rewind_start) begin
            start_state <= START_REWIND;
          end else if (start_fire) begin
            start_state <= START_LOCK0;
          end
        end
        START_LOCK0: begin
          if (rewind_start) begin
            start_state <= START_REWIND;
          end else if (start_lock_request) begin
            start_state <= lock_granted ? START_LOCK1 : START_BACKOFF;
          end
        end
        START_LOCK1: begin
          if (start_lock_request) begin
            start_state <= lock_granted ? START_READ : START_ABORT;
          end
        end
        START_ABORT: begin
          if (start_abort) begin
            start_state <= START_BACKOFF;
          end
        end
        START_BACKOFF: begin
          if (rewind_start) begin
            start_state <= START_REWIND;
          end else if (backoff_count == 3'd0) begin
            start_state <= START_LOCK0;
          end
        end
        START_READ: begin
          if (start_read_last) begin
            start_state   <= start_fire ? START_LOCK0 : START_IDLE;
            start_pointer <= start_source;
          end
        end
        START_REWIND: begin
          if (rewind_done) begin
            start_state   <= START_IDLE;
            start_pointer <= rewind_start_pointer;
          end
        end
        default: begin
          start_state <= START_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_fire) begin
      start_bucket0 <= context_record[start_source][B0_LSB +: BUCKET_W];
      start_bucket1 <= context_record[start_source][B0_LSB +: BUCKET_W]
                     ^ fold11(context_record[start_source][SIG_LSB +: SIG_W]);
    end
    if (start_state == START_LOCK1) begin
      start_read_done <= '0;
    end else begin
      start_read_done <= start_read_next;
    end
    if (start_state != START_BACKOFF) begin
      backoff_count <= 3'(BACKOFF - 1);
    end else begin
      backoff_count <= backoff_count - 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read responses, three cycles after the grant
  // ---------------------------------------------------------------------------
  logic [1:0][2:0]                   tag_valid;
  logic [1:0][2:0]                   tag_kick;
  logic [1:0][DATA_W-1:0]            response_data;
  logic [1:0]                        response_push;
  logic                              kick_response;
  logic [DATA_W-1:0]                 kick_response_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      // A rewind drops the reads still in flight for the rewound inserts
      for (int t = 0; t < 2; t++) begin
        tag_valid[t] <= {tag_valid[t][1:0] & (tag_kick[t][1:0] | {2{~rewind_start}}), table_grant[t]};
      end
    end
    for (int t = 0; t < 2; t++) begin
      tag_kick[t] <= {tag_kick[t][1:0], kick_read[t]};
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      if (bank_read_resp[2 * t]) begin
        response_data[t] = {bank_read_stamps[2 * t], bank_read_bucket[2 * t]};
      end else begin
        response_data[t] = {bank_read_stamps[2 * t + 1], bank_read_bucket[2 * t + 1]};
      end
      response_push[t] = tag_valid[t][2] & ~tag_kick[t][2];
    end
    kick_response      = (tag_valid[0][2] & tag_kick[0][2]) | (tag_valid[1][2] & tag_kick[1][2]);
    kick_response_data = (tag_valid[0][2] & tag_kick[0][2]) ? response_data[0] : response_data[1];
  end

  // Response queues, one per table
  logic [1:0][RESPONSE_DEPTH-1:0][DATA_W-1:0] queue_data;
  logic [1:0]                        queue_write;
  logic [1:0]                        queue_read;
  logic [1:0][1:0]                   queue_count;
  logic                              queue_pop;
  logic [1:0][DATA_W-1:0]            queue_head;

  always_ff @(posedge clk) begin
    if (rst | rewind_start) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (response_push[t]) begin
          queue_write[t] <= ~queue_write[t];
        end
        if (queue_pop) begin
          queue_read[t] <= ~queue_read[t];
        end
        queue_count[t] <= queue_count[t] + 2'(response_push[t]) - 2'(queue_pop);
      end
    end
    for (int t = 0; t < 2; t++) begin
      if (response_push[t]) begin
        queue_data[t][queue_write[t]] <= response_data[t];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      queue_head[t] = queue_data[t][queue_read[t]];
    end
  end

  // Started inserts whose reads are not yet decided, this one included,
  // since each response queue holds RESPONSE_DEPTH buckets
  always_ff @(posedge clk) begin
    if (rst | rewind_start) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_count + 2'(start_fire) - 2'(queue_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Decide: b0 first, then b1, else a kick chain
  // ---------------------------------------------------------------------------
  logic                              decide_ready;
  logic [BUCKET_W-1:0]               decide_bucket0;
  logic [BUCKET_W-1:0]               decide_bucket1;
  logic                              room0;
  logic                              room1;
  logic                              in_place;
  logic [FLOW_W-1:0]                 found_location;
  logic                              found_table;
  logic [SLOT_W-1:0]                 found_word;
  logic                              decide_room;
  logic                              decide_fail;
  logic                              decide_kick;
  logic [FLOW_W-1:0]                 decide_location;
  logic                              kick_success;
  logic                              kick_fail;
  logic                              kick_fail_pick;
  logic                              kick_refused;
  logic                              kick_fail_check;
  logic                              kick_engine_free;

  assign decide_bucket0 = context_record[decide_index][B0_LSB +: BUCKET_W];
  assign decide_bucket1 = decide_bucket0 ^ fold11(context_record[decide_index][SIG_LSB +: SIG_W]);
  assign kick_engine_free = kick_state == KICK_IDLE;
  assign decide_ready   = (queue_count[0] != 2'd0) & (queue_count[1] != 2'd0)
                        & (kick_engine_free | (kick_state == KICK_HOLD));
  assign room0          = any_free(queue_head[0][63:0]);
  assign room1          = any_free(queue_head[1][63:0]);

  // A flow already in the table is replaced where it is
  assign found_location = context_found_location[decide_index];
  assign found_table    = found_location[FLOW_W-1];
  assign found_word     = queue_head[found_table][SLOT_W * found_location[1:0] +: SLOT_W];
  assign in_place       = context_found[decide_index]
                        & (found_location[FLOW_W-2:2] == (found_table ? decide_bucket1 : decide_bucket0))
                        & found_word[SLOT_VALID]
                        & (found_word[SIG_W-1:0] == context_record[decide_index][SIG_LSB +: SIG_W]);

  assign decide_room    = decide_ready & (in_place | room0 | room1);
  assign decide_fail    = decide_ready & ~in_place & ~room0 & ~room1 & (cfg_kick_limit == 4'd0);
  assign decide_kick    = decide_ready & ~in_place & ~room0 & ~room1 & (cfg_kick_limit != 4'd0) & kick_engine_free;
  assign decide_abort   = decide_fail;
  assign queue_pop      = decide_room | decide_fail | decide_kick;

  assign decide_location = in_place ? found_location
                         : room0    ? {1'b0, decide_bucket0, first_free(queue_head[0][63:0])}
                         :            {1'b1, decide_bucket1, first_free(queue_head[1][63:0])};

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_pointer <= '0;
    end else if (decide_room | decide_fail | kick_success | kick_fail) begin
      decide_pointer <= next_context(decide_pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      context_kind <= '0;
    end else begin
      if (decide_room) begin
        context_kind[decide_pointer] <= KIND_ROOM;
      end
      if (decide_fail | kick_fail) begin
        context_kind[decide_pointer] <= KIND_FAIL;
      end
      if (kick_success) begin
        context_kind[decide_pointer] <= KIND_CHAIN;
      end
      if (commit_free) begin
        context_kind[commit_pointer] <= KIND_PENDING;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_room) begin
      context_location[decide_pointer] <= decide_location;
    end
  end

  // Drop the lock of the bucket that stays unchanged
  always_ff @(posedge clk) begin
    if (rst) begin
      unlock <= 1'b0;
    end else begin
      unlock <= decide_room;
    end
    unlock_bucket <= decide_location[FLOW_W-1] ? {1'b0, decide_bucket0} : {1'b1, decide_bucket1};
    unlock_owner  <= context_entry[decide_index];
  end

  // ---------------------------------------------------------------------------
  // Kick chain, one at a time
  // ---------------------------------------------------------------------------
  logic [1:0][DATA_W-1:0]            side_data;
  logic [1:0][LOCK_W-1:0]            side_bucket;
  logic                              side_both;
  logic                              side_select;
  logic [1:0][LOCK_W-1:0]            home_bucket;
  logic [7:0]                        eligible;
  logic [3:0]                        side_eligible;
  logic [3:0]                        kick_moves;
  logic [KICK_MAX-1:0][FLOW_W-1:0]   kick_from;
  logic [KICK_MAX-1:0][SIG_W-1:0]    kick_signature;
  logic [KICK_MAX-1:0][7:0]          kick_stamp;
  logic [FLOW_W-1:0]                 kick_final;
  logic [FLOW_W-1:0]                 check_final;
  logic                              kick_room;
  logic                              moved_busy;
  logic [FLOW_W-1:0]                 victim_from;
  logic [SIG_W-1:0]                  victim_signature;
  logic [2:0]                        victim_index;
  logic [7:0]                        victim_stamp;
  logic                              commit_kick_done;

  // Hits to the chain's buckets and to its victims' old slots
  logic [1:0][3:0]                   side_hit_now;
  logic [3:0]                        target_hit_now;
  logic [3:0]                        target_hits;
  logic                              victim_hit_now;
  logic [KICK_MAX-1:0]               moved_hit_now;

  logic [3:0][SLOT_W-1:0]            side_word;
  logic [3:0][LOCK_W-1:0]            side_other;
  logic [3:0]                        side_in_chain;

  // Other bucket of every slot of the side under test, against the chain.
  // Victim i sits in the destination of victim i - 1 and the last
  // destination is the kick target, so no separate list is kept.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      side_word[s]     = side_data[side_select][SLOT_W * s +: SLOT_W];
      side_other[s]    = {~side_bucket[side_select][LOCK_W-1],
                          side_bucket[side_select][BUCKET_W-1:0] ^ fold11(side_word[s][SIG_W-1:0])};
      side_in_chain[s] = (side_other[s] == home_bucket[0])
                       | (side_other[s] == home_bucket[1])
                       | ((kick_moves != 4'd0) & (side_other[s] == kick_target));
      for (int k = 1; k < KICK_MAX; k++) begin
        side_in_chain[s] = side_in_chain[s]
                         | ((4'(k) < kick_moves) & (side_other[s] == kick_from[k][FLOW_W-1:2]));
      end
      side_eligible[s] = side_word[s][SLOT_VALID] & ~side_word[s][SLOT_PINNED] & ~side_in_chain[s];
    end
  end

  // Hit compares
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      side_hit_now[s] = (hit_valid & (hit_flow[FLOW_W-1:2] == side_bucket[s])) ? hit_slot : '0;
    end
    target_hit_now = (hit_valid & (hit_flow[FLOW_W-1:2] == kick_target)) ? hit_slot : '0;
    victim_hit_now = hit_valid & (hit_flow == victim_from);
    for (int k = 0; k < KICK_MAX; k++) begin
      moved_hit_now[k] = hit_valid & (hit_flow == kick_from[k]) & (4'(k) < kick_moves);
    end
  end

  // Rotate from a random start and take the first eligible slot
  logic [2:0]                        pick_start;
  logic [2:0]                        pick_index;
  logic                              pick_any;
  logic [LOCK_W-1:0]                 pick_bucket;
  logic [SIG_W-1:0]                  pick_signature;

  assign pick_start = side_both ? lfsr[2:0] : {1'b0, lfsr[1:0]};
  assign pick_any   = |eligible;

  always_comb begin
    pick_index = pick_start;
    for (int offset = 7; offset >= 0; offset--) begin
      if (eligible[3'(pick_start + 3'(offset))]) begin
        pick_index = 3'(pick_start + 3'(offset));
      end
    end
  end

  assign pick_bucket = side_bucket[pick_index[2]];
  assign pick_signature = side_data[pick_index[2]][SLOT_W * pick_index[1:0] +: SIG_W];

  // A chain decides only once the redirect of the last one has ended
  assign kick_room       = (kick_state == KICK_CHECK) & any_free(side_data[0][63:0]);
  assign kick_success    = kick_room & ~moved_busy;
  assign check_final     = {side_bucket[0], first_free(side_data[0][63:0])};
  assign kick_fail_pick  = (kick_state == KICK_PICK) & ~pick_any;
  assign kick_refused    = (kick_state == KICK_LOCK) & kick_lock_request & ~lock_granted;
  assign kick_fail_check = (kick_state == KICK_CHECK) & ~any_free(side_data[0][63:0])
                         & ((kick_moves >= cfg_kick_limit) | (kick_moves == 4'(KICK_MAX)));
  assign kick_fail       = kick_fail_pick | kick_fail_check;
  assign kick_abort      = kick_fail;

  always_ff @(posedge clk) begin
    if (rst) begin
      kick_state <= KICK_IDLE;
    end else begin
      case (kick_state)
        KICK_IDLE: begin
          if (decide_kick) begin
            kick_state <= KICK_ELIGIBLE;
          end
        end
        KICK_ELIGIBLE: begin
          if (!side_both || side_select) begin
            kick_state <= KICK_PICK;
          end
        end
        KICK_PICK: begin
          kick_state <= pick_any ? KICK_LOCK : KICK_IDLE;
        end
        KICK_LOCK: begin
          if (kick_lock_request) begin
            kick_state <= lock_granted ? KICK_READ : KICK_PICK;
          end
        end
        KICK_READ: begin
          if (|(table_grant & kick_read)) begin
            kick_state <= KICK_WAIT;
          end
        end
        KICK_WAIT: begin
          if (kick_response) begin
            kick_state <= KICK_CHECK;
          end
        end
        KICK_CHECK: begin
          if (kick_success) begin
            kick_state <= KICK_HOLD;
          end else if (kick_fail) begin
            kick_state <= KICK_IDLE;
          end else if (!kick_room) begin
            kick_state <= KICK_ELIGIBLE;
          end
        end
        KICK_HOLD: begin
          if (commit_kick_done) begin
            kick_state <= KICK_IDLE;
          end
        end
        default: begin
          kick_state <= KICK_IDLE;
        end
      endcase
    end
  end

  // A hit refreshes the copies of the stamps that the chain carries
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      side_data[s] <= with_hits(side_data[s], side_hit_now[s], epoch);
    end
    for (int k = 0; k < KICK_MAX; k++) begin
      if (moved_hit_now[k]) begin
        kick_stamp[k] <= epoch;
      end
    end
    case (kick_state)
      KICK_IDLE: begin
        for (int t = 0; t < 2; t++) begin
          side_data[t] <= with_hits(queue_head[t], context_hits[decide_index][4 * t +: 4]
                                                 | context_hit_now[decide_index][4 * t +: 4], epoch);
        end
        side_bucket[0] <= {1'b0, decide_bucket0};
        side_bucket[1] <= {1'b1, decide_bucket1};
        home_bucket[0] <= {1'b0, decide_bucket0};
        home_bucket[1] <= {1'b1, decide_bucket1};
        side_both      <= 1'b1;
        side_select    <= 1'b0;
        kick_moves     <= '0;
      end
      KICK_ELIGIBLE: begin
        if (side_select) begin
          eligible[7:4] <= side_eligible;
        end else begin
          eligible[3:0] <= side_eligible;
          eligible[7:4] <= '0;
        end
        side_select <= side_both & ~side_select;
      end
      KICK_PICK: begin
        victim_index     <= pick_index;
        victim_from      <= {pick_bucket, pick_index[1:0]};
        victim_signature <= pick_signature;
        victim_stamp     <= side_hit_now[pick_index[2]][pick_index[1:0]]
                          ? epoch : side_data[pick_index[2]][64 + 8 * pick_index[1:0] +: 8];
        kick_target      <= {~pick_bucket[LOCK_W-1],
                             pick_bucket[BUCKET_W-1:0] ^ fold11(pick_signature)};
      end
      KICK_LOCK: begin
        // Another owner holds the victim's bucket, so pick again without it
        if (kick_refused) begin
          eligible[victim_index] <= 1'b0;
        end
        if (victim_hit_now) begin
          victim_stamp <= epoch;
        end
        if (kick_lock_request & lock_granted) begin
          kick_from[kick_moves]        <= victim_from;
          kick_signature[kick_moves]   <= victim_signature;
          kick_stamp[kick_moves]       <= victim_hit_now ? epoch : victim_stamp;
          kick_moves                   <= kick_moves + 4'd1;
        end
      end
      KICK_WAIT: begin
        side_data[0]   <= with_hits(kick_response_data, target_hits | target_hit_now, epoch);
        side_bucket[0] <= kick_target;
        side_both      <= 1'b0;
        side_select    <= 1'b0;
      end
      KICK_CHECK: begin
        kick_final <= check_final;
      end
      default: begin
      end
    endcase
  end

  // Hits to the target bucket from its pick on, for the read that follows
  always_ff @(posedge clk) begin
    if (kick_state == KICK_PICK) begin
      target_hits <= '0;
    end else begin
      target_hits <= target_hits | target_hit_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Commit: bank writes, then commands after the hold lead
  // ---------------------------------------------------------------------------
  logic                              commit_active;
  logic [1:0]                        commit_kind;
  logic                              commit_is_chain;
  logic                              commit_push_phase;
  logic [3:0]                        commit_step;
  logic [3:0]                        step_index;
  logic [3:0]                        step_before_index;

  // Guarded as the context pointers are
  assign step_index        = (commit_step < 4'(KICK_MAX)) ? commit_step : '0;
  assign step_before_index = ((commit_step - 4'd1) < 4'(KICK_MAX)) ? (commit_step - 4'd1) : '0;
  logic [3:0]                        commit_moves;
  logic [REC_W-1:0]                  commit_record;
  logic [FLOW_W-1:0]                 commit_final;
  logic [FLOW_W-1:0]                 commit_to;
  logic [FLOW_W-1:0]                 commit_from;
  logic [SLOT_W-1:0]                 commit_word;
  logic [7:0]                        commit_stamp;
  logic [1:0]                        commit_bank;
  logic                              commit_write;
  logic                              commit_write_done;
  logic                              commit_push_done;
  logic                              commit_fail_done;

  assign commit_kind     = context_kind[commit_index];
  assign commit_active   = commit_kind != KIND_PENDING;
  assign commit_is_chain = commit_kind == KIND_CHAIN;
  assign commit_record   = context_record[commit_index];
  assign commit_moves    = commit_is_chain ? kick_moves : 4'd0;
  assign commit_final    = commit_is_chain ? kick_final : context_location[commit_index];
  assign commit_to       = (commit_step == commit_moves) ? commit_final : kick_from[step_index];
  assign commit_from     = kick_from[step_before_index];

  // Step 0 is the new flow, step i the i-th victim, which keeps its stamp
  // unless it is hit in the cycle of the write
  always_comb begin
    if (commit_step == 4'd0) begin
      commit_word  = {1'b1, context_pinned[commit_index], commit_record[SIG_LSB +: SIG_W]};
      commit_stamp = epoch;
    end else begin
      commit_word  = {1'b1, 1'b0, kick_signature[step_before_index]};
      commit_stamp = moved_hit_now[step_before_index] ? epoch : kick_stamp[step_before_index];
    end
  end

  assign commit_bank       = commit_to[FLOW_W-1:FLOW_W-2];
  assign commit_write      = commit_active & (commit_kind != KIND_FAIL) & ~commit_push_phase;
  assign commit_write_done = commit_write & bank_write_ready[commit_bank];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b]       = commit_write & (commit_bank == 2'(b));
      bank_write_row[b]   = commit_to[11:4];
      bank_write_lane[b]  = commit_to[3:0];
      bank_write_slot[b]  = commit_word;
      bank_write_stamp[b] = commit_stamp;
    end
  end

  // The move into the free slot leaves first and the new flow last
  assign chain_valid = commit_active & (commit_kind != KIND_FAIL) & commit_push_phase
                     & (context_lead[commit_index] <= 5'd1);
  assign chain_owner = context_entry[commit_index];
  assign chain_last  = commit_step == 4'd0;

  always_comb begin
    chain_data = '0;
    if (commit_step == 4'd0) begin
      chain_data = {CMD_INSERT,
                    commit_to,
                    context_pinned[commit_index],
                    commit_record[SIG_LSB +: SIG_W],
                    commit_record[ACTION_LSB +: ACTION_W],
                    commit_record[KEY_LSB +: KEY_W]};
    end else begin
      chain_data[CMD_W-1 -: 3]           = CMD_MOVE;
      chain_data[CMD_W-4 -: FLOW_W]      = commit_from;
      chain_data[CMD_W-4-FLOW_W -: FLOW_W] = commit_to;
    end
  end

  assign commit_push_done = chain_valid & chain_ready & (commit_step == 4'd0);
  assign commit_kick_done = commit_push_done & commit_is_chain;

  assign fail_valid       = commit_kind == KIND_FAIL;
  assign fail_record      = commit_record;
  assign fail_pinned      = context_pinned[commit_index];
  assign commit_fail_done = fail_valid & fail_ready;
  assign commit_free      = commit_push_done | commit_fail_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pointer    <= '0;
      commit_push_phase <= 1'b0;
      commit_step       <= '0;
    end else if (commit_free) begin
      commit_pointer    <= next_context(commit_pointer);
      commit_push_phase <= 1'b0;
      commit_step       <= '0;
    end else if (commit_write_done) begin
      if (commit_step == commit_moves) begin
        commit_push_phase <= 1'b1;
      end else begin
        commit_step <= commit_step + 4'd1;
      end
    end else if (chain_valid & chain_ready) begin
      commit_step <= commit_step - 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Hits to the victims of the last chain
  // ---------------------------------------------------------------------------
  // Once the chain has written over a victim's old slot, a hit there is sent
  // on to the victim's new slot until the flow table has applied the command
  // that fills the old slot. The bank does not filter it, because the new
  // lane may still be listed for the flow it held before.
  logic [KICK_MAX-1:0][FLOW_W-1:0]   moved_from;
  logic [FLOW_W-1:0]                 moved_final;
  logic [5:0]                        moved_owner;
  logic [3:0]                        moved_count;
  logic [3:0]                        moved_written;
  logic [3:0]                        moved_left;
  logic                              move_accepted;
  logic [2:0][1:0]                   move_due;
  logic [2:0]                        move_applied;
  logic [KICK_MAX-1:0]               moved_redirect;
  logic [KICK_MAX-1:0][FLOW_W-1:0]   moved_to;

  // The chain's commands leave north last victim first and its INSERT last.
  // accepted follows the handshake by a cycle and a hit is registered a cycle
  // after its lookup, so a command counts as applied apply_cycles - 1 cycles
  // after accepted. Each command keeps the apply time that it was accepted
  // under, because LOCK_TIMING can be written while commands are in flight.
  // move_due[j] counts the commands applied j + 1 cycles from now, and a
  // lowered apply time can put up to three commands in one slot. The field
  // holds 4 at most.
  assign move_accepted = accepted & ~accepted_owner[6] & (accepted_owner[5:0] == moved_owner) & moved_busy;
  assign move_applied  = 3'(move_due[0]) + 3'((cfg_apply_cycles < 3'd2) & move_accepted);
  assign moved_busy    = moved_left != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      moved_left <= '0;
      move_due   <= '0;
    end else begin
      if (kick_success) begin
        moved_left <= kick_moves + 4'd1;
      end else begin
        moved_left <= moved_left - 4'(move_applied);
      end
      move_due[0] <= move_due[1] + 2'(move_accepted & (cfg_apply_cycles == 3'd2));
      move_due[1] <= move_due[2] + 2'(move_accepted & (cfg_apply_cycles == 3'd3));
      move_due[2] <= 2'(move_accepted & cfg_apply_cycles[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (kick_success) begin
      moved_from    <= kick_from;
      moved_final   <= check_final;
      moved_owner   <= context_entry[decide_index];
      moved_count   <= kick_moves;
      moved_written <= '0;
    end else if (commit_write_done & commit_is_chain) begin
      moved_written <= moved_written + 4'd1;
    end
  end

  always_comb begin
    for (int k = 0; k < KICK_MAX; k++) begin
      if ((k == KICK_MAX - 1) || (4'(k + 1) == moved_count)) begin
        moved_to[k] = moved_final;
      end else begin
        moved_to[k] = moved_from[(k + 1) % KICK_MAX];
      end
      moved_redirect[k] = hit_valid & (hit_flow == moved_from[k]) & (4'(k) < moved_count)
                        & (4'(k) < moved_written) & (4'(k) < moved_left);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_hit_valid <= 1'b0;
      bank_hit_moved <= 1'b0;
    end else begin
      bank_hit_valid <= hit_valid;
      bank_hit_moved <= |moved_redirect;
    end
    bank_hit_flow <= hit_flow;
    for (int k = 0; k < KICK_MAX; k++) begin
      if (moved_redirect[k]) begin
        bank_hit_flow <= moved_to[k];
      end
    end
  end

  // Counter events and done, one cycle after the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      insert_done   <= 1'b0;
      inserted      <= 1'b0;
      insert_failed <= 1'b0;
      moved         <= 1'b0;
    end else begin
      insert_done   <= commit_free;
      inserted      <= commit_push_done;
      insert_failed <= commit_fail_done;
      moved         <= chain_valid & chain_ready & (commit_step != 4'd0);
    end
    insert_done_entry <= context_entry[commit_index];
    insert_done_ok    <= commit_push_done;
  end

endmodule
