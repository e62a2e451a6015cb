// -----------------------------------------------------------------------------
// balkhash_fle_tests.svh : test programs of the top-level testbench
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Shared steps
  // ===========================================================================
  function automatic void make_flows(ref int ids[$], input int count, input int bank = -1);
    for (int i = 0; i < count; i++)
      ids.push_back(bank >= 0 ? make_bank_flow(bank).id : make_flow().id);
  endfunction

  // Flows whose two buckets lie in small sets, for a crowded corner of the table
  function automatic void make_crowded_flows(ref int ids[$], input int count, input int buckets0[$],
                                             input int buckets1[$]);
    for (int i = 0; i < count; i++) begin
      int b0;
      int b1;
      b0 = buckets0[pick(buckets0.size())];
      b1 = buckets1[pick(buckets1.size())];
      ids.push_back(make_flow(b0, b0 ^ b1).id);
    end
  endfunction

  function automatic void distinct_buckets(ref int buckets[$], input int count, input int base, input int span);
    while (buckets.size() < count) begin
      int candidate;
      bit seen;
      candidate = base + pick(span);
      seen = 1'b0;
      foreach (buckets[i])
        if (buckets[i] == candidate)
          seen = 1'b1;
      if (!seen)
        buckets.push_back(candidate);
    end
  endfunction

  task automatic learn_one(int id);
    int ids[$];
    ids.push_back(id);
    learn(ids, 1);
  endtask

  // Mean cycles per INSERT command while a backlog of new flows goes into buckets with room
  task automatic measure_insert_rate(int count, output real mean);
    int     ids[$];
    longint first;
    longint last;
    int     between;
    make_flows(ids, count);
    foreach (ids[i]) begin
      flows[ids[i]].first_offer = cycle;
      offer_miss(ids[i], 0);
    end
    learn(ids, 1, 20000);
    first = NEVER;
    last  = 0;
    foreach (ids[i]) begin
      if (flows[ids[i]].insert_cycle < first)
        first = flows[ids[i]].insert_cycle;
      if (flows[ids[i]].insert_cycle > last)
        last = flows[ids[i]].insert_cycle;
    end
    between = 0;
    foreach (insert_times[i])
      if (insert_times[i] >= first && insert_times[i] <= last)
        between++;
    mean = between > 1 ? real'(last - first) / real'(between - 1) : 0.0;
    note($sformatf("%0d inserts from cycle %0d to %0d, %0.2f cycles each", between, first, last, mean));
  endtask

  task automatic read_epoch(output int value);
    logic [31:0] data;
    read_register(REG_EPOCH, data);
    value = int'(data[7:0]);
  endtask

  task automatic wait_epoch_advance(int limit = 4000);
    int     previous;
    int     now;
    longint start;
    start = cycle;
    read_epoch(previous);
    forever begin
      read_epoch(now);
      if (now != previous)
        break;
      if (cycle - start > limit) begin
        fail("epoch does not advance");
        break;
      end
    end
  endtask

  task automatic track_sweep(int span);
    logic [31:0] value;
    longint      stop;
    stop = cycle + span;
    while (cycle < stop) begin
      read_register(REG_SWEEP_CYCLES, value);
      step(200);
    end
  endtask

  // Deferral has no bound in the specification, so a late expiry is measured here and fails only past the
  // point where an 8-bit age would wrap.
  function automatic void survivor_scan();
    real period;
    real late;
    period = epoch_cycles();
    foreach (table_model.slot_flow[i]) begin
      fle_flow flow;
      if (table_model.slot_flow[i] < 0)
        continue;
      flow = flows[table_model.slot_flow[i]];
      late = real'(cycle - last_use(flow)) / period;
      if (late > 250.0 && !survivor_flagged.exists(flow.id)) begin
        survivor_flagged[flow.id] = cycle;
        fail($sformatf("flow %0d at location %0d idle for %0.1f epochs", flow.id, i, late));
      end
    end
  endfunction

  // Throughput bounds
  // The scanner is held to 1,536 cycles of reads and 64 cycles of start and
  // drain, tighter than the 2,048 of the register check.
  localparam int  SWEEP_BOUND          = 1600;
  localparam real STAMP_OVERLOAD_BOUND = 54.2;

  function automatic void check_sweep_length(string name, int length);
    if (length == 0 || length > SWEEP_BOUND)
      fail($sformatf("%s sweep of %0d cycles, outside 1 to %0d", name, length, SWEEP_BOUND));
  endfunction

  // Inserts and the sweep take 0.500 to 0.542 of the stamp macro that distinct
  // hits alone fill, so at most that fraction of the hits is dropped. Repeated
  // flows are absorbed by the filter and lose none.
  function automatic void check_stamp_drops(int drops[3], int sent[3]);
    real overload;
    if (sent[1] - sent[0] < 1000 || sent[2] - sent[1] < 1000) begin
      fail($sformatf("stamp load: only %0d repeated and %0d distinct hits sent", sent[1] - sent[0],
                     sent[2] - sent[1]));
      return;
    end
    if (drops[1] != drops[0])
      fail($sformatf("%0d of %0d hits to repeated flows dropped", drops[1] - drops[0], sent[1] - sent[0]));
    overload = 100.0 * real'(drops[2] - drops[1]) / real'(sent[2] - sent[1]);
    if (overload > STAMP_OVERLOAD_BOUND)
      fail($sformatf("%0.1f%% of distinct hits dropped, more than %0.1f%%", overload, STAMP_OVERLOAD_BOUND));
  endfunction

  // ===========================================================================
  // Workload: throughput figures and activity
  // ===========================================================================
  task automatic run_workload();
    int          hot_even[$];
    int          hot_odd[$];
    int          ids[$];
    logic [31:0] value;
    real         mean;
    real         total;
    int          bursts;
    int          hit_drops;

    max_cycles = 80000;
    power_on();
    configure(1, 4);

    make_flows(hot_even, 32, 0);
    make_flows(hot_odd, 32, 1);
    ids = {hot_even, hot_odd};
    learn(ids, 4);

    hit_pool_even = hot_even;
    hit_pool_odd  = hot_odd;
    hits_on       = 1'b1;
    holds_on      = 1'b1;
    stream_on     = 1'b1;
    stream_delay  = 8;
    step(64);
    gap_measure   = 1'b1;
    miss_gap_max  = 1;
    survivor_from = cycle;

    // Steady traffic with sweeps, then backlogs of new flows for the insert rate
    total  = 0.0;
    bursts = 0;
    for (int round = 0; round < 4; round++) begin
      longint stop;
      stop = cycle + 3400;
      while (cycle < stop) begin
        read_register(REG_SWEEP_CYCLES, value);
        step(300);
        survivor_scan();
      end
      stream_on = 1'b0;
      step(stream_delay + 4);
      gap_measure = 1'b0;
      measure_insert_rate(40, mean);
      total += mean;
      bursts++;
      stream_on = 1'b1;
      step(stream_delay + 4);
      gap_measure = 1'b1;
    end
    gap_measure = 1'b0;

    stream_on = 1'b0;
    hits_on   = 1'b0;
    holds_on  = 1'b0;
    wait_quiet();
    read_counter(CNT_HIT_DROPS, value);
    hit_drops = int'(value);
    read_register(REG_SWEEP_CYCLES, value);
    check_counters(1'b1);
    check_learned(pending_ids);
    drain();
    check_idle_holds();

    $display("FIGURE miss_gap_cycles %0d", miss_gap_max);
    $display("FIGURE hit_drops %0d", hit_drops);
    $display("FIGURE insert_cycles %0.2f", total / real'(bursts));
    $display("FIGURE sweep_cycles %0d", sweep_cycles_max);
    $display("FIGURE hold_latency_cycles %0d", hold_latency_max);
    $display("FIGURE expiry_late_epochs %0.1f", late_epochs_max);
    note($sformatf("hits by bank %0d %0d %0d %0d, longest miss latency %0d", hits_sent_bank[0], hits_sent_bank[1],
                   hits_sent_bank[2], hits_sent_bank[3], miss_latency_max));
    if (miss_gap_max > 1)
      fail($sformatf("miss gap %0d cycles", miss_gap_max));
    if (hit_drops != 0)
      fail($sformatf("%0d hits dropped", hit_drops));
    if (total / real'(bursts) > 4.0)
      fail($sformatf("%0.2f cycles per insert", total / real'(bursts)));
    if (sweep_cycles_max == 0 || sweep_cycles_max > SWEEP_BOUND)
      fail($sformatf("sweep of %0d cycles, outside 1 to %0d", sweep_cycles_max, SWEEP_BOUND));
    if (hold_latency_max != 3)
      fail($sformatf("hold answer after %0d edges", hold_latency_max));
  endtask

  // ===========================================================================
  // Resets alone in mid-traffic
  // ===========================================================================
  task automatic fill_pair(int bucket, int fold, ref int ids[$]);
    for (int i = 0; i < 8; i++) begin
      ids.push_back(make_flow(bucket, fold).id);
      learn_one(ids[ids.size() - 1]);
    end
  endtask

  task automatic run_resets();
    int          hot[$];
    int          pair[$];
    int          probe[$];
    int          bucket;
    int          fold;
    int          moves;
    logic [31:0] value;
    fle_flow     flow;
    int          epochs [4];
    longint      times [4];
    real         period;

    max_cycles = 90000;
    power_on();
    configure(1, 100);
    write_register(REG_LINGER, 20);

    // Both buckets of one pair full before the reset
    bucket = pick(2048);
    fold   = 1 + pick(2047);
    fill_pair(bucket, fold, pair);

    make_flows(hot, 16);
    learn(hot, 4);
    hit_pool_even = hot;
    hit_pool_odd  = hot;
    hits_on       = 1'b1;
    holds_on      = 1'b1;
    stream_on     = 1'b1;
    stream_delay  = 4;
    step(600);

    // Core reset with a miss offered once the internal reset has asserted
    stream_on = 1'b0;
    hits_on   = 1'b0;
    holds_on  = 1'b0;
    while (!(miss_fifo.size() == 0 && miss_ready))
      step();
    offer_miss(make_flow().id, 3);
    note("core reset with a miss offered");
    core_reset(4, 1'b1);
    bring_up();
    wait_quiet();
    if (seen_accepted < 1)
      fail("the miss held over the reset was not accepted");
    read_register(REG_LINGER, value);
    read_register(REG_ID, value);
    read_counter(CNT_MISS_ACCEPTED, value);
    read_epoch(epochs[0]);
    if (epochs[0] != 0)
      fail($sformatf("EPOCH %0d after a core reset", epochs[0]));

    // The cleared shadow takes a flow of the full pair without a move
    moves = seen_moves;
    probe.push_back(make_flow(bucket, fold).id);
    learn(probe, 1);
    if (seen_moves != moves)
      fail("a flow of a pair emptied by the reset needed a move");
    if (table_model.find(probe[0]) != bucket * 4 && (table_model.find(probe[0]) >> 2) != bucket)
      fail($sformatf("flow %0d placed at %0d after the reset", probe[0], table_model.find(probe[0])));
    check_counters(1'b0);

    // Core reset in the middle of a host_in packet: the tail looks like WRITEs and must be discarded
    for (int taken = 2; taken <= 3; taken++) begin
      flow = make_flow();
      send_insert(flow, 1'b0);
      while (host_in_queue.size() > 4 - taken)
        step();
      note($sformatf("core reset during a host_in packet, %0d beats taken", taken));
      if (taken == 2)
        host_in_tail.push_back('{data: {PKT_WRITE, REG_LEARN_CTRL, 16'd0, 32'd0}, last: 1'b0});
      host_in_tail.push_back('{data: {PKT_WRITE, REG_LINGER, 16'd0, 32'h55}, last: 1'b1});
      core_reset(3, 1'b0);
      bring_up();
      wait_quiet();
      read_register(REG_LEARN_CTRL, value);
      read_register(REG_LINGER, value);
      if (in_table(flow.id))
        fail("the software insert cut by the reset was executed");
      check_counters(1'b0);
    end

    // Core reset in the middle of a host_out packet
    configure(1, 100);
    write_register(REG_KICK_LIMIT, 0);
    pair.delete();
    fill_pair(bucket, fold, pair);
    host_out_mode = READY_LOW;
    flow = make_flow(bucket, fold);
    offer_miss(flow.id, 0);
    while (!(host_out_valid && host_out_data[63:56] == PKT_INSERT_FAIL))
      step();
    host_out_pulses = 1;
    step(3);
    if (out_beats.size() != 1)
      fail($sformatf("%0d beats of INSERT_FAIL taken before the reset", out_beats.size()));
    note("core reset during a host_out packet");
    core_reset(3, 1'b0);
    host_out_mode = READY_HIGH;
    bring_up();
    wait_quiet();
    check_counters(1'b0);

    // Reference reset alone: the core keeps its state and epoch
    configure(1, 100);
    write_register(REG_LINGER, 24);
    probe.delete();
    make_flows(probe, 24);
    learn(probe, 4);
    stream_on = 1'b1;
    hits_on   = 1'b1;
    hit_pool_even = probe;
    hit_pool_odd  = probe;
    period = epoch_cycles();
    step(2000);
    read_epoch(epochs[0]);
    times[0] = cycle;
    step(int'(4.0 * period));
    read_epoch(epochs[1]);
    times[1] = cycle;
    moves = seen_deletes;
    note("reference reset");
    ref_rst_n = 1'b0;
    step(int'(3.0 * period));
    ref_rst_n = 1'b1;
    read_epoch(epochs[2]);
    times[2] = cycle;
    step(int'(6.0 * period));
    read_epoch(epochs[3]);
    times[3] = cycle;
    note($sformatf("epochs %0d %0d %0d %0d at cycles %0d %0d %0d %0d", epochs[0], epochs[1], epochs[2], epochs[3],
                   times[0], times[1], times[2], times[3]));
    if (epochs[1] - epochs[0] < int'($floor(real'(times[1] - times[0]) / period)) - 1
        || epochs[1] - epochs[0] > int'($ceil(real'(times[1] - times[0]) / period)) + 1)
      fail("epoch rate before the reference reset");
    if (epochs[2] < epochs[1] || epochs[2] - epochs[1] > 2)
      fail($sformatf("epoch went from %0d to %0d across the reference reset", epochs[1], epochs[2]));
    if (epochs[3] - epochs[2] < int'($floor(real'(times[3] - times[2]) / period)) - 2
        || epochs[3] - epochs[2] > int'($ceil(real'(times[3] - times[2]) / period)) + 2)
      fail($sformatf("epoch advanced %0d in %0d cycles after the reference reset", epochs[3] - epochs[2],
                     times[3] - times[2]));
    if (ready_low_max > 0)
      fail($sformatf("miss_ready fell for %0d cycles", ready_low_max));
    if (seen_deletes != moves)
      fail("flows deleted across the reference reset");
    read_register(REG_LINGER, value);
    stream_on = 1'b0;
    hits_on   = 1'b0;
    check_counters(1'b0);
    drain();
    check_idle_holds();
  endtask

  // ===========================================================================
  // Stamp bank overload (hits, inserts and a sweep in one bank)
  // ===========================================================================
  task automatic run_stamps();
    int          bank0[$];
    int          bank1[$];
    int          held[$];
    logic [31:0] value;
    int          drops [3];
    int          sent [3];
    real         percent;

    max_cycles = 60000;
    hits_credit = 1'b0;
    power_on();
    configure(1, 100);
    make_flows(bank0, 1024, 0);
    make_flows(bank1, 32, 1);
    learn(bank0, 1);
    learn(bank1, 2);
    foreach (bank0[i])
      if (bank_of(view_model.find(bank0[i])) == 0)
        held.push_back(bank0[i]);
    note($sformatf("%0d flows in bank 0", held.size()));

    // Repeated flows, inserts into bank 0, sweep every epoch
    hit_pool_even = held[0:15];
    hit_pool_odd  = bank1;
    hits_on       = 1'b1;
    stream_on     = 1'b1;
    stream_bank   = 0;
    stream_new_percent = 25;
    stream_delay  = 4;
    read_counter(CNT_HIT_DROPS, value);
    drops[0] = int'(value);
    sent[0]  = hits_sent_bank[0];
    step(4000);
    read_counter(CNT_HIT_DROPS, value);
    drops[1] = int'(value);
    sent[1]  = hits_sent_bank[0];

    // Distinct flows
    hit_pool_even   = held;
    hit_round_robin = 1'b1;
    step(4000);
    read_counter(CNT_HIT_DROPS, value);
    drops[2] = int'(value);
    sent[2]  = hits_sent_bank[0];
    hits_on   = 1'b0;
    stream_on = 1'b0;

    note($sformatf("bank 0 hits: repeated %0d with %0d drops, distinct %0d with %0d drops", sent[1] - sent[0],
                   drops[1] - drops[0], sent[2] - sent[1], drops[2] - drops[1]));
    percent = 100.0 * real'(drops[2] - drops[1]) / real'(sent[2] - sent[1]);
    $display("FIGURE stamp_repeated_drop_pct %0.1f", 100.0 * real'(drops[1] - drops[0]) / real'(sent[1] - sent[0]));
    $display("FIGURE stamp_overload_drop_pct %0.1f", percent);
    check_stamp_drops(drops, sent);
    track_sweep(1);
    check_counters(1'b1);
    drain();
  endtask

  // ===========================================================================
  // Stamped-flow filter over every row of one bank
  // ===========================================================================
  // Two flows in each of the 256 rows of bank 3, one in lane 0 and one in lane
  // 4: a full table-0 bucket sends them to table 1, into buckets 1024 + 4 * row
  // and the next. Each is hit once, two epochs after the last insert and in a
  // single epoch, and must then live IDLE_TIMEOUT epochs from its hit. A filter
  // entry that took the lane of another row would drop the hit and leave the
  // insert stamp, so the flow would expire early. The first hit of each lane
  // goes to a different row, so no row can escape with a first hit.
  task automatic run_filter_rows();
    int blockers[$];
    int rows[2][$];
    int order[$];
    int bucket0;
    int first_epoch;
    int last_epoch;
    int now;

    max_cycles  = 60000;
    hits_credit = 1'b1;
    power_on();
    configure(4, 6);
    bucket0 = pick(2048);
    for (int i = 0; i < 4; i++)
      blockers.push_back(make_flow(bucket0).id);
    learn(blockers, 1);
    read_epoch(first_epoch);
    for (int lane = 0; lane < 2; lane++) begin
      for (int row = 0; row < 256; row++)
        rows[lane].push_back(make_flow(bucket0, bucket0 ^ (1024 + 4 * row + lane)).id);
      learn(rows[lane], 1, 20000);
    end
    read_epoch(last_epoch);
    for (int lane = 0; lane < 2; lane++)
      foreach (rows[lane][row])
        if (view_model.find(rows[lane][row]) != (2048 + 1024 + 4 * row + lane) * 4) begin
          fail($sformatf("filter rows: flow %0d at %0d, not in lane %0d of row %0d of bank 3", rows[lane][row],
                         view_model.find(rows[lane][row]), 4 * lane, row));
          return;
        end
    if (last_epoch - first_epoch > 3)
      fail($sformatf("filter rows: learning took epochs %0d to %0d", first_epoch, last_epoch));

    // Hits every third cycle, from an advance two epochs on, with sweeps off so that none is dropped
    order.push_back(rows[0][0]);
    for (int row = 1; row < 256; row++)
      order.push_back(rows[1][row]);
    order.push_back(rows[1][0]);
    for (int row = 1; row < 256; row++)
      order.push_back(rows[0][row]);
    write_register(REG_SCAN_CTRL, 0);
    do begin
      step(20);
      read_epoch(now);
    end while (now < last_epoch + 2);
    foreach (order[i]) begin
      hit_script.push_back(order[i]);
      repeat (2)
        hit_script.push_back(-1);
    end
    while (hit_script.size() > 0)
      step();
    read_epoch(now);
    if (now != last_epoch + 2)
      fail($sformatf("filter rows: hits ended in epoch %0d, started in %0d", now, last_epoch + 2));
    write_register(REG_SCAN_CTRL, 1);

    // An early expiry fails in the DELETE check
    do begin
      step(500);
      read_epoch(now);
    end while (now < last_epoch + 7);
    foreach (order[i])
      if (flows[order[i]].expiries != 0)
        fail($sformatf("filter rows: flow %0d expired after its hit", order[i]));
    check_counters(1'b0);
  endtask

  // ===========================================================================
  // Sweep length under load and an expiry storm
  // ===========================================================================
  task automatic run_sweeps();
    int          half_a[$];
    int          half_b[$];
    int          storm[$];
    int          left;
    logic [31:0] value;
    longint      start;
    int          storm_inserts;
    longint      storm_cycles;

    max_cycles = 200000;
    hits_credit = 1'b0;
    power_on();
    configure(1, 100);
    write_register(REG_SCAN_CTRL, 0);

    // Half of bank 0 idle for five epochs, the other half fresh and hit
    make_flows(half_a, 512, 0);
    learn(half_a, 2);
    step(int'(5.0 * epoch_cycles()));
    make_flows(half_b, 512, 0);
    learn(half_b, 2);
    hit_pool_even   = half_b;
    hit_round_robin = 1'b1;
    hits_on         = 1'b1;
    write_register(REG_IDLE_TIMEOUT, 5);
    write_register(REG_SCAN_CTRL, 1);
    sweep_cycles_max = 0;
    track_sweep(int'(6.0 * epoch_cycles()));
    left = 0;
    foreach (half_a[i])
      if (in_table(half_a[i]))
        left++;
    $display("FIGURE sweep_half_expired_cycles %0d", sweep_cycles_max);
    check_sweep_length("half-expired", sweep_cycles_max);
    note($sformatf("%0d of %0d idle flows of bank 0 left after six epochs", left, half_a.size()));
    if (left == half_a.size())
      fail("no idle flow of bank 0 expired");
    hits_on = 1'b0;

    // Every flow expires in one sweep, cmd_ready high half the time, host_out held
    write_register(REG_SCAN_CTRL, 0);
    write_register(REG_IDLE_TIMEOUT, 100);
    make_flows(storm, 3072);
    learn(storm, 1);
    step(int'(2.0 * epoch_cycles()));
    write_register(REG_IDLE_TIMEOUT, 2);
    cmd_mode      = READY_ALTERNATE;
    host_out_mode = READY_LOW;
    write_register(REG_SCAN_CTRL, 1);
    stream_on          = 1'b1;
    stream_new_percent = 10;
    stream_delay       = 4;
    storm_inserts = seen_inserts;
    start = cycle;
    step(storm_length);
    storm_cycles  = cycle - start;
    storm_inserts = seen_inserts - storm_inserts;
    host_out_mode = READY_HIGH;
    cmd_mode      = READY_HIGH;
    stream_on     = 1'b0;
    step(int'(3.0 * epoch_cycles()));
    left = 0;
    foreach (storm[i])
      if (in_table(storm[i]))
        left++;
    if (left > 0)
      fail($sformatf("%0d flows of the storm survive", left));
    sweep_cycles_max = 0;
    track_sweep(int'(2.0 * epoch_cycles()));
    $display("FIGURE storm_sweep_cycles %0d", sweep_cycles_max);
    $display("FIGURE storm_insert_cycles %0.2f", storm_inserts > 0 ? real'(storm_cycles) / real'(storm_inserts) : 0.0);
    check_sweep_length("storm", sweep_cycles_max);
    note($sformatf("storm of %0d cycles: %0d inserts, %0d deletes, %0d reports", storm_cycles, storm_inserts,
                   seen_deletes, seen_reports));
    check_counters(1'b1);
    drain();
  endtask

  // ===========================================================================
  // Coalescing: equal tags, a flood of new keys, software inserts
  // ===========================================================================
  task automatic run_coalesce();
    fle_flow     first;
    fle_flow     second;
    int          ids[$];
    int          masked[$];
    logic [31:0] value;
    longint      start;
    int          low_before;

    max_cycles = 60000;
    power_on();
    configure(1, 120);

    // Two keys of one tag, the second missing every 4 cycles
    first  = make_flow();
    second = make_flow(-1, -1, first.tag);
    offer_miss(first.id, 0);
    step(2);
    start = cycle;
    while (!in_view(second.id) || !in_view(first.id)) begin
      if (!in_view(second.id))
        offer_miss(second.id, 0);
      step(4);
      if (cycle - start > 3000) begin
        fail("flows of one tag not both inserted");
        break;
      end
    end
    note($sformatf("equal tags: second flow in the table after %0d cycles", cycle - start));
    step(200);
    read_counter(CNT_CHECK_MISMATCH, value);
    if (value == 0)
      fail("no key check mismatch for two keys of one tag");
    if (first.inserts != 1 || second.inserts != 1)
      fail($sformatf("flows of one tag inserted %0d and %0d times", first.inserts, second.inserts));
    if (ready_low_max > 0)
      fail($sformatf("miss_ready low for %0d cycles", ready_low_max));

    // The same with the second key offered every cycle
    first  = make_flow();
    second = make_flow(-1, -1, first.tag);
    offer_miss(first.id, 0);
    lookup_ids.delete();
    lookup_ids.push_back(second.id);
    lookup_delay = 0;
    lookup_on    = 1'b1;
    gap_measure  = 1'b1;
    miss_gap_max = 1;
    start = cycle;
    while (!in_view(second.id) && cycle - start < 3000)
      step();
    lookup_on   = 1'b0;
    gap_measure = 1'b0;
    note($sformatf("equal tags, every cycle: second flow in the table after %0d cycles, miss gap %0d", cycle - start,
                   miss_gap_max));
    if (!in_view(second.id))
      fail("second flow of one tag never inserted under a miss every cycle");
    if (miss_gap_max > 1 || ready_low_max > 0)
      fail($sformatf("miss port blocked: gap %0d, ready low %0d", miss_gap_max, ready_low_max));
    step(200);
    if (first.inserts != 1 || second.inserts != 1)
      fail($sformatf("flows of one tag inserted %0d and %0d times", first.inserts, second.inserts));
    check_counters(1'b0);

    // Class filter and learn enable
    write_register(REG_LEARN_CTRL, 32'h0008_0001);
    for (int i = 0; i < 6; i++) begin
      first = make_flow();
      first.traffic_class = 4'd3;
      masked.push_back(first.id);
      offer_miss(first.id, 0);
      step(3);
    end
    write_register(REG_LEARN_CTRL, 32'h0000_0000);
    ids.delete();
    make_flows(ids, 4);
    foreach (ids[i]) begin
      offer_miss(ids[i], 0);
      masked.push_back(ids[i]);
    end
    wait_quiet();
    foreach (masked[i])
      if (flows[masked[i]].inserts > 0)
        fail($sformatf("flow %0d of a dropped class inserted", masked[i]));
    write_register(REG_LEARN_CTRL, 32'h0000_0001);
    check_counters(1'b0);

    // A software insert merging into a missed flow sets its pinned bit
    first = make_flow();
    offer_miss(first.id, 0);
    step(2);
    send_insert(first, 1'b1);
    second = make_flow();
    send_insert(second, 1'b1);
    learn_one(first.id);
    learn_one(second.id);
    wait_quiet();
    if (!in_table(first.id) || !table_model.slot_pinned[table_model.find(first.id)])
      fail($sformatf("flow %0d not pinned after a merged software insert", first.id));

    // New key every cycle, then with software inserts
    flood_on     = 1'b1;
    gap_measure  = 1'b1;
    miss_gap_max = 1;
    low_before   = ready_low_max;
    step(10000);
    $display("FIGURE flood_miss_gap_cycles %0d", miss_gap_max);
    if (miss_gap_max > 1)
      fail($sformatf("miss gap %0d under a flood of new keys", miss_gap_max));
    ids.delete();
    make_flows(ids, 40);
    foreach (ids[i])
      send_insert(flows[ids[i]], ids[i] % 2 == 1);
    start = cycle;
    while (host_in_queue.size() > 0 && cycle - start < 8000)
      step();
    step(200);
    flood_on    = 1'b0;
    gap_measure = 1'b0;
    $display("FIGURE flood_software_miss_gap_cycles %0d", miss_gap_max);
    note($sformatf("software inserts took %0d cycles, miss_ready low at most %0d cycle", cycle - start,
                   ready_low_max));
    if (miss_gap_max > 2 || ready_low_max > 1)
      fail($sformatf("software inserts blocked the miss port: gap %0d, ready low %0d", miss_gap_max, ready_low_max));
    if (seen_sw_inserts < 42)
      fail($sformatf("only %0d software inserts taken", seen_sw_inserts));
    wait_quiet();
    foreach (ids[i])
      if (!in_table(ids[i]) && flows[ids[i]].failures == 0 && flows[ids[i]].expiries == 0)
        fail($sformatf("software insert of flow %0d under the flood neither in the table nor reported", ids[i]));
    check_counters(1'b0);
    requeue_outlives_entry();
    check_counters(1'b0);
    drain();
  endtask

  // A miss of key K that merges into the entry of another key of its tag, fails its key check and is
  // re-queued must not insert K again after K's own entry has lingered out. Class-masked misses hold M1
  // while K's entry is released, lingers and would be freed.
  task automatic requeue_outlives_entry();
    fle_flow     filler;
    logic [31:0] value;
    int          mismatches;
    int          requeued;
    longint      start;

    write_register(REG_LEARN_CTRL, 32'h0020_0001);
    filler = make_flow();
    filler.traffic_class = 4'd5;
    requeued = 0;
    for (int trial = 0; trial < 8; trial++) begin
      fle_flow other;
      fle_flow key;
      other = make_flow();
      key   = make_flow(-1, -1, other.tag);
      read_counter(CNT_CHECK_MISMATCH, value);
      mismatches = int'(value);
      offer_miss(other.id, 0);
      offer_miss(key.id, 0);
      start = cycle;
      while (key.inserts == 0 && cycle - start < 2000)
        step();
      offer_miss(key.id, 0);
      for (int i = 0; i < 20 + 8 * trial; i++)
        offer_miss(filler.id, 0);
      step(400);
      read_counter(CNT_CHECK_MISMATCH, value);
      if (int'(value) - mismatches >= 2)
        requeued++;
      if (key.inserts != 1 || other.inserts != 1)
        fail($sformatf("re-queue trial %0d: keys of one tag inserted %0d and %0d times", trial, key.inserts,
                       other.inserts));
    end
    note($sformatf("re-queue past the linger: %0d of 8 trials failed a second key check", requeued));
    if (requeued == 0)
      fail("no trial re-queued a miss of a flow whose INSERT was accepted");
    write_register(REG_LEARN_CTRL, 32'h0000_0001);
  endtask

  // ===========================================================================
  // Linger against the lookup latency
  // ===========================================================================
  // One new flow at a time with a lookup every cycle; returns the trials that inserted a flow twice
  task automatic linger_trials(int delay, int trials, output int doubled);
    longint start;
    int     previous;
    doubled = 0;
    lookup_delay = delay;
    for (int trial = 0; trial < trials; trial++) begin
      fle_flow flow;
      flow = make_flow();
      previous = double_inserts;
      lookup_ids.delete();
      lookup_ids.push_back(flow.id);
      lookup_on = 1'b1;
      start = cycle;
      while (!in_view(flow.id) && cycle - start < 2000)
        step();
      step(delay + 60);
      lookup_on = 1'b0;
      step(80);
      if (double_inserts > previous)
        doubled++;
    end
    note($sformatf("lookup latency %0d with LINGER %0d: %0d of %0d flows inserted twice", delay, regs.linger,
                   doubled, trials));
  endtask

  // The lookup model reads the table as applied APPLY_CYCLES after acceptance and presents the miss
  // a fixed latency later, without waiting for hold answers, which is the tightest case for linger.
  task automatic run_linger(bit over);
    int     burst[$];
    int     delay;
    longint start;
    int     doubled;

    max_cycles = 40000;
    power_on();
    configure(1, 127);
    expect_double = over;

    if (!over) begin
      // Burst of more than WINDOW new flows, packets repeated per flow, at the linger bound
      delay = int'(regs.linger);
      make_flows(burst, 64);
      lookup_ids   = burst;
      lookup_delay = delay;
      lookup_on    = 1'b1;
      start = cycle;
      while (cycle - start < 8000) begin
        int waiting;
        waiting = 0;
        foreach (burst[i])
          if (!in_view(burst[i]))
            waiting++;
        if (waiting == 0)
          break;
        step(16);
      end
      step(delay + 40);
      lookup_on = 1'b0;
      step(100);
      check_learned(burst);
      linger_trials(delay, 8, doubled);
      if (miss_latency_max > delay)
        fail($sformatf("bench lookup latency reached %0d, above %0d", miss_latency_max, delay));
      $display("FIGURE linger_double_inserts %0d", double_inserts);
      check_counters(1'b0);
      drain();
      return;
    end

    // Above the bound, and the bound moving with LINGER
    delay = int'(regs.linger) + int'(regs.apply_cycles);
    linger_trials(delay, 6, doubled);
    if (doubled == 0)
      fail($sformatf("no double insert at lookup latency %0d with LINGER %0d", delay, regs.linger));
    write_register(REG_LINGER, int'(regs.linger) + 8);
    linger_trials(delay, 6, doubled);
    if (doubled != 0)
      fail($sformatf("double insert at lookup latency %0d with LINGER %0d", delay, regs.linger));
    linger_trials(delay + 8, 6, doubled);
    if (doubled == 0)
      fail($sformatf("no double insert at lookup latency %0d with LINGER %0d", delay + 8, regs.linger));
    $display("FIGURE linger_double_inserts %0d", double_inserts);
  endtask

  // ===========================================================================
  // Kick chains, kick limit, moved-flow ageing, lock timing bound
  // ===========================================================================
  task automatic run_kicks();
    int          pair[$];
    int          crowd[$];
    int          buckets0[$];
    int          buckets1[$];
    int          ids[$];
    int          bucket;
    int          fold;
    int          other_fold;
    int          moves;
    longint      moved_insert;
    longint      move_cycle;
    fle_flow     moved;
    fle_flow     newcomer;
    logic [31:0] value;
    real         mean;
    longint      start;

    max_cycles = 180000;
    power_on();
    configure(1, 8);

    // Flow that a later chain moves, inserted first
    bucket     = pick(1024);
    fold       = 1 + pick(2047);
    other_fold = fold ^ (1 + pick(2046));
    moved = make_flow(bucket, other_fold);
    learn_one(moved.id);
    moved_insert = moved.insert_cycle;

    // No victim outside the chain: both buckets of one pair full, kick limit 8
    pair.delete();
    fill_pair(1024 + pick(1024), 1 + pick(2047), pair);
    newcomer = make_flow(flows[pair[0]].b0, int'(fold11(flows[pair[0]].signature)));
    moves = seen_moves;
    learn_one(newcomer.id);
    if (newcomer.failures != 1 || seen_moves != moves)
      fail($sformatf("flow with no victim outside its chain: %0d failures, %0d moves", newcomer.failures,
                     seen_moves - moves));

    // Kick limit 10 on a crowded corner: 60 flows into 64 slots
    write_register(REG_KICK_LIMIT, 15);
    read_register(REG_KICK_LIMIT, value);
    distinct_buckets(buckets0, 8, 1024, 1024);
    distinct_buckets(buckets1, 8, 0, 2048);
    make_crowded_flows(crowd, 60, buckets0, buckets1);
    moves = seen_moves;
    learn(crowd, 6);
    step(200);
    check_learned(crowd);
    note($sformatf("crowded corner: %0d moves, longest chain %0d moves, %0d chains failed", seen_moves - moves,
                   longest_chain, seen_fails - 1));
    if (longest_chain < 2)
      fail("crowded corner made no chain of two moves or more");

    // Insert rate with hold_lead plus apply_cycles at 20
    write_register(REG_LOCK_TIMING, 32'h0000_071F);
    read_register(REG_LOCK_TIMING, value);
    measure_insert_rate(40, mean);
    $display("FIGURE insert_cycles_lock20 %0.2f", mean);
    if (mean > 4.0)
      fail($sformatf("%0.2f cycles per insert with hold_lead 16 and apply_cycles 4", mean));
    write_register(REG_LOCK_TIMING, 32'h0000_0408);

    // Victim whose other bucket is b1 is never picked: only the early flow can move
    while (real'(cycle - moved_insert) < 5.5 * epoch_cycles())
      step(64);
    ids.delete();
    for (int i = 0; i < 3; i++)
      ids.push_back(make_flow(bucket, fold).id);
    learn(ids, 2);
    ids.delete();
    for (int i = 0; i < 4; i++)
      ids.push_back(make_flow(bucket, fold).id);
    learn(ids, 2);
    newcomer = make_flow(bucket, fold);
    moves = seen_moves;
    learn_one(newcomer.id);
    if (seen_moves - moves != 1 || table_model.find(moved.id) >> 2 != 2048 + int'(moved.b1()))
      fail($sformatf("chain for flow %0d made %0d moves, early flow at %0d", newcomer.id, seen_moves - moves,
                     table_model.find(moved.id)));

    // The moved flow expires by its own stamp: a stamp refreshed by the move could not expire before
    // the move plus IDLE_TIMEOUT - 1 epochs
    move_cycle = cycle;
    start = cycle;
    while (in_table(moved.id) && cycle - start < 20000)
      step(32);
    note($sformatf("moved flow deleted %0.1f epochs after its insert, %0.1f after its move",
                   real'(moved.delete_cycle - moved_insert) / epoch_cycles(),
                   real'(moved.delete_cycle - move_cycle) / epoch_cycles()));
    if (moved.delete_cycle < 0
        || real'(moved.delete_cycle - move_cycle) * core_period + 40.0
           >= real'(regs.idle_timeout - 1) * real'(regs.epoch_us) * 1000.0)
      fail("moved flow not expired by its own stamp");

    // Single victim among flows of one signature, for signatures with every fold bit at 1 and at 0
    for (int trial = 0; trial < 8; trial++) begin
      logic [13:0] patterns [4];
      patterns = '{14'h3FFF, 14'h0000, 14'h2AAA, 14'h1555};
      kick_single_victim(patterns[trial % 4], (trial + trial / 4) % 4);
    end
    check_counters(1'b0);
    drain();
    lock_table_checks();
  endtask

  function automatic fle_flow make_signed_flow(int bucket0, logic [13:0] signature);
    fle_flow flow;
    flow = make_flow(bucket0);
    flow.signature = signature;
    return flow;
  endfunction

  function automatic bit pair_empty(int bucket0, int bucket1);
    return table_model.bucket_fill(bucket0) == 0 && view_model.bucket_fill(bucket0) == 0
           && table_model.bucket_fill(2048 + bucket1) == 0 && view_model.bucket_fill(2048 + bucket1) == 0;
  endfunction

  // Both buckets of a pair hold flows of one signature, whose other bucket is the pair, and one flow of
  // another fold sits in b0 at the given position. A new flow of the pair must move exactly that flow.
  task automatic kick_single_victim(logic [13:0] signature, int mover_position);
    int      bucket;
    int      fold;
    int      mover_fold;
    int      moves;
    int      place;
    fle_flow mover;
    fle_flow newcomer;
    fold = int'(fold11(signature));
    do begin
      bucket     = pick(2048);
      mover_fold = pick(2048);
    end while (mover_fold == fold || !pair_empty(bucket, bucket ^ fold) || !pair_empty(bucket, bucket ^ mover_fold));

    for (int i = 0; i < 7; i++) begin
      if (i == mover_position) begin
        mover = make_flow(bucket, mover_fold);
        learn_one(mover.id);
      end
      learn_one(make_signed_flow(bucket, signature).id);
    end
    if (table_model.bucket_fill(bucket) != 4 || table_model.bucket_fill(2048 + (bucket ^ fold)) != 4
        || table_model.find(mover.id) >> 2 != bucket) begin
      fail($sformatf("pair %0d and %0d not filled as b0 first: %0d and %0d flows, mover at %0d", bucket,
                     bucket ^ fold, table_model.bucket_fill(bucket), table_model.bucket_fill(2048 + (bucket ^ fold)),
                     table_model.find(mover.id)));
      return;
    end

    place    = table_model.find(mover.id);
    newcomer = make_signed_flow(bucket, signature);
    moves    = seen_moves;
    learn_one(newcomer.id);
    if (verbose)
      note($sformatf("signature %h: mover slot %0d, newcomer at %0d", signature, place & 3,
                     table_model.find(newcomer.id)));
    if (newcomer.failures != 0 || seen_moves - moves != 1
        || table_model.find(mover.id) >> 2 != 2048 + (bucket ^ mover_fold)
        || table_model.find(newcomer.id) != place)
      fail($sformatf("signature %h, mover slot %0d: %0d failures, %0d moves, mover at %0d, new flow at %0d",
                     signature, place & 3, newcomer.failures, seen_moves - moves, table_model.find(mover.id),
                     table_model.find(newcomer.id)));
  endtask

  // ===========================================================================
  // Expiry racing inserts into the same row
  // ===========================================================================
  task automatic run_expiry_race();
    int     old[$];
    int     fresh[$];
    int     pace;

    max_cycles = 220000;
    power_on();
    configure(1, 127);
    write_register(REG_SCAN_CTRL, 0);

    // 12 flows in each of 32 rows of bank 0
    for (int row = 0; row < 32; row++)
      for (int i = 0; i < 12; i++)
        old.push_back(make_flow(row * 4 + i % 4, pick(2048)).id);
    learn(old, 2);
    step(int'(3.0 * epoch_cycles()));
    write_register(REG_IDLE_TIMEOUT, 2);
    write_register(REG_SCAN_CTRL, 1);

    // New flows hashed to those rows, offered in row order from each epoch advance
    for (int round = 0; round < 3; round++) begin
      pace = round == 0 ? 2 : (round == 1 ? 4 : 6);
      wait_epoch_advance();
      for (int row = 0; row < 32; row++) begin
        fle_flow flow;
        flow = make_flow(row * 4 + pick(4), pick(2048));
        fresh.push_back(flow.id);
        flow.first_offer = cycle;
        offer_miss(flow.id, 0);
        step(pace);
      end
    end
    step(2000);
    check_learned(fresh);
    check_counters(1'b0);
    drain();
    ageing_checks();
  endtask

  // ===========================================================================
  // Random ready on both output ports, registers and malformed packets
  // ===========================================================================
  task automatic run_random_ready();
    int          hot[$];
    int          pair[$];
    int          crowd[$];
    int          buckets0[$];
    int          buckets1[$];
    logic [31:0] value;
    longint      stop;

    max_cycles = 60000;
    power_on();

    // Registers and clamps
    read_register(REG_ID, value);
    write_register(REG_LEARN_CTRL, 32'hFFFF_FFFF);
    write_register(REG_KICK_LIMIT, 11);
    write_register(REG_IDLE_TIMEOUT, 0);
    write_register(REG_EPOCH_US, 0);
    write_register(REG_LINGER, 32'hFFFF_FF37);
    write_register(REG_LOCK_TIMING, 32'hFFFF_F7F1);
    write_register(REG_SCAN_CTRL, 32'hFFFF_FFFE);
    write_register(REG_ID, 0);
    write_register(REG_EPOCH, 32'h55);
    write_register(8'h0C, 32'h1234_5678);
    for (int address = 0; address < 10; address++)
      read_register(8'(address), value);
    read_register(8'h0C, value);
    read_register(8'h20, value);
    read_register(8'hFF, value);
    write_register(REG_LEARN_CTRL, 1);
    write_register(REG_LINGER, 16);
    write_register(REG_LOCK_TIMING, 32'h0000_0408);
    write_register(REG_SCAN_CTRL, 1);

    // Every KICK_LIMIT field value, with bits above the field set on odd values
    for (int limit = 0; limit < 18; limit++) begin
      write_register(REG_KICK_LIMIT, limit % 2 == 1 ? 32'hFFFF_FFF0 | limit : limit);
      read_register(REG_KICK_LIMIT, value);
    end

    // Malformed packets
    send_beat({8'h07, 56'd0}, 1'b1);
    send_beat({PKT_WRITE, REG_LINGER, 48'd3}, 1'b0);
    send_beat({PKT_WRITE, REG_LINGER, 48'd4}, 1'b1);
    send_beat({PKT_INSERT, 56'd0}, 1'b0);
    send_beat(64'd0, 1'b0);
    send_beat(64'd0, 1'b1);
    send_beat({PKT_READ, REG_ID, 48'd0}, 1'b0);
    send_beat(64'd0, 1'b1);
    send_beat({PKT_NOP, 56'd0}, 1'b0);
    send_beat({PKT_NOP, 56'd0}, 1'b1);
    seen_host_errors += 5;
    read_register(REG_LINGER, value);
    read_register(REG_ID, value);

    configure(1, 3);
    write_register(REG_KICK_LIMIT, 1);
    make_flows(hot, 32);
    learn(hot, 4);

    // Random ready everywhere, with traffic, chains that fail and expiry
    cmd_mode      = READY_RANDOM;
    host_out_mode = READY_RANDOM;
    host_in_gaps  = 1'b1;
    hit_pool_even = hot;
    hit_pool_odd  = hot;
    hits_on       = 1'b1;
    holds_on      = 1'b1;
    stream_on     = 1'b1;
    stream_delay  = 4;
    distinct_buckets(buckets0, 4, 0, 2048);
    distinct_buckets(buckets1, 4, 0, 2048);
    make_crowded_flows(crowd, 40, buckets0, buckets1);
    stop = cycle + 12000;
    foreach (crowd[i]) begin
      offer_miss(crowd[i], 0);
      read_register(REG_SWEEP_CYCLES, value);
      step(40);
    end
    while (cycle < stop) begin
      read_register(REG_EPOCH, value);
      step(100);
    end
    stream_on     = 1'b0;
    hits_on       = 1'b0;
    holds_on      = 1'b0;
    wait_quiet();
    cmd_mode      = READY_HIGH;
    host_out_mode = READY_HIGH;
    host_in_gaps  = 1'b0;
    note($sformatf("random ready: %0d inserts, %0d moves, %0d deletes, %0d reports, %0d failed chains", seen_inserts,
                   seen_moves, seen_deletes, seen_reports, seen_fails));
    if (seen_fails == 0 || seen_deletes == 0 || seen_reports == 0)
      fail("random-ready run made no failed chain, delete or report");
    check_counters(1'b0);
    drain();
    check_idle_holds();
  endtask

  // ===========================================================================
  // Epoch period, scan deferral, hits in every bank, reports behind a failed insert
  // ===========================================================================
  // Cycles between EPOCH changes, read back to back. The first advances after the write are skipped.
  task automatic measure_epoch(int epoch_us, int intervals);
    int     previous;
    int     now;
    longint changes[$];
    longint read_start;
    longint start;
    int     slack;
    real    expected;
    real    delta;

    write_register(REG_EPOCH_US, epoch_us);
    expected = real'(epoch_us) * 1000.0 / core_period;
    wait_epoch_advance(int'(2.0 * expected) + 400);
    read_epoch(previous);
    slack = 0;
    start = cycle;
    while (changes.size() < intervals + 1) begin
      read_start = cycle;
      read_epoch(now);
      if (int'(cycle - read_start) > slack)
        slack = int'(cycle - read_start);
      if (now != previous) begin
        if (now != ((previous + 1) & 255))
          fail($sformatf("EPOCH went from %0d to %0d between two reads", previous, now));
        changes.push_back(cycle);
        previous = now;
      end
      if (real'(cycle - start) > real'(intervals + 2) * expected + 1000.0) begin
        fail($sformatf("EPOCH_US %0d: %0d advances seen", epoch_us, changes.size()));
        return;
      end
    end
    for (int i = 1; i < changes.size(); i++) begin
      delta = real'(changes[i] - changes[i - 1]);
      note($sformatf("EPOCH_US %0d: advance after %0.0f cycles, %0.1f expected", epoch_us, delta, expected));
      if (delta < expected - real'(2 * slack + 4) || delta > expected + real'(2 * slack + 4))
        fail($sformatf("EPOCH_US %0d: epoch of %0.0f cycles, expected %0.1f within %0d", epoch_us, delta, expected,
                       2 * slack + 4));
    end
  endtask

  task automatic wait_sweeps(int count, int limit);
    logic [31:0] value;
    int          target;
    longint      start;
    read_counter(CNT_SWEEPS, value);
    target = int'(value) + count;
    start  = cycle;
    while (int'(value) < target) begin
      step(16);
      read_counter(CNT_SWEEPS, value);
      if (cycle - start > limit) begin
        fail($sformatf("sweep count %0d, %0d awaited", value, target));
        return;
      end
    end
  endtask

  // Table-0 bucket of a bank and row, or the bucket whose flows are placed there when the bank is in table 1
  function automatic int row_bucket(int bank, int row, int sub);
    return (bank & 1) * 1024 + row * 4 + sub;
  endfunction

  // A flow for the given table-1 bucket whose table-0 bucket is already full
  function automatic fle_flow make_table1_flow(int blocker, int bucket1);
    return make_flow(blocker, blocker ^ bucket1);
  endfunction

  task automatic fill_blocker(int bucket);
    int ids[$];
    for (int i = 0; i < 4; i++)
      ids.push_back(make_flow(bucket).id);
    learn(ids, 2);
  endtask

  // One expired bucket in every 64th row of each bank, with the banks 16 rows apart. Every lock and
  // delete queue place is then free when the sweep reaches a bucket, so nothing may be deferred.
  task automatic sparse_expiry();
    int          ids[$];
    int          blocker;
    logic [31:0] value;
    int          deferred;
    int          left;

    write_register(REG_SCAN_CTRL, 0);
    write_register(REG_IDLE_TIMEOUT, 100);
    blocker = row_bucket(0, 40, 0);
    fill_blocker(blocker);
    for (int bank = 0; bank < 4; bank++)
      for (int k = 0; k < 4; k++) begin
        int bucket;
        bucket = row_bucket(bank, 64 * k + 16 * bank, k);
        ids.push_back(bank < 2 ? make_flow(bucket).id : make_table1_flow(blocker, bucket).id);
      end
    learn(ids, 4);
    foreach (ids[i])
      if (bank_of(table_model.find(ids[i])) != i / 4)
        fail($sformatf("flow %0d at %0d, not in bank %0d", ids[i], table_model.find(ids[i]), i / 4));
    step(2100);
    read_counter(CNT_SCAN_DEFERRED, value);
    deferred = int'(value);
    write_register(REG_IDLE_TIMEOUT, 1);
    write_register(REG_SCAN_CTRL, 1);
    wait_sweeps(1, int'(2.0 * epoch_cycles()) + 2400);
    write_register(REG_SCAN_CTRL, 0);
    step(2100);
    read_counter(CNT_SCAN_DEFERRED, value);
    left = table_model.occupied;
    note($sformatf("sparse expiry: %0d deferred, %0d flows left after one sweep", int'(value) - deferred, left));
    if (int'(value) != deferred)
      fail($sformatf("SCAN_DEFERRED rose by %0d in a sweep with free locks and queue", int'(value) - deferred));
    if (left != 0)
      fail($sformatf("%0d flows left after a sweep with one expired bucket in every 64th row", left));
  endtask

  // The inserter holds a bucket with expired slots while its INSERT waits at the north port, so every
  // sweep is refused the lock and counts exactly that bucket as deferred.
  task automatic refused_expiry();
    fle_flow     aged;
    fle_flow     pending;
    logic [31:0] value;
    int          bucket;
    int          deferred [2];
    int          sweeps [2];
    longint      start;

    write_register(REG_SCAN_CTRL, 0);
    write_register(REG_IDLE_TIMEOUT, 100);
    bucket = row_bucket(1, 100 + pick(100), pick(4));
    aged = make_flow(bucket);
    learn_one(aged.id);
    wait_epoch_advance(int'(epoch_cycles()) + 600);
    write_register(REG_IDLE_TIMEOUT, 1);
    cmd_mode = READY_LOW;
    pending = make_flow(bucket);
    offer_miss(pending.id, 0);
    start = cycle;
    while (!(cmd_valid && cmd_data[223:221] == CMD_INSERT) && cycle - start < 2000)
      step();
    read_counter(CNT_SCAN_DEFERRED, value);
    deferred[0] = int'(value);
    read_counter(CNT_SWEEPS, value);
    sweeps[0] = int'(value);
    write_register(REG_SCAN_CTRL, 1);
    wait_sweeps(2, int'(3.0 * epoch_cycles()) + 2400);
    write_register(REG_SCAN_CTRL, 0);
    step(2100);
    read_counter(CNT_SCAN_DEFERRED, value);
    deferred[1] = int'(value);
    read_counter(CNT_SWEEPS, value);
    sweeps[1] = int'(value);
    note($sformatf("bucket %0d locked by a waiting INSERT: %0d sweeps, %0d deferred", bucket, sweeps[1] - sweeps[0],
                   deferred[1] - deferred[0]));
    if (sweeps[1] - sweeps[0] < 2 || deferred[1] - deferred[0] != sweeps[1] - sweeps[0])
      fail($sformatf("SCAN_DEFERRED rose by %0d over %0d sweeps past a refused bucket", deferred[1] - deferred[0],
                     sweeps[1] - sweeps[0]));
    if (!in_table(aged.id))
      fail("expired flow in a locked bucket deleted");
    cmd_mode = READY_HIGH;
    learn_one(pending.id);
  endtask

  // Three full rows in every bank, each flow hit once: in pairs of lanes on consecutive cycles, in pairs
  // with an idle cycle between, and in swapped pairs. A second hit merges into the queue entry of the
  // first while it is served. Every flow must then keep its stamp of the hit epoch.
  task automatic hit_rows();
    int     rows[$];
    int     blockers[$];
    int     row_flows [12][16];
    int     ids[$];
    int     left;
    longint start;

    configure(3, 100);
    write_register(REG_SCAN_CTRL, 0);
    for (int i = 0; i < 4; i++)
      blockers.push_back(row_bucket(i % 2, 200 + 2 * i, i / 2));
    foreach (blockers[i])
      fill_blocker(blockers[i]);
    for (int bank = 0; bank < 4; bank++)
      for (int r = 0; r < 3; r++) begin
        int row;
        row = 20 * r + 5 * bank + 3;
        for (int lane = 0; lane < 16; lane++) begin
          int      bucket;
          fle_flow flow;
          bucket = row_bucket(bank, row, lane / 4);
          flow = bank < 2 ? make_flow(bucket) : make_table1_flow(blockers[(r + bank) % 4], bucket);
          ids.push_back(flow.id);
        end
      end
    learn(ids, 2);
    foreach (ids[i]) begin
      int location;
      location = table_model.find(ids[i]);
      if (bank_of(location) != i / 48 || ((location >> 4) & 255) != 20 * ((i / 16) % 3) + 5 * (i / 48) + 3)
        fail($sformatf("row flow %0d at %0d", ids[i], location));
      row_flows[i / 16][location & 15] = ids[i];
    end

    // Two advances, so that every stamp is at least two epochs behind the hits
    wait_epoch_advance(int'(epoch_cycles()) + 600);
    wait_epoch_advance(int'(epoch_cycles()) + 600);
    for (int row = 0; row < 12; row++) begin
      for (int pair = 0; pair < 8; pair++) begin
        int first;
        int second;
        first  = row_flows[row][2 * pair + (row % 3 == 2 ? 1 : 0)];
        second = row_flows[row][2 * pair + (row % 3 == 2 ? 0 : 1)];
        hit_script.push_back(first);
        if (row % 3 == 1)
          hit_script.push_back(-1);
        hit_script.push_back(second);
        repeat (6)
          hit_script.push_back(-1);
      end
    end
    while (hit_script.size() > 0)
      step();

    // A lost hit leaves a stamp old enough to expire at the next sweep
    configure(3, 3);
    write_register(REG_SCAN_CTRL, 1);
    start = cycle;
    do begin
      step(256);
      left = 0;
      foreach (ids[i])
        if (in_table(ids[i]))
          left++;
    end while (left > 0 && real'(cycle - start) < 6.0 * epoch_cycles());
    if (left > 0)
      fail($sformatf("%0d hit flows not expired within six epochs", left));
  endtask

  // Queued hits in bank 3. A trial row is hit on lane 0 right behind hits to a backlog of other rows, one a
  // cycle, and once more on lane 3 some cycles later. The backlog of 0 to 14 rows puts the row's queue
  // entry at each of the eight indexes, and the delay of 1 to 12 cycles brings the lane-3 hit into the
  // cycle in which that entry is served. Every lane is hit at most once, so that each served entry needs a
  // stamp write. A lost hit leaves the insert stamp, which expires long before the idle timeout has passed
  // since the hit. The hits take about 2.6 epochs, which an idle timeout of 7 covers with margin.
  localparam int TRIAL_FIRST_ROW = 60;
  localparam int TRIAL_DEPTHS    = 15;
  localparam int TRIAL_DELAYS    = 12;
  localparam int TRIAL_ROWS      = TRIAL_DEPTHS * TRIAL_DELAYS;
  localparam int TRIAL_LANES     = 12;
  localparam int TRIAL_TIMEOUT   = 7;

  task automatic queued_hits();
    int     blockers[$];
    int     ids[$];
    int     lane_flows [TRIAL_ROWS][TRIAL_LANES];
    int     spare_used [TRIAL_ROWS];
    int     trial;
    int     backlog;
    int     spare;
    int     left;
    longint start;

    configure(3, TRIAL_TIMEOUT);
    write_register(REG_SCAN_CTRL, 0);
    for (int i = 0; i < 4; i++)
      blockers.push_back(row_bucket(i % 2, 220 + 2 * i, i / 2));
    foreach (blockers[i])
      fill_blocker(blockers[i]);

    // Buckets 0 to 2 of every trial row full, so that lane 3 is slot 3 of bucket 0
    for (int row = 0; row < TRIAL_ROWS; row++)
      for (int lane = 0; lane < TRIAL_LANES; lane++)
        ids.push_back(make_table1_flow(blockers[row % 4], row_bucket(3, TRIAL_FIRST_ROW + row, lane / 4)).id);
    learn(ids, 2);
    foreach (ids[i]) begin
      int location;
      location = table_model.find(ids[i]);
      if (bank_of(location) != 3 || ((location >> 4) & 255) != TRIAL_FIRST_ROW + i / TRIAL_LANES)
        fail($sformatf("trial flow %0d at %0d", ids[i], location));
      else
        lane_flows[i / TRIAL_LANES][location & 15] = ids[i];
    end
    foreach (spare_used[i])
      spare_used[i] = 0;

    // Two advances, so that every stamp is at least two epochs behind the hits
    wait_epoch_advance(int'(epoch_cycles()) + 600);
    wait_epoch_advance(int'(epoch_cycles()) + 600);

    // Backlog hits go to the spare lanes 1, 2 and 4 to 11 of the other rows, in turn
    start   = cycle;
    trial   = 0;
    backlog = 1;
    for (int depth = 0; depth < TRIAL_DEPTHS; depth++)
      for (int delay = 1; delay <= TRIAL_DELAYS; delay++) begin
        for (int i = 0; i < depth; i++) begin
          while (backlog == trial || spare_used[backlog] >= TRIAL_LANES - 2)
            backlog = (backlog + 1) % TRIAL_ROWS;
          spare = spare_used[backlog] < 2 ? spare_used[backlog] + 1 : spare_used[backlog] + 2;
          hit_script.push_back(lane_flows[backlog][spare]);
          spare_used[backlog]++;
          backlog = (backlog + 1) % TRIAL_ROWS;
        end
        hit_script.push_back(lane_flows[trial][0]);
        repeat (delay - 1)
          hit_script.push_back(-1);
        hit_script.push_back(lane_flows[trial][3]);
        repeat (24)
          hit_script.push_back(-1);
        trial++;
      end
    while (hit_script.size() > 0)
      step();
    note($sformatf("queued hits: %0d trial rows in %0d cycles", trial, cycle - start));

    // Sweeps on until every trial flow has expired
    write_register(REG_SCAN_CTRL, 1);
    start = cycle;
    do begin
      step(256);
      left = 0;
      foreach (ids[i])
        if (in_table(ids[i]))
          left++;
    end while (left > 0 && real'(cycle - start) < real'(TRIAL_TIMEOUT + 3) * epoch_cycles());
    if (left > 0)
      fail($sformatf("%0d trial flows not expired within %0d epochs", left, TRIAL_TIMEOUT + 3));
  endtask

  // EXPIRED reports queue behind an INSERT_FAIL that is already at the port
  task automatic reports_behind_fail();
    int          pair[$];
    int          fodder[$];
    int          bucket;
    int          fold;
    int          reports;
    int          deletes;
    fle_flow     newcomer;
    longint      start;

    configure(3, 100);
    write_register(REG_SCAN_CTRL, 0);
    write_register(REG_KICK_LIMIT, 0);
    bucket = row_bucket(0, 150, 1);
    fold   = 1 + pick(2047);
    fill_pair(bucket, fold, pair);
    for (int i = 0; i < 8; i++)
      fodder.push_back(make_flow(row_bucket(i % 2, 10 + 12 * i, i % 4)).id);
    learn(fodder, 2);
    wait_epoch_advance(int'(epoch_cycles()) + 600);

    host_out_mode = READY_LOW;
    newcomer = make_flow(bucket, fold);
    offer_miss(newcomer.id, 0);
    start = cycle;
    while (!(host_out_valid && host_out_data[63:56] == PKT_INSERT_FAIL) && cycle - start < 2000)
      step();
    if (!(host_out_valid && host_out_data[63:56] == PKT_INSERT_FAIL))
      fail("no INSERT_FAIL waiting at host_out");
    deletes = seen_deletes;
    reports = seen_reports;
    write_register(REG_IDLE_TIMEOUT, 1);
    write_register(REG_SCAN_CTRL, 1);
    start = cycle;
    while (seen_deletes - deletes < 6 && real'(cycle - start) < 3.0 * epoch_cycles())
      step(32);
    step(200);
    host_out_mode = READY_HIGH;
    step(200);
    note($sformatf("%0d deletes while host_out was held, %0d reports after it", seen_deletes - deletes,
                   seen_reports - reports));
    if (seen_deletes - deletes < 6 || newcomer.failures != 1)
      fail($sformatf("%0d deletes and %0d INSERT_FAIL for the held port", seen_deletes - deletes, newcomer.failures));
    if (seen_reports - reports == 0)
      fail("no EXPIRED report queued behind the INSERT_FAIL");
    write_register(REG_KICK_LIMIT, 8);
  endtask

  task automatic ageing_checks();
    configure(1, 100);
    measure_epoch(3, 3);
    measure_epoch(1, 3);
    configure(3, 100);
    sparse_expiry();
    refused_expiry();
    check_counters(1'b0);
    drain();
    hit_rows();
    queued_hits();
    check_counters(1'b0);
    reports_behind_fail();
    check_counters(1'b0);
    drain();
  endtask

  // ===========================================================================
  // Lock table: bursts with hold queries, long chains in a nearly full table
  // ===========================================================================
  task automatic hold_bursts(int size, int count);
    for (int burst = 0; burst < count; burst++) begin
      int     ids[$];
      longint start;
      make_flows(ids, size);
      query_focus = ids;
      foreach (ids[i])
        offer_miss(ids[i], 0);
      start = cycle;
      while (cycle - start < 3000) begin
        int waiting;
        waiting = 0;
        foreach (ids[i])
          if (!in_view(ids[i]))
            waiting++;
        if (waiting == 0)
          break;
        step();
      end
      step(24 + int'(regs.linger) + 8 * size);
      check_learned(ids);
    end
    query_focus.delete();
  endtask

  task automatic lock_table_checks();
    real    fill;
    longint start;
    int     fails;
    int     moves;

    configure(1, 127);
    write_register(REG_SCAN_CTRL, 0);

    // Bursts that reuse the same coalescing entries, every in-flight bucket queried
    holds_on = 1'b1;
    hold_bursts(3, 8);
    hold_bursts(4, 8);
    write_register(REG_LOCK_TIMING, 32'h0000_0008);
    hold_bursts(3, 8);
    write_register(REG_LOCK_TIMING, 32'h0000_0410);
    hold_bursts(2, 8);
    check_idle_holds();
    holds_on = 1'b1;

    // New flows every cycle into a filling table, KICK_LIMIT 10 and HOLD_LEAD 16
    write_register(REG_KICK_LIMIT, 10);
    longest_chain = 0;
    flood_queried = 1'b1;
    flood_on      = 1'b1;
    start = cycle;
    while (table_model.occupied < 13500 && cycle - start < 100000)
      step(256);
    fill  = 100.0 * real'(table_model.occupied) / 16384.0;
    fails = seen_fails;
    moves = seen_moves;
    step(8000);
    flood_on      = 1'b0;
    flood_queried = 1'b0;
    query_focus.delete();
    holds_on = 1'b0;
    wait_quiet();
    note($sformatf("filled to %0.1f%% in %0d cycles, %0d flows at the end, %0d failed chains and %0d moves near full, longest chain %0d",
                   fill, cycle - start, table_model.occupied, seen_fails - fails, seen_moves - moves, longest_chain));
    $display("FIGURE nearly_full_table_pct %0.1f", fill);
    $display("FIGURE longest_chain_moves %0d", longest_chain);
    if (fill < 80.0)
      fail($sformatf("table filled to %0.1f%% only", fill));
    if (longest_chain < 4)
      fail($sformatf("longest chain %0d moves in a nearly full table", longest_chain));
    check_counters(1'b0);
    drain();
    check_idle_holds();
  endtask

  // ===========================================================================
  // Core reset that cuts an INSERT_FAIL on host_out
  // ===========================================================================
  // No host_in access follows this reset, so only the host's answer to a
  // RESET_NOTICE that it recognised can end the engine's host_in discard.
  task automatic notice_cut_reset();
    core_reset_request = 1'b1;
    step(2);
    in_reset = 1'b1;
    bench_reset_state(1'b0);
    step(RESET_LOW_CYCLES - 2);
    core_reset_request = 1'b0;
    step();
    in_reset = 1'b0;
  endtask

  task automatic run_notice_cut();
    int          pair[$];
    int          bucket;
    int          fold;
    int          discards;
    longint      start;
    logic [31:0] value;
    fle_flow     flow;

    max_cycles = 120000;
    power_on();

    for (int taken = 0; taken <= 3; taken++) begin
      // INSERT_FAIL waiting at host_out
      write_register(REG_KICK_LIMIT, 0);
      bucket = pick(2048);
      fold   = 1 + pick(2047);
      pair.delete();
      fill_pair(bucket, fold, pair);
      host_out_mode = READY_LOW;
      flow = make_flow(bucket, fold);
      offer_miss(flow.id, 0);
      start = cycle;
      while (!(host_out_valid && host_out_data[63:56] == PKT_INSERT_FAIL) && cycle - start < 4000)
        step();
      if (!host_out_valid) begin
        fail("no INSERT_FAIL offered on host_out");
        return;
      end

      // Host takes some beats, then the core alone is reset
      host_out_pulses = taken;
      step(taken + 2);
      if (out_beats.size() != taken)
        fail($sformatf("%0d beats of INSERT_FAIL taken before the reset, %0d intended", out_beats.size(), taken));
      discards = out_discards;
      note($sformatf("core reset with %0d beats of INSERT_FAIL taken", taken));
      notice_cut_reset();
      host_out_mode = READY_HIGH;

      // NOP only in answer to a recognised notice
      start = cycle;
      while ((!engine_up || !notice_seen) && cycle - start < 6000)
        step();
      if (!notice_seen)
        fail($sformatf("%0d beats taken: host recognised no RESET_NOTICE after the core reset", taken));
      else
        send_beat({PKT_NOP, 56'd0}, 1'b1);
      if (out_discards != discards + (taken > 0 ? 1 : 0))
        fail($sformatf("%0d beats taken: host discarded %0d packets across the reset", taken,
                       out_discards - discards));

      // The next WRITE and READ execute
      write_register(REG_LINGER, 32'h40 + taken);
      read_register(REG_LINGER, value);
      if (value != 32'h40 + taken)
        fail($sformatf("%0d beats taken: LINGER reads %h after a WRITE of %h", taken, value, 32'h40 + taken));
      wait_quiet();
      check_counters(1'b0);
    end
  endtask

  // ===========================================================================
  // Expiry reports that wait behind RESYNC and RESET_NOTICE
  // ===========================================================================
  // The host holds host_out_ready low from a core reset on, so RESYNC and the
  // notice stay pending while a few flows are learned and expire. Their
  // EXPIRED reports queue behind the notice and must all follow it.
  task automatic run_notice_reports();
    int     ids[$];
    longint start;

    max_cycles = 30000;
    host_out_mode = READY_LOW;
    core_reset(RESET_LOW_CYCLES, 1'b0);
    start = cycle;
    while (!engine_up && cycle - start < 6000)
      step();
    if (!engine_up)
      fail("engine not up with host_out stalled");
    write_register(REG_EPOCH_US, 1);
    write_register(REG_IDLE_TIMEOUT, 1);

    make_flows(ids, 3);
    learn(ids, 1, 4000);
    start = cycle;
    while (table_model.occupied > 0 && cycle - start < 8000)
      step();
    if (seen_deletes == 0 || notice_seen || seen_reports != 0)
      fail($sformatf("%0d scan DELETEs and %0d EXPIRED reports before the notice, notice seen %0d", seen_deletes,
                     seen_reports, notice_seen));

    host_out_mode = READY_HIGH;
    start = cycle;
    while (!notice_seen && cycle - start < 100)
      step();
    if (!notice_seen)
      fail("no RESET_NOTICE once host_out_ready rose");
    send_beat({PKT_NOP, 56'd0}, 1'b1);
    wait_quiet();
    if (seen_reports != seen_deletes)
      fail($sformatf("%0d EXPIRED reports for %0d scan DELETEs queued behind the notice", seen_reports,
                     seen_deletes));
    check_counters(1'b0);
  endtask

  // ===========================================================================
  // Resets asserted inside the clock period, with traffic running
  // ===========================================================================
  // A fraction of the period after a sample instant that misses the rising
  // edge (0.25) and the drive instant (0.75)
  function automatic real inside_fraction();
    int percent;
    do
      percent = 1 + pick(98);
    while (percent == 25 || percent == 75);
    return real'(percent) / 100.0;
  endfunction

  // Pin low at one instant inside the period and high at another, at least
  // low_cycles - 1 periods later
  task automatic core_reset_inside(int low_cycles, output real low_ns, output longint fall_rises,
                                   output longint rise_rises);
    realtime fall_time;

    #(inside_fraction() * core_period);
    core_reset_request = 1'b1;
    core_rst_n         = 1'b0;
    reset_edges        = 0;
    fall_time          = $realtime;
    fall_rises         = core_rises;

    while (reset_edges < 2)
      step();
    in_reset = 1'b1;
    bench_reset_state(1'b0);

    while ($realtime - fall_time < real'(low_cycles - 1) * core_period)
      step();
    #(inside_fraction() * core_period);
    core_reset_request  = 1'b0;
    core_rst_n          = 1'b1;
    rise_rises          = core_rises;
    reset_release_cycle = cycle;
    low_ns = $realtime - fall_time;
    if (low_ns < real'(RESET_LOW_CYCLES) * core_period)
      fail($sformatf("core_rst_n low for %0.3f ns only", low_ns));
    step();
    in_reset = 1'b0;
  endtask

  task automatic ref_reset_inside(int low_cycles);
    realtime fall_time;
    real     low_ns;

    @(posedge ref_clk);
    #((0.05 + 0.9 * real'(pick(1000)) / 1000.0) * 10.0);
    ref_rst_n = 1'b0;
    fall_time = $realtime;
    repeat (low_cycles + 1)
      @(posedge ref_clk);
    #((0.05 + 0.9 * real'(pick(1000)) / 1000.0) * 10.0);
    ref_rst_n = 1'b1;
    low_ns = $realtime - fall_time;
    if (low_ns < real'(RESET_LOW_CYCLES) * 10.0)
      fail($sformatf("ref_rst_n low for %0.3f ns only", low_ns));
  endtask

  // Register reads in flight, for traffic on host_in and host_out
  function automatic void queue_reads(int count);
    for (int i = 0; i < count; i++) begin
      reads_sent++;
      read_expect.push_back(REG_LINGER);
      send_beat({PKT_READ, REG_LINGER, 48'd0}, 1'b1);
    end
  endfunction

  task automatic run_reset_edges();
    int     hot[$];
    real    low_ns;
    real    shortest;
    longint fall_rises;
    longint rise_rises;

    max_cycles = 150000;
    power_on();
    configure(1, 100);
    make_flows(hot, 24);
    hit_pool_even = hot;
    hit_pool_odd  = hot;
    shortest      = 1.0e9;

    // Core resets with misses, hits, queries, commands and packets in flight
    for (int trial = 0; trial < 10; trial++) begin
      learn(hot, 4);
      cmd_mode      = (trial % 2 == 1) ? READY_RANDOM : READY_HIGH;
      host_out_mode = (trial % 3 == 2) ? READY_RANDOM : READY_HIGH;
      hits_on       = 1'b1;
      holds_on      = 1'b1;
      stream_on     = 1'b1;
      stream_delay  = 4;
      step(100 + pick(200));
      queue_reads(2 + pick(3));
      step(pick(6));
      core_reset_inside(RESET_LOW_CYCLES + 1 + pick(4), low_ns, fall_rises, rise_rises);
      if (low_ns < shortest)
        shortest = low_ns;
      note($sformatf("core reset %0d low for %0.3f ns, rising edges %0d to %0d", trial, low_ns, fall_rises,
                     rise_rises));
      stream_on     = 1'b0;
      hits_on       = 1'b0;
      holds_on      = 1'b0;
      cmd_mode      = READY_HIGH;
      host_out_mode = READY_HIGH;
      bring_up();
      wait_quiet();
      configure(1, 100);
    end

    // Reference resets with the core running
    learn(hot, 4);
    hits_on   = 1'b1;
    holds_on  = 1'b1;
    stream_on = 1'b1;
    for (int trial = 0; trial < 6; trial++) begin
      step(300 + pick(300));
      ref_reset_inside(RESET_LOW_CYCLES + pick(3));
    end
    step(200);
    stream_on = 1'b0;
    hits_on   = 1'b0;
    holds_on  = 1'b0;
    wait_quiet();
    check_counters(1'b0);
    if (reset_window_transfers == 0)
      fail("no transfer between a fall of core_rst_n and the internal reset");
    $display("FIGURE reset_low_shortest_ns %0.3f", shortest);
    $display("FIGURE reset_window_transfers %0d", reset_window_transfers);
    $display("FIGURE edge_probe_changes_off_edge %0d", fle_edge_watch::count);
    drain();
    check_idle_holds();
  endtask

  // ===========================================================================
  // Hold answers across a core reset
  // ===========================================================================
  typedef struct {
    longint cycle;
    longint rise;
    bit     query;
    bit     answer;
    bit     hold;
  } hold_trace_t;

  // Queries every cycle across one core reset. A query registered at rising
  // edge Q is answered at Q + 2 when Q + 2 comes before the edge at which the
  // internal reset asserts, or when Q is at or after the edge at which it is
  // released. Answers until the flush is applied say hold.
  task automatic reset_hold_trial(int trial, int stall);
    hold_trace_t trace[$];
    bit          recording;
    real         low_ns;
    longint      fall_rises;
    longint      rise_rises;
    longint      assert_rise;
    longint      release_rise;
    longint      first_clear;
    int          answered;
    int          recovery_holds;
    int          mismatches;

    recording  = 1'b1;
    mismatches = 0;
    holds_on  = 1'b1;
    step(20);
    fork
      while (recording) begin
        @(sampled);
        trace.push_back('{cycle: cycle, rise: core_rises + 1, query: hold_q_valid, answer: hold_a_valid,
                          hold: hold_a_hold});
      end
    join_none
    step(10 + pick(10));
    core_reset_inside(RESET_LOW_CYCLES + 1 + pick(3), low_ns, fall_rises, rise_rises);

    // The last flush DELETE waits at the port, with the engine already up
    if (stall > 0) begin
      while (flush_next < 4095)
        step();
      cmd_mode = READY_LOW;
      step(stall);
      cmd_mode = READY_HIGH;
    end
    bring_up();
    step(60);
    recording = 1'b0;
    step(2);
    holds_on  = 1'b0;

    assert_rise  = fall_rises + 2;
    release_rise = rise_rises + 2;
    first_clear  = -1;
    answered     = 0;
    recovery_holds = 0;
    if (flush_accept_cycle < 0)
      fail("flush not complete in the hold trial");
    for (int i = 0; i + 3 < trace.size(); i++) begin
      bit expected;
      expected = trace[i].query && (trace[i].rise + 2 < assert_rise || trace[i].rise >= release_rise);
      if (trace[i + 3].answer !== expected) begin
        mismatches++;
        if (mismatches > 8)
          continue;
        fail($sformatf("trial %0d: query %0d at cycle %0d (registered at edge %0d, reset edges %0d to %0d): answer %b, expected %b",
                       trial, trace[i].query, trace[i].cycle, trace[i].rise, assert_rise, release_rise,
                       trace[i + 3].answer, expected));
        continue;
      end
      if (!expected || trace[i].rise < release_rise)
        continue;
      answered++;
      if (trace[i].cycle <= flush_accept_cycle + longint'(regs.apply_cycles) - 2) begin
        recovery_holds++;
        if (!trace[i + 3].hold) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("trial %0d: hold 0 for the query at cycle %0d, flush accepted at %0d", trial,
                           trace[i].cycle, flush_accept_cycle));
        end
      end else if (!trace[i + 3].hold) begin
        if (first_clear < 0)
          first_clear = trace[i].cycle;
      end else if (first_clear >= 0) begin
        fail($sformatf("trial %0d: hold 1 at cycle %0d after a clear answer, no lock held", trial,
                       trace[i].cycle));
      end
    end
    if (mismatches > 8)
      fail($sformatf("trial %0d: %0d answers in all differ from the expected ones", trial, mismatches));
    if (first_clear < 0 || first_clear > flush_accept_cycle + longint'(regs.apply_cycles) + 2)
      fail($sformatf("trial %0d: hold answers clear from query cycle %0d, flush accepted at %0d", trial,
                     first_clear, flush_accept_cycle));
    note($sformatf("trial %0d: %0d answers after the release, %0d of them in recovery, clear from %0d cycles after the flush",
                   trial, answered, recovery_holds, first_clear - flush_accept_cycle));
    if (trial == 0)
      $display("FIGURE hold_clear_after_flush_cycles %0d", first_clear - flush_accept_cycle);
  endtask

  task automatic run_reset_holds();
    max_cycles = 80000;
    power_on();
    configure(1, 127);
    write_register(REG_SCAN_CTRL, 0);

    // Last flush DELETE accepted at once, then held at the port
    for (int trial = 0; trial < 4; trial++) begin
      reset_hold_trial(trial, (trial >= 2) ? 10 + pick(20) : 0);
      wait_quiet();
      configure(1, 127);
      write_register(REG_SCAN_CTRL, 0);
    end

    // Lock model again after recovery
    holds_on = 1'b1;
    hold_bursts(3, 6);
    check_idle_holds();
    check_counters(1'b0);
  endtask

  // ===========================================================================
  // Re-queued misses against the life of their key's entry
  // ===========================================================================
  // The port stays ready in these runs, so a miss offered here is presented and taken in the next cycle.
  // The coalescing unit's re-queue wires are watched only to place the port gaps, never to decide a pass.
  // The probe bench drives those views, so these runs need it.
  int requeue_filler = -1;

  task automatic port_cycle(int id);
    if (miss_fifo.size() != 0)
      fail($sformatf("miss port did not take the miss of flow %0d in its cycle", miss_fifo[0].id));
    if (id >= 0)
      offer_miss(id, 0);
    step();
  endtask

  function automatic bit requeue_holds(fle_flow flow);
    return requeue_view_valid && requeue_view_key == flow.key;
  endfunction

  function automatic bit requeue_enters(fle_flow flow);
    return m1_view_requeue && m1_view_key == flow.key;
  endfunction

  task automatic read_miss_counts(output int allocated, output int mismatches, output int requeue_drops);
    logic [31:0] value;
    read_counter(CNT_MISS_ALLOCATED, value);
    allocated = int'(value);
    read_counter(CNT_CHECK_MISMATCH, value);
    mismatches = int'(value);
    read_counter(CNT_DROP_REQUEUE, value);
    requeue_drops = int'(value);
  endtask

  function automatic void expect_single(fle_flow flow, string trial);
    if (flow.inserts != 1)
      fail($sformatf("%s: flow %0d inserted %0d times", trial, flow.id, flow.inserts));
  endfunction

  // Key A lingers in e1. A miss of B, of A's tag, fails against e1 and is re-queued while a miss arrives
  // every cycle. e1 ends its linger, a new miss of B comes new_after cycles after the re-queue and the
  // re-queued B is let into M1 gap_after cycles after it. The trials scan B's arrival across e1's last
  // linger cycles. exact is set when e1 was free for the new miss of B, which then allocated.
  task automatic requeue_reuse_trial(int offset, int new_after, int gap_after, output bit exact,
                                     output bit entered);
    fle_flow first;
    fle_flow other;
    int      allocated [2];
    int      mismatches [2];
    int      drops [2];
    longint  start;
    longint  loaded;
    string   trial;

    trial = $sformatf("re-queue reuse, offset %0d, new miss %0d, gap %0d", offset, new_after, gap_after);
    exact   = 1'b0;
    entered = 1'b0;
    first = make_flow();
    other = make_flow(-1, -1, first.tag);
    read_miss_counts(allocated[0], mismatches[0], drops[0]);
    offer_miss(first.id, 0);
    start = cycle;
    while (first.inserts == 0 && cycle - start < 2000)
      step();

    // Miss every cycle from the INSERT of A on
    for (int i = 0; i < offset; i++)
      port_cycle(requeue_filler);
    port_cycle(other.id);
    loaded = -1;
    for (int i = 0; i < 40 && loaded < 0; i++) begin
      port_cycle(requeue_filler);
      if (requeue_holds(other))
        loaded = cycle;
    end
    if (loaded >= 0) begin
      for (int i = 1; i <= gap_after + 80; i++) begin
        if (i == new_after)
          port_cycle(other.id);
        else if (i == gap_after)
          port_cycle(-1);
        else
          port_cycle(requeue_filler);
        if (requeue_enters(other) && cycle - loaded <= gap_after + 2)
          entered = 1'b1;
      end
    end
    step(300);

    read_miss_counts(allocated[1], mismatches[1], drops[1]);
    expect_single(first, trial);
    expect_single(other, trial);
    exact = loaded >= 0 && entered && allocated[1] - allocated[0] == 2 && mismatches[1] - mismatches[0] == 1
            && drops[1] == drops[0];
    if (verbose)
      note($sformatf("%s: loaded %0d, entered %0d, allocated %0d, mismatches %0d, re-queue drops %0d", trial,
                     loaded >= 0, entered, allocated[1] - allocated[0], mismatches[1] - mismatches[0],
                     drops[1] - drops[0]));
  endtask

  // A holds e1 and D holds eD, of another tag. Misses B, C1..Cn (D's tag) and B follow, so that the
  // second miss of B waits behind n failing checks, each of which holds the re-queue register for its
  // 64 cycles. The first B is let into M1 at once and inserted from a new entry, e2. The second B is let
  // into M1 as late as the design allows, gap_after cycles after it reached the re-queue register.
  task automatic requeue_pair_trial(int ahead, int gap_after, output bit entered, output int waited);
    fle_flow first;
    fle_flow other;
    fle_flow owner;
    int      colliders[$];
    longint  first_entry;
    bit      gap_sent;
    longint  loaded;
    longint  start;
    string   trial;

    trial = $sformatf("re-queue pair, %0d checks ahead, gap %0d, LINGER %0d", ahead, gap_after, regs.linger);
    entered = 1'b0;
    waited  = 0;
    first = make_flow();
    other = make_flow(-1, -1, first.tag);
    owner = make_flow();
    for (int i = 0; i < ahead; i++)
      colliders.push_back(make_flow(-1, -1, owner.tag).id);

    // A, D, B, C1..Cn, B on consecutive cycles
    port_cycle(first.id);
    port_cycle(owner.id);
    port_cycle(other.id);
    foreach (colliders[i])
      port_cycle(colliders[i]);
    port_cycle(other.id);

    // First B: into M1 at the first chance
    first_entry = -1;
    gap_sent    = 1'b0;
    start = cycle;
    while (first_entry < 0 && cycle - start < 100) begin
      bit gap;
      gap = !gap_sent && requeue_holds(other);
      gap_sent = gap_sent | gap;
      port_cycle(gap ? -1 : requeue_filler);
      if (requeue_enters(other))
        first_entry = cycle;
    end
    if (first_entry < 0)
      fail($sformatf("%s: first miss of B never re-entered M1", trial));

    // Second B: reaches the re-queue register after the checks ahead, then waits gap_after cycles
    loaded = -1;
    start = cycle;
    while (loaded < 0 && cycle - start < 70 * (ahead + 2)) begin
      port_cycle(requeue_filler);
      if (requeue_holds(other))
        loaded = cycle;
    end
    if (loaded >= 0) begin
      for (int i = 1; i <= gap_after + 4; i++) begin
        port_cycle(i == gap_after ? -1 : requeue_filler);
        if (requeue_enters(other)) begin
          entered = 1'b1;
          waited  = int'(cycle - first_entry);
        end
      end
    end
    if (!entered)
      fail($sformatf("%s: second miss of B did not re-enter M1 (re-queue register reached: %0d)", trial,
                     loaded >= 0));
    for (int i = 0; i < 40; i++)
      port_cycle(requeue_filler);
    step(400);
    expect_single(first, trial);
    expect_single(other, trial);
    expect_single(owner, trial);
    if (verbose)
      note($sformatf("%s: second B entered M1 %0d cycles after the first", trial, waited));
  endtask

  // As above, with every re-queued B let into M1 gap_after cycles after it reached the re-queue register
  // and every other re-queued miss left to be dropped. With shared set, D and C1..Cn have the tag of A and
  // B, so a re-queued B merges again into D's entry, fails there too and allocates only when it re-enters
  // M1 once more.
  task automatic requeue_policy_trial(int ahead, bit shared, int gap_after, output int entries);
    fle_flow first;
    fle_flow other;
    fle_flow owner;
    int      colliders[$];
    bit      held;
    bit      left;
    longint  loaded;
    longint  last_entry;
    string   trial;

    trial = $sformatf("re-queue policy, %0d checks ahead, shared tag %0d, gap %0d, LINGER %0d", ahead, shared,
                      gap_after, regs.linger);
    entries = 0;
    first = make_flow();
    other = make_flow(-1, -1, first.tag);
    owner = shared ? make_flow(-1, -1, first.tag) : make_flow();
    for (int i = 0; i < ahead; i++)
      colliders.push_back(make_flow(-1, -1, owner.tag).id);

    port_cycle(first.id);
    port_cycle(owner.id);

    // With a shared tag, D fails against e1 and takes its own entry from the re-queue register
    if (shared) begin
      bit     gap_sent;
      longint start;
      gap_sent = 1'b0;
      start    = cycle;
      while (!requeue_enters(owner) && cycle - start < 100) begin
        bit gap;
        gap = !gap_sent && requeue_holds(owner);
        gap_sent = gap_sent | gap;
        port_cycle(gap ? -1 : requeue_filler);
      end
    end
    port_cycle(other.id);
    foreach (colliders[i])
      port_cycle(colliders[i]);
    port_cycle(other.id);

    held       = 1'b0;
    left       = 1'b0;
    loaded     = -1;
    last_entry = cycle;
    while (cycle - last_entry < 200 + 70 * (ahead + 2)) begin
      if (requeue_holds(other) && (!held || left))
        loaded = cycle;
      held = requeue_holds(other);
      left = held && requeue_view_ready;
      port_cycle(held && !left && cycle + 1 - loaded == gap_after ? -1 : requeue_filler);
      if (requeue_enters(other)) begin
        entries++;
        last_entry = cycle;
      end
    end
    step(400);
    expect_single(first, trial);
    expect_single(other, trial);
    expect_single(owner, trial);
    if (verbose)
      note($sformatf("%s: B entered M1 %0d times", trial, entries));
  endtask

  // Case one of two: e1 freed under a re-queued miss that excludes it, and a new miss of the same key
  task automatic run_requeue_reuse();
    int     exact_trials;
    int     trials;
    int     entered_trials;
    int     lingers [2];
    int     timings [2];
    int     schedules [3][2];

    if (!probe_bench) begin
      fail("this run needs the probe bench, which drives the re-queue views");
      return;
    end

    max_cycles = 800000;
    power_on();
    configure(1, 127);
    write_register(REG_LEARN_CTRL, 32'h0020_0001);
    requeue_filler = make_flow().id;
    flows[requeue_filler].traffic_class = 4'd5;
    lingers   = '{2, 16};
    timings   = '{32'h0000_0103, 32'h0000_0410};
    schedules = '{'{10, 20}, '{10, 62}, '{30, 40}};
    exact_trials   = 0;
    entered_trials = 0;
    trials         = 0;
    foreach (lingers[l]) begin
      write_register(REG_LINGER, lingers[l]);
      foreach (timings[t]) begin
        write_register(REG_LOCK_TIMING, timings[t]);
        foreach (schedules[s]) begin
          for (int offset = 0; offset < lingers[l] + 12; offset++) begin
            bit exact;
            bit entered;
            requeue_reuse_trial(offset, schedules[s][0], schedules[s][1], exact, entered);
            trials++;
            if (exact)
              exact_trials++;
            if (entered)
              entered_trials++;
          end
        end
      end
    end
    note($sformatf("re-queue reuse: %0d trials, %0d with the re-queued B in M1 at its gap, %0d with e1 free for the new miss",
                   trials, entered_trials, exact_trials));
    $display("FIGURE requeue_reuse_exact_trials %0d", exact_trials);
    if (exact_trials == 0)
      fail("no trial freed e1 while B was re-queued and then allocated the new miss of B");
    write_register(REG_LEARN_CTRL, 32'h0000_0001);
    check_counters(1'b0);
    drain();
  endtask

  // Case two of two: two re-queued misses of one key, the first inserted and lingering out while the
  // second waits behind failing checks
  task automatic run_requeue_pair();
    int lingers [2];
    int timings [2];
    int aheads [5];
    int gaps [3];
    int policy_aheads [3];
    int policy_gaps [2];
    int longest;
    int trials;
    int remerged;

    if (!probe_bench) begin
      fail("this run needs the probe bench, which drives the re-queue views");
      return;
    end

    max_cycles = 400000;
    power_on();
    configure(1, 127);
    write_register(REG_LEARN_CTRL, 32'h0020_0001);
    requeue_filler = make_flow().id;
    flows[requeue_filler].traffic_class = 4'd5;
    lingers = '{2, 16};
    timings = '{32'h0000_0103, 32'h0000_0410};
    aheads  = '{0, 1, 2, 3, 7};
    gaps    = '{1, 30, 62};
    policy_aheads = '{0, 2, 7};
    policy_gaps   = '{1, 62};
    longest = 0;
    trials  = 0;
    foreach (lingers[l]) begin
      write_register(REG_LINGER, lingers[l]);
      foreach (timings[t]) begin
        write_register(REG_LOCK_TIMING, timings[t]);
        foreach (aheads[a]) begin
          foreach (gaps[g]) begin
            bit entered;
            int waited;
            requeue_pair_trial(aheads[a], gaps[g], entered, waited);
            trials++;
            if (waited > longest)
              longest = waited;
          end
        end
      end
    end
    note($sformatf("re-queue pair: %0d trials, second miss of B in M1 up to %0d cycles after the first", trials,
                   longest));
    $display("FIGURE requeue_pair_wait_cycles %0d", longest);

    // Re-queued B let in late each time, behind checks of another tag or of its own
    remerged = 0;
    trials   = 0;
    foreach (lingers[l]) begin
      write_register(REG_LINGER, lingers[l]);
      foreach (timings[t]) begin
        write_register(REG_LOCK_TIMING, timings[t]);
        for (int shared = 0; shared < 2; shared++) begin
          foreach (policy_aheads[a]) begin
            foreach (policy_gaps[g]) begin
              int entries;
              requeue_policy_trial(policy_aheads[a], shared == 1, policy_gaps[g], entries);
              trials++;
              if (entries >= 3)
                remerged++;
            end
          end
        end
      end
    end
    note($sformatf("re-queue policy: %0d trials, %0d with B in M1 three times or more", trials, remerged));
    $display("FIGURE requeue_remerge_trials %0d", remerged);
    if (remerged == 0)
      fail("no trial re-queued B a second time after it merged again");
    write_register(REG_LEARN_CTRL, 32'h0000_0001);
    check_counters(1'b0);
    drain();
  endtask

  // ===========================================================================
  // Insert rate at the longest lock life and the largest kick limit
  // ===========================================================================
  // New flows are kept coming so that at most `outstanding` of them are on their way into the table,
  // which keeps the window below WINDOW while the inserter always has a waiting entry.
  task automatic stream_flows(int ids[$], int outstanding, int limit);
    int     next;
    int     done;
    int     progress;
    longint still;
    next  = 0;
    still = cycle;
    progress = 0;
    forever begin
      done = 0;
      foreach (ids[i])
        if (i < next && (in_table(ids[i]) || flows[ids[i]].failures > 0))
          done++;
      if (done == ids.size())
        break;
      if (done != progress) begin
        progress = done;
        still    = cycle;
      end
      if (cycle - still > limit) begin
        fail($sformatf("inserter stalled: %0d of %0d flows done, none for %0d cycles", done, ids.size(), limit));
        break;
      end
      if (next < ids.size() && next - done < outstanding && miss_fifo.size() == 0) begin
        flows[ids[next]].first_offer = cycle;
        offer_miss(ids[next], 0);
        next++;
      end
      step();
    end
  endtask

  // Mean cycles between INSERT commands of consecutive flows of the stream that both went into a bucket
  // with room, leaving out the ramp at both ends and the first `settle` pairs after each other flow
  function automatic real room_interval(int ids[$], bit room[int], int ramp, int settle, output int pairs);
    longint total;
    int     since;
    total = 0;
    pairs = 0;
    since = settle;
    for (int i = 0; i + 1 < ids.size() - ramp; i++) begin
      since = room[ids[i]] ? since + 1 : 0;
      if (i < ramp || !room[ids[i]] || !room[ids[i + 1]] || since <= settle)
        continue;
      total += flows[ids[i + 1]].insert_cycle - flows[ids[i]].insert_cycle;
      pairs++;
    end
    return pairs > 0 ? real'(total) / real'(pairs) : 0.0;
  endfunction

  function automatic void room_flows(ref int ids[$], ref bit room[int], input int count, input int avoid[$]);
    int buckets[$];
    buckets = avoid;
    distinct_buckets(buckets, avoid.size() + count, 0, 2048);
    for (int i = avoid.size(); i < buckets.size(); i++) begin
      ids.push_back(make_flow(buckets[i]).id);
      room[ids[ids.size() - 1]] = 1'b1;
    end
  endfunction

  task automatic run_insert_rate();
    int          ids[$];
    bit          room[int];
    int          none[$];
    int          moves;
    int          fails;
    int          pairs;
    real         mean;
    logic [31:0] value;

    max_cycles = 60000;
    power_on();
    configure(1, 127);
    write_register(REG_KICK_LIMIT, 10);
    write_register(REG_LOCK_TIMING, 32'h0000_0410);
    read_register(REG_KICK_LIMIT, value);
    read_register(REG_LOCK_TIMING, value);

    // Every flow has its own empty table-0 bucket
    room_flows(ids, room, 600, none);
    moves = seen_moves;
    fails = seen_fails;
    stream_flows(ids, 20, 3000);
    mean = room_interval(ids, room, 20, 0, pairs);
    note($sformatf("%0d flows into buckets with room: %0.2f cycles between INSERT commands over %0d pairs",
                   ids.size(), mean, pairs));
    $display("FIGURE insert_cycles_room_kick10 %0.2f", mean);
    if (seen_moves != moves || seen_fails != fails)
      fail($sformatf("room stream made %0d moves and %0d failures", seen_moves - moves, seen_fails - fails));
    if (pairs < 500 || mean > 4.0)
      fail($sformatf("%0.2f cycles per insert over %0d pairs with KICK_LIMIT 10, hold_lead 16, apply_cycles 4",
                     mean, pairs));
    check_learned(ids);
    check_counters(1'b0);
  endtask

  // Room inserts between kick chains into a crowded corner, at KICK_LIMIT 10. While a chain is undecided
  // only one insert behind it may start, so the inserts behind it refill the pipeline after its decision
  // and the first two room pairs after each corner flow are measured apart from the rest.
  task automatic run_insert_mixed();
    int          ids[$];
    int          crowd[$];
    int          buckets0[$];
    int          buckets1[$];
    bit          room[int];
    int          stream[$];
    int          moves;
    int          fails;
    int          chains;
    int          pairs;
    real         mean;
    real         mean_all;
    int          pairs_all;
    int          longest;

    max_cycles = 120000;
    power_on();
    configure(1, 127);
    write_register(REG_KICK_LIMIT, 10);
    write_register(REG_LOCK_TIMING, 32'h0000_0410);

    // Corner of 8 + 8 buckets, 64 slots, filled to 48
    distinct_buckets(buckets0, 8, 0, 2048);
    distinct_buckets(buckets1, 8, 0, 2048);
    make_crowded_flows(crowd, 48, buckets0, buckets1);
    learn(crowd, 6);
    longest_chain = 0;

    // One corner flow after every 12 room flows
    room_flows(ids, room, 480, buckets0);
    foreach (ids[i]) begin
      stream.push_back(ids[i]);
      if (i % 12 == 11) begin
        int extra[$];
        make_crowded_flows(extra, 1, buckets0, buckets1);
        stream.push_back(extra[0]);
        room[extra[0]] = 1'b0;
      end
    end
    moves = seen_moves;
    fails = seen_fails;
    stream_flows(stream, 20, 3000);
    chains = 0;
    foreach (stream[i])
      if (!room[stream[i]] && flows[stream[i]].inserts > 0)
        chains++;
    mean     = room_interval(stream, room, 20, 2, pairs);
    mean_all = room_interval(stream, room, 20, 0, pairs_all);
    longest  = longest_chain;
    note($sformatf("mixed stream: %0d room flows, %0d corner flows (%0d inserted), %0d moves, longest chain %0d, %0d failed; %0.2f cycles between room INSERTs over %0d pairs, %0.2f over all %0d pairs",
                   ids.size(), stream.size() - ids.size(), chains, seen_moves - moves, longest,
                   seen_fails - fails, mean, pairs, mean_all, pairs_all));
    $display("FIGURE insert_cycles_room_between_chains %0.2f", mean);
    $display("FIGURE insert_cycles_room_all_pairs %0.2f", mean_all);
    $display("FIGURE mixed_moves %0d", seen_moves - moves);
    if (seen_moves == moves || longest < 2)
      fail($sformatf("mixed stream made %0d moves, longest chain %0d", seen_moves - moves, longest));
    if (pairs < 300 || mean > 4.0)
      fail($sformatf("%0.2f cycles per room insert between chains over %0d pairs", mean, pairs));
    foreach (ids[i])
      if (!in_table(ids[i]))
        fail($sformatf("room flow %0d not in the table", ids[i]));
    check_learned(stream);
    check_counters(1'b0);
  endtask

  // A chain moves a flow with an old stamp into lane 15 of a bank-0 row whose only filter entry holds
  // that lane, in the epoch in which the flow there was hit. The move must take the lane out of the
  // filter, or the next hit of the moved flow is discarded and the flow expires by its old stamp.
  // Eleven hits to other rows come first, so that one of the two corners takes filter entry 11, also
  // when one of those hits joins a stale entry. In each corner the pair of buckets high and far is full
  // of flows that can only move to each other, and the mover sits in far with its table-0 bucket (low)
  // full, in which only the flow in slot 3 can move on.
  task automatic moved_hit_corner(int row, int high, int far, int spare, output fle_flow leaver,
                                  output fle_flow mover);
    int others[$];
    int low;
    low = row_bucket(0, row, 3);
    for (int i = 0; i < 7; i++)
      others.push_back(make_flow(high, high ^ far).id);
    for (int i = 0; i < 3; i++)
      others.push_back(make_flow(low, low ^ far).id);
    leaver = make_flow(low, low ^ spare);
    mover  = make_flow(low, low ^ far);
    foreach (others[i])
      learn_one(others[i]);
    learn_one(leaver.id);
    learn_one(mover.id);
    if (table_model.find(leaver.id) != low * 4 + 3 || table_model.find(mover.id) != (2048 + far) * 4 + 3)
      fail($sformatf("moved hit: flow to move on at %0d, mover at %0d", table_model.find(leaver.id),
                     table_model.find(mover.id)));
  endtask

  task automatic run_moved_hit();
    int      fillers[$];
    int      rows[$];
    int      highs[$];
    int      fars[$];
    int      epoch_hits;
    int      now;
    int      moves;
    longint  start;
    fle_flow leavers [2];
    fle_flow movers [2];
    fle_flow newcomer;

    max_cycles  = 60000;
    hits_credit = 1'b1;
    power_on();
    configure(2, 5);
    distinct_buckets(rows, 2, 0, 256);
    distinct_buckets(highs, 2, 1024, 1024);
    distinct_buckets(fars, 4, 0, 2048);
    for (int corner = 0; corner < 2; corner++)
      moved_hit_corner(rows[corner], highs[corner], fars[corner], fars[corner + 2], leavers[corner],
                       movers[corner]);
    distinct_buckets(rows, 13, 0, 256);
    for (int i = 2; i < 13; i++)
      fillers.push_back(make_flow(row_bucket(0, rows[i], pick(4))).id);
    learn(fillers, 2);

    // Three advances on, so that the movers' stamps are old, then the hits and the chains in one epoch
    for (int i = 0; i < 3; i++)
      wait_epoch_advance(int'(epoch_cycles()) + 600);
    read_epoch(epoch_hits);
    foreach (fillers[i]) begin
      hit_script.push_back(fillers[i]);
      repeat (7)
        hit_script.push_back(-1);
    end
    for (int corner = 0; corner < 2; corner++) begin
      hit_script.push_back(leavers[corner].id);
      repeat (7)
        hit_script.push_back(-1);
    end
    while (hit_script.size() > 0)
      step();
    for (int corner = 0; corner < 2; corner++) begin
      newcomer = make_flow(highs[corner], highs[corner] ^ fars[corner]);
      moves    = seen_moves;
      learn_one(newcomer.id);
      if (seen_moves - moves != 2 || table_model.find(movers[corner].id) != row_bucket(0, rows[corner], 3) * 4 + 3
          || table_model.find(newcomer.id) != (2048 + fars[corner]) * 4 + 3)
        fail($sformatf("moved hit: %0d moves, mover at %0d, new flow at %0d", seen_moves - moves,
                       table_model.find(movers[corner].id), table_model.find(newcomer.id)));
    end
    for (int corner = 0; corner < 2; corner++)
      hit_script.push_back(movers[corner].id);
    step(8);
    read_epoch(now);
    if (now != epoch_hits)
      fail($sformatf("moved hit: hits began in epoch %0d and ended in %0d", epoch_hits, now));

    // An early expiry also fails in the DELETE check
    start = cycle;
    while ((in_table(movers[0].id) || in_table(movers[1].id)) && real'(cycle - start) < 8.0 * epoch_cycles())
      step(64);
    for (int corner = 0; corner < 2; corner++) begin
      fle_flow mover;
      mover = movers[corner];
      note($sformatf("moved hit: mover deleted %0.1f epochs after its hit in lane 15 of row %0d",
                     real'(mover.delete_cycle - mover.hit_cycle) / epoch_cycles(), rows[corner]));
      if (mover.delete_cycle < 0 || real'(mover.delete_cycle - mover.hit_cycle) < 4.0 * epoch_cycles())
        fail($sformatf("moved hit: mover of row %0d not expired by the stamp of its hit", rows[corner]));
    end
    check_counters(1'b0);
  endtask

  // ===========================================================================
  // Software insert merging into the entry of a missed flow
  // ===========================================================================
  // A flow whose two buckets are empty in the table and in the lookup view
  function automatic fle_flow fresh_flow();
    fle_flow flow;
    do
      flow = make_flow();
    while (!pair_empty(int'(flow.b0), int'(flow.b1())));
    return flow;
  endfunction

  // A miss of the flow allocates an entry; a software INSERT of the same key with another action and
  // the pinned bit set is sent after the given number of cycles or, with a negative gap, 40 cycles
  // later. Fillers offered before the miss keep the inserter's locks and contexts busy while the
  // command port is stalled. The port is released the given number of cycles after the software
  // insert was taken, or before it was sent when negative.
  task automatic sw_merge_case(string name, fle_flow flow, int fillers, int gap, bit stall, int hold,
                               ref int others[$]);
    int     ids[$];
    longint start;
    if (stall)
      cmd_mode = READY_LOW;
    make_flows(ids, fillers);
    foreach (ids[i]) begin
      offer_miss(ids[i], 0);
      others.push_back(ids[i]);
    end
    step(fillers + 40);
    offer_miss(flow.id, 0);
    step(gap >= 0 ? gap : 40);
    if (hold < 0) begin
      cmd_mode = READY_HIGH;
      step(-hold);
    end
    flow.change_action(rand32());
    send_insert(flow, 1'b1);
    start = cycle;
    while (host_in_queue.size() > 0)
      step();
    if (hold > 0)
      step(hold);
    cmd_mode = READY_HIGH;
    while (!in_view(flow.id) && flow.failures == 0 && cycle - start < 20000)
      step();
    wait_quiet();
  endtask

  // The table holds the flow once, with the software action and pinned bit
  function automatic void sw_merge_check(string name, fle_flow flow, int replaces);
    int location;
    location = table_model.find(flow.id);
    if (location < 0) begin
      fail($sformatf("software merge %s: flow %0d not in the table", name, flow.id));
      return;
    end
    if (table_model.slot_action[location] != flow.action || !table_model.slot_pinned[location])
      fail($sformatf("software merge %s: flow %0d holds action %h pinned %0d, the software insert gave %h pinned 1",
                     name, flow.id, table_model.slot_action[location], table_model.slot_pinned[location],
                     flow.action));
    if (flow.inserts != 1 || (replaces >= 0 && flow.replaces != replaces))
      fail($sformatf("software merge %s: flow %0d inserted %0d times and replaced %0d times, expected 1 and %0d",
                     name, flow.id, flow.inserts, flow.replaces, replaces));
  endfunction

  // Seven flows of a pair that shares b0 with the flow fill both buckets, so the flow is the only
  // eligible victim of a new flow of that pair. The shadow must keep it in place as pinned.
  task automatic sw_merge_pinned(string name, fle_flow flow);
    int      crowd[$];
    int      bucket;
    int      fold;
    int      place;
    int      moves;
    fle_flow newcomer;
    bucket = int'(flow.b0);
    place  = table_model.find(flow.id);
    if (place < 0 || place >> 2 != bucket) begin
      fail($sformatf("software merge %s: flow %0d at %0d, not in its b0 %0d", name, flow.id, place, bucket));
      return;
    end
    do
      fold = pick(2048);
    while (fold == int'(fold11(flow.signature)) || table_model.bucket_fill(2048 + (bucket ^ fold)) != 0
           || view_model.bucket_fill(2048 + (bucket ^ fold)) != 0);
    for (int i = 0; i < 7; i++)
      crowd.push_back(make_flow(bucket, fold).id);
    learn(crowd, 2);
    if (table_model.bucket_fill(bucket) != 4 || table_model.bucket_fill(2048 + (bucket ^ fold)) != 4) begin
      fail($sformatf("software merge %s: pair %0d and %0d holds %0d and %0d flows", name, bucket, bucket ^ fold,
                     table_model.bucket_fill(bucket), table_model.bucket_fill(2048 + (bucket ^ fold))));
      return;
    end
    newcomer = make_flow(bucket, fold);
    moves    = seen_moves;
    learn_one(newcomer.id);
    if (seen_moves != moves || table_model.find(flow.id) != place || newcomer.failures != 1)
      fail($sformatf("software merge %s: pinned flow %0d moved from %0d to %0d, %0d moves, new flow failed %0d times",
                     name, flow.id, place, table_model.find(flow.id), seen_moves - moves, newcomer.failures));
  endtask

  // Every coalescing entry: with all entries free, a burst of misses of new flows takes the entries in
  // order, one flow each. Each flow gets a software INSERT once it is in the table, while its entry
  // lingers, so the second INSERT must go to the location that the entry recorded.
  task automatic sw_merge_every_entry(ref int others[$]);
    fle_flow burst[$];
    longint  start;

    wait_quiet();
    step(int'(regs.linger) + 40);
    for (int entry = 0; entry < 32; entry++) begin
      burst.push_back(fresh_flow());
      offer_miss(burst[entry].id, 0);
      others.push_back(burst[entry].id);
    end

    start = cycle;
    foreach (burst[entry]) begin
      while (!in_view(burst[entry].id) && cycle - start < 4000)
        step();
      if (!in_view(burst[entry].id)) begin
        fail($sformatf("software merge entry %0d: flow %0d not learned", entry, burst[entry].id));
        return;
      end
      burst[entry].change_action(rand32());
      send_insert(burst[entry], 1'b1);
    end
    while (host_in_queue.size() > 0)
      step();
    wait_quiet();

    foreach (burst[entry])
      sw_merge_check($sformatf("entry %0d", entry), burst[entry], 1);
  endtask

  task automatic run_sw_merge();
    int      others[$];
    int      merged[$];
    fle_flow flow;
    fle_flow waiting;
    fle_flow popped;
    fle_flow decided;
    fle_flow lingering;
    fle_flow moving;
    fle_flow expiring;
    fle_flow failing;
    fle_flow newcomer;
    int      pair[$];
    int      crowd[$];
    int      fold;
    int      place;
    longint  start;

    max_cycles = 150000;
    power_on();
    configure(2, 120);
    write_register(REG_LINGER, 250);

    // Waiting: the inserter is full, so the entry is not popped before the merge
    waiting = fresh_flow();
    sw_merge_case("waiting", waiting, 24, -1, 1'b1, 40, others);
    sw_merge_check("waiting", waiting, 0);

    // Inserting, popped but not started: the fillers hold every lock the start rule allows
    popped = fresh_flow();
    sw_merge_case("popped", popped, 12, -1, 1'b1, 40, others);
    sw_merge_check("popped", popped, 1);

    // Inserting, decided: its INSERT waits at the stalled command port
    decided = fresh_flow();
    sw_merge_case("decided", decided, 0, -1, 1'b1, 40, others);
    sw_merge_check("decided", decided, 1);

    // Linger: the INSERT is applied and the locks released before the merge
    lingering = fresh_flow();
    offer_miss(lingering.id, 0);
    start = cycle;
    while (!in_table(lingering.id) && cycle - start < 2000)
      step();
    step(int'(regs.apply_cycles) + 12);
    lingering.change_action(rand32());
    send_insert(lingering, 1'b1);
    while (host_in_queue.size() > 0)
      step();
    wait_quiet();
    sw_merge_check("lingering", lingering, 1);

    // Every gap from the miss to the software insert, across the pop and the decision
    for (int gap = 0; gap < 24; gap++) begin
      flow = fresh_flow();
      merged.push_back(flow.id);
      sw_merge_case($sformatf("gap %0d", gap), flow, 0, gap, 1'b0, 0, others);
      sw_merge_check($sformatf("gap %0d", gap), flow, -1);
    end

    // Every release of a stalled command port around the software insert, so that the entry is
    // popped before, at and after the software record is written
    for (int hold = -30; hold < 10; hold++) begin
      flow = fresh_flow();
      merged.push_back(flow.id);
      sw_merge_case($sformatf("release %0d", hold), flow, 17, -1, 1'b1, hold, others);
      sw_merge_check($sformatf("release %0d", hold), flow, -1);
    end

    // Moved: while the entry lingers, a new flow of a full pair that shares b0 moves the flow, its
    // only eligible victim, and the software insert must find it at its new place
    moving = fresh_flow();
    learn_one(moving.id);
    do
      fold = pick(2048);
    while (fold == int'(fold11(moving.signature)) || table_model.bucket_fill(2048 + (int'(moving.b0) ^ fold)) != 0
           || view_model.bucket_fill(2048 + (int'(moving.b0) ^ fold)) != 0);
    for (int i = 0; i < 7; i++)
      crowd.push_back(make_flow(int'(moving.b0), fold).id);
    learn(crowd, 2);
    newcomer = make_flow(int'(moving.b0), fold);
    learn_one(newcomer.id);
    place = table_model.find(moving.id);
    if (place >> 2 != 2048 + int'(moving.b1()))
      fail($sformatf("software merge moved: flow %0d at %0d, not moved to its b1 %0d", moving.id, place,
                     moving.b1()));
    moving.change_action(rand32());
    send_insert(moving, 1'b1);
    while (host_in_queue.size() > 0)
      step();
    wait_quiet();
    sw_merge_check("moved", moving, 1);
    if (table_model.find(moving.id) != place)
      fail($sformatf("software merge moved: flow %0d replaced at %0d, it was at %0d", moving.id,
                     table_model.find(moving.id), place));

    // Failed: the software record lands while the entry is popped, and its chain then fails for want
    // of a victim. The entry is retried with the software record, which fails again.
    failing = fresh_flow();
    fold = 1 + pick(2047);
    while (!pair_empty(int'(failing.b0), int'(failing.b0) ^ fold))
      fold = 1 + pick(2047);
    fill_pair(int'(failing.b0), fold, pair);
    failing.signature = signature_with_fold(fold);
    sw_merge_case("failed", failing, 12, -1, 1'b1, 40, others);
    if (failing.failures != 2 || in_table(failing.id) || failing.failed_action != failing.action
        || !failing.failed_pinned)
      fail($sformatf("software merge failed: flow %0d failed %0d times, last with action %h pinned %0d, expected 2 with %h pinned 1",
                     failing.id, failing.failures, failing.failed_action, failing.failed_pinned, failing.action));
    seen_reinserts++;

    // The shadow keeps each merged flow pinned
    sw_merge_pinned("waiting", waiting);
    sw_merge_pinned("popped", popped);
    sw_merge_pinned("decided", decided);
    sw_merge_pinned("lingering", lingering);

    // A software update in each coalescing entry
    sw_merge_every_entry(others);

    // Expired: the sweep deletes the flow while its entry lingers, so the software insert inserts it
    // anew. The flow lies in row 0, which the sweep reads first, and misses just before an advance.
    write_register(REG_IDLE_TIMEOUT, 1);
    do
      expiring = make_flow(pick(4));
    while (!pair_empty(int'(expiring.b0), int'(expiring.b1())));
    wait_epoch_advance();
    step(int'(epoch_cycles()) - 120);
    offer_miss(expiring.id, 0);
    start = cycle;
    while (expiring.expiries == 0 && cycle - start < 600)
      step();
    if (expiring.expiries == 0 || expiring.inserts != 1)
      fail($sformatf("software merge expired: flow %0d inserted %0d times, expired %0d times in %0d cycles",
                     expiring.id, expiring.inserts, expiring.expiries, cycle - start));
    expiring.change_action(rand32());
    send_insert(expiring, 1'b1);
    while (host_in_queue.size() > 0)
      step();
    while (!in_table(expiring.id) && cycle - start < 2000)
      step();
    if (expiring.inserts != 2 || expiring.replaces != 0)
      fail($sformatf("software merge expired: flow %0d inserted %0d times and replaced %0d times, expected 2 and 0",
                     expiring.id, expiring.inserts, expiring.replaces));
    else if (table_model.slot_action[table_model.find(expiring.id)] != expiring.action
             || !table_model.slot_pinned[table_model.find(expiring.id)])
      fail($sformatf("software merge expired: flow %0d inserted again without the software action or pinned bit",
                     expiring.id));
    note($sformatf("software merge expired: flow %0d deleted at %0d, inserted again at %0d", expiring.id,
                   expiring.delete_cycle, expiring.insert_cycle));
    seen_reinserts++;
    write_register(REG_IDLE_TIMEOUT, 120);
    step(200);
    check_learned(others);
    check_learned(merged);
    check_counters(1'b0);
    drain();
  endtask

  // ===========================================================================
  // Software inserts whose key check outlives their entry
  // ===========================================================================
  // Misses of this flow take every port cycle and are dropped in M1 by their class, so that a re-queued
  // miss finds no idle cycle
  int stream_filler = -1;

  task automatic stream_cycles(int count);
    repeat (count) begin
      if (miss_fifo.size() == 0)
        offer_miss(stream_filler, 0);
      step();
    end
  endtask

  // The given misses on consecutive cycles, inside the stream
  task automatic present(int ids[$]);
    foreach (ids[i])
      offer_miss(ids[i], 0);
    while (miss_fifo.size() > 0)
      step();
  endtask

  task automatic send_insert_streamed(fle_flow flow);
    flow.change_action(rand32());
    send_insert(flow, 1'b1);
    while (host_in_queue.size() > 0)
      stream_cycles(1);
  endtask

  function automatic fle_flow fresh_flow_of_tag(int tag);
    fle_flow flow;
    do
      flow = make_flow(-1, -1, tag);
    while (!pair_empty(int'(flow.b0), int'(flow.b1())));
    return flow;
  endfunction

  // Table-0 bucket `bucket` and table-1 bucket `bucket ^ fold` are filled, so that a flow of that pair
  // finds no room, and every flow in them can still be moved on. The table-1 bucket is filled by flows
  // whose own table-0 bucket is already full.
  task automatic fill_corner(output int bucket, output int fold);
    int near;
    int far;
    int other;
    int fill[$];
    do begin
      near  = pick(2048);
      far   = pick(2048);
      other = pick(2048);
    end while (near == other || table_model.bucket_fill(near) != 0 || view_model.bucket_fill(near) != 0
               || table_model.bucket_fill(other) != 0 || view_model.bucket_fill(other) != 0
               || table_model.bucket_fill(2048 + far) != 0 || view_model.bucket_fill(2048 + far) != 0);
    for (int side = 0; side < 2; side++) begin
      int base;
      base = side == 0 ? other : near;
      for (int i = 0; i < 4; i++) begin
        int spread;
        do
          spread = 1 + pick(2047);
        while ((base ^ spread) == far || table_model.bucket_fill(2048 + (base ^ spread)) != 0
               || view_model.bucket_fill(2048 + (base ^ spread)) != 0);
        fill.push_back(make_flow(base, spread).id);
        learn_one(fill[fill.size() - 1]);
      end
      if (side == 0)
        for (int i = 0; i < 4; i++) begin
          fill.push_back(make_flow(other, other ^ far).id);
          learn_one(fill[fill.size() - 1]);
        end
    end
    if (table_model.bucket_fill(near) != 4 || table_model.bucket_fill(2048 + far) != 4)
      fail($sformatf("corner buckets %0d and %0d hold %0d and %0d flows", near, far, table_model.bucket_fill(near),
                     table_model.bucket_fill(2048 + far)));
    bucket = near;
    fold   = near ^ far;
  endtask

  // The corner is filled with a short linger, so that its entries are free again before the trial
  task automatic fill_corner_settled(output int bucket, output int fold);
    write_register(REG_LINGER, 16);
    fill_corner(bucket, fold);
    wait_quiet(100);
    write_register(REG_LINGER, 250);
  endtask

  // Fillers behind a stalled command port take every lock and context of the inserter that the start
  // rule allows (17 entries), so that the subject's entry waits.
  // The subject's miss is followed by seven misses of another tag, which merge into the owner's entry
  // and fail their key checks. Under gapless misses each of them holds the re-queue register for 64
  // cycles, so that a check queued behind them completes about 400 cycles later.
  task automatic queue_behind_failures(fle_flow subject, ref int others[$]);
    int      ids[$];
    fle_flow owner;
    cmd_mode = READY_LOW;
    make_flows(ids, 20);
    foreach (ids[i])
      others.push_back(ids[i]);
    owner = fresh_flow();
    others.push_back(owner.id);
    ids.push_back(owner.id);
    ids.push_back(subject.id);
    for (int i = 0; i < 7; i++)
      ids.push_back(make_flow(-1, -1, owner.tag).id);
    present(ids);
  endtask

  // The software INSERT that waited 64 cycles takes M1 over the stream and merges into the subject's
  // waiting entry. The command port is released after that.
  task automatic merge_then_release(fle_flow flow);
    send_insert_streamed(flow);
    stream_cycles(100);
    cmd_mode = READY_HIGH;
  endtask

  function automatic void expect_software_state(string trial, fle_flow flow);
    int location;
    location = table_model.find(flow.id);
    if (location < 0)
      fail($sformatf("%s: flow %0d not in the table (INSERT_FAIL %0d times)", trial, flow.id, flow.failures));
    else if (!flow.holds_software_state(table_model.slot_action[location], table_model.slot_pinned[location]))
      fail($sformatf("%s: flow %0d holds action %h pinned %0d, the last software INSERT gave %h pinned %0d", trial,
                     flow.id, table_model.slot_action[location], table_model.slot_pinned[location], flow.action,
                     flow.pinned));
    if (flow.inserts != 1)
      fail($sformatf("%s: flow %0d inserted %0d times", trial, flow.id, flow.inserts));
  endfunction

  // Case one: F's entry fails its chain while the check of a software INSERT of F is still queued. A new
  // miss of F, or a host retry after the INSERT_FAIL, takes a second entry, which inserts F. The late
  // check must not revive the first entry and insert F again.
  task automatic sw_revival_trial(bit retry, ref int others[$]);
    fle_flow flow;
    int      bucket;
    int      fold;
    longint  start;
    string   trial;

    trial = retry ? "software revival, host retry" : "software revival, new miss";
    fill_corner_settled(bucket, fold);
    flow = make_flow(bucket, fold);
    write_register(REG_KICK_LIMIT, 0);
    queue_behind_failures(flow, others);
    merge_then_release(flow);

    start = cycle;
    while (flow.failures == 0 && cycle - start < 600)
      stream_cycles(1);
    if (flow.failures != 1 || flow.failed_action != flow.former_action || flow.failed_pinned) begin
      fail($sformatf("%s: flow %0d failed %0d times, last with action %h pinned %0d, expected once with the miss action %h",
                     trial, flow.id, flow.failures, flow.failed_action, flow.failed_pinned, flow.former_action));
      cmd_mode = READY_HIGH;
      return;
    end
    note($sformatf("%s: INSERT_FAIL of flow %0d %0d cycles after the release", trial, flow.id, cycle - start));
    send_write(REG_KICK_LIMIT, 8);
    if (retry)
      send_insert_streamed(flow);
    stream_cycles(8);
    if (!retry)
      offer_miss(flow.id, 0);
    stream_cycles(600);
    wait_quiet();
    expect_software_state(trial, flow);
  endtask

  task automatic run_sw_revival();
    int others[$];

    max_cycles = 60000;
    power_on();
    configure(1, 127);
    write_register(REG_LINGER, 250);
    write_register(REG_LEARN_CTRL, 32'h0020_0001);
    stream_filler = make_flow().id;
    flows[stream_filler].traffic_class = 4'd5;
    sw_revival_trial(1'b0, others);
    sw_revival_trial(1'b1, others);
    write_register(REG_LEARN_CTRL, 32'h0000_0001);
    check_learned(others);
    check_counters(1'b0);
  endtask

  // Case two, first part: F's own entry lies above the entry of a key of its tag. The INSERT merges
  // into the lower entry, fails there, is re-queued and merges into F's entry, where it must still
  // write its action and pinned bit.
  task automatic sw_requeued_kind_trial(ref int others[$]);
    fle_flow holder;
    fle_flow flow;
    holder = fresh_flow();
    flow   = fresh_flow_of_tag(holder.tag);
    others.push_back(holder.id);
    offer_miss(holder.id, 0);
    offer_miss(flow.id, 0);
    step(4);
    flow.change_action(rand32());
    send_insert(flow, 1'b1);
    while (host_in_queue.size() > 0)
      step();
    wait_quiet();
    expect_software_state("software insert re-queued into its own entry", flow);
  endtask

  // Case two: INSERT(F, A1) merges into the entry of K, a key of F's tag, and its check waits. K's chain
  // fails, and INSERT(F, A2), sent after the INSERT_FAIL, allocates an entry of its own. A1's check
  // then fails against K and A1 is re-queued. F must keep A2.
  task automatic sw_order_trial(ref int others[$]);
    fle_flow holder;
    fle_flow flow;
    int      bucket;
    int      fold;
    int      allocated [2];
    int      mismatches [2];
    int      drops [2];
    longint  start;
    string   trial;

    trial = "software order";
    fill_corner_settled(bucket, fold);
    holder = make_flow(bucket, fold);
    flow   = fresh_flow_of_tag(holder.tag);
    write_register(REG_KICK_LIMIT, 0);
    read_miss_counts(allocated[0], mismatches[0], drops[0]);
    queue_behind_failures(holder, others);
    merge_then_release(flow);

    start = cycle;
    while (holder.failures == 0 && cycle - start < 600)
      stream_cycles(1);
    if (holder.failures != 1 || flow.failures != 0 || in_table(flow.id)) begin
      fail($sformatf("%s: holder %0d failed %0d times, flow %0d failed %0d times and is in the table %0d",
                     trial, holder.id, holder.failures, flow.id, flow.failures, in_table(flow.id)));
      cmd_mode = READY_HIGH;
      return;
    end
    send_write(REG_KICK_LIMIT, 8);
    send_insert_streamed(flow);
    stream_cycles(600);
    wait_quiet();
    read_miss_counts(allocated[1], mismatches[1], drops[1]);
    note($sformatf("%s: %0d allocations, %0d failed checks, %0d re-queue drops, flow %0d inserted %0d and replaced %0d times",
                   trial, allocated[1] - allocated[0], mismatches[1] - mismatches[0], drops[1] - drops[0], flow.id,
                   flow.inserts, flow.replaces));
    expect_software_state(trial, flow);
  endtask

  task automatic run_sw_order();
    int others[$];

    max_cycles = 60000;
    power_on();
    configure(1, 127);
    write_register(REG_LINGER, 250);
    sw_requeued_kind_trial(others);
    write_register(REG_LEARN_CTRL, 32'h0020_0001);
    stream_filler = make_flow().id;
    flows[stream_filler].traffic_class = 4'd5;
    sw_order_trial(others);
    write_register(REG_LEARN_CTRL, 32'h0000_0001);
    check_learned(others);
    check_counters(1'b0);
  endtask

  // Case three: under gapless misses a software INSERT takes M1 after its 64-cycle wait, merges into the
  // lingering entry of a key of its tag and fails the check. Its re-queued copy must reach M1 and the
  // flow the table while the misses go on, never be dropped.
  task automatic run_sw_requeue();
    int          others[$];
    fle_flow     holder;
    fle_flow     flow;
    logic [31:0] drops [2];
    longint      start;
    longint      waited;
    bit          applied;
    string       trial;

    max_cycles = 60000;
    power_on();
    configure(1, 127);
    write_register(REG_LINGER, 250);
    write_register(REG_LEARN_CTRL, 32'h0020_0001);
    stream_filler = make_flow().id;
    flows[stream_filler].traffic_class = 4'd5;
    trial = "software insert re-queued under gapless misses";
    ready_low_max = 0;

    for (int trial_index = 0; trial_index < 4; trial_index++) begin
      holder = fresh_flow();
      flow   = fresh_flow_of_tag(holder.tag);
      others.push_back(holder.id);
      read_counter(CNT_DROP_REQUEUE, drops[0]);
      offer_miss(holder.id, 0);
      stream_cycles(30 + 20 * trial_index);
      send_insert_streamed(flow);
      start = cycle;
      while (!in_table(flow.id) && flow.failures == 0 && cycle - start < 400)
        stream_cycles(1);
      applied = in_table(flow.id) || flow.failures > 0;
      waited  = cycle - start;
      stream_cycles(20);
      wait_quiet();
      read_counter(CNT_DROP_REQUEUE, drops[1]);
      if (!applied)
        fail($sformatf("%s: flow %0d not inserted or reported within %0d cycles of gapless misses, in the table %0d afterwards, INSERT_FAIL %0d, MISS_DROP_REQUEUE +%0d",
                       trial, flow.id, waited, in_table(flow.id), flow.failures, drops[1] - drops[0]));
      else
        note($sformatf("%s: flow %0d in the table %0d cycles after its INSERT was taken", trial, flow.id,
                       flow.insert_cycle - start));
      expect_software_state(trial, flow);
    end
    note($sformatf("%s: miss_ready low for at most %0d cycles", trial, ready_low_max));
    if (ready_low_max > 1)
      fail($sformatf("%s: miss_ready low for %0d cycles", trial, ready_low_max));
    write_register(REG_LEARN_CTRL, 32'h0000_0001);
    check_learned(others);
    check_counters(1'b0);
  endtask

  // ===========================================================================
  // Software insert that reaches its flow's entry through the re-queue register
  // ===========================================================================
  // A and B share a tag and both linger, A in the lower entry. A software INSERT of B merges into A's
  // entry first, fails its key check and is re-queued. It then merges into B's entry, where its check
  // must write the new action and pinned bit as for a direct merge.
  task automatic sw_requeue_case(string name, int gap, ref int others[$]);
    fle_flow first;
    fle_flow second;
    int      mismatches [2];
    int      allocated [2];
    int      drops [2];
    longint  start;

    first = fresh_flow();
    do
      second = make_flow(-1, -1, first.tag);
    while (!pair_empty(int'(second.b0), int'(second.b1())));
    others.push_back(first.id);
    read_miss_counts(allocated[0], mismatches[0], drops[0]);

    // B fails against A's entry and takes its own from the re-queue register
    offer_miss(first.id, 0);
    step(gap);
    offer_miss(second.id, 0);
    start = cycle;
    while (!(in_table(first.id) && in_table(second.id)) && cycle - start < 2000)
      step();
    if (!in_table(second.id)) begin
      fail($sformatf("software re-queue %s: flow %0d not learned", name, second.id));
      return;
    end
    step(int'(regs.apply_cycles) + 12);

    second.change_action(rand32());
    send_insert(second, 1'b1);
    while (host_in_queue.size() > 0)
      step();
    wait_quiet();
    read_miss_counts(allocated[1], mismatches[1], drops[1]);
    note($sformatf("software re-queue %s: %0d entries allocated, %0d key checks failed, %0d re-queue drops", name,
                   allocated[1] - allocated[0], mismatches[1] - mismatches[0], drops[1] - drops[0]));
    if (mismatches[1] - mismatches[0] < 2)
      fail($sformatf("software re-queue %s: %0d key checks failed, the software insert did not meet A's entry",
                     name, mismatches[1] - mismatches[0]));
    sw_merge_check({"re-queued ", name}, second, 1);
  endtask

  task automatic run_sw_requeue_entry();
    int others[$];

    max_cycles = 60000;
    power_on();
    configure(2, 120);
    write_register(REG_LINGER, 250);
    sw_requeue_case("lingering", 2, others);
    check_learned(others);
    check_counters(1'b0);
    drain();
  endtask

  // ===========================================================================
  // Software inserts against a full coalescing window
  // ===========================================================================
  // A software INSERT is never dropped for waiting. One that finds no free entry or no room for its key
  // check must wait, and take effect or be reported failed. Misses that find the window full are still
  // dropped and counted.
  function automatic void expect_software_outcome(string trial, fle_flow flow);
    if (flow.failures > 0)
      return;
    expect_software_state(trial, flow);
  endfunction

  task automatic sw_full_send(string trial, fle_flow inserts[$], int limit);
    longint start;
    start = cycle;
    foreach (inserts[i])
      send_insert(inserts[i], i % 2 == 1);
    while (host_in_queue.size() > 0 && cycle - start < limit)
      step();
    if (host_in_queue.size() > 0)
      fail($sformatf("%s: %0d host beats still waiting after %0d cycles", trial, host_in_queue.size(), limit));
    wait_quiet();
  endtask

  task automatic run_sw_window_full();
    fle_flow     inserts[$];
    int          misses[$];
    int          buckets[$];
    int          lost;
    logic [31:0] full;
    logic [31:0] mismatches [2];
    fle_flow     holder;
    fle_flow     subject;
    longint      start;
    string       trial;

    max_cycles = 80000;

    // Misses of 400 new flows, one a cycle, and 8 INSERTs behind them once the window is full
    trial = "INSERTs into a window full of misses";
    power_on();
    write_register(REG_SCAN_CTRL, 0);
    ready_low_max = 0;
    make_flows(misses, 400);
    foreach (misses[i])
      offer_miss(misses[i], i);
    step(60);
    for (int i = 0; i < 8; i++)
      inserts.push_back(make_flow());
    sw_full_send(trial, inserts, 4000);
    lost = 0;
    foreach (inserts[i])
      if (!in_table(inserts[i].id) && inserts[i].failures == 0)
        lost++;
    read_counter(CNT_DROP_FULL, full);
    note($sformatf("%s: %0d of %0d lost, MISS_DROP_FULL %0d, miss_ready low for at most %0d cycles", trial, lost,
                   inserts.size(), full, ready_low_max));
    if (lost > 0)
      fail($sformatf("%s: %0d of %0d INSERTs neither in the table nor reported", trial, lost, inserts.size()));
    foreach (inserts[i])
      expect_software_outcome(trial, inserts[i]);
    if (full == 0)
      fail($sformatf("%s: no miss dropped for a full window", trial));
    if (ready_low_max > 1)
      fail($sformatf("%s: miss_ready low for %0d cycles", trial, ready_low_max));
    check_counters(1'b0);

    // 64 INSERTs of new flows, four to each of 16 table-0 buckets, with no misses
    next_part();
    trial = "INSERTs waiting for bucket locks";
    power_on();
    write_register(REG_SCAN_CTRL, 0);
    inserts.delete();
    distinct_buckets(buckets, 16, 0, 2048);
    foreach (buckets[i])
      for (int j = 0; j < 4; j++)
        inserts.push_back(make_flow(buckets[i]));
    sw_full_send(trial, inserts, 20000);
    lost = 0;
    foreach (inserts[i])
      if (!in_table(inserts[i].id) && inserts[i].failures == 0)
        lost++;
    note($sformatf("%s: %0d of %0d lost", trial, lost, inserts.size()));
    if (lost > 0)
      fail($sformatf("%s: %0d of %0d INSERTs neither in the table nor reported", trial, lost, inserts.size()));
    foreach (inserts[i])
      expect_software_outcome(trial, inserts[i]);
    check_counters(1'b0);

    // An INSERT that fails its key check against the lingering entry of another key of its tag, and
    // comes back from the re-queue register to a window full of new misses
    next_part();
    trial = "re-queued INSERT into a window full of misses";
    power_on();
    write_register(REG_SCAN_CTRL, 0);
    write_register(REG_LINGER, 250);
    ready_low_max = 0;
    holder = fresh_flow();
    subject = fresh_flow_of_tag(holder.tag);
    offer_miss(holder.id, 0);
    step(20);
    read_counter(CNT_CHECK_MISMATCH, mismatches[0]);
    flood_on = 1'b1;
    step(60);
    subject.change_action(rand32());
    send_insert(subject, 1'b1);
    start = cycle;
    while (!in_table(subject.id) && subject.failures == 0 && cycle - start < 3000)
      step();
    flood_on = 1'b0;
    wait_quiet();
    read_counter(CNT_CHECK_MISMATCH, mismatches[1]);
    note($sformatf("%s: flow %0d in the table %0d, %0d failed checks, miss_ready low for at most %0d cycles", trial,
                   subject.id, in_table(subject.id), mismatches[1] - mismatches[0], ready_low_max));
    if (mismatches[1] == mismatches[0])
      fail($sformatf("%s: the INSERT did not fail a key check, so it was never re-queued", trial));
    if (!in_table(subject.id) && subject.failures == 0)
      fail($sformatf("%s: flow %0d neither in the table nor reported", trial, subject.id));
    expect_software_outcome(trial, subject);
    if (ready_low_max > 1)
      fail($sformatf("%s: miss_ready low for %0d cycles", trial, ready_low_max));
    check_counters(1'b0);
  endtask

  // ===========================================================================
  // Hit just ahead of a chain's bucket read
  // ===========================================================================
  // Corners as in moved_hit_corner, built together. Each mover sits in slot 3 of its table-1 bucket far
  // and is the only victim of a new flow of (high, far).
  task automatic hit_read_corners(int lows[$], int highs[$], int fars[$], int spares[$], ref fle_flow movers[$]);
    int ids[$];
    int leavers[$];

    foreach (fars[c])
      for (int i = 0; i < 7; i++)
        ids.push_back(make_flow(highs[c], highs[c] ^ fars[c]).id);
    learn(ids, 2);
    ids.delete();
    foreach (fars[c])
      for (int i = 0; i < 3; i++)
        ids.push_back(make_flow(lows[c], lows[c] ^ fars[c]).id);
    learn(ids, 2);
    foreach (fars[c])
      leavers.push_back(make_flow(lows[c], lows[c] ^ spares[c]).id);
    learn(leavers, 2);
    ids.delete();
    foreach (fars[c]) begin
      movers.push_back(make_flow(lows[c], lows[c] ^ fars[c]));
      ids.push_back(movers[c].id);
    end
    learn(ids, 2);
    foreach (fars[c])
      if (table_model.find(leavers[c]) != lows[c] * 4 + 3
          || table_model.find(movers[c].id) != (2048 + fars[c]) * 4 + 3)
        fail($sformatf("hit before read: flow to move on at %0d, mover at %0d", table_model.find(leavers[c]),
                       table_model.find(movers[c].id)));
  endtask

  // The new flow's miss, then the mover's hit offset cycles later
  task automatic hit_read_trial(fle_flow mover, int high, int far, int offset);
    fle_flow newcomer;
    int      moves;
    longint  start;

    newcomer = make_flow(high, high ^ far);
    moves    = seen_moves;
    offer_miss(newcomer.id, 0);
    repeat (offset)
      hit_script.push_back(-1);
    hit_script.push_back(mover.id);
    start = cycle;
    while (!in_table(newcomer.id) && cycle - start < 2000)
      step();
    wait_quiet(40);
    if (seen_moves - moves != 2 || table_model.find(newcomer.id) != (2048 + far) * 4 + 3)
      fail($sformatf("hit before read, offset %0d: %0d moves, new flow at %0d", offset, seen_moves - moves,
                     table_model.find(newcomer.id)));
  endtask

  // The mover's hit is kept in both banks at every distance from the read.
  task automatic run_hit_read();
    localparam int first_offset = 3;
    localparam int offsets      = 7;
    int      lows[$];
    int      highs[$];
    int      fars[$];
    int      spares[$];
    int      corner_epoch;
    int      now;
    bit      kept [2][$];
    fle_flow movers[$];

    max_cycles  = 80000;
    hits_credit = 1'b1;
    power_on();
    configure(3, 100);
    write_register(REG_SCAN_CTRL, 0);

    // Corners of bank 2 first, then bank 3, with table-0 buckets in banks 0 and 1 for both
    distinct_buckets(lows, 2 * offsets, 0, 256);
    foreach (lows[c])
      lows[c] = row_bucket(0, lows[c], 3);
    distinct_buckets(highs, 2 * offsets, 1024, 1024);
    for (int bank = 0; bank < 2; bank++) begin
      int picked[$];
      distinct_buckets(picked, 2 * offsets, bank * 1024, 1024);
      for (int i = 0; i < offsets; i++) begin
        fars.push_back(picked[i]);
        spares.push_back(picked[offsets + i]);
      end
    end
    hit_read_corners(lows, highs, fars, spares, movers);
    read_epoch(corner_epoch);

    // Every trial at least three epochs after the movers' stamps, with the sweep off
    for (int i = 0; i < 3; i++)
      wait_epoch_advance(int'(epoch_cycles()) + 600);
    foreach (movers[c])
      hit_read_trial(movers[c], highs[c], fars[c], first_offset + c % offsets);

    // Three sweeps with a timeout that expires the movers' old stamps and no stamp of a trial, so that a
    // deferred bucket is visited again. An epoch outlasts a sweep, and the sweep is off before the fourth.
    read_epoch(now);
    write_register(REG_IDLE_TIMEOUT, (now + 1 - corner_epoch) & 255);
    write_register(REG_SCAN_CTRL, 1);
    for (int i = 0; i < 3; i++)
      wait_epoch_advance(int'(epoch_cycles()) + 600);
    step(2100);
    write_register(REG_SCAN_CTRL, 0);
    foreach (movers[c])
      kept[c / offsets].push_back(in_table(movers[c].id));
    for (int i = 0; i < offsets; i++) begin
      note($sformatf("hit before read: offset %0d, bank 2 %s, bank 3 %s", first_offset + i,
                     kept[0][i] ? "kept" : "lost", kept[1][i] ? "kept" : "lost"));
      for (int bank = 0; bank < 2; bank++)
        if (!kept[bank][i])
          fail($sformatf("hit %0d cycles after the miss lost in bank %0d", first_offset + i, 2 + bank));
    end
  endtask

  // ===========================================================================
  // Hits to the flows that a kick chain moves
  // ===========================================================================
  // Buckets of a round lie in rows at least two apart, so that the sweep never runs short of scanner
  // locks or delete queue places and defers none of them.
  function automatic bit row_free(int bucket, int rows[$]);
    foreach (rows[i])
      if ((((bucket >> 2) & 255) - rows[i]) inside {[-1:1]})
        return 1'b0;
    return 1'b1;
  endfunction

  // An empty bucket of the given table in a free row, its row then taken
  function automatic int empty_bucket(int table_index, int base, int span, int step, ref int rows[$]);
    int bucket;
    do
      bucket = base + step * pick(span / step);
    while (table_model.bucket_fill(2048 * table_index + bucket) != 0
           || view_model.bucket_fill(2048 * table_index + bucket) != 0 || !row_free(bucket, rows));
    rows.push_back((bucket >> 2) & 255);
    return bucket;
  endfunction

  // A pair of buckets full of flows of one signature, which can only move to each other, with the mover at
  // a random position of b0. Its other bucket is empty, so a new flow of the pair moves exactly the mover.
  // The corners are built together, one flow of each in turn.
  task automatic chain_hit_corners(int count, ref int rows[$], ref fle_flow movers[$], ref fle_flow newcomers[$],
                                   ref int others[$]);
    int          buckets[$];
    logic [13:0] signatures[$];
    int          position[$];

    for (int c = 0; c < count; c++) begin
      int          bucket;
      int          mover_fold;
      logic [13:0] signature;
      int          fold;
      int          corner_rows[$];
      bit          placed;
      do begin
        signature   = 14'(rand32());
        fold        = int'(fold11(signature));
        bucket      = pick(2048);
        mover_fold  = pick(2048);
        corner_rows = rows;
        placed      = mover_fold != fold && pair_empty(bucket, bucket ^ fold) && pair_empty(bucket, bucket ^ mover_fold);
        if (placed && row_free(bucket, corner_rows)) begin
          corner_rows.push_back((bucket >> 2) & 255);
          if (row_free(bucket ^ fold, corner_rows)) begin
            corner_rows.push_back(((bucket ^ fold) >> 2) & 255);
            placed = row_free(bucket ^ mover_fold, corner_rows);
            corner_rows.push_back(((bucket ^ mover_fold) >> 2) & 255);
          end else
            placed = 1'b0;
        end else
          placed = 1'b0;
      end while (!placed);
      rows = corner_rows;
      buckets.push_back(bucket);
      signatures.push_back(signature);
      position.push_back(pick(4));
      movers.push_back(make_flow(bucket, mover_fold));
      newcomers.push_back(make_signed_flow(bucket, signature));
    end

    for (int round = 0; round < 8; round++) begin
      int ids[$];
      for (int c = 0; c < count; c++) begin
        fle_flow flow;
        if (round == position[c]) begin
          flow = movers[movers.size() - count + c];
        end else begin
          flow = make_signed_flow(buckets[c], signatures[c]);
          others.push_back(flow.id);
        end
        ids.push_back(flow.id);
      end
      learn(ids, 2);
    end

    for (int c = 0; c < count; c++) begin
      int      fold;
      fle_flow mover;
      fold  = int'(fold11(signatures[c]));
      mover = movers[movers.size() - count + c];
      if (table_model.bucket_fill(buckets[c]) != 4 || table_model.bucket_fill(2048 + (buckets[c] ^ fold)) != 4
          || table_model.find(mover.id) != buckets[c] * 4 + position[c])
        fail($sformatf("chain hits: pair %0d and %0d holds %0d and %0d flows, mover at %0d", buckets[c],
                       buckets[c] ^ fold, table_model.bucket_fill(buckets[c]),
                       table_model.bucket_fill(2048 + (buckets[c] ^ fold)), table_model.find(mover.id)));
    end
  endtask

  // The new flow's miss, and the scripted hits from then on, with -1 for an idle cycle. The command port
  // can stall for a number of cycles from the miss on, so that the chain's commands wait after its writes.
  task automatic chain_hit_trial(string name, fle_flow newcomer, int script[$], int stall, int moves_expected,
                                 fle_flow moved[$]);
    int     moves;
    int     places[$];
    longint start;

    foreach (moved[i])
      places.push_back(table_model.find(moved[i].id));
    moves = seen_moves;
    offer_miss(newcomer.id, 0);
    foreach (script[i])
      hit_script.push_back(script[i]);
    start = cycle;
    if (stall > 0) begin
      cmd_mode = READY_LOW;
      step(stall);
      cmd_mode = READY_HIGH;
    end
    while ((!in_view(newcomer.id) || hit_script.size() > 0) && cycle - start < 3000)
      step();
    wait_quiet(40);
    if (seen_moves - moves != moves_expected || table_model.find(newcomer.id) != places[0]) begin
      fail($sformatf("chain hits, %s: %0d moves, new flow at %0d, expected %0d moves and %0d", name,
                     seen_moves - moves, table_model.find(newcomer.id), moves_expected, places[0]));
      return;
    end
    foreach (moved[i])
      if (table_model.find(moved[i].id) == places[i])
        fail($sformatf("chain hits, %s: flow %0d not moved from %0d", name, moved[i].id, places[i]));
  endtask

  // Sweep after an epoch advance, which must defer no bucket
  task automatic chain_hit_sweep(int epoch_expected, string name = "chain hits");
    logic [31:0] deferred_first;
    logic [31:0] deferred_last;
    int          now;
    read_counter(CNT_SCAN_DEFERRED, deferred_first);
    wait_epoch_advance(int'(epoch_cycles()) + 600);
    read_epoch(now);
    step(2100);
    read_counter(CNT_SCAN_DEFERRED, deferred_last);
    if (now != epoch_expected)
      fail($sformatf("%s: sweep of epoch %0d, expected %0d", name, now, epoch_expected));
    if (deferred_last != deferred_first)
      fail($sformatf("%s: the sweep of epoch %0d deferred %0d buckets, so its expiry checks do not hold", name,
                     now, deferred_last - deferred_first));
  endtask

  // One round. Each victim is hit once in epoch A at a distance from the new flow's miss, also while the
  // command port holds the chain's commands after its writes. The stamps of the corners' other flows are
  // older than A. The sweep of A + 1 with an idle timeout of 2 must keep every hit victim and delete the
  // other flows, and the sweep of A + 2 must delete the victims, whose stamps are then exactly A.
  task automatic chain_hit_round(int offsets[$], int stalls[$], int two_offsets[$], int two_stalls[$]);
    int      rows[$];
    int      others[$];
    int      hit_epoch;
    int      now;
    fle_flow movers[$];
    fle_flow newcomers[$];
    fle_flow victims[$];
    int      lows[$];
    int      highs[$];
    int      fars[$];
    int      spares[$];
    fle_flow far_movers[$];

    write_register(REG_SCAN_CTRL, 0);
    chain_hit_corners(offsets.size(), rows, movers, newcomers, others);

    // Chains of two moves: the mover leaves its table-1 bucket far for low, whose slot 3 moves on to spare
    foreach (two_offsets[c]) begin
      lows.push_back(empty_bucket(0, 3, 1024, 4, rows));
      highs.push_back(empty_bucket(0, 1024, 1024, 1, rows));
      fars.push_back(empty_bucket(1, 0, 2048, 1, rows));
      spares.push_back(empty_bucket(1, 0, 2048, 1, rows));
    end
    if (two_offsets.size() > 0)
      hit_read_corners(lows, highs, fars, spares, far_movers);
    foreach (two_offsets[c])
      for (int s = 0; s < 4; s++)
        others.push_back(table_model.slot_flow[highs[c] * 4 + s]);

    // Trials in one epoch, with the sweep off
    wait_epoch_advance(int'(epoch_cycles()) + 600);
    read_epoch(hit_epoch);
    write_register(REG_KICK_LIMIT, 1);
    foreach (offsets[c]) begin
      int      script[$];
      fle_flow moved[$];
      repeat (offsets[c])
        script.push_back(-1);
      script.push_back(movers[c].id);
      moved.push_back(movers[c]);
      chain_hit_trial($sformatf("single move, hit at %0d, stall %0d", offsets[c], stalls[c]), newcomers[c], script,
                      stalls[c], 1, moved);
      victims.push_back(movers[c]);
    end
    write_register(REG_KICK_LIMIT, 2);
    foreach (two_offsets[c]) begin
      int      script[$];
      fle_flow moved[$];
      fle_flow leaver;
      leaver = flows[table_model.slot_flow[lows[c] * 4 + 3]];
      repeat (two_offsets[c])
        script.push_back(-1);
      script.push_back(far_movers[c].id);
      script.push_back(leaver.id);
      moved.push_back(far_movers[c]);
      moved.push_back(leaver);
      chain_hit_trial($sformatf("two moves, hits at %0d, stall %0d", two_offsets[c], two_stalls[c]),
                      make_flow(highs[c], highs[c] ^ fars[c]), script, two_stalls[c], 2, moved);
      victims.push_back(far_movers[c]);
      victims.push_back(leaver);
    end
    read_epoch(now);
    if (now != hit_epoch)
      fail($sformatf("chain hits: trials began in epoch %0d and ended in %0d", hit_epoch, now));

    // Sweeps of A + 1 and A + 2
    write_register(REG_SCAN_CTRL, 1);
    chain_hit_sweep((hit_epoch + 1) & 255);
    foreach (victims[i])
      if (!in_table(victims[i].id))
        fail($sformatf("chain hits: flow %0d, moved by a chain and hit in epoch %0d, deleted in the sweep of %0d",
                       victims[i].id, hit_epoch, hit_epoch + 1));
    foreach (others[i])
      if (in_table(others[i]))
        fail($sformatf("chain hits: flow %0d, stamped before epoch %0d, kept by the sweep of %0d", others[i],
                       hit_epoch, hit_epoch + 1));
    chain_hit_sweep((hit_epoch + 2) & 255);
    foreach (victims[i])
      if (in_table(victims[i].id))
        fail($sformatf("chain hits: flow %0d, hit in epoch %0d, kept by the sweep of %0d", victims[i].id, hit_epoch,
                       hit_epoch + 2));
    write_register(REG_SCAN_CTRL, 0);
  endtask

  // Single moves hit at every distance from 0 to 33 cycles after the miss, then hits during and just after
  // a stall of 150 cycles, and chains of two moves with both victims hit
  task automatic run_chain_hits();
    localparam int stall = 150;
    int none[$];
    int offsets[$];
    int stalls[$];
    int two_offsets[$];
    int two_stalls[$];

    max_cycles  = 200000;
    hits_credit = 1'b1;
    power_on();
    configure(12, 2);
    write_register(REG_LINGER, 20);
    for (int parity = 0; parity < 2; parity++) begin
      offsets.delete();
      stalls.delete();
      for (int offset = parity; offset <= 33; offset += 2) begin
        offsets.push_back(offset);
        stalls.push_back(0);
      end
      chain_hit_round(offsets, stalls, none, none);
    end
    offsets     = {40, 100, stall - 1, stall + 1, stall + 3};
    stalls      = {stall, stall, stall, stall, stall};
    two_offsets = {0, 10, 20, 60, 120, stall + 1};
    two_stalls  = {0, 0, 0, stall, stall, stall};
    chain_hit_round(offsets, stalls, two_offsets, two_stalls);
    check_counters(1'b0);
  endtask

  // ===========================================================================
  // Hits after a chain longer than the last
  // ===========================================================================
  // Buckets of one trial. The flows of x can only move to y, so the new flow of (x, y) moves a flow of y
  // into slot a of z and the flow of z there on to spare. The new flow of (p, q) then moves one flow of p
  // to spare.
  typedef struct {
    int z;
    int x;
    int y;
    int p;
    int q;
    int spare;
  } redirect_corner_t;

  // An empty bucket at least four rows from every row taken, its row then taken. Every bucket of a round
  // expires in one sweep, and at two rows apart three of them in rows close together, with the banks a row
  // or two out of step, can find the 2-entry delete queue full and be deferred.
  function automatic int spaced_bucket(int table_index, ref int rows[$]);
    int  bucket;
    bit  spaced;
    do begin
      bucket = pick(2048);
      spaced = table_model.bucket_fill(2048 * table_index + bucket) == 0
               && view_model.bucket_fill(2048 * table_index + bucket) == 0;
      foreach (rows[i])
        if ((((bucket >> 2) & 255) - rows[i]) inside {[-3:3]})
          spaced = 1'b0;
    end while (!spaced);
    rows.push_back((bucket >> 2) & 255);
    return bucket;
  endfunction

  // Spaced buckets, four flows in each of z, x and p, then four behind z in y and four behind p in q
  task automatic redirect_corners(int first_trial, int count, ref redirect_corner_t corners[$]);
    int rows[$];
    int ids[$];

    for (int c = 0; c < count; c++) begin
      redirect_corner_t corner;
      corner.z     = spaced_bucket(0, rows);
      corner.x     = spaced_bucket(0, rows);
      corner.p     = spaced_bucket(0, rows);
      corner.y     = spaced_bucket(1, rows);
      corner.q     = spaced_bucket(1, rows);
      corner.spare = spaced_bucket(1, rows);
      corners.push_back(corner);
    end

    foreach (corners[c])
      for (int i = 0; i < 4; i++) begin
        ids.push_back(make_flow(corners[c].z, corners[c].z ^ corners[c].spare).id);
        ids.push_back(make_flow(corners[c].x, corners[c].x ^ corners[c].y).id);
        ids.push_back(make_flow(corners[c].p, corners[c].p ^ corners[c].spare).id);
      end
    learn(ids, 2);
    ids.delete();
    foreach (corners[c])
      for (int i = 0; i < 4; i++) begin
        ids.push_back(make_flow(corners[c].z, corners[c].z ^ corners[c].y).id);
        ids.push_back(make_flow(corners[c].p, corners[c].p ^ corners[c].q).id);
      end
    learn(ids, 2);

    foreach (corners[c])
      if (table_model.bucket_fill(corners[c].z) != 4 || table_model.bucket_fill(corners[c].x) != 4
          || table_model.bucket_fill(corners[c].p) != 4 || table_model.bucket_fill(2048 + corners[c].y) != 4
          || table_model.bucket_fill(2048 + corners[c].q) != 4
          || table_model.bucket_fill(2048 + corners[c].spare) != 0)
        fail($sformatf("chain redirect, trial %0d: z, x, p, y, q and spare hold %0d %0d %0d %0d %0d %0d flows",
                       first_trial + c,
                       table_model.bucket_fill(corners[c].z), table_model.bucket_fill(corners[c].x),
                       table_model.bucket_fill(corners[c].p), table_model.bucket_fill(2048 + corners[c].y),
                       table_model.bucket_fill(2048 + corners[c].q),
                       table_model.bucket_fill(2048 + corners[c].spare)));
  endtask

  // The new flow of (x, y) and its chain of two moves, then the new flow of (p, q) with cmd_ready low until
  // 12 cycles after its MOVE is first offered, and a hit 8 cycles into that stall to the flow now in slot a
  // of z. The hit flow is returned, or -1 when the first chain did not take its planned course. New flows
  // that reached the table are added to newcomers.
  task automatic redirect_trial(int trial, redirect_corner_t corner, output int victim, ref int newcomers[$]);
    int      held_z [4];
    int      held_y [4];
    int      held_p [4];
    int      moves;
    int      slot;
    int      place;
    longint  start;
    fle_flow first;
    fle_flow second;

    victim = -1;
    for (int s = 0; s < 4; s++) begin
      held_z[s] = table_model.slot_flow[corner.z * 4 + s];
      held_y[s] = table_model.slot_flow[(2048 + corner.y) * 4 + s];
      held_p[s] = table_model.slot_flow[corner.p * 4 + s];
    end
    first  = make_flow(corner.x, corner.x ^ corner.y);
    second = make_flow(corner.p, corner.p ^ corner.q);

    // Chain of two moves
    moves = seen_moves;
    offer_miss(first.id, 0);
    start = cycle;
    while (!in_table(first.id) && cycle - start < 2000)
      step();
    place = table_model.find(first.id);
    if (place >= 0)
      newcomers.push_back(first.id);
    slot = -1;
    for (int s = 0; s < 4; s++)
      if (table_model.slot_flow[corner.z * 4 + s] != held_z[s])
        slot = s;
    if (seen_moves - moves != 2 || place < 0 || place / 4 != 2048 + corner.y || slot < 0
        || table_model.slot_flow[corner.z * 4 + slot] != held_y[place % 4]
        || table_model.find(held_z[slot]) / 4 != 2048 + corner.spare) begin
      fail($sformatf("chain redirect, trial %0d: first chain made %0d moves and put the new flow at %0d, not two moves through z %0d into y %0d, so the trial cannot be judged",
                     trial, seen_moves - moves, place, corner.z, corner.y));
      return;
    end
    victim = held_y[place % 4];

    // Chain of one move, its MOVE held at the port
    cmd_mode = READY_LOW;
    moves    = seen_moves;
    offer_miss(second.id, 0);
    start = cycle;
    while (!(cmd_valid && cmd_data[223:221] == CMD_MOVE) && cycle - start < 2000)
      step();
    if (!(cmd_valid && cmd_data[223:221] == CMD_MOVE)) begin
      cmd_mode = READY_HIGH;
      fail($sformatf("chain redirect, trial %0d: no MOVE offered for the new flow of p %0d and q %0d", trial,
                     corner.p, corner.q));
      return;
    end
    repeat (7)
      hit_script.push_back(-1);
    hit_script.push_back(victim);
    step(8);
    if (!hit_valid || int'(hit_flow) != corner.z * 4 + slot)
      fail($sformatf("chain redirect, trial %0d: hit to flow %0d sent as %b %0d, expected slot %0d of bucket %0d",
                     trial, victim, hit_valid, hit_flow, slot, corner.z));
    step(3);
    cmd_mode = READY_HIGH;
    while ((!in_view(second.id) || hit_script.size() > 0) && cycle - start < 3000)
      step();
    wait_quiet(40);

    place = table_model.find(second.id);
    if (place >= 0)
      newcomers.push_back(second.id);
    if (seen_moves - moves != 1 || place < 0 || place / 4 != corner.p
        || table_model.find(held_p[place % 4]) / 4 != 2048 + corner.spare)
      fail($sformatf("chain redirect, trial %0d: second chain made %0d moves and put the new flow at %0d, expected one move out of p %0d",
                     trial, seen_moves - moves, place, corner.p));
  endtask

  // One round of trials in epoch E + 1 on corners stamped in E, with an idle timeout of 2. Each hit flow
  // must keep the stamp of E + 1 (interface datasheet, sections 3.2 and 6.3), so the sweep of E + 2 keeps
  // it with the new flows and deletes every other flow. A hit sent to a stale location would stamp a flow
  // there, which that sweep then keeps. The sweep of E + 3 must empty the table.
  task automatic chain_redirect_round(int first_trial, int trials);
    redirect_corner_t corners[$];
    int               victims[$];
    int               newcomers[$];
    bit               kept[int];
    int               built_epoch;
    int               now;
    int               corner_flows;
    logic [31:0]      drops;

    // Corners in epoch E, with the sweep off
    wait_epoch_advance(int'(epoch_cycles()) + 600);
    read_epoch(built_epoch);
    redirect_corners(first_trial, trials, corners);
    read_epoch(now);
    if (now != built_epoch)
      fail($sformatf("chain redirect: corners begun in epoch %0d and ended in %0d", built_epoch, now));
    corner_flows = table_model.occupied;

    // Sweep of E + 1, which keeps every flow
    write_register(REG_SCAN_CTRL, 1);
    chain_hit_sweep((built_epoch + 1) & 255, "chain redirect");
    if (table_model.occupied != corner_flows)
      fail($sformatf("chain redirect: the sweep of epoch %0d left %0d of %0d flows stamped in epoch %0d",
                     (built_epoch + 1) & 255, table_model.occupied, corner_flows, built_epoch));

    // Trials in E + 1
    foreach (corners[c]) begin
      int victim;
      redirect_trial(first_trial + c, corners[c], victim, newcomers);
      victims.push_back(victim);
    end
    read_epoch(now);
    if (now != ((built_epoch + 1) & 255))
      fail($sformatf("chain redirect: trials ended in epoch %0d, expected %0d", now, (built_epoch + 1) & 255));
    read_counter(CNT_HIT_DROPS, drops);
    if (drops != 0)
      fail($sformatf("chain redirect: HIT_DROPS %0d after the trials, so a lost stamp may be a counted drop",
                     drops));

    // Sweep of E + 2
    chain_hit_sweep((built_epoch + 2) & 255, "chain redirect");
    foreach (victims[c]) begin
      string outcome;
      if (victims[c] < 0)
        continue;
      outcome = in_table(victims[c]) ? "kept" : "deleted";
      note($sformatf("chain redirect, trial %0d: flow %0d hit in bucket %0d, %s by the sweep of epoch %0d",
                     first_trial + c, victims[c], corners[c].z, outcome, (built_epoch + 2) & 255));
      if (!in_table(victims[c]))
        fail($sformatf("chain redirect, trial %0d: flow %0d, moved into bucket %0d by a chain of two moves and hit there in epoch %0d during the next chain's stall, deleted by the sweep of epoch %0d with HIT_DROPS %0d",
                       first_trial + c, victims[c], corners[c].z, (built_epoch + 1) & 255, (built_epoch + 2) & 255,
                       drops));
    end
    foreach (victims[c])
      kept[victims[c]] = 1'b1;
    foreach (newcomers[i]) begin
      kept[newcomers[i]] = 1'b1;
      if (!in_table(newcomers[i]))
        fail($sformatf("chain redirect: new flow %0d, inserted in epoch %0d, deleted by the sweep of epoch %0d",
                       newcomers[i], (built_epoch + 1) & 255, (built_epoch + 2) & 255));
    end
    for (int location = 0; location < SLOTS; location++)
      if (table_model.slot_flow[location] >= 0 && !kept.exists(table_model.slot_flow[location]))
        fail($sformatf("chain redirect: flow %0d at location %0d, stamped in epoch %0d and never hit, kept by the sweep of epoch %0d",
                       table_model.slot_flow[location], location, built_epoch, (built_epoch + 2) & 255));

    // Sweep of E + 3, which leaves no stamp of E + 1
    chain_hit_sweep((built_epoch + 3) & 255, "chain redirect");
    for (int location = 0; location < SLOTS; location++)
      if (table_model.slot_flow[location] >= 0)
        fail($sformatf("chain redirect: flow %0d at location %0d kept by the sweep of epoch %0d, stamped after epoch %0d",
                       table_model.slot_flow[location], location, (built_epoch + 3) & 255, (built_epoch + 1) & 255));
    write_register(REG_SCAN_CTRL, 0);
  endtask

  // Fourteen trials in three rounds, so that the buckets of a round fit in spaced rows
  task automatic run_chain_redirect();
    max_cycles  = 120000;
    hits_credit = 1'b1;
    power_on();
    configure(8, 2);
    write_register(REG_LINGER, 20);
    write_register(REG_KICK_LIMIT, 2);
    write_register(REG_SCAN_CTRL, 0);
    chain_redirect_round(0, 5);
    chain_redirect_round(5, 5);
    chain_redirect_round(10, 4);
    check_counters(1'b0);
  endtask

  // ===========================================================================
  // Hit queued in the bank ahead of a chain's target read
  // ===========================================================================
  // Rows of a round, one for each of its buckets, spread evenly over the bank in random order. A sweep then
  // meets an expired bucket at most every fifth row. Buckets only two rows apart, as chain_hit_round places
  // them, let a sweep of these rounds defer a bucket.
  function automatic void spread_rows(ref int rows[$], input int count);
    int order[$];
    for (int k = 0; k < count; k++)
      order.push_back(k);
    for (int k = count - 1; k > 0; k--) begin
      int other;
      int value;
      other        = pick(k + 1);
      value        = order[k];
      order[k]     = order[other];
      order[other] = value;
    end
    foreach (order[k])
      rows.push_back(order[k] * 256 / count + pick(2));
  endfunction

  // An empty bucket of the given table and bank half in the next row of the list
  function automatic int spread_bucket(int table_index, int half, ref int rows[$]);
    int row;
    int first;
    row   = rows.pop_front();
    first = pick(4);
    for (int i = 0; i < 4; i++) begin
      int bucket;
      bucket = row_bucket(half, row, (first + i) % 4);
      if (table_model.bucket_fill(2048 * table_index + bucket) == 0
          && view_model.bucket_fill(2048 * table_index + bucket) == 0)
        return bucket;
    end
    fail($sformatf("queued hit: no empty bucket of table %0d in row %0d", table_index, row));
    return row_bucket(half, row, first);
  endfunction

  // Chains of two moves, built together. Table-0 bucket z holds three flows of table-1 bucket y and the
  // mover at a random position, whose table-1 bucket spare is empty. Table-0 bucket x, in the other half of
  // the table, holds four flows of y, and y four flows of z. A new flow of (x, y) can then only move a flow
  // of y into z and the mover on to spare. Busy buckets in other rows of z's bank hold the flows whose hits
  // fill the bank's hit queue.
  //
  // Mirrored, z and spare swap tables, so that the mover's old slot lies in bank 2 or 3: table-1 bucket z
  // holds three flows of table-0 bucket x and the mover, whose table-0 bucket spare is empty, x four flows
  // of z and y four flows of x. The new flow then moves a flow of x into z and the mover on to spare. A
  // flow of table 1 needs its table-0 bucket full when it is inserted, so spare is filled with flows of
  // the epoch before, which the sweep ahead of the trials deletes.
  task automatic queued_hit_corners(int count, int busy_buckets, bit mirror, int z_half, ref int zs[$],
                                    ref int xs[$], ref int ys[$], ref int spares[$], ref fle_flow movers[$],
                                    ref int busy[$], ref int others[$], ref int corners[$]);
    int rows[$];
    int positions[$];
    int ids[$];
    int built;
    int now;

    spread_rows(rows, 4 * count + busy_buckets);
    for (int c = 0; c < count; c++) begin
      zs.push_back(spread_bucket(mirror ? 1 : 0, z_half, rows));
      xs.push_back(spread_bucket(0, 1 - z_half, rows));
      ys.push_back(spread_bucket(1, pick(2), rows));
      spares.push_back(spread_bucket(mirror ? 0 : 1, pick(2), rows));
      positions.push_back(pick(4));
    end

    if (mirror) begin
      foreach (zs[c])
        for (int s = 0; s < 4; s++)
          ids.push_back(make_flow(spares[c]).id);
      learn(ids, 2);
      ids.delete();
      wait_epoch_advance(int'(epoch_cycles()) + 600);
      read_epoch(built);
      foreach (zs[c])
        movers.push_back(make_flow(spares[c], spares[c] ^ zs[c]));
      foreach (zs[c])
        for (int i = 0; i < 4; i++) begin
          ids.push_back(make_flow(xs[c], xs[c] ^ zs[c]).id);
          others.push_back(ids[ids.size() - 1]);
          corners.push_back(c);
        end
      learn(ids, 2);
      for (int round = 0; round < 4; round++) begin
        ids.delete();
        foreach (zs[c])
          if (round == positions[c]) begin
            ids.push_back(movers[c].id);
          end else begin
            ids.push_back(make_flow(xs[c], xs[c] ^ zs[c]).id);
            others.push_back(ids[ids.size() - 1]);
            corners.push_back(c);
          end
        learn(ids, 2);
      end
      ids.delete();
      foreach (zs[c])
        for (int i = 0; i < 4; i++) begin
          ids.push_back(make_flow(xs[c], xs[c] ^ ys[c]).id);
          others.push_back(ids[ids.size() - 1]);
          corners.push_back(c);
        end
      learn(ids, 2);
      read_epoch(now);
      if (now != built)
        fail($sformatf("queued hit, mirrored: corners built across epochs %0d and %0d", built, now));
      foreach (zs[c])
        if (table_model.bucket_fill(2048 + zs[c]) != 4 || table_model.bucket_fill(xs[c]) != 4
            || table_model.bucket_fill(2048 + ys[c]) != 4 || table_model.bucket_fill(spares[c]) != 4
            || table_model.find(movers[c].id) != (2048 + zs[c]) * 4 + positions[c])
          fail($sformatf("queued hit, mirrored: buckets z %0d x %0d y %0d spare %0d hold %0d, %0d, %0d and %0d flows, mover at %0d",
                         zs[c], xs[c], ys[c], spares[c], table_model.bucket_fill(2048 + zs[c]),
                         table_model.bucket_fill(xs[c]), table_model.bucket_fill(2048 + ys[c]),
                         table_model.bucket_fill(spares[c]), table_model.find(movers[c].id)));
      return;
    end

    foreach (zs[c])
      movers.push_back(make_flow(zs[c], zs[c] ^ spares[c]));
    for (int b = 0; b < busy_buckets; b++) begin
      int bucket;
      bucket = spread_bucket(0, z_half, rows);
      for (int s = 0; s < 4; s++) begin
        busy.push_back(make_flow(bucket).id);
        ids.push_back(busy[busy.size() - 1]);
      end
    end
    learn(ids, 2);

    // Bucket z one flow of each corner at a time, then y and x
    for (int round = 0; round < 4; round++) begin
      ids.delete();
      foreach (zs[c])
        if (round == positions[c]) begin
          ids.push_back(movers[c].id);
        end else begin
          ids.push_back(make_flow(zs[c], zs[c] ^ ys[c]).id);
          others.push_back(ids[ids.size() - 1]);
          corners.push_back(c);
        end
      learn(ids, 2);
    end
    ids.delete();
    foreach (zs[c])
      for (int i = 0; i < 4; i++) begin
        ids.push_back(make_flow(zs[c], zs[c] ^ ys[c]).id);
        ids.push_back(make_flow(xs[c], xs[c] ^ ys[c]).id);
      end
    learn(ids, 2);
    foreach (ids[i]) begin
      others.push_back(ids[i]);
      corners.push_back(i / 8);
    end

    foreach (zs[c])
      if (table_model.bucket_fill(zs[c]) != 4 || table_model.bucket_fill(xs[c]) != 4
          || table_model.bucket_fill(2048 + ys[c]) != 4 || table_model.bucket_fill(2048 + spares[c]) != 0
          || table_model.find(movers[c].id) != zs[c] * 4 + positions[c])
        fail($sformatf("queued hit: buckets z %0d x %0d y %0d spare %0d hold %0d, %0d, %0d and %0d flows, mover at %0d",
                       zs[c], xs[c], ys[c], spares[c], table_model.bucket_fill(zs[c]), table_model.bucket_fill(xs[c]),
                       table_model.bucket_fill(2048 + ys[c]), table_model.bucket_fill(2048 + spares[c]),
                       table_model.find(movers[c].id)));
  endtask

  // The new flow's miss and the scripted hits from then on, with -1 for an idle cycle. The flow that takes
  // the mover's old slot is returned.
  task automatic queued_hit_trial(string name, bit mirror, int x, int y, int spare, fle_flow mover, int script[$],
                                  output int incomer);
    fle_flow newcomer;
    int      place;
    int      moves;
    longint  start;

    newcomer = make_flow(x, x ^ y);
    place    = table_model.find(mover.id);
    moves    = seen_moves;
    offer_miss(newcomer.id, 0);
    foreach (script[i])
      hit_script.push_back(script[i]);
    start = cycle;
    while ((!in_view(newcomer.id) || hit_script.size() > 0) && cycle - start < 3000)
      step();
    wait_quiet(40);
    incomer = table_model.slot_flow[place];
    if (seen_moves - moves != 2 || table_model.find(newcomer.id) / 4 != (mirror ? x : 2048 + y)
        || table_model.find(mover.id) / 4 != (mirror ? spare : 2048 + spare) || table_model.slot_flow[place] < 0)
      fail($sformatf("queued hit, %s: %0d moves, new flow at %0d, mover at %0d, expected 2 moves into buckets %0d and %0d",
                     name, seen_moves - moves, table_model.find(newcomer.id), table_model.find(mover.id),
                     mirror ? x : 2048 + y, mirror ? spare : 2048 + spare));
  endtask

  // One round of trials in epoch A, with the sweep on and the corners stamped in A - 1. Each mover is hit
  // once, delay cycles after the new flow's miss, and with busy_hits hits to busy flows of bank 0 in the
  // cycles just before when busy_hits is not 0. The sweep of A + 1 with an idle timeout of 2 must keep
  // every mover and hit busy flow and delete every other flow of the corners. The sweep of A + 2 must
  // delete the movers, whose stamps are then exactly A.
  task automatic queued_hit_round(string variant, int delays[$], int busy_hits, bit mirror = 1'b0, int z_half = 0);
    int      zs[$];
    int      xs[$];
    int      ys[$];
    int      spares[$];
    int      busy[$];
    int      busy_hit[$];
    int      others[$];
    int      corners[$];
    int      incomers[$];
    string   moved_in[$];
    int      groups;
    longint  start;
    int      built;
    int      hit_epoch;
    int      now;
    fle_flow movers[$];

    // A trial's busy hits go to distinct rows, and each busy flow is hit once
    groups = (delays.size() + 3) / 4;
    start = cycle;
    read_epoch(built);
    queued_hit_corners(delays.size(), busy_hits > 0 ? groups * busy_hits : 0, mirror, z_half, zs, xs, ys, spares,
                       movers, busy, others, corners);
    if (mirror)
      read_epoch(built);
    read_epoch(now);
    note($sformatf("queued hit, %s: corners of %0d trials built in %0d cycles of epoch %0d", variant, delays.size(),
                   cycle - start, now));
    if (now != built) begin
      fail($sformatf("queued hit, %s: corners built across epochs %0d and %0d, so their stamps differ", variant,
                     built, now));
      return;
    end

    // Sweep of A, which must keep every corner
    hit_epoch = (built + 1) & 255;
    chain_hit_sweep(hit_epoch);
    foreach (others[i])
      if (!in_table(others[i]))
        fail($sformatf("queued hit, %s: flow %0d, stamped in epoch %0d, deleted by the sweep of %0d", variant,
                       others[i], built, hit_epoch));

    // Trials in epoch A
    write_register(REG_KICK_LIMIT, 2);
    foreach (delays[c]) begin
      int script[$];
      int incomer;
      for (int i = 0; i < delays[c]; i++) begin
        int j;
        j = i - (delays[c] - busy_hits);
        if (busy_hits > 0 && j >= 0) begin
          script.push_back(busy[4 * ((c % groups) * busy_hits + j) + c / groups]);
          busy_hit.push_back(script[i]);
        end else
          script.push_back(-1);
      end
      script.push_back(movers[c].id);
      queued_hit_trial($sformatf("%s, hit at %0d", variant, delays[c]), mirror, xs[c], ys[c], spares[c], movers[c],
                       script, incomer);
      incomers.push_back(incomer);
      if (incomer >= 0)
        moved_in.push_back(", moved by the chain into the mover's old slot");
      else
        moved_in.push_back("");
    end
    read_epoch(now);
    if (now != hit_epoch)
      fail($sformatf("queued hit, %s: trials began in epoch %0d and ended in %0d", variant, hit_epoch, now));

    // Sweeps of A + 1 and A + 2
    chain_hit_sweep((hit_epoch + 1) & 255);
    foreach (movers[c])
      if (!in_table(movers[c].id))
        fail($sformatf("queued hit, %s, hit at %0d: flow %0d, moved by a chain and hit in epoch %0d, deleted by the sweep of %0d",
                       variant, delays[c], movers[c].id, hit_epoch, (hit_epoch + 1) & 255));
    foreach (busy_hit[i])
      if (!in_table(busy_hit[i]))
        fail($sformatf("queued hit, %s: busy flow %0d, hit in epoch %0d, deleted by the sweep of %0d", variant,
                       busy_hit[i], hit_epoch, (hit_epoch + 1) & 255));
    foreach (others[i])
      if (in_table(others[i]))
        fail($sformatf("queued hit, %s, hit at %0d: flow %0d%s, stamped in epoch %0d and not hit, kept by the sweep of %0d",
                       variant, delays[corners[i]], others[i],
                       others[i] == incomers[corners[i]] ? moved_in[corners[i]] : string'(""),
                       built, (hit_epoch + 1) & 255));
    chain_hit_sweep((hit_epoch + 2) & 255);
    foreach (movers[c])
      if (in_table(movers[c].id))
        fail($sformatf("queued hit, %s, hit at %0d: flow %0d, hit in epoch %0d, kept by the sweep of %0d", variant,
                       delays[c], movers[c].id, hit_epoch, (hit_epoch + 2) & 255));
  endtask

  // A moved flow keeps its stamp and a hit sets it to the current epoch (interface datasheet, section 6.3).
  // The mover's hit comes at every delay from 2 to 33 cycles after the miss, in rounds of eight trials,
  // first alone, then behind four hits to other rows of its bank, and last alone with the mover in table 1.
  // The plain and mirrored rounds alternate the bank half of the mover's bucket, so that its old slot lies
  // in each of the four banks. Every round starts just after a sweep, so that its corners are built within
  // one epoch.
  task automatic run_chain_queued_hit();
    localparam int rounds = 4;
    int delays[$];

    max_cycles  = 450000;
    hits_credit = 1'b1;
    power_on();
    configure(8, 2);
    write_register(REG_LINGER, 20);
    write_register(REG_SCAN_CTRL, 1);
    wait_epoch_advance(int'(epoch_cycles()) + 600);
    step(2100);
    for (int busy_hits = 0; busy_hits <= 4; busy_hits += 4)
      for (int round = 0; round < rounds; round++) begin
        delays.delete();
        for (int delay = 2 + round; delay <= 33; delay += rounds)
          delays.push_back(delay);
        queued_hit_round(busy_hits > 0 ? "busy bank" : "plain", delays, busy_hits, 1'b0,
                         busy_hits > 0 ? 0 : round % 2);
      end
    for (int round = 0; round < rounds; round++) begin
      delays.delete();
      for (int delay = 2 + round; delay <= 33; delay += rounds)
        delays.push_back(delay);
      queued_hit_round("mirrored", delays, 0, 1'b1, round % 2);
    end
    check_counters(1'b0);
  endtask

  // ===========================================================================
  // Deferred buckets: their count and their stamps
  // ===========================================================================
  function automatic int occupied_buckets();
    int count;
    count = 0;
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      if (table_model.bucket_fill(bucket) > 0)
        count++;
    return count;
  endfunction

  // Counts the epoch advances from a reading of EPOCH, across its wrap
  task automatic wait_epochs(ref int previous, input int count);
    int now;
    int passed;
    passed = 0;
    while (passed < count) begin
      step(200);
      read_epoch(now);
      passed += (now - previous) & 255;
      previous = now;
    end
  endtask

  // A flow in each table-0 bucket, then a flow in each table-1 bucket whose table-0 bucket is full
  task automatic learn_every_bucket(ref int ids[$]);
    int blockers [2];
    int second[$];
    blockers[0] = 2046;
    blockers[1] = 2047;
    for (int bucket = 0; bucket < 2048; bucket++)
      ids.push_back(make_flow(bucket).id);
    foreach (blockers[i])
      for (int k = 0; k < 3; k++)
        ids.push_back(make_flow(blockers[i]).id);
    learn(ids, 1);
    for (int bucket = 0; bucket < 2048; bucket++)
      second.push_back(make_table1_flow(blockers[bucket == blockers[0] ? 1 : 0], bucket).id);
    learn(second, 1);
    foreach (second[i])
      ids.push_back(second[i]);
  endtask

  // Every bucket holds an expired flow and cmd_ready is low, so the first clears of the first sweep
  // leave DELETEs that hold their locks, and every other bucket is deferred in every sweep. A READ must
  // return every deferral made before it, also right after a sweep.
  task automatic run_deferred_count();
    int          ids[$];
    int          buckets;
    int          deletes;
    int          held;
    int          sweeps [2];
    int          deferred [3];
    int          expected;
    logic [31:0] value;

    max_cycles = 200000;
    power_on();
    configure(1, 100);
    write_register(REG_SCAN_CTRL, 0);
    learn_every_bucket(ids);
    buckets = occupied_buckets();
    step(int'(2.0 * epoch_cycles()));
    write_register(REG_IDLE_TIMEOUT, 1);
    read_counter(CNT_SCAN_DEFERRED, value);
    deferred[0] = int'(value);
    read_counter(CNT_SWEEPS, value);
    sweeps[0] = int'(value);

    // Five sweeps, then sweeps off while the sixth runs
    cmd_mode = READY_LOW;
    write_register(REG_SCAN_CTRL, 1);
    wait_sweeps(5, int'(14.0 * epoch_cycles()));
    step(int'(epoch_cycles()) + 50);
    write_register(REG_SCAN_CTRL, 0);
    wait_sweeps(1, 2400);
    step(60);
    read_counter(CNT_SCAN_DEFERRED, value);
    deferred[1] = int'(value);
    step(9000);
    read_counter(CNT_SCAN_DEFERRED, value);
    deferred[2] = int'(value);
    read_counter(CNT_SWEEPS, value);
    sweeps[1] = int'(value);

    // The DELETEs that waited, each of a bucket the first sweep emptied
    deletes  = seen_deletes;
    cmd_mode = READY_HIGH;
    wait_quiet();
    held     = seen_deletes - deletes;
    expected = (sweeps[1] - sweeps[0]) * (buckets - held);
    note($sformatf("deferral count: %0d buckets, %0d sweeps, %0d held DELETEs, SCAN_DEFERRED rose by %0d (%0d read 60 cycles after the last sweep), %0d expected",
                   buckets, sweeps[1] - sweeps[0], held, deferred[2] - deferred[0], deferred[1] - deferred[0],
                   expected));
    if (buckets < 4000 || sweeps[1] - sweeps[0] != 6 || held == 0 || held > 4)
      fail($sformatf("deferral count: %0d buckets, %0d sweeps and %0d held DELETEs, not the case set up",
                     buckets, sweeps[1] - sweeps[0], held));
    if (deferred[1] != deferred[2])
      fail($sformatf("SCAN_DEFERRED reads %0d 60 cycles after the sweep and %0d 9,000 cycles later", deferred[1],
                     deferred[2]));
    if (deferred[2] - deferred[0] != expected)
      fail($sformatf("SCAN_DEFERRED rose by %0d over %0d sweeps that left %0d buckets each", deferred[2] - deferred[0],
                     sweeps[1] - sweeps[0], buckets - held));
    check_counters(1'b0);
    drain();
  endtask

  // Flows in buckets 0 and 1 and in every bucket of rows 10 and 11 of banks 0 and 1, stamped in one epoch.
  // With cmd_ready low the first DELETEs hold every scanner lock, so the other buckets are refused their
  // lock or left unpicked in every sweep, past the epoch where their age would wrap. Their stamps must
  // then sit at the expiry boundary, so that they go within eight sweeps of cmd_ready rising. A sweep
  // clears about one bucket of a row when it reads the next row on schedule, so a row of four expired
  // buckets takes up to four sweeps.
  task automatic run_deferred_stamps();
    int          ids[$];
    int          stamp_epoch;
    int          now;
    int          left;
    int          sweeps [2];
    logic [31:0] value;

    max_cycles = 320000;
    power_on();
    configure(1, 100);
    write_register(REG_SCAN_CTRL, 0);
    for (int bucket = 0; bucket < 2; bucket++)
      for (int i = 0; i < 2; i++)
        ids.push_back(make_flow(bucket).id);
    for (int bank = 0; bank < 2; bank++)
      for (int row = 10; row < 12; row++)
        for (int sub = 0; sub < 4; sub++)
          ids.push_back(make_flow(row_bucket(bank, row, sub)).id);
    wait_epoch_advance();
    read_epoch(stamp_epoch);
    learn(ids, 2);
    read_epoch(now);
    if (now != stamp_epoch)
      fail($sformatf("deferred stamps: flows stamped in epochs %0d to %0d", stamp_epoch, now));

    // Sweeps from age 101 to age 264 with cmd_ready low
    wait_epochs(now, 101);
    read_counter(CNT_SWEEPS, value);
    sweeps[0] = int'(value);
    cmd_mode = READY_LOW;
    write_register(REG_SCAN_CTRL, 1);
    wait_epochs(now, 163);
    read_counter(CNT_SWEEPS, value);
    sweeps[1] = int'(value);
    if (sweeps[1] - sweeps[0] < 70)
      fail($sformatf("deferred stamps: %0d sweeps with cmd_ready low", sweeps[1] - sweeps[0]));

    cmd_mode = READY_HIGH;
    wait_sweeps(8, int'(20.0 * epoch_cycles()));
    left = 0;
    foreach (ids[i])
      if (in_table(ids[i]))
        left++;
    note($sformatf("deferred stamps: %0d sweeps with cmd_ready low, %0d of %0d flows left eight sweeps later",
                   sweeps[1] - sweeps[0], left, ids.size()));
    if (left > 0)
      fail($sformatf("%0d flows idle for 264 epochs and more left eight sweeps after cmd_ready rose", left));
    check_counters(1'b0);
  endtask

  // ===========================================================================
  // Software key check in the cycle of its entry's failure
  // ===========================================================================
  // F's pair is full, so every chain of F fails. A software INSERT of F merges into F's entry at each
  // gap after the miss, so that its key check lands on every cycle around the failure, and misses of F
  // follow it in every cycle. A check that writes the entry in the cycle of the failure revives it,
  // while the next miss of F finds no entry and allocates another: F then has two entries.
  task automatic sw_fail_race_trial(int bucket, int fold, int gap, output int most, output int failures);
    fle_flow flow;
    longint  start;

    flow = make_flow(bucket, fold);
    tag_view_tag = flow.tag;
    most = 0;
    offer_miss(flow.id, 0);
    step(gap);
    flow.change_action(rand32());
    send_insert(flow, 1'b1);
    start = cycle;
    while (!m1_view_software && cycle - start < 200)
      step();
    if (!m1_view_software) begin
      fail($sformatf("software failure race, gap %0d: the INSERT of flow %0d never reached M1", gap, flow.id));
      return;
    end
    for (int i = 0; i < 40; i++)
      offer_miss(flow.id, i);

    start = cycle;
    while (cycle - start < 400) begin
      step();
      most = tag_view_entries > most ? tag_view_entries : most;
    end
    wait_quiet();
    failures = flow.failures;
  endtask

  task automatic run_sw_fail_race();
    int      pair[$];
    string   doubled;
    int      bucket;
    int      fold;
    int      most;
    int      failures;
    fle_flow probe;

    if (!probe_bench) begin
      fail("this run needs the probe bench, which counts the entries of a tag");
      return;
    end

    max_cycles = 200000;
    power_on();
    configure(2, 120);
    write_register(REG_LINGER, 16);
    probe = fresh_flow();
    bucket = int'(probe.b0);
    fold = 1 + pick(2047);
    while (!pair_empty(bucket, bucket ^ fold))
      fold = 1 + pick(2047);
    fill_pair(bucket, fold, pair);
    wait_quiet();

    for (int gap = 0; gap < 48; gap++) begin
      sw_fail_race_trial(bucket, fold, gap, most, failures);
      if (failures == 0)
        fail($sformatf("software failure race, gap %0d: the flow never failed", gap));
      if (most > 1)
        doubled = {doubled, $sformatf(" %0d", gap)};
      note($sformatf("software failure race, gap %0d: %0d INSERT_FAIL, at most %0d entries of the flow", gap,
                     failures, most));
    end
    if (doubled != "")
      fail($sformatf("software failure race: the flow held two coalescing entries at gap%s", doubled));
  endtask

  // ===========================================================================
  // Software key check in the cycle of its entry's failure, at the ports
  // ===========================================================================
  // The race of sw_fail_race seen at the ports alone. The misses of F start one cycle after the INSERT
  // takes M1, which is 3 cycles after its last beat. A new entry of F is allocated only after F's
  // entry has failed, and its chain needs more than RACE_FAIL_SPACING cycles to fail, so two
  // INSERT_FAIL reports of F closer than that come from two entries of F at once.
  localparam int RACE_MISS_DELAY   = 4;
  localparam int RACE_FAIL_SPACING = 18;

  task automatic sw_fail_race_port_trial(int bucket, int fold, int gap, output int failures,
                                         output longint closest, output int most);
    fle_flow flow;
    longint  start;
    longint  accepted;
    longint  entered;

    flow = make_flow(bucket, fold);
    tag_view_tag = flow.tag;
    most = 0;
    offer_miss(flow.id, 0);
    step(gap);
    flow.change_action(rand32());
    send_insert(flow, 1'b1);
    while (host_in_queue.size() > 0)
      step();
    accepted = cycle;
    for (int i = 0; i < 40; i++)
      offer_miss(flow.id, RACE_MISS_DELAY + i);

    entered = -1;
    start = cycle;
    while (cycle - start < 400) begin
      step();
      if (m1_view_software && entered < 0)
        entered = cycle;
      most = tag_view_entries > most ? tag_view_entries : most;
    end
    wait_quiet();

    // The probe top also checks that the misses came after the INSERT
    if (probe_bench && (entered < 0 || entered - accepted >= RACE_MISS_DELAY))
      fail($sformatf("software failure race at the ports, gap %0d: INSERT in M1 %0d cycles after its last beat",
                     gap, entered < 0 ? entered : entered - accepted));

    failures = flow.failures;
    closest = -1;
    for (int i = 1; i < fail_cycles[flow.id].size(); i++)
      if (closest < 0 || fail_cycles[flow.id][i] - fail_cycles[flow.id][i - 1] < closest)
        closest = fail_cycles[flow.id][i] - fail_cycles[flow.id][i - 1];
  endtask

  // F's pair is full, so every entry of F fails and reports INSERT_FAIL
  task automatic run_sw_fail_race_ports();
    int      pair[$];
    string   doubled;
    int      bucket;
    int      fold;
    int      failures;
    int      most;
    longint  closest;
    fle_flow probe;

    max_cycles = 200000;
    power_on();
    configure(2, 120);
    write_register(REG_LINGER, 16);
    probe = fresh_flow();
    bucket = int'(probe.b0);
    fold = 1 + pick(2047);
    while (!pair_empty(bucket, bucket ^ fold))
      fold = 1 + pick(2047);
    fill_pair(bucket, fold, pair);
    wait_quiet();

    for (int gap = 0; gap < 48; gap++) begin
      sw_fail_race_port_trial(bucket, fold, gap, failures, closest, most);
      if (failures < 2)
        fail($sformatf("software failure race at the ports, gap %0d: %0d INSERT_FAIL, too few to judge", gap,
                       failures));
      if (closest >= 0 && closest < RACE_FAIL_SPACING)
        doubled = {doubled, $sformatf(" %0d", gap)};
      else if (most > 1)
        fail($sformatf("software failure race at the ports, gap %0d: two entries of the flow, reports %0d cycles apart",
                       gap, closest));
      note($sformatf("software failure race at the ports, gap %0d: %0d INSERT_FAIL, closest %0d cycles apart", gap,
                     failures, closest));
    end
    if (doubled != "")
      fail($sformatf("software failure race at the ports: INSERT_FAIL reports of one flow too close at gap%s",
                     doubled));
  endtask

  // ===========================================================================
  // INSERT_FAIL queue while the host holds host_out
  // ===========================================================================
  // READ of a counter whose READ_DATA may wait at a held host_out
  function automatic int send_counter_read(int counter_index);
    int index;
    index = reads_sent;
    reads_sent++;
    read_expect.push_back(8'(int'(REG_COUNT_BASE) + counter_index));
    send_beat({PKT_READ, 8'(int'(REG_COUNT_BASE) + counter_index), 48'd0}, 1'b1);
    return index;
  endfunction

  task automatic wait_fail_offered(string name, output longint offered);
    longint start;
    start = cycle;
    while (!(host_out_valid && host_out_data[63:56] == PKT_INSERT_FAIL) && cycle - start < 2000)
      step();
    offered = cycle;
    if (!(host_out_valid && host_out_data[63:56] == PKT_INSERT_FAIL))
      fail($sformatf("%s: no INSERT_FAIL offered at host_out", name));
  endtask

  function automatic int count_inserted(int ids[$]);
    int count;
    count = 0;
    foreach (ids[i])
      if (in_table(ids[i]))
        count++;
    return count;
  endfunction

  // A flow of a full pair fails at KICK_LIMIT 0 while host_out_ready is held low. The inserts into
  // buckets with room behind it must go on at the rate of the throughput table, and INSERT_FAILED must
  // count the failure while its report waits. Two failures then fill the queue of 2 reports while the
  // last beat of an earlier report holds the output register, so a third waits in the inserter with the
  // inserts behind it until the fourth transfer at host_out loads the oldest report's fourth beat. A
  // core reset then empties the queue.
  task automatic run_fail_queue();
    int          pair[$];
    int          room_ids[$];
    int          behind_ids[$];
    int          avoid[$];
    bit          room[int];
    fle_flow     failing[$];
    fle_flow     probe;
    int          bucket;
    int          fold;
    int          read_index;
    int          inserted;
    int          fails;
    longint      offered;
    longint      first;
    longint      last;
    real         mean;
    logic [31:0] value;

    max_cycles = 40000;
    power_on();
    configure(3, 120);
    write_register(REG_SCAN_CTRL, 0);
    write_register(REG_LINGER, 8);
    probe = fresh_flow();
    bucket = int'(probe.b0);
    fold = 1 + pick(2047);
    while (!pair_empty(bucket, bucket ^ fold))
      fold = 1 + pick(2047);
    fill_pair(bucket, fold, pair);
    write_register(REG_KICK_LIMIT, 0);
    wait_quiet();
    read_counter(CNT_INSERT_FAILED, value);
    fails = int'(value);

    // One report waits at the held port, 20 room inserts follow 40 cycles later
    host_out_mode = READY_LOW;
    failing.push_back(make_flow(bucket, fold));
    offer_miss(failing[0].id, 0);
    wait_fail_offered("room inserts", offered);
    avoid.push_back(bucket);
    room_flows(room_ids, room, 20, avoid);
    step(40);
    foreach (room_ids[i]) begin
      flows[room_ids[i]].first_offer = cycle + i;
      offer_miss(room_ids[i], i);
    end
    step(60);
    read_index = send_counter_read(CNT_INSERT_FAILED);
    while (cycle - offered < 2000)
      step();
    inserted = count_inserted(room_ids);
    first = NEVER;
    last = 0;
    foreach (room_ids[i])
      if (in_table(room_ids[i])) begin
        first = flows[room_ids[i]].insert_cycle < first ? flows[room_ids[i]].insert_cycle : first;
        last = flows[room_ids[i]].insert_cycle > last ? flows[room_ids[i]].insert_cycle : last;
      end
    mean = inserted > 1 ? real'(last - first) / real'(inserted - 1) : 0.0;
    note($sformatf("INSERT_FAIL held at host_out for %0d cycles: %0d of %0d room inserts, %0.2f cycles each",
                   cycle - offered, inserted, room_ids.size(), mean));
    $display("FIGURE insert_cycles_behind_held_fail %0.2f", mean);
    if (inserted != room_ids.size())
      fail($sformatf("%0d of %0d room inserts done while an INSERT_FAIL waited %0d cycles at host_out", inserted,
                     room_ids.size(), cycle - offered));
    else if (mean > 4.0)
      fail($sformatf("room inserts behind a held INSERT_FAIL took %0.2f cycles each", mean));
    host_out_mode = READY_HIGH;
    wait_reads(read_index + 1);
    note($sformatf("INSERT_FAILED read 100 cycles after the report was offered: %0d, %0d before the failure",
                   read_values[read_index], fails));
    if (int'(read_values[read_index]) != fails + 1)
      fail($sformatf("INSERT_FAILED read while its report waited at host_out is %0d, expected %0d",
                     read_values[read_index], fails + 1));
    wait_quiet();
    if (failing[0].failures != 1)
      fail($sformatf("flow %0d reported failed %0d times", failing[0].id, failing[0].failures));
    check_learned(room_ids);
    check_counters(1'b0);

    // Full queue behind the last beat of a report that has left it: the third failure and the inserts
    // behind it wait for the fourth transfer
    read_counter(CNT_INSERT_FAILED, value);
    fails = int'(value);
    host_out_mode = READY_LOW;
    failing.push_back(make_flow(bucket, fold));
    offer_miss(failing[1].id, 0);
    wait_fail_offered("full queue", offered);
    host_out_pulses = 3;
    step(20);
    for (int i = 0; i < 3; i++) begin
      failing.push_back(make_flow(bucket, fold));
      offer_miss(failing[failing.size() - 1].id, 8 * i);
    end
    step(200);
    avoid.delete();
    avoid.push_back(bucket);
    foreach (room_ids[i])
      avoid.push_back(int'(flows[room_ids[i]].b0));
    room_flows(behind_ids, room, 8, avoid);
    foreach (behind_ids[i]) begin
      flows[behind_ids[i]].first_offer = cycle + i;
      offer_miss(behind_ids[i], i);
    end
    step(300);
    inserted = count_inserted(behind_ids);
    note($sformatf("INSERT_FAIL queue full: %0d of %0d room inserts behind the third failure", inserted,
                   behind_ids.size()));
    if (inserted != 0)
      fail($sformatf("%0d room inserts passed a failure that found the INSERT_FAIL queue full", inserted));
    host_out_pulses = 3;
    step(200);
    inserted = count_inserted(behind_ids);
    note($sformatf("3 transfers at host_out: %0d of %0d room inserts behind the third failure", inserted,
                   behind_ids.size()));
    if (inserted != 0)
      fail($sformatf("%0d room inserts passed a full INSERT_FAIL queue after 3 transfers", inserted));
    host_out_pulses = 1;
    step(200);
    inserted = count_inserted(behind_ids);
    read_index = send_counter_read(CNT_INSERT_FAILED);
    step(20);
    note($sformatf("4 transfers at host_out: %0d of %0d room inserts behind the third failure", inserted,
                   behind_ids.size()));
    if (inserted != behind_ids.size())
      fail($sformatf("%0d of %0d room inserts done 200 cycles after the fourth transfer", inserted,
                     behind_ids.size()));
    host_out_mode = READY_HIGH;
    wait_reads(read_index + 1);
    if (int'(read_values[read_index]) != fails + 4)
      fail($sformatf("INSERT_FAILED reads %0d with four failures queued or sent, expected %0d",
                     read_values[read_index], fails + 4));
    wait_quiet();
    for (int i = 1; i < 5; i++)
      if (failing[i].failures != 1)
        fail($sformatf("flow %0d reported failed %0d times", failing[i].id, failing[i].failures));
    check_learned(behind_ids);
    check_counters(1'b0);

    // Core reset with two reports queued and a third failure waiting
    host_out_mode = READY_LOW;
    for (int i = 0; i < 3; i++) begin
      failing.push_back(make_flow(bucket, fold));
      offer_miss(failing[failing.size() - 1].id, 8 * i);
    end
    wait_fail_offered("core reset", offered);
    step(200);
    core_reset(RESET_LOW_CYCLES, 1'b0);
    host_out_mode = READY_HIGH;
    bring_up();
    wait_quiet();
    note($sformatf("%0d INSERT_FAIL packets after a core reset with the queue full", seen_fails));
    if (seen_fails != 0)
      fail($sformatf("%0d INSERT_FAIL packets left over from before a core reset", seen_fails));
    for (int i = 5; i < 8; i++)
      if (failing[i].failures != 0)
        fail($sformatf("flow %0d reported failed across a core reset", failing[i].id));
    check_counters(1'b0);
  endtask

  // ===========================================================================
  // A failed insert among inserts that hold locks
  // ===========================================================================
  // Two flows of a full pair fail at KICK_LIMIT 0 in a stream of 24 room inserts, one miss a cycle
  // (26 misses, within the window of 32 entries), so that inserts ahead of it hold locks that wait for their release and inserts behind it
  // take theirs. The failure drops only its own locks: every room insert is released in turn, and with
  // LINGER 0 its entry is free at once. After a drain sweep has deleted them, a miss of each room flow
  // must insert it again; an entry that was never released would take the miss and leave the flow out.
  task automatic run_abort_others();
    int      pair[$];
    int      room_ids[$];
    int      avoid[$];
    bit      room[int];
    fle_flow probe;
    fle_flow failing[$];
    int      bucket;
    int      fold;
    int      relearned;

    max_cycles = 60000;
    power_on();
    configure(2, 120);
    write_register(REG_SCAN_CTRL, 0);
    write_register(REG_LINGER, 0);
    probe = fresh_flow();
    bucket = int'(probe.b0);
    fold = 1 + pick(2047);
    while (!pair_empty(bucket, bucket ^ fold))
      fold = 1 + pick(2047);
    fill_pair(bucket, fold, pair);
    write_register(REG_KICK_LIMIT, 0);
    wait_quiet();

    avoid.push_back(bucket);
    room_flows(room_ids, room, 24, avoid);
    for (int i = 0; i < 2; i++)
      failing.push_back(make_flow(bucket, fold));
    foreach (room_ids[i]) begin
      offer_miss(room_ids[i], i);
      if (i % 12 == 8)
        offer_miss(failing[i / 12].id, i);
    end
    wait_quiet();
    foreach (failing[i])
      if (failing[i].failures != 1)
        fail($sformatf("failed insert among room inserts: flow %0d reported failed %0d times", failing[i].id,
                       failing[i].failures));
    check_learned(room_ids);

    drain();
    if (count_inserted(room_ids) != 0)
      fail($sformatf("failed insert among room inserts: %0d room flows left after the drain",
                     count_inserted(room_ids)));
    write_register(REG_IDLE_TIMEOUT, 120);
    write_register(REG_SCAN_CTRL, 0);
    foreach (room_ids[i])
      offer_miss(room_ids[i], i);
    wait_quiet();
    relearned = count_inserted(room_ids);
    note($sformatf("failed inserts among room inserts: %0d failures, %0d of %0d room flows inserted again after the drain",
                   failing.size(), relearned, room_ids.size()));
    if (relearned != room_ids.size())
      fail($sformatf("failed inserts among room inserts: %0d of %0d room flows not inserted again after the drain",
                     room_ids.size() - relearned, room_ids.size()));
    check_counters(1'b0);
  endtask

  // ===========================================================================
  // LOCK_TIMING written just after a kick chain
  // ===========================================================================
  // Table-0 bucket X holds four flows whose table-1 buckets are empty, and table-1 bucket Y four flows
  // of the pair (X, Y). A new flow of the pair must move one flow of X to table 1 and take its slot.
  task automatic apply_corner(int avoid[$], output int bucket, output fle_flow newcomer);
    int fold;
    int targets[$];

    do begin
      bucket = pick(2048);
      fold   = 1 + pick(2047);
    end while (!pair_empty(bucket, bucket ^ fold) || bucket inside {avoid});

    targets.push_back(bucket ^ fold);
    while (targets.size() < 5) begin
      int mover_fold;
      int target;
      mover_fold = 1 + pick(2047);
      target     = bucket ^ mover_fold;
      if (target inside {targets} || table_model.bucket_fill(2048 + target) != 0
          || view_model.bucket_fill(2048 + target) != 0)
        continue;
      targets.push_back(target);
      learn_one(make_flow(bucket, mover_fold).id);
    end
    for (int i = 0; i < 4; i++)
      learn_one(make_flow(bucket, fold).id);
    newcomer = make_flow(bucket, fold);

    if (table_model.bucket_fill(bucket) != 4 || table_model.bucket_fill(2048 + (bucket ^ fold)) != 4)
      fail($sformatf("apply write: pair %0d and %0d holds %0d and %0d flows, not 4 and 4", bucket, bucket ^ fold,
                     table_model.bucket_fill(bucket), table_model.bucket_fill(2048 + (bucket ^ fold))));
  endtask

  // Bound on the seven followers, from the first miss. A room insert sends its INSERT about 20 cycles
  // after its miss and the rest follow one every 4 cycles. The second chain reads its victim's bucket
  // and is decided once the inserts ahead of it are applied, about 45 cycles after its miss, which is
  // 50 cycles from the first miss. 300 cycles is six times that.
  localparam int APPLY_WRITE_BOUND = 300;

  // The chain's INSERT is accepted at cycle a, the WRITE of LOCK_TIMING is transferred at a + offset,
  // and the seven followers miss from a + 5 on: six flows into buckets with room, then a second corner.
  task automatic apply_write_trial(string name, logic [31:0] initial_timing, logic [31:0] timing, int offset);
    int          avoid[$];
    int          none[$];
    int          room_ids[$];
    int          followers[$];
    bit          room[int];
    int          first_bucket;
    int          second_bucket;
    int          moves;
    int          done;
    int          pending;
    longint      accepted;
    longint      written;
    longint      start;
    longint      first_room;
    longint      last_room;
    logic [31:0] value;
    fle_flow     first_new;
    fle_flow     second_new;

    power_on();
    configure(1, 127);
    cmd_mode = READY_HIGH;
    write_register(REG_SCAN_CTRL, 0);
    write_register(REG_KICK_LIMIT, 1);
    write_register(REG_LINGER, 12);
    write_register(REG_LOCK_TIMING, initial_timing);
    read_register(REG_LOCK_TIMING, value);

    // Two corners and six room flows
    apply_corner(none, first_bucket, first_new);
    avoid.push_back(first_bucket);
    apply_corner(avoid, second_bucket, second_new);
    avoid.push_back(second_bucket);
    room_flows(room_ids, room, 6, avoid);
    followers = room_ids;
    followers.push_back(second_new.id);
    wait_quiet(40);

    // Chain of the first corner
    moves = seen_moves;
    offer_miss(first_new.id, 0);
    start = cycle;
    while (first_new.inserts == 0 && first_new.failures == 0 && cycle - start < 1000)
      step();
    if (first_new.inserts == 0 || seen_moves - moves != 1 || table_model.find(first_new.id) >> 2 != first_bucket) begin
      fail($sformatf("apply write, %s: flow %0d made %0d moves and sits at %0d, not one move into bucket %0d, so the trial is not judged",
                     name, first_new.id, seen_moves - moves, table_model.find(first_new.id), first_bucket));
      return;
    end
    accepted = first_new.insert_cycle;

    // WRITE on host_in, counted from the INSERT's transfer
    step(int'(accepted) + offset - 1 - int'(cycle));
    send_write(REG_LOCK_TIMING, timing);
    step();
    written = host_in_taken;
    if (written != accepted + offset)
      fail($sformatf("apply write, %s: WRITE transferred at a + %0d, not a + %0d, so the trial is not judged", name,
                     written - accepted, offset));
    foreach (followers[i])
      offer_miss(followers[i], int'(accepted + 5 - cycle));
    read_register(REG_LOCK_TIMING, value);

    // Every follower inserted or reported within the bound
    forever begin
      pending = 0;
      foreach (followers[i])
        if (!in_table(followers[i]) && flows[followers[i]].failures == 0)
          pending++;
      if (pending == 0 || cycle > accepted + 5 + APPLY_WRITE_BOUND)
        break;
      step();
    end
    done = int'(cycle - accepted);
    foreach (followers[i])
      if (!in_table(followers[i]) && flows[followers[i]].failures == 0)
        fail($sformatf("apply write, %s: flow %0d, missed at a + %0d, neither inserted nor reported failed by a + %0d (chain INSERT at %0d)",
                       name, followers[i], flows[followers[i]].first_offer - accepted, done, accepted));
    if (pending > 0)
      return;

    // Room insert rate, as in the insert_rate run
    first_room = NEVER;
    last_room  = 0;
    foreach (room_ids[i]) begin
      if (flows[room_ids[i]].insert_cycle < first_room)
        first_room = flows[room_ids[i]].insert_cycle;
      if (flows[room_ids[i]].insert_cycle > last_room)
        last_room = flows[room_ids[i]].insert_cycle;
    end
    note($sformatf("apply write, %s: chain INSERT at %0d, WRITE at a + %0d, followers done by a + %0d, room INSERTs from a + %0d to a + %0d",
                   name, accepted, written - accepted, done, first_room - accepted, last_room - accepted));
    if (real'(last_room - first_room) / real'(room_ids.size() - 1) > 4.0)
      fail($sformatf("apply write, %s: %0.2f cycles per room insert", name,
                     real'(last_room - first_room) / real'(room_ids.size() - 1)));
    check_learned(followers);
    check_counters(1'b0);
  endtask

  // APPLY_CYCLES lowered while the chain's commands are being applied, then two controls: a raise in
  // the same cycle and a lowering once the INSERT is applied
  task automatic run_apply_write();
    max_cycles = 80000;
    apply_write_trial("4 to 1 at a + 1", 32'h0000_0408, 32'h0000_0108, 1);
    apply_write_trial("4 to 3 at a + 1", 32'h0000_0408, 32'h0000_0308, 1);
    apply_write_trial("4 to 2 at a + 2", 32'h0000_0408, 32'h0000_0208, 2);
    apply_write_trial("2 to 4 at a + 1", 32'h0000_0208, 32'h0000_0708, 1);
    apply_write_trial("4 to 1 at a + 3", 32'h0000_0408, 32'h0000_0108, 3);
  endtask
