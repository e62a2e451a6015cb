// -----------------------------------------------------------------------------
// balkhash_fle_tb.sv : self-checking top-level testbench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

// =============================================================================
// Edge probe, bound into the reset synchronisers and the clock gates by the
// probe bench
// =============================================================================
package fle_edge_watch;
  bit      armed      = 1'b0;
  realtime drive_time = -1.0;
  int      count      = 0;
  string   messages[$];
endpackage

// A watched signal may change only right at a rising edge of its clock. Where
// timed inputs reach it through logic, a change at the bench's drive instant
// is allowed too.
module fle_edge_probe #(
  parameter bit TIMED_INPUTS = 1'b0
) (
  input logic clk,
  input logic watched
);
  realtime last_rise = -1.0;

  always @(posedge clk)
    last_rise = $realtime;

  always @(watched) begin
    if (fle_edge_watch::armed && $realtime != last_rise
        && !(TIMED_INPUTS && $realtime == fle_edge_watch::drive_time)) begin
      fle_edge_watch::count++;
      if (fle_edge_watch::messages.size() < 20)
        fle_edge_watch::messages.push_back($sformatf("%m: changed to %b at %0.3f ns, %0.3f ns after a rising edge",
                                                     watched, $realtime, $realtime - last_rise));
    end
  end
endmodule

module balkhash_fle_tb;
  import fle_pkg::*;
  import fle_model::*;

  // ===========================================================================
  // Pins
  // ===========================================================================
  real              core_period = 1.176;
  logic             core_clk = 1'b0;
  logic             ref_clk = 1'b0;
  logic             core_rst_n;
  logic             ref_rst_n;

  logic             miss_valid = 1'b0;
  logic [REC_W-1:0] miss_data = '0;
  wire              miss_ready;
  logic             hit_valid = 1'b0;
  logic [13:0]      hit_flow = '0;
  logic             hold_q_valid = 1'b0;
  logic [10:0]      hold_q_bucket0 = '0;
  logic [10:0]      hold_q_bucket1 = '0;
  wire              hold_a_valid;
  wire              hold_a_hold;
  wire              cmd_valid;
  wire [CMD_W-1:0]  cmd_data;
  logic             cmd_ready = 1'b0;
  logic             host_in_valid = 1'b0;
  logic             host_in_last = 1'b0;
  logic [63:0]      host_in_data = '0;
  wire              host_in_ready;
  wire              host_out_valid;
  wire              host_out_last;
  wire [63:0]       host_out_data;
  logic             host_out_ready = 1'b0;
  logic             scan_en = 1'b0;
  logic             scan_mode = 1'b0;
  logic [15:0]      scan_in = '0;
  wire [15:0]       scan_out;

  balkhash_fle dut (
    .core_clk       (core_clk),
    .ref_clk        (ref_clk),
    .core_rst_n     (core_rst_n),
    .ref_rst_n      (ref_rst_n),
    .miss_valid     (miss_valid),
    .miss_data      (miss_data),
    .miss_ready     (miss_ready),
    .hit_valid      (hit_valid),
    .hit_flow       (hit_flow),
    .hold_q_valid   (hold_q_valid),
    .hold_q_bucket0 (hold_q_bucket0),
    .hold_q_bucket1 (hold_q_bucket1),
    .hold_a_valid   (hold_a_valid),
    .hold_a_hold    (hold_a_hold),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .host_in_valid  (host_in_valid),
    .host_in_last   (host_in_last),
    .host_in_data   (host_in_data),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_last  (host_out_last),
    .host_out_data  (host_out_data),
    .host_out_ready (host_out_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================
  typedef struct {
    int     id;
    longint due;
    longint made;
  } miss_item_t;

  typedef struct {
    logic [63:0] data;
    bit          last;
  } beat_t;

  typedef struct {
    longint      cycle;
    logic [10:0] bucket0;
    logic [10:0] bucket1;
    bit          optional;
  } query_t;

  typedef struct {
    longint      cycle;
    logic [10:0] bucket0;
    logic [10:0] bucket1;
    bit          hold;
  } answer_t;

  typedef struct {
    longint      at;
    int          opcode;
    int          first;
    int          second;
    int          id;
  } view_update_t;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_ALTERNATE, READY_LOW} ready_mode_t;

  string            test_name = "workload";
  longint           cycle = 0;
  longint           max_cycles = 400000;
  longint           watchdog_start = 0;
  bit               run_start = 1'b0;

  // Views of the coalescing unit, driven only by the probe bench
  bit               probe_bench = 1'b0;
  bit               requeue_view_valid = 1'b0;
  bit               requeue_view_ready = 1'b0;
  logic [KEY_W-1:0] requeue_view_key = '0;
  bit               m1_view_requeue = 1'b0;
  logic [KEY_W-1:0] m1_view_key = '0;
  bit               m1_view_software = 1'b0;
  logic [TAG_W-1:0] tag_view_tag = '0;
  int               tag_view_entries = 0;
  int               errors = 0;
  bit               verbose = 1'b0;
  int unsigned      seed = 1;
  logic [63:0]      rng_state = 64'h2545_F491_4F6C_DD1D;
  event             sampled;

  fle_flow          flows[$];
  fle_flow          by_key[logic [159:0]];
  fle_table         table_model;
  fle_table         view_model;
  fle_registers     regs;
  view_update_t     view_updates[$];

  // Stimulus queues
  miss_item_t       miss_fifo[$];
  beat_t            host_in_queue[$];
  beat_t            host_in_tail[$];
  int               hit_pool_even[$];
  int               hit_pool_odd[$];
  bit               hit_round_robin = 1'b0;
  int               hit_next_even = 0;
  int               hit_next_odd = 0;
  int               hit_script[$];
  int               query_focus[$];
  int               query_next = 0;
  bit               hits_on = 1'b0;
  bit               holds_on = 1'b0;
  bit               host_in_gaps = 1'b0;
  ready_mode_t      cmd_mode = READY_HIGH;
  ready_mode_t      host_out_mode = READY_HIGH;
  int               ready_percent = 50;
  int               host_out_pulses = 0;
  int               storm_length = 100000;
  int               pinned_expect[int];
  longint           survivor_flagged[int];

  // Miss stream of the lookup model
  bit               stream_on = 1'b0;
  int               stream_new_percent = 10;
  int               stream_delay = 8;
  int               stream_bank = -1;
  bit               flood_on = 1'b0;
  bit               flood_queried = 1'b0;
  int               pending_ids[$];

  // Fixed-latency lookup of one flow set, every cycle
  bit               lookup_on = 1'b0;
  int               lookup_ids[$];
  int               lookup_next = 0;
  int               lookup_delay = 16;

  // Reset control
  bit               core_reset_request = 1'b0;
  bit               first_access_request = 1'b0;
  bit               in_reset = 1'b1;
  bit               engine_up = 1'b0;
  longint           reset_release_cycle = 0;
  longint           engine_up_cycle = 0;
  int               flush_next = 4096;
  bit               notice_expected = 1'b1;
  bit               notice_seen = 1'b0;
  longint           flush_accept_cycle = -1;

  // Shortest low time of either reset pin, in cycles of its own clock
  localparam int    RESET_LOW_CYCLES = 3;

  // Rising edges and edge probes
  longint           core_rises = 0;
  realtime          core_rise_time = -1.0;
  int               reset_edges = 0;
  int               edge_reported = 0;
  int               reset_window_transfers = 0;

  // Output monitors
  beat_t            out_beats[$];
  bit               out_cut = 1'b0;
  int               out_discards = 0;
  logic [7:0]       read_expect[$];
  logic [31:0]      read_values[int];
  int               reads_sent = 0;
  int               reads_done = 0;
  int               report_count[int];
  int               early_reports[int];
  query_t           queries[$];
  answer_t          answers[$];
  longint           lock_start [4096];
  longint           lock_end [4096];
  bit               prev_cmd_valid = 1'b0;
  bit               prev_cmd_taken = 1'b0;
  logic [CMD_W-1:0] prev_cmd_data = '0;
  int               chain_moves = 0;
  int               longest_chain = 0;
  bit               chain_open = 1'b0;
  longint           host_in_taken = -1;

  // APPLY_CYCLES of the bench's flow table and lock checks. The cycle at
  // which a WRITE of LOCK_TIMING takes effect is not specified, so a lower
  // value is used from the moment the WRITE is queued and a higher one only
  // once a READ sent after it has answered. A smaller value only makes the
  // flow table apply sooner, which is legal, and the lock check laxer.
  int               apply_latency = 4;
  int               apply_pending = -1;
  int               apply_pending_read = 0;

  // Counts seen at the ports since the last core reset
  int               seen_accepted = 0;
  int               seen_sw_inserts = 0;
  int               seen_class_drops = 0;
  int               seen_inserts = 0;
  // INSERTs of an entry that a software insert made stale, without an allocation of their own
  int               seen_reinserts = 0;
  int               seen_moves = 0;
  int               seen_deletes = 0;
  int               seen_reports = 0;
  int               seen_fails = 0;
  longint           fail_cycles[int][$];
  int               seen_host_errors = 0;
  int               in_beats = 0;
  logic [7:0]       in_kind = '0;
  bit               in_discard = 1'b1;
  int               double_inserts = 0;
  bit               expect_double = 1'b0;

  // Figures
  int               stall_run = 0;
  int               miss_gap_max = 1;
  bit               gap_measure = 1'b0;
  int               hold_latency_max = 0;
  int               miss_latency_max = 0;
  int               ready_low_run = 0;
  int               ready_low_max = 0;
  longint           insert_times[$];
  int               hits_sent_bank [4];
  int               sweep_cycles_max = 0;

  // Ageing checks
  real              late_epochs_max = 0.0;
  bit               hits_credit = 1'b1;
  longint           survivor_from = 0;
  int               timeout_low = 64;
  longint           timeout_relax_until = 0;

  localparam longint NEVER = 64'sd1 << 60;

  // Idle output monitors: core_rst_n at the last four rising edges, newest in bit 0
  logic [3:0]       pin_history = '0;
  int               idle_edges = 0;
  logic [CMD_W-1:0] idle_cmd_data = '0;
  logic [63:0]      idle_host_out_data = '0;
  logic             idle_host_out_last = 1'b0;

  // Engine-to-host packet that ends a packet cut by a core reset
  localparam logic [7:0] PKT_RESYNC = 8'h84;

  // ===========================================================================
  // Reporting
  // ===========================================================================
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= 60) begin
      $display("BENCH FAIL: too many errors");
      $finish(0);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int pick(int range);
    int unsigned limit;
    limit = range;
    return int'(rand32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  // ===========================================================================
  // Flows
  // ===========================================================================
  function automatic logic [13:0] signature_with_fold(int fold);
    logic [13:0] value;
    value[13:11] = 3'(pick(8));
    value[10:0]  = 11'(fold) ^ {8'd0, value[13:11]};
    return value;
  endfunction

  function automatic fle_flow make_flow(int bucket0 = -1, int fold = -1, int tag = -1);
    fle_flow flow;
    flow = new(flows.size());
    if (bucket0 >= 0)
      flow.b0 = 11'(bucket0);
    if (fold >= 0)
      flow.signature = signature_with_fold(fold);
    if (tag >= 0)
      flow.tag = 19'(tag);
    flows.push_back(flow);
    by_key[flow.key] = flow;
    return flow;
  endfunction

  // Flow whose table-0 bucket lies in one bank
  function automatic fle_flow make_bank_flow(int bank);
    return make_flow((bank & 1) * 1024 + pick(1024));
  endfunction

  function automatic bit in_view(int id);
    return view_model.find(id) >= 0;
  endfunction

  function automatic bit in_table(int id);
    return table_model.find(id) >= 0;
  endfunction

  function automatic void offer_miss(int id, int delay = 0);
    miss_fifo.push_back('{id: id, due: cycle + delay, made: cycle});
  endfunction

  function automatic real epoch_cycles();
    return real'(regs.epoch_us) * 1000.0 / core_period;
  endfunction

  // ===========================================================================
  // Host packets
  // ===========================================================================
  function automatic void send_beat(logic [63:0] data, bit last);
    host_in_queue.push_back('{data: data, last: last});
  endfunction

  // The interface datasheet does not say whether a command accepted before a
  // lower APPLY_CYCLES keeps its own bound or takes the new one. Commands in
  // flight are given the earlier of the two, which holds under either reading.
  function automatic void shorten_applies(int cycles);
    foreach (view_updates[i])
      view_updates[i].at -= cycles;
    foreach (lock_end[bucket])
      if (lock_end[bucket] != NEVER && lock_end[bucket] >= cycle)
        lock_end[bucket] -= cycles;
  endfunction

  function automatic void send_write(logic [7:0] address, logic [31:0] data);
    send_beat({PKT_WRITE, address, 16'd0, data}, 1'b1);
    regs.write(address, data);
    if (address == REG_LOCK_TIMING) begin
      if (int'(regs.apply_cycles) <= apply_latency) begin
        shorten_applies(apply_latency - int'(regs.apply_cycles));
        apply_latency = int'(regs.apply_cycles);
        apply_pending = -1;
      end else begin
        apply_pending      = int'(regs.apply_cycles);
        apply_pending_read = reads_sent;
      end
    end
    if (address == REG_IDLE_TIMEOUT) begin
      timeout_low = int'(regs.idle_timeout) < timeout_low ? int'(regs.idle_timeout) : timeout_low;
      timeout_relax_until = cycle + 3 * 2048 + longint'(2.0 * epoch_cycles());
      survivor_from = cycle;
    end
    if (address == REG_SCAN_CTRL)
      survivor_from = cycle;
  endfunction

  function automatic void send_insert(fle_flow flow, bit pinned);
    logic [REC_W-1:0] record;
    record = flow.record();
    flow.by_software = 1'b1;
    flow.pinned = pinned;
    if (flow.first_offer < 0)
      flow.first_offer = cycle;
    send_beat({PKT_INSERT, 7'd0, pinned, record[239:192]}, 1'b0);
    send_beat(record[191:128], 1'b0);
    send_beat(record[127:64], 1'b0);
    send_beat(record[63:0], 1'b1);
  endfunction

  // ===========================================================================
  // Drive, at the falling edge
  // ===========================================================================
  function automatic void apply_view_updates();
    while (view_updates.size() > 0 && view_updates[0].at <= cycle) begin
      view_update_t update;
      update = view_updates.pop_front();
      case (update.opcode)
        1: void'(view_model.insert(flows[update.id], update.first, 1'b0));
        2: void'(view_model.move(update.first, update.second, flows[update.id], 1'b0));
        default: view_model.delete_slots(update.first, 4'(update.second));
      endcase
    end
  endfunction

  function automatic int due_backlog();
    int count;
    count = 0;
    foreach (miss_fifo[i])
      if (miss_fifo[i].due <= cycle)
        count++;
    return count;
  endfunction

  function automatic void generate_misses();
    int id;

    // Workload stream, about one miss a cycle
    if (stream_on && due_backlog() < 3) begin
      id = -1;
      while (pending_ids.size() > 0 && (in_view(pending_ids[0])
             || cycle - flows[pending_ids[0]].first_offer > 1500))
        void'(pending_ids.pop_front());
      if (pending_ids.size() > 0 && !chance(stream_new_percent)) begin
        id = pending_ids[pick(pending_ids.size())];
        if (in_view(id))
          id = -1;
      end
      if (id < 0) begin
        fle_flow flow;
        flow = stream_bank >= 0 ? make_bank_flow(stream_bank) : make_flow();
        flow.first_offer = cycle;
        id = flow.id;
        pending_ids.push_back(id);
      end
      offer_miss(id, stream_delay);
    end

    // New key every cycle
    if (flood_on && miss_fifo.size() < 2) begin
      fle_flow flow;
      flow = make_flow();
      flow.first_offer = cycle;
      offer_miss(flow.id, 0);
      if (flood_queried) begin
        query_focus.push_back(flow.id);
        if (query_focus.size() > 16)
          void'(query_focus.pop_front());
      end
    end

    // Fixed-latency lookups, one a cycle
    if (lookup_on && lookup_ids.size() > 0) begin
      for (int tries = 0; tries < lookup_ids.size(); tries++) begin
        id = lookup_ids[lookup_next % lookup_ids.size()];
        lookup_next++;
        if (!in_view(id)) begin
          offer_miss(id, lookup_delay);
          break;
        end
      end
    end
  endfunction

  function automatic void generate_hit();
    int id;
    int location;
    bit even;
    id = -1;
    even = cycle[0] == 1'b0;
    if (even && hit_pool_even.size() > 0) begin
      id = hit_round_robin ? hit_pool_even[hit_next_even % hit_pool_even.size()]
                          : hit_pool_even[pick(hit_pool_even.size())];
      hit_next_even++;
    end
    if (!even && hit_pool_odd.size() > 0) begin
      id = hit_pool_odd[pick(hit_pool_odd.size())];
      hit_next_odd++;
    end
    hit_valid = 1'b0;
    hit_flow  = 14'(rand32());
    if (id < 0)
      return;
    location = view_model.find(id);
    if (location < 0)
      return;
    hit_valid = 1'b1;
    hit_flow  = 14'(location);
    flows[id].hit_cycle = cycle;
    hits_sent_bank[bank_of(location)]++;
  endfunction

  // Scripted hit, one entry a cycle, with -1 for an idle cycle
  function automatic void script_hit();
    int id;
    int location;
    id = hit_script.pop_front();
    hit_valid = 1'b0;
    hit_flow  = 14'(rand32());
    if (id < 0)
      return;
    location = view_model.find(id);
    if (location < 0)
      return;
    hit_valid = 1'b1;
    hit_flow  = 14'(location);
    flows[id].hit_cycle = cycle;
    hits_sent_bank[bank_of(location)]++;
  endfunction

  function automatic void generate_query();
    hold_q_valid   = 1'b0;
    hold_q_bucket0 = 11'(rand32());
    hold_q_bucket1 = 11'(rand32());
    if (!holds_on)
      return;
    hold_q_valid = 1'b1;

    // Flows on the way into the table, in turn
    for (int tries = 0; tries < query_focus.size(); tries++) begin
      fle_flow flow;
      flow = flows[query_focus[query_next % query_focus.size()]];
      query_next++;
      if (!in_view(flow.id)) begin
        hold_q_bucket0 = flow.b0;
        hold_q_bucket1 = flow.b1();
        return;
      end
    end
    if (pending_ids.size() > 0 && chance(60)) begin
      fle_flow flow;
      flow = flows[pending_ids[pick(pending_ids.size())]];
      hold_q_bucket0 = flow.b0;
      hold_q_bucket1 = flow.b1();
    end
  endfunction

  function automatic bit ready_value(ready_mode_t mode);
    case (mode)
      READY_HIGH:      return 1'b1;
      READY_RANDOM:    return chance(ready_percent);
      READY_ALTERNATE: return cycle[0];
      default:         return 1'b0;
    endcase
  endfunction

  function automatic void drive();
    fle_edge_watch::drive_time = $realtime;
    apply_view_updates();

    if (core_reset_request) begin
      core_rst_n = 1'b0;
    end else if (!core_rst_n) begin
      core_rst_n = 1'b1;
      reset_release_cycle = cycle;
    end

    generate_misses();
    if (miss_fifo.size() > 0 && miss_fifo[0].due <= cycle) begin
      miss_valid = 1'b1;
      miss_data  = flows[miss_fifo[0].id].record();
    end else begin
      miss_valid = 1'b0;
      miss_data  = {8{rand32()}};
    end

    if (hit_script.size() > 0)
      script_hit();
    else if (hits_on)
      generate_hit();
    else begin
      hit_valid = 1'b0;
      hit_flow  = 14'(rand32());
    end
    generate_query();

    if (host_in_queue.size() > 0 && !(host_in_gaps && chance(30))) begin
      host_in_valid = 1'b1;
      host_in_data  = host_in_queue[0].data;
      host_in_last  = host_in_queue[0].last;
    end else begin
      host_in_valid = 1'b0;
      host_in_data  = {2{rand32()}};
      host_in_last  = rand32() % 2 == 0;
    end

    // Access in the first cycle after a reset ends
    if (first_access_request && core_rst_n) begin
      first_access_request = 1'b0;
      hit_valid      = 1'b1;
      hold_q_valid   = 1'b1;
      if (!host_in_valid) begin
        host_in_valid = 1'b1;
        host_in_data  = {PKT_NOP, 56'd0};
        host_in_last  = 1'b1;
        host_in_queue.push_front('{data: host_in_data, last: 1'b1});
      end
    end

    cmd_ready      = ready_value(cmd_mode);
    host_out_ready = ready_value(host_out_mode);
    if (host_out_pulses > 0) begin
      host_out_ready = 1'b1;
      host_out_pulses--;
    end
  endfunction

  // ===========================================================================
  // Commands, north
  // ===========================================================================
  function automatic void lock_offer(int bucket);
    longint start;
    start = cycle - longint'(regs.hold_lead) + 2;
    if (lock_end[bucket] < start || lock_start[bucket] < 0)
      lock_start[bucket] = start;
    lock_end[bucket] = NEVER;
    foreach (answers[i]) begin
      if (answers[i].cycle >= lock_start[bucket] && !answers[i].hold
          && (int'(answers[i].bucket0) == bucket || 2048 + int'(answers[i].bucket1) == bucket))
        fail($sformatf("hold answer 0 for bucket %0d queried at %0d, command offered at %0d with hold_lead %0d",
                       bucket, answers[i].cycle, cycle, regs.hold_lead));
    end
  endfunction

  function automatic void lock_accept(int bucket);
    lock_end[bucket] = cycle + longint'(apply_latency) - 2;
  endfunction

  // Commands are applied in the order accepted, so a command accepted under a
  // lower APPLY_CYCLES also brings forward every command ahead of it
  function automatic void push_view_update(int opcode, int first, int second, int id);
    longint at;
    at = cycle + longint'(apply_latency);
    foreach (view_updates[i])
      if (view_updates[i].at > at)
        view_updates[i].at = at;
    view_updates.push_back('{at: at, opcode: opcode, first: first, second: second, id: id});
  endfunction

  function automatic void command_buckets(logic [CMD_W-1:0] data, output int first, output int second);
    first  = -1;
    second = -1;
    case (data[223:221])
      CMD_INSERT: first = int'(data[220:207]) >> 2;
      CMD_MOVE: begin
        first  = int'(data[220:207]) >> 2;
        second = int'(data[206:193]) >> 2;
      end
      CMD_DELETE: first = int'(data[220:209]);
      default: ;
    endcase
  endfunction

  function automatic longint last_use(fle_flow flow);
    longint latest;
    latest = flow.insert_cycle;
    if (flow.hit_cycle + 64 > latest)
      latest = flow.hit_cycle + 64;
    if (survivor_from > latest)
      latest = survivor_from;
    return latest;
  endfunction

  function automatic void check_early_expiry(fle_flow flow);
    real    late;
    longint lower;
    real    elapsed;
    int     advances;
    int     timeout;
    late = real'(cycle - last_use(flow)) / epoch_cycles() - real'(regs.idle_timeout);
    if (late > late_epochs_max && cycle > timeout_relax_until)
      late_epochs_max = late;
    lower = flow.insert_cycle;
    if (flow.first_offer >= 0 && flow.first_offer < lower)
      lower = flow.first_offer;
    if (hits_credit && flow.hit_cycle > lower)
      lower = flow.hit_cycle;
    elapsed  = real'(cycle - lower) * core_period + 40.0;
    advances = int'($floor(elapsed / (real'(regs.epoch_us) * 1000.0))) + 1;
    timeout  = cycle < timeout_relax_until ? timeout_low : int'(regs.idle_timeout);
    if (advances < timeout)
      fail($sformatf("flow %0d expired after %0d cycles (stamp not before cycle %0d), idle timeout %0d epochs of %0d us",
                     flow.id, cycle - lower, lower, timeout, regs.epoch_us));
  endfunction

  function automatic void on_command(logic [CMD_W-1:0] data);
    logic [2:0]  opcode;
    int          location;
    int          target;
    int          bucket;
    logic [3:0]  mask;
    string       message;
    fle_flow     flow;
    bit          replace;

    opcode = data[223:221];
    if (verbose && flush_next >= 4096)
      note($sformatf("command %0d: %h", opcode, data[223:160]));

    // Flush after a core reset
    if (flush_next < 4096) begin
      if (opcode != CMD_DELETE || int'(data[220:209]) != flush_next || data[208:205] != 4'hF
          || data[204:0] != '0)
        fail($sformatf("flush command %0d is %h, expected DELETE of bucket %0d with mask 1111", flush_next,
                       data, flush_next));
      table_model.delete_slots(flush_next, 4'hF);
      push_view_update(3, flush_next, 15, 0);
      flush_next++;
      if (flush_next == 4096)
        flush_accept_cycle = cycle;
      return;
    end

    case (opcode)
      CMD_INSERT: begin
        location = int'(data[220:207]);
        if (!by_key.exists(data[159:0])) begin
          fail($sformatf("INSERT of an unknown key %h", data[159:0]));
          return;
        end
        flow = by_key[data[159:0]];
        if (data[205:192] != flow.signature
            || (data[191:160] != flow.action && !(flow.action_changed && data[191:160] == flow.former_action)))
          fail($sformatf("INSERT of flow %0d with signature %h action %h, expected %h %h", flow.id, data[205:192],
                         data[191:160], flow.signature, flow.action));
        if (pinned_expect.exists(flow.id) && data[206] != pinned_expect[flow.id])
          fail($sformatf("INSERT of flow %0d with pinned %0d, expected %0d", flow.id, data[206],
                         pinned_expect[flow.id]));
        if (flow.by_software && !flow.by_miss && data[206] != flow.pinned)
          fail($sformatf("INSERT of software flow %0d with pinned %0d", flow.id, data[206]));
        if (!flow.by_software && data[206])
          fail($sformatf("INSERT of missed flow %0d pinned", flow.id));
        if (regs.class_drop(flow.traffic_class) && flow.by_miss && !flow.by_software)
          note($sformatf("INSERT of flow %0d whose class %0d is masked now", flow.id, flow.traffic_class));
        if (chain_moves > longest_chain)
          longest_chain = chain_moves;
        if (chain_moves > int'(regs.kick_limit))
          fail($sformatf("kick chain of %0d moves, KICK_LIMIT %0d", chain_moves, regs.kick_limit));
        replace = table_model.slot_flow[location] == flow.id;
        message = table_model.insert(flow, location, 1'b1);
        if (message != "") begin
          if (expect_double && in_table(flow.id)) begin
            double_inserts++;
            note($sformatf("double insert of flow %0d (expected in this run)", flow.id));
          end else
            fail(message);
          chain_moves = 0;
          chain_open  = 1'b0;
          return;
        end
        table_model.set_data(location, data[191:160], data[206]);
        push_view_update(1, location, 0, flow.id);
        if (verbose)
          note($sformatf("flow %0d %s at %0d", flow.id, replace ? "replaced" : "inserted", location));
        if (replace) begin
          flow.replaces++;
          seen_reinserts++;
        end else
          flow.inserts++;
        flow.insert_cycle    = cycle;
        seen_inserts++;
        insert_times.push_back(cycle);
        chain_moves = 0;
        chain_open  = 1'b0;
      end

      CMD_MOVE: begin
        location = int'(data[220:207]);
        target   = int'(data[206:193]);
        if (data[192:0] != '0)
          fail($sformatf("MOVE with unused bits set: %h", data));
        if (table_model.slot_flow[location] < 0) begin
          fail($sformatf("MOVE from empty location %0d", location));
          return;
        end
        flow = flows[table_model.slot_flow[location]];
        message = table_model.move(location, target, flow, 1'b1);
        if (message != "") begin
          fail(message);
          return;
        end
        push_view_update(2, location, target, flow.id);
        seen_moves++;
        chain_moves++;
        chain_open = 1'b1;
      end

      CMD_DELETE: begin
        bucket = int'(data[220:209]);
        mask   = data[208:205];
        if (data[204:0] != '0)
          fail($sformatf("DELETE with unused bits set: %h", data));
        if (chain_open)
          fail($sformatf("DELETE of bucket %0d inside a kick chain", bucket));
        if (mask == 4'd0)
          fail($sformatf("DELETE of bucket %0d with an empty mask", bucket));
        for (int s = 0; s < 4; s++) begin
          if (!mask[s])
            continue;
          if (table_model.slot_flow[bucket * 4 + s] < 0) begin
            fail($sformatf("DELETE of empty slot %0d of bucket %0d", s, bucket));
            continue;
          end
          flow = flows[table_model.slot_flow[bucket * 4 + s]];
          check_early_expiry(flow);
          flow.expiries++;
          flow.delete_cycle = cycle;
          flow.first_offer  = -1;
        end
        table_model.delete_slots(bucket, mask);
        push_view_update(3, bucket, int'(mask), 0);
        seen_deletes++;
        if (early_reports.exists((bucket << 4) | int'(mask)) && early_reports[(bucket << 4) | int'(mask)] > 0)
          early_reports[(bucket << 4) | int'(mask)]--;
        else if (report_count.exists((bucket << 4) | int'(mask)))
          report_count[(bucket << 4) | int'(mask)]++;
        else
          report_count[(bucket << 4) | int'(mask)] = 1;
      end

      default: fail($sformatf("command with opcode %0d: %h", opcode, data));
    endcase
  endfunction

  // ===========================================================================
  // Packets to the host, south
  // ===========================================================================
  function automatic void on_packet();
    logic [7:0]       kind;
    logic [63:0]      head;
    logic [REC_W-1:0] record;
    int               bucket;
    int               key;
    fle_flow          flow;

    head = out_beats[0].data;
    kind = head[63:56];
    if (verbose)
      note($sformatf("packet %h", head));

    if (notice_expected && kind != PKT_RESET_NOTICE && kind != PKT_RESYNC)
      fail($sformatf("packet %h before RESET_NOTICE", head));

    case (kind)
      PKT_RESYNC: begin
        if (!notice_expected)
          fail("RESYNC without a core reset");
        foreach (out_beats[i])
          if (out_beats[i].data != (i == 0 ? {PKT_RESYNC, 56'd0} : 64'd0))
            fail($sformatf("RESYNC beat %0d is %h", i, out_beats[i].data));
      end

      PKT_RESET_NOTICE: begin
        if (!notice_expected)
          fail("RESET_NOTICE without a core reset");
        if (head[55:0] != '0)
          fail($sformatf("RESET_NOTICE with fields set: %h", head));
        notice_expected = 1'b0;
        notice_seen     = 1'b1;
      end

      PKT_READ_DATA: begin
        logic [31:0] expected;
        bit          known;
        if (read_expect.size() == 0) begin
          fail($sformatf("READ_DATA without a READ: %h", head));
          return;
        end
        if (head[55:48] != read_expect[0])
          fail($sformatf("READ_DATA of address %h, expected %h", head[55:48], read_expect[0]));
        if (head[47:32] != '0)
          fail($sformatf("READ_DATA with bits [47:32] set: %h", head));
        expected = regs.expected(read_expect[0], known);
        if (known && head[31:0] != expected)
          fail($sformatf("register %h reads %h, expected %h", read_expect[0], head[31:0], expected));
        if (read_expect[0] == REG_SWEEP_CYCLES) begin
          if (head[31:16] != '0 || int'(head[15:0]) > 2048)
            fail($sformatf("SWEEP_CYCLES reads %0d, more than 2048", head[31:0]));
          if (int'(head[15:0]) > sweep_cycles_max)
            sweep_cycles_max = int'(head[15:0]);
        end
        if (read_expect[0] == REG_EPOCH && head[31:8] != '0)
          fail($sformatf("EPOCH reads %h", head[31:0]));
        read_values[reads_done] = head[31:0];
        reads_done++;
        void'(read_expect.pop_front());
        if (apply_pending >= 0 && reads_done > apply_pending_read) begin
          apply_latency = apply_pending;
          apply_pending = -1;
        end
      end

      PKT_EXPIRED: begin
        bucket = int'(head[55:44]);
        key    = (bucket << 4) | int'(head[43:40]);
        if (head[31:0] != '0)
          fail($sformatf("EXPIRED with bits [31:0] set: %h", head));
        seen_reports++;
        if (report_count.exists(key) && report_count[key] > 0)
          report_count[key]--;
        else if (early_reports.exists(key))
          early_reports[key]++;
        else
          early_reports[key] = 1;
      end

      PKT_INSERT_FAIL: begin
        record = {out_beats[0].data[47:0], out_beats[1].data, out_beats[2].data, out_beats[3].data};
        if (head[55:49] != '0)
          fail($sformatf("INSERT_FAIL with bits [55:49] set: %h", head));
        if (!by_key.exists(record[159:0])) begin
          fail($sformatf("INSERT_FAIL of unknown key %h", record[159:0]));
          return;
        end
        flow = by_key[record[159:0]];
        if (record != flow.record() && !(flow.action_changed && record[ACTION_LSB +: ACTION_W] == flow.former_action
                                         && record[KEY_W-1:0] == flow.record()[KEY_W-1:0]
                                         && record[REC_W-1:ACTION_LSB+ACTION_W]
                                            == flow.record()[REC_W-1:ACTION_LSB+ACTION_W]))
          fail($sformatf("INSERT_FAIL record of flow %0d differs: %h", flow.id, record));
        flow.failed_action = record[ACTION_LSB +: ACTION_W];
        flow.failed_pinned = head[48];
        if (in_table(flow.id))
          fail($sformatf("INSERT_FAIL of flow %0d that is in the table", flow.id));
        flow.failures++;
        flow.first_offer = -1;
        fail_cycles[flow.id].push_back(cycle);
        seen_fails++;
      end

      default: fail($sformatf("packet of unknown type %h", head));
    endcase
  endfunction

  function automatic int packet_beats(logic [7:0] kind);
    case (kind)
      PKT_INSERT_FAIL: return 4;
      PKT_RESYNC:      return 4;
      default:         return 1;
    endcase
  endfunction

  // The host frames packets by host_out_last alone and discards a packet whose
  // length does not fit its type. It is not reset with the core, so a packet
  // cut by a core reset stays open until a later last beat ends it.
  function automatic void on_beat(logic [63:0] data, bit last);
    int beats;
    out_beats.push_back('{data: data, last: last});
    if (!last)
      return;

    beats = out_beats.size();
    if (beats == packet_beats(out_beats[0].data[63:56])) begin
      if (out_cut)
        fail($sformatf("host takes the packet %h cut by the core reset, ended by later beats, as %0d valid beats",
                       out_beats[0].data, beats));
      else
        on_packet();
    end else begin
      out_discards++;
      if (out_cut)
        note($sformatf("host discards the packet %h cut by the core reset (%0d beats)", out_beats[0].data, beats));
      else
        fail($sformatf("host discards host_out packet %h of %0d beats", out_beats[0].data, beats));
    end
    out_cut = 1'b0;
    out_beats.delete();
  endfunction

  // ===========================================================================
  // Hold answers
  // ===========================================================================
  function automatic void check_answer(query_t query, bit hold);
    int buckets [2];
    buckets[0] = int'(query.bucket0);
    buckets[1] = 2048 + int'(query.bucket1);
    foreach (buckets[i]) begin
      if (lock_start[buckets[i]] >= 0 && query.cycle >= lock_start[buckets[i]]
          && query.cycle <= lock_end[buckets[i]] && !hold)
        fail($sformatf("hold answer 0 for bucket %0d queried at %0d inside its lock window %0d to %0d",
                       buckets[i], query.cycle, lock_start[buckets[i]], lock_end[buckets[i]]));
    end
    answers.push_back('{cycle: query.cycle, bucket0: query.bucket0, bucket1: query.bucket1, hold: hold});
    if (answers.size() > 40)
      void'(answers.pop_front());
  endfunction

  function automatic void sample_holds();
    int latency;
    while (queries.size() > 0 && queries[0].cycle < cycle - 8) begin
      if (!queries[0].optional)
        fail($sformatf("hold query of cycle %0d got no answer", queries[0].cycle));
      void'(queries.pop_front());
    end
    if (hold_a_valid) begin
      while (queries.size() > 0 && queries[0].optional && queries[0].cycle < cycle - 3)
        void'(queries.pop_front());
      if (queries.size() == 0 || queries[0].cycle > cycle - 3) begin
        fail("hold answer without a query three edges before");
      end else begin
        latency = int'(cycle - queries[0].cycle);
        if (latency > hold_latency_max)
          hold_latency_max = latency;
        if (latency != 3)
          fail($sformatf("hold answer %0d edges after its query", latency));
        check_answer(queries[0], hold_a_hold);
        void'(queries.pop_front());
      end
    end
    if (hold_q_valid && core_rst_n)
      queries.push_back('{cycle: cycle, bucket0: hold_q_bucket0, bucket1: hold_q_bucket1, optional: !engine_up});
  endfunction

  // ===========================================================================
  // Idle values of the output bundles
  // ===========================================================================
  // The values of the interface datasheet, section 2.3, while valid is low. The
  // output flops load at edge e with the internal reset of edge e - 1, which
  // is core_rst_n as sampled at edge e - 2, so pin_history[2] tells a normal
  // load and pin_history[3] whether the state it loaded from was reset too.
  function automatic void monitor_idle_outputs();
    bit               reset_load;
    bit               normal_load;
    logic [CMD_W-1:0] flush_first;

    if (idle_edges < 4)
      return;
    reset_load  = !pin_history[2] && !pin_history[3];
    normal_load = pin_history[1] && pin_history[2];
    flush_first = {CMD_DELETE, 12'd0, 4'hF, 205'd0};

    // Hold answer
    if (hold_a_hold !== 1'b0 && (!pin_history[2] || (hold_a_valid !== 1'b1 && pin_history[1])))
      fail($sformatf("idle hold_a_hold is %b with hold_a_valid %b", hold_a_hold, hold_a_valid));

    // Commands
    if (reset_load && cmd_data !== flush_first)
      fail($sformatf("cmd_data in reset is %h, not the first flush DELETE", cmd_data));
    else if (normal_load && cmd_valid !== 1'b1 && cmd_data !== idle_cmd_data)
      fail($sformatf("idle cmd_data changed from %h to %h", idle_cmd_data, cmd_data));

    // Packets to the host
    if (reset_load && (host_out_data !== {PKT_RESYNC, 56'd0} || host_out_last !== 1'b0))
      fail($sformatf("host_out in reset is %h last %b, not the first RESYNC beat", host_out_data, host_out_last));
    else if (normal_load && host_out_valid !== 1'b1
             && (host_out_data !== idle_host_out_data || host_out_last !== idle_host_out_last))
      fail($sformatf("idle host_out changed from %h last %b to %h last %b", idle_host_out_data,
                     idle_host_out_last, host_out_data, host_out_last));
  endfunction

  function automatic void record_idle_outputs();
    idle_cmd_data      = cmd_data;
    idle_host_out_data = host_out_data;
    idle_host_out_last = host_out_last;
  endfunction

  // ===========================================================================
  // Sample, a quarter period before the rising edge
  // ===========================================================================
  function automatic void sample();
    bit taken;

    // Edge probes, at most three messages a cycle
    if (fle_edge_watch::count > edge_reported) begin
      foreach (fle_edge_watch::messages[i])
        if (i < 3)
          fail($sformatf("change away from a rising clock edge: %s", fle_edge_watch::messages[i]));
      if (fle_edge_watch::count - edge_reported > 3)
        fail($sformatf("%0d more changes away from a rising clock edge in this cycle",
                       fle_edge_watch::count - edge_reported - 3));
      fle_edge_watch::messages.delete();
      edge_reported = fle_edge_watch::count;
    end

    monitor_idle_outputs();
    record_idle_outputs();

    // Transfers go on until the internal reset asserts, two rising edges after the pin falls.
    // At power-up the outputs are undefined until then, so nothing is sampled.
    if (!core_rst_n && reset_edges < 2 && cycle <= 2)
      return;
    if (!core_rst_n && reset_edges >= 2) begin
      if (miss_ready !== 1'b0 || host_in_ready !== 1'b0 || cmd_valid !== 1'b0 || host_out_valid !== 1'b0
          || hold_a_valid !== 1'b0)
        fail($sformatf("handshake output high %0d edges after core_rst_n fell: miss_ready %b host_in_ready %b cmd_valid %b host_out_valid %b hold_a_valid %b",
                       reset_edges, miss_ready, host_in_ready, cmd_valid, host_out_valid, hold_a_valid));
      return;
    end

    if (!in_reset) begin
      if ($isunknown({miss_ready, host_in_ready, cmd_valid, host_out_valid, hold_a_valid}))
        fail("unknown handshake output after reset");
      if (cmd_valid && $isunknown(cmd_data))
        fail("unknown cmd_data while cmd_valid");
      if (host_out_valid && $isunknown({host_out_last, host_out_data}))
        fail("unknown host_out beat while host_out_valid");
      if (hold_a_valid && $isunknown(hold_a_hold))
        fail("unknown hold_a_hold while hold_a_valid");
    end

    // Engine up once miss_ready rises after a reset
    if (!engine_up && miss_ready === 1'b1) begin
      engine_up       = 1'b1;
      engine_up_cycle = cycle;
      if (cycle - reset_release_cycle > 4200)
        fail($sformatf("miss_ready rose %0d cycles after the reset ended", cycle - reset_release_cycle));
      // The last flush DELETE may still wait at the port
      if (flush_next < 4095 || (flush_next == 4095 && !(cmd_valid && cmd_data[223:205] == {CMD_DELETE, 12'hFFF, 4'hF})))
        fail($sformatf("miss_ready rose after %0d flush commands", flush_next));
    end
    if (!engine_up && cmd_ready && cycle - reset_release_cycle > 4200 && !in_reset && cmd_mode == READY_HIGH)
      fail("engine not ready 4200 cycles after the reset ended");

    // Transfers after the pin fell, before the internal reset asserts
    if (!core_rst_n && ((miss_valid && miss_ready) || (host_in_valid && host_in_ready) || (cmd_valid && cmd_ready)
                        || (host_out_valid && host_out_ready)))
      reset_window_transfers++;

    // Misses
    if (miss_valid && miss_ready) begin
      miss_item_t item;
      fle_flow    flow;
      int         latency;
      item = miss_fifo.pop_front();
      flow = flows[item.id];
      latency = int'(cycle - item.made);
      if (latency > miss_latency_max)
        miss_latency_max = latency;
      flow.by_miss = 1'b1;
      if (flow.first_offer < 0)
        flow.first_offer = cycle;
      seen_accepted++;
      if (regs.class_drop(flow.traffic_class))
        seen_class_drops++;
      if (gap_measure && stall_run + 1 > miss_gap_max)
        miss_gap_max = stall_run + 1;
      stall_run = 0;
    end else if (miss_valid && engine_up) begin
      stall_run++;
    end
    if (engine_up && !miss_ready) begin
      ready_low_run++;
      if (ready_low_run > ready_low_max)
        ready_low_max = ready_low_run;
    end else
      ready_low_run = 0;

    // Host beats in
    if (host_in_valid && host_in_ready) begin
      beat_t beat;
      beat = host_in_queue.pop_front();
      host_in_taken = cycle;
      if (in_beats == 0)
        in_kind = beat.data[63:56];
      in_beats++;
      if (beat.last) begin
        if (!in_discard && in_kind == PKT_INSERT && in_beats == 4)
          seen_sw_inserts++;
        in_discard = 1'b0;
        in_beats   = 0;
      end
    end

    // Commands
    if (cmd_valid) begin
      if (!prev_cmd_valid || prev_cmd_taken || cmd_data != prev_cmd_data) begin
        if (flush_next >= 4096) begin
          int first;
          int second;
          command_buckets(cmd_data, first, second);
          if (first >= 0)
            lock_offer(first);
          if (second >= 0)
            lock_offer(second);
        end
      end
    end
    taken = cmd_valid && cmd_ready;
    if (taken) begin
      if (flush_next >= 4096) begin
        int first;
        int second;
        command_buckets(cmd_data, first, second);
        if (first >= 0)
          lock_accept(first);
        if (second >= 0)
          lock_accept(second);
      end
      on_command(cmd_data);
    end
    prev_cmd_valid = cmd_valid;
    prev_cmd_taken = taken;
    prev_cmd_data  = cmd_data;

    // Packets out
    if (host_out_valid && host_out_ready)
      on_beat(host_out_data, host_out_last);

    sample_holds();
  endfunction

  // ===========================================================================
  // Clocks and the cycle loop
  // ===========================================================================
  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #5.0 ref_clk = ~ref_clk;
  end

  // Rising edges, and those seen since core_rst_n fell
  always @(posedge core_clk) begin
    core_rises++;
    core_rise_time = $realtime;
    if (!core_rst_n)
      reset_edges++;
    pin_history = {pin_history[2:0], core_rst_n};
    if (idle_edges < 4)
      idle_edges++;
  end

  always @(negedge core_rst_n)
    reset_edges = 0;

  // Handshake outputs leave from registers
  always @(miss_ready or host_in_ready or cmd_valid or host_out_valid or hold_a_valid) begin
    if (fle_edge_watch::armed && $realtime != core_rise_time) begin
      fle_edge_watch::count++;
      if (fle_edge_watch::messages.size() < 20)
        fle_edge_watch::messages.push_back($sformatf("handshake outputs %b%b%b%b%b (miss_ready host_in_ready cmd_valid host_out_valid hold_a_valid) at %0.3f ns, %0.3f ns after a rising edge",
                                                     miss_ready, host_in_ready, cmd_valid, host_out_valid, hold_a_valid,
                                                     $realtime, $realtime - core_rise_time));
    end
  end


  initial begin
    foreach (lock_start[i]) begin
      lock_start[i] = -1;
      lock_end[i]   = -1;
    end
    forever begin
      @(negedge core_clk);
      cycle++;
      if (cycle == 2)
        fle_edge_watch::armed = 1'b1;
      if (cycle - watchdog_start > max_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
        $display("BENCH FAIL");
        $finish(0);
      end
      drive();
      #(core_period / 4.0);
      sample();
      -> sampled;
    end
  end

  // ===========================================================================
  // Test steps
  // ===========================================================================
  task automatic step(int count = 1);
    repeat (count) @(sampled);
  endtask

  task automatic wait_reads(int target, int limit = 20000);
    longint start;
    start = cycle;
    while (reads_done < target) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("READ answer %0d missing after %0d cycles", target, limit));
        return;
      end
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    int index;
    index = reads_sent;
    reads_sent++;
    read_expect.push_back(address);
    send_beat({PKT_READ, address, 48'd0}, 1'b1);
    wait_reads(index + 1);
    value = read_values.exists(index) ? read_values[index] : '0;
  endtask

  task automatic read_counter(int index, output logic [31:0] value);
    read_register(8'(int'(REG_COUNT_BASE) + index), value);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    send_write(address, data);
    while (host_in_queue.size() > 0)
      step();
  endtask

  // Resets from the bench, state of the bench cleared with them
  function automatic void bench_reset_state(bit keep_miss_head);
    miss_item_t head;
    bit         have_head;
    have_head = keep_miss_head && miss_fifo.size() > 0;
    if (have_head)
      head = miss_fifo[0];
    miss_fifo.delete();
    if (have_head)
      miss_fifo.push_back(head);
    host_in_queue.delete();
    pending_ids.delete();
    if (out_beats.size() > 0)
      out_cut = 1'b1;
    read_expect.delete();
    reads_done = reads_sent;
    queries.delete();
    answers.delete();
    report_count.delete();
    early_reports.delete();
    foreach (lock_start[i]) begin
      lock_start[i] = -1;
      lock_end[i]   = -1;
    end
    chain_moves      = 0;
    chain_open       = 1'b0;
    in_beats         = 0;
    in_discard       = 1'b1;
    pinned_expect.delete();
    flush_next       = 0;
    flush_accept_cycle = -1;
    notice_expected  = 1'b1;
    notice_seen      = 1'b0;
    engine_up        = 1'b0;
    seen_accepted    = 0;
    seen_sw_inserts  = 0;
    seen_class_drops = 0;
    seen_inserts     = 0;
    seen_reinserts   = 0;
    seen_moves       = 0;
    seen_deletes     = 0;
    seen_reports     = 0;
    seen_fails       = 0;
    seen_host_errors = 0;
    stall_run        = 0;
    regs.reset();
    apply_latency = int'(regs.apply_cycles);
    apply_pending = -1;
    timeout_low  = 64;
    foreach (flows[i])
      if (flows[i].first_offer >= 0 && !in_table(i))
        flows[i].first_offer = -1;
  endfunction

  task automatic core_reset(int length, bit keep_miss_head);
    if (length < RESET_LOW_CYCLES)
      fail($sformatf("core reset of %0d cycles, below the minimum of %0d", length, RESET_LOW_CYCLES));
    core_reset_request = 1'b1;

    // Transfers complete until the internal reset asserts at the second rising edge
    step(2);
    in_reset = 1'b1;
    bench_reset_state(keep_miss_head);

    // The host continues a packet that the reset cut, from the first cycle after it
    foreach (host_in_tail[i])
      host_in_queue.push_back(host_in_tail[i]);
    host_in_tail.delete();
    step(length - 2);
    core_reset_request   = 1'b0;
    first_access_request = 1'b1;
    step();
    in_reset = 1'b0;
  endtask

  // Bring-up after a reset: flush, RESET_NOTICE and the NOP answer
  task automatic bring_up();
    longint start;
    start = cycle;
    while (!engine_up || !notice_seen) begin
      step();
      if (cycle - start > 6000) begin
        fail($sformatf("bring-up incomplete: engine_up %0d notice %0d flush %0d", engine_up, notice_seen,
                       flush_next));
        return;
      end
    end
    send_beat({PKT_NOP, 56'd0}, 1'b1);
    step(4);
  endtask

  // Both resets asserted with an edge at time 0; the reference reset spans five ref_clk periods
  task automatic power_on();
    core_reset_request = 1'b1;
    // A later part of a run: the reset takes effect at the second edge
    if (cycle > 2)
      step(2);
    in_reset = 1'b1;
    bench_reset_state(1'b0);
    step(48);
    ref_rst_n = 1'b1;
    step(8);
    core_reset_request = 1'b0;
    step();
    in_reset = 1'b0;
    bring_up();
  endtask

  task automatic configure(int epoch_us, int idle_timeout);
    write_register(REG_EPOCH_US, epoch_us);
    write_register(REG_IDLE_TIMEOUT, idle_timeout);
    timeout_low  = idle_timeout;
    step(8);
  endtask

  // Offer each flow until it is in the table or reported, spacing new offers
  task automatic learn(int ids[$], int spacing, int limit = 200000);
    longint start;
    longint offered [int];
    int     remaining;
    start = cycle;
    foreach (ids[i])
      offered[ids[i]] = -10000;
    forever begin
      remaining = 0;
      foreach (ids[i]) begin
        fle_flow flow;
        flow = flows[ids[i]];
        if (in_view(flow.id) || flow.failures > 0)
          continue;
        remaining++;
        if (cycle - offered[flow.id] > 600 && miss_fifo.size() == 0) begin
          offer_miss(flow.id, 0);
          offered[flow.id] = cycle;
          step(spacing);
        end
      end
      if (remaining == 0)
        break;
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%0d flows not learned after %0d cycles", remaining, limit));
        break;
      end
    end
  endtask

  task automatic wait_quiet(int idle = 200, int limit = 60000);
    longint start;
    int     calm;
    start = cycle;
    calm  = 0;
    while (calm < idle) begin
      step();
      if (miss_fifo.size() == 0 && host_in_queue.size() == 0 && !cmd_valid && view_updates.size() == 0
          && read_expect.size() == 0 && out_beats.size() == 0)
        calm++;
      else
        calm = 0;
      if (cycle - start > limit) begin
        fail("engine not quiet");
        return;
      end
    end
  endtask

  // ===========================================================================
  // Checks at a quiet point
  // ===========================================================================
  task automatic check_counters(bit hit_drops_allowed);
    logic [31:0] count [COUNTERS];
    int          outcomes;
    int          expected_outcomes;
    int          unreported;
    bit          sweeping;

    // Sweeps stopped, so that no delete lands between the reads
    sweeping = regs.sweep_enable;
    write_register(REG_SCAN_CTRL, 0);
    step(2100);
    wait_quiet();
    for (int i = 0; i < COUNTERS; i++)
      read_counter(i, count[i]);
    if (sweeping)
      write_register(REG_SCAN_CTRL, 1);
    if (count[CNT_MISS_ACCEPTED] != seen_accepted)
      fail($sformatf("MISS_ACCEPTED %0d, %0d misses transferred", count[CNT_MISS_ACCEPTED], seen_accepted));
    if (count[CNT_DROP_CLASS] != seen_class_drops)
      fail($sformatf("MISS_DROP_CLASS %0d, expected %0d", count[CNT_DROP_CLASS], seen_class_drops));
    if (count[CNT_INSERT_DONE] != seen_inserts)
      fail($sformatf("INSERT_DONE %0d, %0d INSERT commands", count[CNT_INSERT_DONE], seen_inserts));
    if (count[CNT_MOVES] != seen_moves)
      fail($sformatf("MOVES %0d, %0d MOVE commands", count[CNT_MOVES], seen_moves));
    if (count[CNT_INSERT_FAILED] != seen_fails)
      fail($sformatf("INSERT_FAILED %0d, %0d INSERT_FAIL packets", count[CNT_INSERT_FAILED], seen_fails));
    if (count[CNT_EXPIRED] != seen_deletes)
      fail($sformatf("EXPIRED %0d, %0d scan DELETE commands", count[CNT_EXPIRED], seen_deletes));
    if (count[CNT_HOST_ERRORS] != seen_host_errors)
      fail($sformatf("HOST_ERRORS %0d, %0d bad packets sent", count[CNT_HOST_ERRORS], seen_host_errors));
    if (count[CNT_MISS_ALLOCATED] + seen_reinserts != count[CNT_INSERT_DONE] + count[CNT_INSERT_FAILED])
      fail($sformatf("MISS_ALLOCATED %0d plus %0d reinserts, INSERT_DONE %0d plus INSERT_FAILED %0d",
                     count[CNT_MISS_ALLOCATED], seen_reinserts, count[CNT_INSERT_DONE], count[CNT_INSERT_FAILED]));
    outcomes = int'(count[CNT_MISS_MERGED] + count[CNT_MISS_ALLOCATED] + count[CNT_DROP_FULL]
                    + count[CNT_DROP_CLASS]);
    expected_outcomes = seen_accepted + seen_sw_inserts + int'(count[CNT_CHECK_MISMATCH])
                        - int'(count[CNT_DROP_REQUEUE]);
    if (outcomes != expected_outcomes)
      fail($sformatf("miss outcomes %0d (merged %0d allocated %0d full %0d class %0d), expected %0d (accepted %0d software %0d mismatch %0d requeue drops %0d)",
                     outcomes, count[CNT_MISS_MERGED], count[CNT_MISS_ALLOCATED], count[CNT_DROP_FULL],
                     count[CNT_DROP_CLASS], expected_outcomes, seen_accepted, seen_sw_inserts,
                     count[CNT_CHECK_MISMATCH], count[CNT_DROP_REQUEUE]));
    unreported = 0;
    foreach (report_count[key])
      unreported += report_count[key];
    foreach (report_count[key])
      if (report_count[key] > 0)
        note($sformatf("DELETE of bucket %0d mask %h without a report", key >> 4, key & 15));
    foreach (early_reports[key])
      if (early_reports[key] > 0)
        fail($sformatf("EXPIRED report of bucket %0d mask %h without its DELETE", key >> 4, key & 15));
    if (count[CNT_REPORT_DROPS] != unreported)
      fail($sformatf("REPORT_DROPS %0d, %0d deletes without a report", count[CNT_REPORT_DROPS], unreported));
    if (!hit_drops_allowed && count[CNT_HIT_DROPS] != 0)
      fail($sformatf("HIT_DROPS %0d", count[CNT_HIT_DROPS]));
    note($sformatf("counters: accepted %0d merged %0d allocated %0d full %0d class %0d requeue %0d mismatch %0d inserted %0d failed %0d moves %0d hit drops %0d deferred %0d expired %0d report drops %0d sweeps %0d host errors %0d",
                   count[0], count[1], count[2], count[3], count[4], count[5], count[6], count[7], count[8],
                   count[9], count[10], count[11], count[12], count[13], count[14], count[15]));
  endtask

  // Every offered flow is in the table, was reported, expired or was dropped
  task automatic check_learned(int ids[$]);
    foreach (ids[i]) begin
      fle_flow flow;
      flow = flows[ids[i]];
      if (!in_table(flow.id) && flow.failures == 0 && flow.expiries == 0)
        fail($sformatf("flow %0d offered but never inserted or reported", flow.id));
      if (flow.inserts > 1 + flow.expiries)
        fail($sformatf("flow %0d inserted %0d times, expired %0d times", flow.id, flow.inserts, flow.expiries));
    end
  endtask

  // Sweep with a timeout of one epoch: the deletes must empty the model exactly
  task automatic drain();
    longint start;
    stream_on = 1'b0;
    flood_on  = 1'b0;
    lookup_on = 1'b0;
    hits_on   = 1'b0;
    holds_on  = 1'b0;
    wait_quiet();
    write_register(REG_SCAN_CTRL, 1);
    write_register(REG_IDLE_TIMEOUT, 1);
    start = cycle;
    while (table_model.occupied > 0 && cycle - start < longint'(4.0 * epoch_cycles()) + 4096) begin
      int deletes;
      deletes = seen_deletes;
      step(64);
      if (seen_deletes != deletes)
        start = cycle;
    end
    if (table_model.occupied > 0) begin
      int shown;
      shown = 0;
      foreach (table_model.slot_flow[i])
        if (table_model.slot_flow[i] >= 0 && shown < 4) begin
          fail($sformatf("flow %0d at location %0d survives the drain sweep", table_model.slot_flow[i], i));
          shown++;
        end
      fail($sformatf("%0d flows left after the drain", table_model.occupied));
    end
    wait_quiet();
  endtask

  task automatic check_idle_holds();
    holds_on = 1'b1;
    step(80);
    holds_on = 1'b0;
    step(8);
    foreach (answers[i])
      if (answers[i].hold)
        fail($sformatf("hold answer 1 for buckets %0d and %0d while the engine is idle", answers[i].bucket0,
                       answers[i].bucket1));
  endtask

  // The watchdog counts each part of a run from its start
  task automatic next_part();
    watchdog_start = cycle;
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish(0);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  `include "balkhash_fle_tests.svh"

  initial begin
    core_rst_n  = 1'b0;
    ref_rst_n   = 1'b0;
    table_model = new();
    view_model  = new();
    regs        = new();
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    rng_state = mix64(64'(seed));
    foreach (hits_sent_bank[i])
      hits_sent_bank[i] = 0;
    note($sformatf("run %s seed %0d period %0.3f ns", test_name, seed, core_period));
    if (!(test_name inside {"workload", "resets", "reset_timing", "stamps", "sweeps", "coalesce", "sw_merge",
                            "linger", "linger_over", "kicks", "expiry_race", "random_ready", "requeue_reuse",
                            "requeue_pair", "sw_requeue", "sw_fail_race", "sw_window_full",
                            "deferred_count", "deferred_stamps", "chain_hits", "fail_queue", "mends",
                            "abort_others", "apply_write", "chain_redirect",
                            "chain_queued_hit"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    run_start = 1'b1;
  end

  // One initial block for each run, so that each compiles into a function of
  // its own. Some runs hold several parts, each from its own core reset.
  initial begin
    wait (run_start);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "resets") begin
      run_resets();
      next_part();
      run_notice_cut();
      next_part();
      run_notice_reports();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "reset_timing") begin
      run_reset_edges();
      next_part();
      run_reset_holds();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "stamps") begin
      run_stamps();
      next_part();
      run_filter_rows();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "sweeps") begin
      run_sweeps();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "coalesce") begin
      run_coalesce();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "sw_merge") begin
      run_sw_merge();
      next_part();
      run_sw_revival();
      next_part();
      run_sw_order();
      next_part();
      run_sw_requeue();
      next_part();
      run_sw_fail_race_ports();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "linger") begin
      run_linger(0);
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "linger_over") begin
      run_linger(1);
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "kicks") begin
      run_kicks();
      next_part();
      run_insert_rate();
      next_part();
      run_insert_mixed();
      next_part();
      run_moved_hit();
      next_part();
      run_hit_read();
      next_part();
      run_abort_others();
      next_part();
      rng_state = mix64(64'(seed));
      run_apply_write();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "expiry_race") begin
      run_expiry_race();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "random_ready") begin
      run_random_ready();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "requeue_reuse") begin
      run_requeue_reuse();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "requeue_pair") begin
      run_requeue_pair();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "sw_requeue") begin
      run_sw_requeue_entry();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "sw_fail_race") begin
      run_sw_fail_race();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "sw_window_full") begin
      run_sw_window_full();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "deferred_count") begin
      run_deferred_count();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "deferred_stamps") begin
      run_deferred_stamps();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "chain_hits") begin
      run_chain_hits();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "fail_queue") begin
      run_fail_queue();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "abort_others") begin
      run_abort_others();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "apply_write") begin
      run_apply_write();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "chain_redirect") begin
      run_chain_redirect();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "chain_queued_hit") begin
      run_chain_queued_hit();
      finish_run();
    end
  end

  // The sign-off bench takes at most twelve runs, so the runs of the port
  // faults mended after release 1.2 go in one run after linger_over's part.
  // Each part starts from its own core reset, with its own watchdog count and
  // the random state of the seed, as in a run of its own.
  initial begin
    wait (run_start);
    if (test_name == "mends") begin
      run_linger(1);
      next_part();
      rng_state = mix64(64'(seed));
      run_sw_window_full();
      next_part();
      rng_state = mix64(64'(seed));
      run_chain_hits();
      next_part();
      rng_state = mix64(64'(seed));
      run_chain_redirect();
      next_part();
      rng_state = mix64(64'(seed));
      run_chain_queued_hit();
      next_part();
      rng_state = mix64(64'(seed));
      run_fail_queue();
      next_part();
      rng_state = mix64(64'(seed));
      run_deferred_count();
      finish_run();
    end
  end

endmodule
