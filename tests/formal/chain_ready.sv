// -----------------------------------------------------------------------------
// chain_ready.sv : chain queue never refuses, inserter to command port
// -----------------------------------------------------------------------------
module chain_ready_check
  import fle_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // Configuration
  input  logic [3:0]               cfg_kick_limit,
  input  logic [4:0]               cfg_hold_lead,
  input  logic [2:0]               cfg_apply_cycles,
  input  logic [7:0]               epoch,

  // Coalescing entries
  input  logic                     entry_available,
  input  logic                     record_valid,
  input  logic [5:0]               record_entry,
  input  logic [REC_W-1:0]         record_data,
  input  logic                     record_pinned,
  input  logic                     location_valid,
  input  logic [FLOW_W-1:0]        location,

  // Banks
  input  logic [3:0]               bank_read_ready,
  input  logic [3:0]               bank_read_resp,
  input  logic [3:0][63:0]         bank_read_bucket,
  input  logic [3:0][31:0]         bank_read_stamps,
  input  logic [3:0]               bank_write_ready,
  input  logic                     fail_ready,

  // Hits
  input  logic                     hit_valid,
  input  logic [FLOW_W-1:0]        hit_flow,

  // Scanner
  input  logic                     scan_lock_request,
  input  logic [LOCK_W-1:0]        scan_lock_bucket,
  input  logic                     scan_lock_abort,
  input  logic [1:0]               scan_lock_abort_id,
  input  logic                     delete_valid,
  input  logic [LOCK_W-1:0]        delete_bucket,
  input  logic [3:0]               delete_mask,
  input  logic [1:0]               delete_lock_id,

  // Hold queries and the north port
  input  logic                     hold_q_valid,
  input  logic [BUCKET_W-1:0]      hold_q_bucket0,
  input  logic [BUCKET_W-1:0]      hold_q_bucket1,
  input  logic                     cmd_ready
);

  // ---------------------------------------------------------------------------
  // Units as wired in the top level
  // ---------------------------------------------------------------------------
  logic                  entry_pop;
  logic                  insert_done;
  logic [5:0]            insert_done_entry;
  logic                  insert_done_ok;
  logic                  lock_request;
  logic [LOCK_W-1:0]     lock_bucket;
  logic [5:0]            lock_owner;
  logic                  lock_granted;
  logic                  lock_abort;
  logic [5:0]            lock_abort_owner;
  logic                  unlock;
  logic [LOCK_W-1:0]     unlock_bucket;
  logic [5:0]            unlock_owner;
  logic [4:0]            lock_free;
  logic                  scan_lock_granted;
  logic [1:0]            scan_lock_id;
  logic                  accepted;
  logic [6:0]            accepted_owner;
  logic                  accepted_last;
  logic                  entry_released;
  logic [5:0]            entry_released_id;
  logic                  flush_done;
  logic                  flush_accepted;
  logic                  hold_a_valid;
  logic                  hold_a_hold;
  logic [5:0]            location_entry;
  logic [3:0]            bank_read;
  logic [3:0][7:0]       bank_read_row;
  logic [3:0][1:0]       bank_read_sub;
  logic [3:0]            bank_write;
  logic [3:0][7:0]       bank_write_row;
  logic [3:0][3:0]       bank_write_lane;
  logic [3:0][SLOT_W-1:0] bank_write_slot;
  logic [3:0][7:0]       bank_write_stamp;
  logic                  chain_valid;
  logic [CMD_W-1:0]      chain_data;
  logic [5:0]            chain_owner;
  logic                  chain_last;
  logic                  chain_ready;
  logic                  fail_valid;
  logic [REC_W-1:0]      fail_record;
  logic                  fail_pinned;
  logic                  bank_hit_valid;
  logic [FLOW_W-1:0]     bank_hit_flow;
  logic                  bank_hit_moved;
  logic                  delete_ready;
  logic                  cmd_valid;
  logic [CMD_W-1:0]      cmd_data;
  logic                  inserted;
  logic                  insert_failed;
  logic                  moved;

  fle_inserter u_inserter (
    .clk               (clk),
    .rst               (rst),
    .cfg_kick_limit    (cfg_kick_limit),
    .cfg_hold_lead     (cfg_hold_lead),
    .cfg_apply_cycles  (cfg_apply_cycles),
    .epoch             (epoch),
    .entry_available   (entry_available),
    .entry_pop         (entry_pop),
    .record_valid      (record_valid),
    .record_entry      (record_entry),
    .record_data       (record_data),
    .record_pinned     (record_pinned),
    .insert_done       (insert_done),
    .insert_done_entry (insert_done_entry),
    .insert_done_ok    (insert_done_ok),
    .lock_request      (lock_request),
    .lock_bucket       (lock_bucket),
    .lock_owner        (lock_owner),
    .lock_granted      (lock_granted),
    .lock_abort        (lock_abort),
    .lock_abort_owner  (lock_abort_owner),
    .unlock            (unlock),
    .unlock_bucket     (unlock_bucket),
    .unlock_owner      (unlock_owner),
    .lock_free         (lock_free),
    .hit_valid         (hit_valid),
    .hit_flow          (hit_flow),
    .bank_hit_valid    (bank_hit_valid),
    .bank_hit_flow     (bank_hit_flow),
    .bank_hit_moved    (bank_hit_moved),
    .location_entry    (location_entry),
    .location_valid    (location_valid),
    .location          (location),
    .bank_read         (bank_read),
    .bank_read_row     (bank_read_row),
    .bank_read_sub     (bank_read_sub),
    .bank_read_ready   (bank_read_ready),
    .bank_read_resp    (bank_read_resp),
    .bank_read_bucket  (bank_read_bucket),
    .bank_read_stamps  (bank_read_stamps),
    .bank_write        (bank_write),
    .bank_write_row    (bank_write_row),
    .bank_write_lane   (bank_write_lane),
    .bank_write_slot   (bank_write_slot),
    .bank_write_stamp  (bank_write_stamp),
    .bank_write_ready  (bank_write_ready),
    .chain_valid       (chain_valid),
    .chain_data        (chain_data),
    .chain_owner       (chain_owner),
    .chain_last        (chain_last),
    .chain_ready       (chain_ready),
    .accepted          (accepted),
    .accepted_owner    (accepted_owner),
    .fail_valid        (fail_valid),
    .fail_record       (fail_record),
    .fail_pinned       (fail_pinned),
    .fail_ready        (fail_ready),
    .inserted          (inserted),
    .insert_failed     (insert_failed),
    .moved             (moved)
  );

  fle_inflight u_inflight (
    .clk                (clk),
    .rst                (rst),
    .cfg_apply_cycles   (cfg_apply_cycles),
    .flush_accepted     (flush_accepted),
    .hold_q_valid       (hold_q_valid),
    .hold_q_bucket0     (hold_q_bucket0),
    .hold_q_bucket1     (hold_q_bucket1),
    .hold_a_valid_q     (hold_a_valid),
    .hold_a_hold_q      (hold_a_hold),
    .lock_request       (lock_request),
    .lock_bucket        (lock_bucket),
    .lock_owner         (lock_owner),
    .lock_granted       (lock_granted),
    .lock_abort         (lock_abort),
    .lock_abort_owner   (lock_abort_owner),
    .unlock             (unlock),
    .unlock_bucket      (unlock_bucket),
    .unlock_owner       (unlock_owner),
    .lock_free          (lock_free),
    .scan_lock_request  (scan_lock_request),
    .scan_lock_bucket   (scan_lock_bucket),
    .scan_lock_granted  (scan_lock_granted),
    .scan_lock_id       (scan_lock_id),
    .scan_lock_abort    (scan_lock_abort),
    .scan_lock_abort_id (scan_lock_abort_id),
    .accepted           (accepted),
    .accepted_owner     (accepted_owner),
    .accepted_last      (accepted_last),
    .entry_released     (entry_released),
    .entry_released_id  (entry_released_id)
  );

  fle_cmd_out u_cmd_out (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .chain_valid    (chain_valid),
    .chain_data     (chain_data),
    .chain_owner    (chain_owner),
    .chain_last     (chain_last),
    .chain_ready    (chain_ready),
    .delete_valid   (delete_valid),
    .delete_bucket  (delete_bucket),
    .delete_mask    (delete_mask),
    .delete_lock_id (delete_lock_id),
    .delete_ready   (delete_ready),
    .accepted       (accepted),
    .accepted_owner (accepted_owner),
    .accepted_last  (accepted_last),
    .flush_done     (flush_done),
    .flush_accepted (flush_accepted),
    .cmd_valid_q    (cmd_valid),
    .cmd_data_q     (cmd_data),
    .cmd_ready      (cmd_ready)
  );

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (rst);

  // ---------------------------------------------------------------------------
  // Coalescing entries
  // ---------------------------------------------------------------------------
  // A record follows its own pop. An entry is handed out again only after the
  // release of its last lock or a failed insert, as the coalescing unit does.
  logic [3:0]  pops_waiting;
  logic [63:0] entry_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      pops_waiting <= '0;
      entry_busy   <= '0;
    end else begin
      pops_waiting <= pops_waiting + 4'(entry_pop & entry_available) - 4'(record_valid);
      for (int entry = 0; entry < 64; entry++) begin
        if (record_valid && record_entry == 6'(entry))
          entry_busy[entry] <= 1'b1;
        else if ((entry_released && entry_released_id == 6'(entry))
                 || (insert_done && !insert_done_ok && insert_done_entry == 6'(entry)))
          entry_busy[entry] <= 1'b0;
      end
    end
  end

  always_comb begin
    if (rst)
      assume (!record_valid);
    if (record_valid)
      assume (pops_waiting != '0 && !entry_busy[record_entry]);
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------
  // Chain commands pushed and not yet accepted north
  logic [5:0] chain_outstanding;

  always_ff @(posedge clk) begin
    if (rst)
      chain_outstanding <= '0;
    else
      chain_outstanding <= chain_outstanding + 6'(chain_valid & chain_ready)
                         - 6'(accepted & ~accepted_owner[6]);
  end

  always_comb begin
    if (!rst) begin
      assert (!chain_valid || chain_ready);
      assert (chain_outstanding <= 6'd12);
      cover (chain_outstanding == 6'd4);
      cover (chain_outstanding == 6'd8);
      cover (chain_outstanding == 6'd12);
    end
  end

endmodule
