// -----------------------------------------------------------------------------
// balkhash_fle.sv : flow learning and aging engine, top level
// -----------------------------------------------------------------------------
module balkhash_fle
  import fle_pkg::*;
#(
  parameter int WINDOW      = 32,
  parameter int SCAN_CHAINS = 40
) (
  // Clocks and resets
  input  logic                   core_clk,
  input  logic                   ref_clk,
  input  logic                   core_rst_n,
  input  logic                   ref_rst_n,

  // Misses, west
  input  logic                   miss_valid,
  input  logic [REC_W-1:0]       miss_data,
  output logic                   miss_ready,

  // Hits, west
  input  logic                   hit_valid,
  input  logic [FLOW_W-1:0]      hit_flow,

  // Hold query and answer, west
  input  logic                   hold_q_valid,
  input  logic [BUCKET_W-1:0]    hold_q_bucket0,
  input  logic [BUCKET_W-1:0]    hold_q_bucket1,
  output logic                   hold_a_valid,
  output logic                   hold_a_hold,

  // Flow table commands, north
  output logic                   cmd_valid,
  output logic [CMD_W-1:0]       cmd_data,
  input  logic                   cmd_ready,

  // Host queues, south
  input  logic                   host_in_valid,
  input  logic                   host_in_last,
  input  logic [63:0]            host_in_data,
  output logic                   host_in_ready,
  output logic                   host_out_valid,
  output logic                   host_out_last,
  output logic [63:0]            host_out_data,
  input  logic                   host_out_ready,

  // Scan, east
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ENTRY_W = 6;
  localparam int OWNER_W = 7;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst_sync_n;

  logic ref_rst_sync_n;
  logic rst;
  logic ref_rst;

  fle_reset_sync u_core_reset (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .scan_mode    (scan_mode),
    .reset_sync_n (core_rst_sync_n)
  );

  fle_reset_sync u_ref_reset (
    .clk          (ref_clk),
    .reset_n      (ref_rst_n),
    .scan_mode    (scan_mode),
    .reset_sync_n (ref_rst_sync_n)
  );

  assign rst     = ~core_rst_sync_n;
  assign ref_rst = ~ref_rst_sync_n;

  // Scan chains are stitched in the layout, so the inputs start unread and
  // the outputs tied low
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_in_unread;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unread = scan_in;
  assign scan_out       = '0;

  // ---------------------------------------------------------------------------
  // Configuration and statistics
  // ---------------------------------------------------------------------------
  logic                  cfg_learn_enable;
  logic [15:0]           cfg_class_mask;
  logic [3:0]            cfg_kick_limit;
  logic [6:0]            cfg_idle_timeout;
  logic [15:0]           cfg_epoch_us;
  logic [7:0]            cfg_linger_cycles;
  logic [4:0]            cfg_hold_lead;
  logic [2:0]            cfg_apply_cycles;
  logic                  cfg_sweep_enable;
  logic [COUNTERS-1:0]   count_event;
  logic [3:0]            hit_drop_event;
  logic [4:0]            deferred_count;
  logic [7:0]            epoch;
  logic                  epoch_advance;
  logic [15:0]           sweep_cycles;

  logic                  csr_write;
  logic                  csr_read;
  logic [7:0]            csr_address;
  logic [31:0]           csr_write_data;
  logic [31:0]           csr_read_data;

  // ---------------------------------------------------------------------------
  // Start-up after a core reset
  // ---------------------------------------------------------------------------
  logic [3:0]            bank_clear_done;
  logic                  flush_done;
  logic                  engine_ready;

  assign engine_ready = (&bank_clear_done) & flush_done;

  // ---------------------------------------------------------------------------
  // Hit port
  // ---------------------------------------------------------------------------
  logic                  hit_valid_q;
  logic [FLOW_W-1:0]     hit_flow_q;
  logic                  bank_hit_valid;
  logic [FLOW_W-1:0]     bank_hit_flow;
  logic                  bank_hit_moved;

  always_ff @(posedge core_clk) begin
    hit_valid_q <= hit_valid;
    hit_flow_q  <= hit_flow;
  end

  // ---------------------------------------------------------------------------
  // Miss path
  // ---------------------------------------------------------------------------
  logic                  miss_ready_q;
  logic                  m1_valid;
  logic [REC_W-1:0]      m1_record;
  logic                  m1_pinned;
  logic [WINDOW-1:0]     m1_exclude;
  logic [1:0]            m1_kind;
  logic                  requeue_valid;
  logic [REC_W-1:0]      requeue_record;
  logic                  requeue_pinned;
  logic                  requeue_software;
  logic                  software_busy;
  logic                  software_retry;
  logic                  entry_freeing;
  logic [WINDOW-1:0]     requeue_exclude;
  logic                  requeue_ready;
  logic                  sw_insert_valid;
  logic [REC_W-1:0]      sw_insert_record;
  logic                  sw_insert_pinned;
  logic                  sw_insert_ready;

  fle_miss_in #(
    .WINDOW (WINDOW)
  ) u_miss_in (
    .clk              (core_clk),
    .rst              (rst),
    .engine_ready     (engine_ready),
    .miss_valid       (miss_valid),
    .miss_data        (miss_data),
    .miss_ready_q     (miss_ready_q),
    .requeue_valid    (requeue_valid),
    .requeue_record   (requeue_record),
    .requeue_pinned   (requeue_pinned),
    .requeue_software (requeue_software),
    .requeue_exclude  (requeue_exclude),
    .requeue_ready    (requeue_ready),
    .sw_insert_valid  (sw_insert_valid),
    .sw_insert_record (sw_insert_record),
    .sw_insert_pinned (sw_insert_pinned),
    .sw_insert_ready  (sw_insert_ready),
    .software_busy    (software_busy),
    .software_retry   (software_retry),
    .entry_freeing    (entry_freeing),
    .m1_valid         (m1_valid),
    .m1_record        (m1_record),
    .m1_pinned        (m1_pinned),
    .m1_exclude       (m1_exclude),
    .m1_kind          (m1_kind),
    .miss_accepted    (count_event[CNT_MISS_ACCEPTED]),
    .requeue_dropped  (count_event[CNT_DROP_REQUEUE])
  );

  assign miss_ready = miss_ready_q & core_rst_sync_n;

  logic                  entry_available;
  logic                  entry_pop;
  logic                  record_valid;
  logic [ENTRY_W-1:0]    record_entry;
  logic [REC_W-1:0]      record_data;
  logic                  record_pinned;
  logic                  insert_done;
  logic [ENTRY_W-1:0]    insert_done_entry;
  logic                  insert_done_ok;
  logic                  entry_released;
  logic [ENTRY_W-1:0]    entry_released_id;
  logic                  command_push;
  logic [30:0]           command_head;
  logic [ENTRY_W-1:0]    command_owner;
  logic                  delete_push;
  logic [LOCK_W-1:0]     delete_push_bucket;
  logic [3:0]            delete_push_mask;
  logic [ENTRY_W-1:0]    location_entry;
  logic                  location_valid;
  logic [FLOW_W-1:0]     location;

  fle_coalesce #(
    .WINDOW (WINDOW)
  ) u_coalesce (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .miss_ready        (miss_ready_q),
    .cfg_learn_enable  (cfg_learn_enable),
    .cfg_class_mask    (cfg_class_mask),
    .cfg_linger_cycles (cfg_linger_cycles),
    .m1_valid          (m1_valid),
    .m1_record         (m1_record),
    .m1_pinned         (m1_pinned),
    .m1_exclude        (m1_exclude),
    .m1_kind           (m1_kind),
    .requeue_valid     (requeue_valid),
    .requeue_record    (requeue_record),
    .requeue_pinned    (requeue_pinned),
    .requeue_software  (requeue_software),
    .requeue_exclude   (requeue_exclude),
    .requeue_ready     (requeue_ready),
    .software_busy     (software_busy),
    .software_retry    (software_retry),
    .entry_freeing     (entry_freeing),
    .entry_available   (entry_available),
    .entry_pop         (entry_pop),
    .record_valid      (record_valid),
    .record_entry      (record_entry),
    .record_data       (record_data),
    .record_pinned     (record_pinned),
    .insert_done       (insert_done),
    .insert_done_entry (insert_done_entry),
    .insert_done_ok    (insert_done_ok),
    .entry_released    (entry_released),
    .entry_released_id (entry_released_id),
    .command_push      (command_push),
    .command_head      (command_head),
    .command_owner     (command_owner),
    .delete_push       (delete_push),
    .delete_bucket     (delete_push_bucket),
    .delete_mask       (delete_push_mask),
    .location_entry    (location_entry),
    .location_valid    (location_valid),
    .location          (location),
    .merged            (count_event[CNT_MISS_MERGED]),
    .allocated         (count_event[CNT_MISS_ALLOCATED]),
    .dropped_full      (count_event[CNT_DROP_FULL]),
    .dropped_class     (count_event[CNT_DROP_CLASS]),
    .check_mismatch    (count_event[CNT_CHECK_MISMATCH])
  );

  // ---------------------------------------------------------------------------
  // Locks and hold answers
  // ---------------------------------------------------------------------------
  logic                  lock_request;
  logic [LOCK_W-1:0]     lock_bucket;
  logic [ENTRY_W-1:0]    lock_owner;
  logic                  lock_granted;
  logic                  lock_abort;
  logic [ENTRY_W-1:0]    lock_abort_owner;
  logic                  unlock;
  logic [LOCK_W-1:0]     unlock_bucket;
  logic [ENTRY_W-1:0]    unlock_owner;
  logic [4:0]            lock_free;
  logic                  scan_lock_request;
  logic [LOCK_W-1:0]     scan_lock_bucket;
  logic                  scan_lock_granted;
  logic [1:0]            scan_lock_id;
  logic                  scan_lock_abort;
  logic [1:0]            scan_lock_abort_id;
  logic                  accepted;
  logic [OWNER_W-1:0]    accepted_owner;
  logic                  accepted_last;
  logic                  flush_accepted;
  logic                  hold_a_valid_q;

  fle_inflight u_inflight (
    .clk                (core_clk),
    .rst                (rst),
    .cfg_apply_cycles   (cfg_apply_cycles),
    .flush_accepted     (flush_accepted),
    .hold_q_valid       (hold_q_valid),
    .hold_q_bucket0     (hold_q_bucket0),
    .hold_q_bucket1     (hold_q_bucket1),
    .hold_a_valid_q     (hold_a_valid_q),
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

  assign hold_a_valid = hold_a_valid_q & core_rst_sync_n;

  // ---------------------------------------------------------------------------
  // Inserter
  // ---------------------------------------------------------------------------
  logic [3:0]            ins_read;
  logic [3:0][7:0]       ins_read_row;
  logic [3:0][1:0]       ins_read_sub;
  logic [3:0]            ins_read_ready;
  logic [3:0]            ins_read_resp;
  logic [3:0][63:0]      ins_read_bucket;
  logic [3:0][31:0]      ins_read_stamps;
  logic [3:0]            ins_write;
  logic [3:0][7:0]       ins_write_row;
  logic [3:0][3:0]       ins_write_lane;
  logic [3:0][SLOT_W-1:0] ins_write_slot;
  logic [3:0][7:0]       ins_write_stamp;
  logic [3:0]            ins_write_ready;

  logic                  chain_valid;
  logic [CMD_W-1:0]      chain_data;
  logic [ENTRY_W-1:0]    chain_owner;
  logic                  chain_last;
  logic                  chain_ready;

  logic                  fail_valid;
  logic [REC_W-1:0]      fail_record;
  logic                  fail_pinned;
  logic                  fail_ready;

  fle_inserter u_inserter (
    .clk               (core_clk),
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
    .hit_valid         (hit_valid_q),
    .hit_flow          (hit_flow_q),
    .bank_hit_valid    (bank_hit_valid),
    .bank_hit_flow     (bank_hit_flow),
    .bank_hit_moved    (bank_hit_moved),
    .location_entry    (location_entry),
    .location_valid    (location_valid),
    .location          (location),
    .bank_read         (ins_read),
    .bank_read_row     (ins_read_row),
    .bank_read_sub     (ins_read_sub),
    .bank_read_ready   (ins_read_ready),
    .bank_read_resp    (ins_read_resp),
    .bank_read_bucket  (ins_read_bucket),
    .bank_read_stamps  (ins_read_stamps),
    .bank_write        (ins_write),
    .bank_write_row    (ins_write_row),
    .bank_write_lane   (ins_write_lane),
    .bank_write_slot   (ins_write_slot),
    .bank_write_stamp  (ins_write_stamp),
    .bank_write_ready  (ins_write_ready),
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
    .inserted          (count_event[CNT_INSERT_DONE]),
    .insert_failed     (count_event[CNT_INSERT_FAILED]),
    .moved             (count_event[CNT_MOVES])
  );

  // ---------------------------------------------------------------------------
  // Bank controllers, bank {table, bucket[10]}
  // ---------------------------------------------------------------------------
  logic [3:0]            scan_read;
  logic [3:0][7:0]       scan_read_row;
  logic [3:0]            scan_read_ready;
  logic [3:0]            scan_read_resp;
  logic [3:0][15:0]      scan_read_expired;
  logic [3:0]            scan_clear;
  logic [3:0][7:0]       scan_clear_row;
  logic [3:0][1:0]       scan_clear_sub;
  logic [3:0][3:0]       scan_clear_mask;
  logic [3:0]            scan_clear_defer;
  logic [3:0]            scan_clear_ready;
  logic [3:0]            scan_clear_resp;
  logic [3:0][3:0]       scan_clear_done_mask;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    fle_bank #(
      .BANK (bank)
    ) u_bank (
      .clk               (core_clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .engine_ready      (engine_ready),
      .clear_done        (bank_clear_done[bank]),
      .epoch             (epoch),
      .epoch_advance     (epoch_advance),
      .cfg_idle_timeout  (cfg_idle_timeout),
      .hit_valid         (bank_hit_valid),
      .hit_flow          (bank_hit_flow),
      .hit_moved         (bank_hit_moved),
      .hit_dropped       (hit_drop_event[bank]),
      .ins_read          (ins_read[bank]),
      .ins_read_row      (ins_read_row[bank]),
      .ins_read_sub      (ins_read_sub[bank]),
      .ins_read_ready    (ins_read_ready[bank]),
      .ins_read_resp     (ins_read_resp[bank]),
      .ins_read_bucket   (ins_read_bucket[bank]),
      .ins_read_stamps   (ins_read_stamps[bank]),
      .ins_write         (ins_write[bank]),
      .ins_write_row     (ins_write_row[bank]),
      .ins_write_lane    (ins_write_lane[bank]),
      .ins_write_slot    (ins_write_slot[bank]),
      .ins_write_stamp   (ins_write_stamp[bank]),
      .ins_write_ready   (ins_write_ready[bank]),
      .scan_read         (scan_read[bank]),
      .scan_read_row     (scan_read_row[bank]),
      .scan_read_ready   (scan_read_ready[bank]),
      .scan_read_resp    (scan_read_resp[bank]),
      .scan_read_expired (scan_read_expired[bank]),
      .scan_clear        (scan_clear[bank]),
      .scan_clear_row    (scan_clear_row[bank]),
      .scan_clear_sub    (scan_clear_sub[bank]),
      .scan_clear_mask   (scan_clear_mask[bank]),
      .scan_clear_defer  (scan_clear_defer[bank]),
      .scan_clear_ready  (scan_clear_ready[bank]),
      .scan_clear_resp   (scan_clear_resp[bank]),
      .scan_clear_done   (scan_clear_done_mask[bank])
    );
  end

  assign count_event[CNT_HIT_DROPS] = |hit_drop_event;

  // ---------------------------------------------------------------------------
  // Scanner
  // ---------------------------------------------------------------------------
  logic                  delete_valid;
  logic [LOCK_W-1:0]     delete_bucket;
  logic [3:0]            delete_mask;
  logic [1:0]            delete_lock_id;
  logic                  delete_ready;
  logic                  expired_valid;
  logic [LOCK_W-1:0]     expired_bucket;
  logic [3:0]            expired_mask;

  fle_scanner u_scanner (
    .clk                (core_clk),
    .rst                (rst),
    .engine_ready       (engine_ready),
    .cfg_sweep_enable   (cfg_sweep_enable),
    .cfg_hold_lead      (cfg_hold_lead),
    .epoch_advance      (epoch_advance),
    .sweep_cycles       (sweep_cycles),
    .scan_read          (scan_read),
    .scan_read_row      (scan_read_row),
    .scan_read_ready    (scan_read_ready),
    .scan_read_resp     (scan_read_resp),
    .scan_read_expired  (scan_read_expired),
    .scan_clear         (scan_clear),
    .scan_clear_row     (scan_clear_row),
    .scan_clear_sub     (scan_clear_sub),
    .scan_clear_mask    (scan_clear_mask),
    .scan_clear_defer   (scan_clear_defer),
    .scan_clear_ready   (scan_clear_ready),
    .scan_clear_resp    (scan_clear_resp),
    .scan_clear_done    (scan_clear_done_mask),
    .scan_lock_request  (scan_lock_request),
    .scan_lock_bucket   (scan_lock_bucket),
    .scan_lock_granted  (scan_lock_granted),
    .scan_lock_id       (scan_lock_id),
    .scan_lock_abort    (scan_lock_abort),
    .scan_lock_abort_id (scan_lock_abort_id),
    .delete_valid       (delete_valid),
    .delete_bucket      (delete_bucket),
    .delete_mask        (delete_mask),
    .delete_lock_id     (delete_lock_id),
    .delete_ready       (delete_ready),
    .expired_valid      (expired_valid),
    .expired_bucket     (expired_bucket),
    .expired_mask       (expired_mask),
    .deferred_count     (deferred_count),
    .expired_slots      (count_event[CNT_EXPIRED]),
    .sweep_done         (count_event[CNT_SWEEPS])
  );

  assign count_event[CNT_SCAN_DEFERRED] = |deferred_count;

  // ---------------------------------------------------------------------------
  // Command port, north
  // ---------------------------------------------------------------------------
  logic                  cmd_valid_q;

  // Commands as pushed, for the flow locations of the coalescing entries
  assign command_push       = chain_valid & chain_ready;
  assign command_head       = chain_data[CMD_W-1 -: 31];
  assign command_owner      = chain_owner;
  assign delete_push        = delete_valid & delete_ready;
  assign delete_push_bucket = delete_bucket;
  assign delete_push_mask   = delete_mask;

  fle_cmd_out u_cmd_out (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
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
    .cmd_valid_q    (cmd_valid_q),
    .cmd_data_q     (cmd_data),
    .cmd_ready      (cmd_ready)
  );

  assign cmd_valid = cmd_valid_q & core_rst_sync_n;

  // ---------------------------------------------------------------------------
  // Host packets, south
  // ---------------------------------------------------------------------------
  logic                  host_in_ready_q;
  logic                  host_out_valid_q;

  fle_host_if u_host_if (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .host_in_valid    (host_in_valid),
    .host_in_last     (host_in_last),
    .host_in_data     (host_in_data),
    .host_in_ready_q  (host_in_ready_q),
    .host_out_valid_q (host_out_valid_q),
    .host_out_last_q  (host_out_last),
    .host_out_data_q  (host_out_data),
    .host_out_ready   (host_out_ready),
    .csr_write        (csr_write),
    .csr_read         (csr_read),
    .csr_address      (csr_address),
    .csr_write_data   (csr_write_data),
    .csr_read_data    (csr_read_data),
    .sw_insert_valid  (sw_insert_valid),
    .sw_insert_record (sw_insert_record),
    .sw_insert_pinned (sw_insert_pinned),
    .sw_insert_ready  (sw_insert_ready),
    .expired_valid    (expired_valid),
    .expired_bucket   (expired_bucket),
    .expired_mask     (expired_mask),
    .epoch            (epoch),
    .fail_valid       (fail_valid),
    .fail_record      (fail_record),
    .fail_pinned      (fail_pinned),
    .fail_ready       (fail_ready),
    .report_dropped   (count_event[CNT_REPORT_DROPS]),
    .host_error       (count_event[CNT_HOST_ERRORS])
  );

  assign host_in_ready  = host_in_ready_q & core_rst_sync_n;
  assign host_out_valid = host_out_valid_q & core_rst_sync_n;

  fle_csr u_csr (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .csr_write         (csr_write),
    .csr_read          (csr_read),
    .csr_address       (csr_address),
    .csr_write_data    (csr_write_data),
    .csr_read_data     (csr_read_data),
    .count_event       (count_event),
    .deferred_count    (deferred_count),
    .epoch             (epoch),
    .sweep_cycles      (sweep_cycles),
    .cfg_learn_enable  (cfg_learn_enable),
    .cfg_class_mask    (cfg_class_mask),
    .cfg_kick_limit    (cfg_kick_limit),
    .cfg_idle_timeout  (cfg_idle_timeout),
    .cfg_epoch_us      (cfg_epoch_us),
    .cfg_linger_cycles (cfg_linger_cycles),
    .cfg_hold_lead     (cfg_hold_lead),
    .cfg_apply_cycles  (cfg_apply_cycles),
    .cfg_sweep_enable  (cfg_sweep_enable)
  );

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------
  logic [2:0]            tick_gray_ref;
  logic [2:0]            tick_gray_core;

  fle_ref_tick u_ref_tick (
    .clk       (ref_clk),
    .rst       (ref_rst),
    .tick_gray (tick_gray_ref)
  );

  fle_sync #(
    .WIDTH (3)
  ) u_tick_sync (
    .clk      (core_clk),
    .async_in (tick_gray_ref),
    .sync_out (tick_gray_core)
  );

  fle_epoch u_epoch (
    .clk           (core_clk),
    .rst           (rst),
    .tick_gray     (tick_gray_core),
    .cfg_epoch_us  (cfg_epoch_us),
    .epoch         (epoch),
    .epoch_advance (epoch_advance)
  );

endmodule
