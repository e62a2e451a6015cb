// -----------------------------------------------------------------------------
// fle_bank.sv : shadow and stamp bank controller
// -----------------------------------------------------------------------------
module fle_bank
  import fle_pkg::*;
#(
  parameter int BANK           = 0,
  parameter int FILTER_ENTRIES = 32
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                engine_ready,
  output logic                clear_done,
  input  logic [7:0]          epoch,
  input  logic                epoch_advance,
  input  logic [6:0]          cfg_idle_timeout,

  // Hits
  input  logic                hit_valid,
  input  logic [FLOW_W-1:0]   hit_flow,
  input  logic                hit_moved,
  output logic                hit_dropped,

  // Inserter read
  input  logic                ins_read,
  input  logic [7:0]          ins_read_row,
  input  logic [1:0]          ins_read_sub,
  output logic                ins_read_ready,
  output logic                ins_read_resp,
  output logic [63:0]         ins_read_bucket,
  output logic [31:0]         ins_read_stamps,

  // Inserter write
  input  logic                ins_write,
  input  logic [7:0]          ins_write_row,
  input  logic [3:0]          ins_write_lane,
  input  logic [SLOT_W-1:0]   ins_write_slot,
  input  logic [STAMP_W-1:0]  ins_write_stamp,
  output logic                ins_write_ready,

  // Scanner read
  input  logic                scan_read,
  input  logic [7:0]          scan_read_row,
  output logic                scan_read_ready,
  output logic                scan_read_resp,
  output logic [15:0]         scan_read_expired,

  // Scanner clear
  input  logic                scan_clear,
  input  logic [7:0]          scan_clear_row,
  input  logic [1:0]          scan_clear_sub,
  input  logic [3:0]          scan_clear_mask,
  input  logic                scan_clear_defer,
  output logic                scan_clear_ready,
  output logic                scan_clear_resp,
  output logic [3:0]          scan_clear_done
);

  localparam int LANES          = 16;
  localparam int QUEUE_ENTRIES  = 8;

  // ---------------------------------------------------------------------------
  // Start-up clear
  // ---------------------------------------------------------------------------
  // The last row is written in the cycle after the count reaches 256, so
  // clear_done follows the count by one cycle.
  logic [8:0] clear_row;
  logic       clearing;
  logic       accept;

  assign clearing = ~clear_row[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_row  <= '0;
      clear_done <= 1'b0;
    end else begin
      if (clearing)
        clear_row <= clear_row + 9'd1;
      clear_done <= clear_row[8];
    end
  end

  assign accept = clear_done & engine_ready;

  // ---------------------------------------------------------------------------
  // Declarations shared by the stages
  // ---------------------------------------------------------------------------
  // Macro pins
  logic                        shadow_enable;
  logic                        shadow_write;
  logic [7:0]                  shadow_address;
  logic [255:0]                shadow_write_data;
  logic [255:0]                shadow_read_data;
  logic                        stamp_enable;
  logic                        stamp_write;
  logic [7:0]                  stamp_address;
  logic [127:0]                stamp_write_data;
  logic [127:0]                stamp_read_data;

  // Access stage, macro read in progress
  logic                        access_insert_read;
  logic                        access_scan_read;
  logic                        access_insert_write;
  logic                        access_scan_clear;
  logic                        access_rewrite;
  logic                        access_hit;
  logic [7:0]                  access_row;
  logic [3:0]                  access_lane;
  logic [SLOT_W-1:0]           access_slot;
  logic [STAMP_W-1:0]          access_stamp;
  logic [3:0]                  access_mask;
  logic                        access_defer;
  logic [LANES-1:0]            access_hits;
  logic [3:0]                  access_queued;

  // Capture stage, macro outputs valid
  logic                        capture_insert_read;
  logic                        capture_scan_read;
  logic                        capture_insert_write;
  logic                        capture_scan_clear;
  logic                        capture_rewrite;
  logic                        capture_hit;
  logic [7:0]                  capture_row;
  logic [3:0]                  capture_lane;
  logic [SLOT_W-1:0]           capture_slot;
  logic [STAMP_W-1:0]          capture_stamp;
  logic [3:0]                  capture_mask;
  logic                        capture_defer;
  logic [LANES-1:0]            capture_hits;
  logic [3:0]                  capture_queued;

  // Merge stage, read registers valid
  logic                        merge_insert_read;
  logic                        merge_scan_read;
  logic                        merge_insert_write;
  logic                        merge_scan_clear;
  logic                        merge_rewrite;
  logic                        merge_hit;
  logic [7:0]                  merge_row;
  logic [3:0]                  merge_lane;
  logic [SLOT_W-1:0]           merge_slot;
  logic [STAMP_W-1:0]          merge_stamp;
  logic [3:0]                  merge_mask;
  logic                        merge_defer;
  logic [LANES-1:0]            merge_hits;
  logic [3:0]                  merge_queued;
  logic [LANES-1:0]            merge_expired;
  logic [LANES-1:0]            merge_at_risk;

  logic                        access_rmw;
  logic                        capture_rmw;
  logic                        shadow_write_needed;
  logic                        stamp_write_needed;
  logic [255:0]                shadow_merged;
  logic [127:0]                stamp_merged;
  logic [LANES-1:0]            hits_applied;
  logic [LANES-1:0]            clear_lanes;
  logic [LANES-1:0]            insert_lane;

  assign access_rmw  = access_insert_write | access_scan_clear | access_rewrite | access_hit;
  assign capture_rmw = capture_insert_write | capture_scan_clear | capture_rewrite | capture_hit;

  // ---------------------------------------------------------------------------
  // Stamped-flow filter
  // ---------------------------------------------------------------------------
  // One entry is needed for every row that is hit repeatedly in an epoch. The
  // stamp macro makes one access a cycle, and inserts and the sweep take up to
  // 0.54 of it, so hits every second cycle keep about 0.46. A repeat that misses
  // the filter costs a read, 0.5 x (1 - N/K) a cycle for N entries and K such
  // rows, which for 8 entries and K = 32 is 0.375 and leaves nothing for a burst
  // of inserts. With N >= K only the first hit of a flow in each epoch costs a
  // read and a write (64 accesses per 850-cycle epoch at K = 32).
  logic [FILTER_ENTRIES-1:0][7:0]       filter_row;
  logic [FILTER_ENTRIES-1:0][LANES-1:0] filter_mask;
  logic [$clog2(FILTER_ENTRIES)-1:0]    filter_pointer;
  logic [FILTER_ENTRIES-1:0]            filter_match;
  logic [FILTER_ENTRIES-1:0]            filter_same_row;
  logic                                 filter_allocate;
  logic                                 hit_filtered;

  // The pointer wraps by itself only at a power of two
  if ((FILTER_ENTRIES & (FILTER_ENTRIES - 1)) != 0) begin : filter_size_check
    $error("FILTER_ENTRIES must be a power of two");
  end

  always_comb begin
    for (int entry = 0; entry < FILTER_ENTRIES; entry++)
      filter_match[entry] = (filter_row[entry] == hit_flow[11:4]) & filter_mask[entry][hit_flow[3:0]];
  end

  // The epoch has already moved in the cycle of its advance pulse, so the
  // entries of the previous epoch must not discard a hit then. A hit sent on
  // to a chain's new slot can arrive before the chain's write takes that
  // lane out, so it is never discarded.
  assign hit_filtered = (|filter_match) & ~epoch_advance & ~hit_moved;

  // ---------------------------------------------------------------------------
  // Hit capture
  // ---------------------------------------------------------------------------
  // The filter is looked up before the capture flop. An entry added in the same
  // cycle is missed, which costs one stamp read that finds the lane current.
  logic       hit_new;
  logic [7:0] hit_row;
  logic [3:0] hit_lane;

  always_ff @(posedge clk) begin
    if (rst)
      hit_new <= 1'b0;
    else
      hit_new <= hit_valid & (hit_flow[13:12] == 2'(BANK)) & accept & ~hit_filtered;
    hit_row  <= hit_flow[11:4];
    hit_lane <= hit_flow[3:0];
  end

  logic [LANES-1:0] hit_lane_bit;

  assign hit_lane_bit = LANES'(1) << hit_lane;

  // Filter update
  // Stamped lanes join the entry of their row, or a new entry at the pointer
  // when no entry holds the row. Lanes rewritten by inserts and clears leave.
  logic [LANES-1:0] filter_remove;

  assign filter_remove = insert_lane | clear_lanes;

  always_comb begin
    for (int entry = 0; entry < FILTER_ENTRIES; entry++)
      filter_same_row[entry] = (|filter_mask[entry]) & (filter_row[entry] == merge_row);
  end

  assign filter_allocate = (|hits_applied) & ~(|filter_same_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      filter_mask    <= '0;
      filter_pointer <= '0;
    end else if (epoch_advance) begin
      filter_mask    <= '0;
    end else begin
      for (int entry = 0; entry < FILTER_ENTRIES; entry++) begin
        if (filter_allocate && (filter_pointer == entry[$clog2(FILTER_ENTRIES)-1:0]))
          filter_mask[entry] <= hits_applied;
        else if (filter_same_row[entry])
          filter_mask[entry] <= (filter_mask[entry] | hits_applied) & ~filter_remove;
      end
      if (filter_allocate)
        filter_pointer <= filter_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FILTER_ENTRIES; entry++) begin
      if (filter_allocate && (filter_pointer == entry[$clog2(FILTER_ENTRIES)-1:0]))
        filter_row[entry] <= merge_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Hit queue
  // ---------------------------------------------------------------------------
  logic [QUEUE_ENTRIES-1:0]            queue_valid;
  logic [QUEUE_ENTRIES-1:0][7:0]       queue_row;
  logic [QUEUE_ENTRIES-1:0][LANES-1:0] queue_mask;
  logic [QUEUE_ENTRIES-1:0]            queue_match;
  logic [QUEUE_ENTRIES-1:0]            queue_free;
  logic [QUEUE_ENTRIES-1:0]            queue_allocate;
  logic [QUEUE_ENTRIES-1:0]            queue_merge;
  logic [QUEUE_ENTRIES-1:0]            queue_absorb;
  logic [QUEUE_ENTRIES-1:0]            queue_serve;
  logic [QUEUE_ENTRIES-1:0]            queue_take;
  logic                                hit_allocate;
  logic                                hit_drop;
  logic                                grant_hit;

  always_comb begin
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++)
      queue_match[entry] = queue_valid[entry] & (queue_row[entry] == hit_row);
  end

  // A hit that reaches the queue while an insert write of its lane is in the
  // access or capture stage is dropped, because the write does not take it
  // and it was for the flow that the write replaced. A hit to a chain's
  // victim up to then is already in the stamp that the chain writes.
  logic hit_overwritten;
  logic hit_queued;

  assign hit_overwritten = (access_insert_write & (access_row == hit_row) & (access_lane == hit_lane)) |
                           (capture_insert_write & (capture_row == hit_row) & (capture_lane == hit_lane));
  assign hit_queued      = hit_new & ~hit_overwritten;

  // A full queue hands the entry that is served in this cycle to the new hit.
  // The late grant only selects the picked entry, which is known before it.
  assign hit_allocate   = hit_queued & ~(|queue_match);
  assign queue_free     = ~queue_valid;
  assign queue_merge    = hit_queued ? queue_match : '0;
  assign hit_drop       = hit_allocate & ~(|queue_free) & ~grant_hit;

  always_comb begin
    if (!hit_allocate)
      queue_allocate = '0;
    else if (|queue_free)
      queue_allocate = queue_free & (~queue_free + 1'b1);
    else
      queue_allocate = queue_serve;
  end

  // A joint read-modify-write in the access stage takes the hits of its row
  always_comb begin
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++)
      queue_absorb[entry] = queue_valid[entry] & (access_insert_write | access_scan_clear) &
                            (queue_row[entry] == access_row);
  end

  assign queue_take = queue_absorb | queue_serve;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
        if (queue_allocate[entry])
          queue_valid[entry] <= 1'b1;
        else if (queue_take[entry])
          queue_valid[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      if (queue_allocate[entry]) begin
        queue_row[entry]  <= hit_row;
        queue_mask[entry] <= hit_lane_bit;
      end else if (queue_merge[entry]) begin
        queue_mask[entry] <= queue_mask[entry] | hit_lane_bit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      hit_dropped <= 1'b0;
    else
      hit_dropped <= hit_drop;
  end

  // Round-robin choice among entries whose row has no update in flight
  logic [QUEUE_ENTRIES-1:0]           queue_eligible;
  logic [QUEUE_ENTRIES-1:0]           queue_upper;
  logic [QUEUE_ENTRIES-1:0]           queue_pick;
  logic [$clog2(QUEUE_ENTRIES)-1:0]   queue_turn;
  logic [$clog2(QUEUE_ENTRIES)-1:0]   queue_pick_index;

  always_comb begin
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++)
      queue_eligible[entry] = queue_valid[entry] &
                              ~(access_rmw & (queue_row[entry] == access_row)) &
                              ~(capture_rmw & (queue_row[entry] == capture_row));
  end

  assign queue_upper = queue_eligible & ~((QUEUE_ENTRIES'(1) << queue_turn) - 1'b1);
  assign queue_pick  = (|queue_upper) ? (queue_upper & (~queue_upper + 1'b1))
                                      : (queue_eligible & (~queue_eligible + 1'b1));
  assign queue_serve = grant_hit ? queue_pick : '0;

  always_comb begin
    queue_pick_index = '0;
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      if (queue_pick[entry])
        queue_pick_index = queue_pick_index | entry[$clog2(QUEUE_ENTRIES)-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      queue_turn <= '0;
    else if (grant_hit)
      queue_turn <= queue_pick_index + 1'b1;
  end

  // A hit that merges into an entry leaving this cycle travels with it. The
  // picked entry is selected before the grant, to keep the grant off this path.
  logic [LANES-1:0] absorbed_hits;
  logic [LANES-1:0] served_hits;
  logic [7:0]       served_row;

  always_comb begin
    absorbed_hits = '0;
    served_hits   = '0;
    served_row    = '0;
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      if (queue_absorb[entry])
        absorbed_hits = absorbed_hits | queue_mask[entry] | (queue_merge[entry] ? hit_lane_bit : '0);
      if (queue_pick[entry]) begin
        served_hits = served_hits | queue_mask[entry] | (queue_merge[entry] ? hit_lane_bit : '0);
        served_row  = served_row | queue_row[entry];
      end
    end
  end

  // Hits waiting for the row of an inserter read. The read goes ahead of
  // them, so its response carries them, because a kick chain moves the
  // stamps that it reads and its write over the old lane discards the hit.
  logic [LANES-1:0] read_row_hits;
  logic [3:0]       read_queued;

  always_comb begin
    read_row_hits = (hit_queued & (hit_row == ins_read_row)) ? hit_lane_bit : '0;
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      if (queue_valid[entry] && (queue_row[entry] == ins_read_row))
        read_row_hits = read_row_hits | queue_mask[entry];
    end
  end

  assign read_queued = read_row_hits[{ins_read_sub, 2'b00} +: 4];

  // ---------------------------------------------------------------------------
  // Stamp rewrites
  // ---------------------------------------------------------------------------
  // A sweep read that finds an expired slot aged 128 epochs or more queues its
  // row for a read-modify-write that sets the expired stamps to the expiry
  // boundary. The scanner read waits while a row is queued, and at most three
  // sweep reads are behind the one that queued it, so four entries are enough.
  localparam int REWRITE_ENTRIES = 4;

  logic [REWRITE_ENTRIES-1:0][7:0]    rewrite_row;
  logic [$clog2(REWRITE_ENTRIES)-1:0] rewrite_head;
  logic [$clog2(REWRITE_ENTRIES)-1:0] rewrite_tail;
  logic [$clog2(REWRITE_ENTRIES):0]   rewrite_count;
  logic                               rewrite_push;
  logic                               rewrite_waiting;
  logic                               grant_rewrite;

  assign rewrite_push    = merge_scan_read & (|(merge_expired & merge_at_risk));
  assign rewrite_waiting = rewrite_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rewrite_head  <= '0;
      rewrite_tail  <= '0;
      rewrite_count <= '0;
    end else begin
      if (rewrite_push)
        rewrite_tail <= rewrite_tail + 1'b1;
      if (grant_rewrite)
        rewrite_head <= rewrite_head + 1'b1;
      if (rewrite_push && !grant_rewrite)
        rewrite_count <= rewrite_count + 1'b1;
      else if (grant_rewrite && !rewrite_push)
        rewrite_count <= rewrite_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rewrite_push)
      rewrite_row[rewrite_tail] <= merge_row;
  end

  // ---------------------------------------------------------------------------
  // Arbiters
  // ---------------------------------------------------------------------------
  // A macro is taken in the next cycle when the merge stage writes it back.
  // Joint requests need both macros, hit updates only the stamp macro.
  logic shadow_free;
  logic stamp_free;
  logic both_free;

  assign shadow_free = ~shadow_write_needed;
  assign stamp_free  = ~stamp_write_needed;
  assign both_free   = shadow_free & stamp_free;

  // A read of a row whose read-modify-write is in the access or capture stage
  // would miss that write, so the request waits. Scanner reads skip the check to
  // keep their forced slot, because the locked clear reads the row again.
  function automatic logic row_busy(input logic [7:0] row,
                                    input logic       access_busy,
                                    input logic [7:0] access_at,
                                    input logic       capture_busy,
                                    input logic [7:0] capture_at);
    row_busy = (access_busy & (row == access_at)) | (capture_busy & (row == capture_at));
  endfunction

  logic ins_read_conflict;
  logic ins_write_conflict;
  logic scan_clear_conflict;
  logic rewrite_conflict;

  assign ins_read_conflict   = row_busy(ins_read_row, access_rmw, access_row, capture_rmw, capture_row);
  assign ins_write_conflict  = row_busy(ins_write_row, access_rmw, access_row, capture_rmw, capture_row);
  assign scan_clear_conflict = row_busy(scan_clear_row, access_rmw, access_row, capture_rmw, capture_row);
  assign rewrite_conflict    = row_busy(rewrite_row[rewrite_head], access_rmw, access_row, capture_rmw, capture_row);

  // Scanner wait count. A read-modify-write started when the scanner has waited
  // two cycles would write back in the cycle of the forced scanner read, so none
  // is started then. While rewrites wait the scanner read is not requested and
  // its count restarts, so a rewrite never meets a forced read.
  logic       scan_request;
  logic [2:0] scan_wait;
  logic       scan_forced;
  logic       rmw_hold;

  assign scan_request = scan_read & ~rewrite_waiting;
  assign scan_forced  = scan_request & (scan_wait == 3'd5);
  assign rmw_hold     = scan_request & (scan_wait == 3'd2);

  // A crowded hit queue takes every second cycle from the inserter and the
  // scanner's clears. Without it a sweep start, an insert burst and the first
  // hits of a new epoch together overflow the queue; the alternation keeps
  // inserts going when distinct flows overload the bank.
  logic       queue_crowded;
  logic       hit_turn;
  logic       hit_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_crowded <= 1'b0;
      hit_turn      <= 1'b0;
    end else begin
      queue_crowded <= $countones(queue_valid) >= 6;
      hit_turn      <= ~hit_turn;
    end
  end

  assign hit_first = queue_crowded & hit_turn;

  // A waiting rewrite goes first, then fixed priority below a forced scanner read
  logic grant_insert_read;
  logic grant_insert_write;
  logic grant_scan_clear;
  logic grant_scan_read;
  logic grant_joint;

  assign grant_rewrite      = accept & rewrite_waiting & both_free & ~rewrite_conflict;

  assign ins_read_ready     = accept & both_free & ~ins_read_conflict & ~scan_forced & ~hit_first & ~grant_rewrite;
  assign grant_insert_read  = ins_read & ins_read_ready;

  assign ins_write_ready    = accept & both_free & ~ins_write_conflict & ~rmw_hold & ~scan_forced & ~hit_first &
                              ~grant_rewrite & ~grant_insert_read;
  assign grant_insert_write = ins_write & ins_write_ready;

  assign scan_clear_ready   = accept & both_free & ~scan_clear_conflict & ~rmw_hold & ~scan_forced & ~hit_first &
                              ~grant_rewrite & ~grant_insert_read & ~grant_insert_write;
  assign grant_scan_clear   = scan_clear & scan_clear_ready;

  assign grant_hit          = accept & (|queue_eligible) & stamp_free & ~rmw_hold & ~scan_forced & ~grant_rewrite &
                              ~grant_insert_read & ~grant_insert_write & ~grant_scan_clear;

  assign scan_read_ready    = accept & both_free & ~rewrite_waiting &
                              (scan_forced | ~(grant_insert_read | grant_insert_write | grant_scan_clear | grant_hit));
  assign grant_scan_read    = scan_read & scan_read_ready;

  assign grant_joint        = grant_insert_read | grant_insert_write | grant_scan_clear | grant_scan_read |
                              grant_rewrite;

  always_ff @(posedge clk) begin
    if (rst || !scan_request || grant_scan_read)
      scan_wait <= '0;
    else
      scan_wait <= scan_wait + 3'd1;
  end

  // ---------------------------------------------------------------------------
  // Macro pins, all driven from flops
  // ---------------------------------------------------------------------------
  // The picked hit row is the default, so the late hit grant stays off the
  // address path. The enable flops mark an idle cycle.
  logic [7:0] granted_row;

  assign granted_row = ({8{grant_insert_read}}  & ins_read_row)   |
                       ({8{grant_insert_write}} & ins_write_row)  |
                       ({8{grant_scan_clear}}   & scan_clear_row) |
                       ({8{grant_scan_read}}    & scan_read_row)  |
                       ({8{grant_rewrite}}      & rewrite_row[rewrite_head]) |
                       ({8{~grant_joint}}       & served_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_enable <= 1'b0;
      shadow_write  <= 1'b0;
      stamp_enable  <= 1'b0;
      stamp_write   <= 1'b0;
    end else begin
      shadow_enable <= clearing | shadow_write_needed | grant_joint;
      shadow_write  <= clearing | shadow_write_needed;
      stamp_enable  <= clearing | stamp_write_needed | grant_joint | grant_hit;
      stamp_write   <= clearing | stamp_write_needed;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing)
      shadow_address <= clear_row[7:0];
    else if (shadow_write_needed)
      shadow_address <= merge_row;
    else
      shadow_address <= granted_row;

    if (clearing)
      stamp_address <= clear_row[7:0];
    else if (stamp_write_needed)
      stamp_address <= merge_row;
    else
      stamp_address <= granted_row;
  end

  // Write registers. Reset leaves them at zero for the start-up clear.
  logic shadow_write_clk;
  logic stamp_write_clk;

  fle_icg u_shadow_write_gate (
    .clk         (clk),
    .enable      (shadow_write_needed | rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_write_clk)
  );

  fle_icg u_stamp_write_gate (
    .clk         (clk),
    .enable      (stamp_write_needed | rst),
    .test_enable (scan_en),
    .gated_clk   (stamp_write_clk)
  );

  always_ff @(posedge shadow_write_clk) begin
    if (rst)
      shadow_write_data <= '0;
    else
      shadow_write_data <= shadow_merged;
  end

  always_ff @(posedge stamp_write_clk) begin
    if (rst)
      stamp_write_data <= '0;
    else
      stamp_write_data <= stamp_merged;
  end

  fle_sram_shadow u_shadow (
    .clk        (clk),
    .enable     (shadow_enable),
    .write      (shadow_write),
    .address    (shadow_address),
    .write_data (shadow_write_data),
    .read_data  (shadow_read_data)
  );

  fle_sram_stamp u_stamp (
    .clk        (clk),
    .enable     (stamp_enable),
    .write      (stamp_write),
    .address    (stamp_address),
    .write_data (stamp_write_data),
    .read_data  (stamp_read_data)
  );

  // ---------------------------------------------------------------------------
  // Access stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      access_insert_read  <= 1'b0;
      access_scan_read    <= 1'b0;
      access_insert_write <= 1'b0;
      access_scan_clear   <= 1'b0;
      access_rewrite      <= 1'b0;
      access_hit          <= 1'b0;
    end else begin
      access_insert_read  <= grant_insert_read;
      access_scan_read    <= grant_scan_read;
      access_insert_write <= grant_insert_write;
      access_scan_clear   <= grant_scan_clear;
      access_rewrite      <= grant_rewrite;
      access_hit          <= grant_hit;
    end
  end

  always_ff @(posedge clk) begin
    access_row   <= granted_row;
    access_slot  <= ins_write_slot;
    access_stamp <= ins_write_stamp;
    access_mask  <= scan_clear_mask;
    access_defer <= scan_clear_defer;
    access_hits  <= served_hits;
    access_queued <= read_queued;
    if (grant_insert_write)
      access_lane <= ins_write_lane;
    else if (grant_insert_read)
      access_lane <= {ins_read_sub, 2'b00};
    else
      access_lane <= {scan_clear_sub, 2'b00};
  end

  // ---------------------------------------------------------------------------
  // Capture stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_insert_read  <= 1'b0;
      capture_scan_read    <= 1'b0;
      capture_insert_write <= 1'b0;
      capture_scan_clear   <= 1'b0;
      capture_rewrite      <= 1'b0;
      capture_hit          <= 1'b0;
    end else begin
      capture_insert_read  <= access_insert_read;
      capture_scan_read    <= access_scan_read;
      capture_insert_write <= access_insert_write;
      capture_scan_clear   <= access_scan_clear;
      capture_rewrite      <= access_rewrite;
      capture_hit          <= access_hit;
    end
  end

  always_ff @(posedge clk) begin
    capture_row   <= access_row;
    capture_lane  <= access_lane;
    capture_slot  <= access_slot;
    capture_stamp <= access_stamp;
    capture_mask  <= access_mask;
    capture_defer <= access_defer;
    capture_hits  <= access_hit ? access_hits : absorbed_hits;
    capture_queued <= access_queued;
  end

  // Age compare on the macro outputs, one lane per slot. An age of 128 or
  // more is half way to the wrap, where an expired slot would turn current.
  logic [LANES-1:0][STAMP_W-1:0] lane_age;
  logic [LANES-1:0]              lane_expired;
  logic [LANES-1:0]              lane_at_risk;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_age[lane]     = epoch - stamp_read_data[STAMP_W*lane +: STAMP_W];
      lane_expired[lane] = shadow_read_data[SLOT_W*lane + SLOT_VALID] & (lane_age[lane] >= {1'b0, cfg_idle_timeout});
      lane_at_risk[lane] = lane_age[lane][STAMP_W-1];
    end
  end

  always_ff @(posedge clk) begin
    merge_expired <= lane_expired;
    merge_at_risk <= lane_at_risk;
  end

  // Expired lanes whose stamp is not yet the expiry boundary, against the
  // boundary of the compare cycle, which is kept for the write
  logic [7:0]       compare_boundary;
  logic [LANES-1:0] lane_at_boundary;
  logic [LANES-1:0] merge_at_boundary;
  logic [7:0]       merge_boundary;
  logic [LANES-1:0] boundary_lanes;

  assign compare_boundary = epoch - {1'b0, cfg_idle_timeout};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_at_boundary[lane] = (stamp_read_data[STAMP_W*lane +: STAMP_W] == compare_boundary);
  end

  always_ff @(posedge clk) begin
    merge_at_boundary <= lane_at_boundary;
    merge_boundary    <= compare_boundary;
  end

  // Read registers
  logic shadow_read_load;
  logic stamp_read_load;
  logic shadow_read_clk;
  logic stamp_read_clk;
  logic [255:0] shadow_read_word;
  logic [127:0] stamp_read_word;

  assign shadow_read_load = capture_insert_read | capture_insert_write | capture_scan_clear;
  assign stamp_read_load  = shadow_read_load | capture_hit | capture_rewrite;

  fle_icg u_shadow_read_gate (
    .clk         (clk),
    .enable      (shadow_read_load | rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_read_clk)
  );

  fle_icg u_stamp_read_gate (
    .clk         (clk),
    .enable      (stamp_read_load | rst),
    .test_enable (scan_en),
    .gated_clk   (stamp_read_clk)
  );

  always_ff @(posedge shadow_read_clk) begin
    shadow_read_word <= shadow_read_data;
  end

  always_ff @(posedge stamp_read_clk) begin
    stamp_read_word <= stamp_read_data;
  end

  // ---------------------------------------------------------------------------
  // Merge stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_insert_read  <= 1'b0;
      merge_scan_read    <= 1'b0;
      merge_insert_write <= 1'b0;
      merge_scan_clear   <= 1'b0;
      merge_rewrite      <= 1'b0;
      merge_hit          <= 1'b0;
    end else begin
      merge_insert_read  <= capture_insert_read;
      merge_scan_read    <= capture_scan_read;
      merge_insert_write <= capture_insert_write;
      merge_scan_clear   <= capture_scan_clear;
      merge_rewrite      <= capture_rewrite;
      merge_hit          <= capture_hit;
    end
  end

  always_ff @(posedge clk) begin
    merge_row   <= capture_row;
    merge_lane  <= capture_lane;
    merge_slot  <= capture_slot;
    merge_stamp <= capture_stamp;
    merge_mask  <= capture_mask;
    merge_defer <= capture_defer;
    merge_hits  <= capture_hits;
    merge_queued <= capture_queued;
  end

  // Lane selects
  logic [LANES-1:0] bucket_lanes;
  logic [LANES-1:0] stamp_current;
  logic [3:0]       clear_result;
  logic [7:0]       expiry_boundary;
  logic             hits_stale;

  assign insert_lane     = merge_insert_write ? (LANES'(1) << merge_lane) : '0;
  assign bucket_lanes    = LANES'(4'hF) << {merge_lane[3:2], 2'b00};
  assign expiry_boundary = epoch - {1'b0, cfg_idle_timeout};

  // The inserter's own lane keeps the stamp it wrote, since a queued hit there
  // was for the flow that the insert replaced.
  assign hits_applied = merge_hits & ~insert_lane;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stamp_current[lane] = (stamp_read_word[STAMP_W*lane +: STAMP_W] == epoch);
      clear_lanes[lane]   = merge_scan_clear & bucket_lanes[lane] & merge_mask[lane % 4] &
                            merge_expired[lane] & ~merge_hits[lane];
    end
  end

  // The rewrite sets every expired stamp past the boundary to it, so that a
  // slot left for a later sweep cannot wrap whatever the reason it is left
  assign boundary_lanes = merge_rewrite ? (merge_expired & ~merge_at_boundary) : '0;

  assign clear_result = clear_lanes[{merge_lane[3:2], 2'b00} +: 4];
  assign hits_stale   = |(hits_applied & ~stamp_current);

  assign shadow_write_needed = merge_insert_write | (merge_scan_clear & ~merge_defer & (|clear_lanes));
  assign stamp_write_needed  = merge_insert_write |
                               ((merge_scan_clear | merge_hit) & hits_stale) |
                               (merge_scan_clear & merge_defer & (|clear_lanes)) |
                               (|boundary_lanes);

  // New words
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (insert_lane[lane])
        shadow_merged[SLOT_W*lane +: SLOT_W] = merge_slot;
      else if (clear_lanes[lane] && !merge_defer)
        shadow_merged[SLOT_W*lane +: SLOT_W] = {2'b00, shadow_read_word[SLOT_W*lane +: SIG_W]};
      else
        shadow_merged[SLOT_W*lane +: SLOT_W] = shadow_read_word[SLOT_W*lane +: SLOT_W];

      if (insert_lane[lane])
        stamp_merged[STAMP_W*lane +: STAMP_W] = merge_stamp;
      else if (clear_lanes[lane] && merge_defer)
        stamp_merged[STAMP_W*lane +: STAMP_W] = expiry_boundary;
      else if (boundary_lanes[lane])
        stamp_merged[STAMP_W*lane +: STAMP_W] = merge_boundary;
      else if (hits_applied[lane])
        stamp_merged[STAMP_W*lane +: STAMP_W] = epoch;
      else
        stamp_merged[STAMP_W*lane +: STAMP_W] = stamp_read_word[STAMP_W*lane +: STAMP_W];
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  assign ins_read_resp     = merge_insert_read;
  assign ins_read_bucket   = shadow_read_word[64*merge_lane[3:2] +: 64];
  always_comb begin
    ins_read_stamps = stamp_read_word[32*merge_lane[3:2] +: 32];
    for (int slot = 0; slot < 4; slot++) begin
      if (merge_queued[slot])
        ins_read_stamps[STAMP_W*slot +: STAMP_W] = epoch;
    end
  end
  assign scan_read_resp    = merge_scan_read;
  assign scan_read_expired = merge_expired;

  // Pulses in the write-back cycle
  always_ff @(posedge clk) begin
    if (rst)
      scan_clear_resp <= 1'b0;
    else
      scan_clear_resp <= merge_scan_clear;
    scan_clear_done <= clear_result;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // One read or one write of each macro per cycle
  logic [5:0] grants;

  assign grants = {grant_insert_read, grant_insert_write, grant_scan_clear, grant_scan_read, grant_rewrite, grant_hit};

  assert property (@(posedge clk) disable iff (rst)
    (grants & (grants - 6'd1)) == 6'd0);
  assert property (@(posedge clk) disable iff (rst)
    !(shadow_write_needed && (grant_joint)));
  assert property (@(posedge clk) disable iff (rst)
    !(stamp_write_needed && (grant_joint || grant_hit)));
  assert property (@(posedge clk) disable iff (rst)
    scan_wait <= 3'd5);
  assert property (@(posedge clk) disable iff (rst)
    !(rewrite_push && (rewrite_count == 3'(REWRITE_ENTRIES)) && !grant_rewrite));

endmodule
