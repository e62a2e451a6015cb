# -----------------------------------------------------------------------------
# bench.patch : pinned ageing cases and model, revision eco2
# -----------------------------------------------------------------------------
diff --git a/model/fle_model.sv b/model/fle_model.sv
index a1ef0b2..ca3c24b 100644
--- a/model/fle_model.sv
+++ b/model/fle_model.sv
@@ -222,6 +222,16 @@ package fle_model;
       return "";
     endfunction
 
+    // Occupied slots that age, which excludes every pinned one
+    function int ageing();
+      int count;
+      count = 0;
+      foreach (slot_flow[i])
+        if (slot_flow[i] >= 0 && !slot_pinned[i])
+          count++;
+      return count;
+    endfunction
+
     // DELETE empties every slot of the mask
     function void delete_slots(int bucket, logic [3:0] mask);
       for (int s = 0; s < 4; s++) begin
@@ -315,8 +325,8 @@ package fle_model;
     return (epoch_now - stamp) & 255;
   endfunction
 
-  function automatic bit expired(int epoch_now, int stamp, int idle_timeout);
-    return age(epoch_now, stamp) >= idle_timeout;
+  function automatic bit expired(int epoch_now, int stamp, int idle_timeout, bit pinned = 1'b0);
+    return !pinned && age(epoch_now, stamp) >= idle_timeout;
   endfunction
 
 endpackage
diff --git a/tb/balkhash_fle_tb.sv b/tb/balkhash_fle_tb.sv
index 11ea561..2d7e608 100644
--- a/tb/balkhash_fle_tb.sv
+++ b/tb/balkhash_fle_tb.sv
@@ -195,6 +195,11 @@ module balkhash_fle_tb;
   int               host_out_pulses = 0;
   int               storm_length = 100000;
   int               pinned_expect[int];
+
+  // Bucket pair queried in every cycle while holds are on, and its hold answers
+  int               watch_bucket0 = -1;
+  int               watch_bucket1 = -1;
+  int               watch_holds = 0;
   longint           survivor_flagged[int];
 
   // Miss stream of the lookup model
@@ -537,6 +542,11 @@ module balkhash_fle_tb;
     if (!holds_on)
       return;
     hold_q_valid = 1'b1;
+    if (watch_bucket0 >= 0) begin
+      hold_q_bucket0 = 11'(watch_bucket0);
+      hold_q_bucket1 = 11'(watch_bucket1);
+      return;
+    end
 
     // Flows on the way into the table, in turn
     for (int tries = 0; tries < query_focus.size(); tries++) begin
@@ -818,6 +828,8 @@ module balkhash_fle_tb;
             continue;
           end
           flow = flows[table_model.slot_flow[bucket * 4 + s]];
+          if (table_model.slot_pinned[bucket * 4 + s])
+            fail($sformatf("DELETE of pinned flow %0d at location %0d", flow.id, bucket * 4 + s));
           check_early_expiry(flow);
           flow.expiries++;
           flow.delete_cycle = cycle;
@@ -992,6 +1004,8 @@ module balkhash_fle_tb;
         fail($sformatf("hold answer 0 for bucket %0d queried at %0d inside its lock window %0d to %0d",
                        buckets[i], query.cycle, lock_start[buckets[i]], lock_end[buckets[i]]));
     end
+    if (hold && int'(query.bucket0) == watch_bucket0 && int'(query.bucket1) == watch_bucket1)
+      watch_holds++;
     answers.push_back('{cycle: query.cycle, bucket0: query.bucket0, bucket1: query.bucket1, hold: hold});
     if (answers.size() > 40)
       void'(answers.pop_front());
@@ -1501,7 +1515,7 @@ module balkhash_fle_tb;
     end
   endtask
 
-  // Sweep with a timeout of one epoch: the deletes must empty the model exactly
+  // Sweep with a timeout of one epoch: the deletes must empty the model of every flow but the pinned ones
   task automatic drain();
     longint start;
     stream_on = 1'b0;
@@ -1513,23 +1527,25 @@ module balkhash_fle_tb;
     write_register(REG_SCAN_CTRL, 1);
     write_register(REG_IDLE_TIMEOUT, 1);
     start = cycle;
-    while (table_model.occupied > 0 && cycle - start < longint'(4.0 * epoch_cycles()) + 4096) begin
+    while (table_model.ageing() > 0 && cycle - start < longint'(4.0 * epoch_cycles()) + 4096) begin
       int deletes;
       deletes = seen_deletes;
       step(64);
       if (seen_deletes != deletes)
         start = cycle;
     end
-    if (table_model.occupied > 0) begin
+    if (table_model.ageing() > 0) begin
       int shown;
       shown = 0;
       foreach (table_model.slot_flow[i])
-        if (table_model.slot_flow[i] >= 0 && shown < 4) begin
+        if (table_model.slot_flow[i] >= 0 && !table_model.slot_pinned[i] && shown < 4) begin
           fail($sformatf("flow %0d at location %0d survives the drain sweep", table_model.slot_flow[i], i));
           shown++;
         end
-      fail($sformatf("%0d flows left after the drain", table_model.occupied));
+      fail($sformatf("%0d unpinned flows left after the drain", table_model.ageing()));
     end
+    if (table_model.occupied > 0)
+      note($sformatf("%0d pinned flows stay after the drain", table_model.occupied));
     wait_quiet();
   endtask
 
@@ -1629,6 +1645,8 @@ module balkhash_fle_tb;
     wait (run_start);
     if (test_name == "sweeps") begin
       run_sweeps();
+      next_part();
+      run_pinned_ageing();
       finish_run();
     end
   end
@@ -1681,6 +1699,8 @@ module balkhash_fle_tb;
     wait (run_start);
     if (test_name == "expiry_race") begin
       run_expiry_race();
+      next_part();
+      run_pinned_race();
       finish_run();
     end
   end
diff --git a/tb/balkhash_fle_tests.svh b/tb/balkhash_fle_tests.svh
index a35eccb..32782e8 100644
--- a/tb/balkhash_fle_tests.svh
+++ b/tb/balkhash_fle_tests.svh
@@ -111,7 +111,7 @@
     period = epoch_cycles();
     foreach (table_model.slot_flow[i]) begin
       fle_flow flow;
-      if (table_model.slot_flow[i] < 0)
+      if (table_model.slot_flow[i] < 0 || table_model.slot_pinned[i])
         continue;
       flow = flows[table_model.slot_flow[i]];
       late = real'(cycle - last_use(flow)) / period;
@@ -992,6 +992,219 @@
     ageing_checks();
   endtask
 
+  // ===========================================================================
+  // Pinned flows never age
+  // ===========================================================================
+  // Software inserts of the flows, each placed in its b0
+  task automatic place_by_software(int ids[$], bit pinned);
+    foreach (ids[i])
+      send_insert(flows[ids[i]], pinned);
+    while (host_in_queue.size() > 0)
+      step();
+    wait_quiet();
+    foreach (ids[i])
+      if (table_model.find(ids[i]) >> 2 != int'(flows[ids[i]].b0))
+        fail($sformatf("software flow %0d at location %0d, not in its b0 %0d", ids[i], table_model.find(ids[i]),
+                       flows[ids[i]].b0));
+  endtask
+
+  task automatic run_pinned_ageing();
+    int          one[$];
+    int          quad[$];
+    int          bank_ids[$];
+    fle_flow     kept;
+    fle_flow     aged;
+    int          bucket;
+    int          deletes;
+    int          left;
+    logic [31:0] deferred [2];
+    logic [31:0] sweeps [2];
+
+    max_cycles = 150000;
+    power_on();
+    configure(2, 100);
+
+    // A pinned and an unpinned flow share a bucket of bank 1, and four pinned flows fill another, whose
+    // pair is queried in every cycle. With an idle timeout of 1 only the unpinned flow may go, and no
+    // sweep may lock the pinned bucket.
+    do
+      kept = make_flow(1024 + pick(1024));
+    while (!pair_empty(int'(kept.b0), int'(kept.b1())));
+    one.push_back(kept.id);
+    place_by_software(one, 1'b1);
+    aged = make_flow(int'(kept.b0));
+    learn_one(aged.id);
+    do begin
+      bucket = 1024 + pick(1024);
+      quad.delete();
+      for (int i = 0; i < 4; i++)
+        quad.push_back(make_flow(bucket).id);
+    end while (!pair_empty(bucket, int'(flows[quad[0]].b1())));
+    place_by_software(quad, 1'b1);
+    watch_bucket0 = bucket;
+    watch_bucket1 = int'(flows[quad[0]].b1());
+    watch_holds   = 0;
+
+    read_counter(CNT_SCAN_DEFERRED, deferred[0]);
+    read_counter(CNT_SWEEPS, sweeps[0]);
+    deletes  = seen_deletes;
+    holds_on = 1'b1;
+    write_register(REG_IDLE_TIMEOUT, 1);
+    step(int'(5.0 * epoch_cycles()));
+    holds_on      = 1'b0;
+    watch_bucket0 = -1;
+    watch_bucket1 = -1;
+    step(8);
+    read_counter(CNT_SCAN_DEFERRED, deferred[1]);
+    read_counter(CNT_SWEEPS, sweeps[1]);
+    note($sformatf("pinned bucket: %0d sweeps, %0d deletes, %0d hold answers for the pair %0d and %0d",
+                   sweeps[1] - sweeps[0], seen_deletes - deletes, watch_holds, bucket, flows[quad[0]].b1()));
+    if (sweeps[1] - sweeps[0] < 4)
+      fail($sformatf("only %0d sweeps in five epochs", sweeps[1] - sweeps[0]));
+    if (aged.expiries != 1 || seen_deletes - deletes != 1 || deferred[1] != deferred[0])
+      fail($sformatf("unpinned flow %0d beside pinned flow %0d deleted %0d times, %0d deletes, %0d deferred",
+                     aged.id, kept.id, aged.expiries, seen_deletes - deletes, deferred[1] - deferred[0]));
+    if (!in_table(kept.id))
+      fail($sformatf("pinned flow %0d left the table", kept.id));
+    foreach (quad[i])
+      if (!in_table(quad[i]))
+        fail($sformatf("pinned flow %0d left the table", quad[i]));
+    if (watch_holds > 0)
+      fail($sformatf("%0d hold answers 1 for the bucket of four pinned flows, which a sweep locked", watch_holds));
+
+    // Every slot of bank 0 pinned and then expired. The sweep takes no lock, deletes nothing and keeps
+    // its bound. Successive inserts go to different buckets, so that none waits for a lock.
+    write_register(REG_IDLE_TIMEOUT, 100);
+    for (int s = 0; s < 4; s++)
+      for (int b = 0; b < 1024; b++)
+        bank_ids.push_back(make_flow(b).id);
+    place_by_software(bank_ids, 1'b1);
+    left = 0;
+    for (int b = 0; b < 1024; b++)
+      left += table_model.bucket_fill(b);
+    if (left != 4096)
+      fail($sformatf("bank 0 holds %0d flows, not 4096", left));
+    read_counter(CNT_SCAN_DEFERRED, deferred[0]);
+    read_counter(CNT_SWEEPS, sweeps[0]);
+    deletes = seen_deletes;
+    write_register(REG_IDLE_TIMEOUT, 1);
+    sweep_cycles_max = 0;
+    track_sweep(int'(4.0 * epoch_cycles()));
+    read_counter(CNT_SCAN_DEFERRED, deferred[1]);
+    read_counter(CNT_SWEEPS, sweeps[1]);
+    $display("FIGURE pinned_bank_sweep_cycles %0d", sweep_cycles_max);
+    note($sformatf("bank 0 full of pinned flows: %0d sweeps of at most %0d cycles, %0d deletes, %0d deferred",
+                   sweeps[1] - sweeps[0], sweep_cycles_max, seen_deletes - deletes, deferred[1] - deferred[0]));
+    if (sweeps[1] - sweeps[0] < 3 || sweep_cycles_max == 0)
+      fail($sformatf("%0d sweeps over the pinned bank, longest %0d cycles", sweeps[1] - sweeps[0], sweep_cycles_max));
+    if (seen_deletes != deletes || deferred[1] != deferred[0])
+      fail($sformatf("pinned bank: %0d deletes and %0d deferred buckets", seen_deletes - deletes,
+                     deferred[1] - deferred[0]));
+    left = 0;
+    foreach (bank_ids[i])
+      left += in_table(bank_ids[i]);
+    if (left != bank_ids.size())
+      fail($sformatf("%0d of %0d pinned flows of bank 0 left the table", bank_ids.size() - left, bank_ids.size()));
+    check_counters(1'b0);
+    drain();
+  endtask
+
+  // A software insert pins a flow of rows 0 to 7, which missed just before an epoch advance, at an offset
+  // from that advance while the flow's entry lingers. The idle timeout is 1, so the sweep that the advance
+  // starts finds the flow expired. The pin lands before the sweep read, between the read and the locked
+  // clear (the lock is refused and the bucket deferred), or after the clear (the flow is deleted and the
+  // software record inserts it again). The flow must stay from then on. One epoch later a flow that
+  // software inserted pinned is unpinned at the same offset, and must go by the sweep after.
+  task automatic run_pinned_race();
+    int          pins[$];
+    int          unpins[$];
+    longint      unpin_due[int];
+    longint      origin;
+    real         period;
+    int          outcome [3];
+    int          trials;
+
+    max_cycles = 200000;
+    power_on();
+    configure(2, 120);
+    write_register(REG_LINGER, 250);
+    write_register(REG_IDLE_TIMEOUT, 1);
+    period  = epoch_cycles();
+    outcome = '{0, 0, 0};
+    trials  = 16;
+    wait_epoch_advance();
+    origin = cycle;
+
+    for (int trial = 0; trial < trials; trial++) begin
+      fle_flow     flow;
+      longint      advance;
+      int          offset;
+      logic [31:0] deferred [2];
+      offset = -24 + 3 * trial;
+
+      // Pin
+      advance = origin + longint'(real'(2 * trial + 2) * period);
+      do
+        flow = make_flow(pick(32));
+      while (!pair_empty(int'(flow.b0), int'(flow.b1())));
+      pins.push_back(flow.id);
+      read_counter(CNT_SCAN_DEFERRED, deferred[0]);
+      step(int'(advance - 100 - cycle));
+      offer_miss(flow.id, 0);
+      step(int'(advance + offset - cycle));
+      send_insert(flow, 1'b1);
+      step(400);
+      read_counter(CNT_SCAN_DEFERRED, deferred[1]);
+      if (flow.expiries > 0) begin
+        outcome[2]++;
+        seen_reinserts++;
+      end else if (deferred[1] != deferred[0]) begin
+        outcome[1]++;
+      end else begin
+        outcome[0]++;
+      end
+      if (!in_table(flow.id) || !table_model.slot_pinned[table_model.find(flow.id)])
+        fail($sformatf("pin race, offset %0d: flow %0d not pinned in the table", offset, flow.id));
+      if (verbose)
+        note($sformatf("pin race, offset %0d: flow %0d deleted %0d times, %0d deferred", offset, flow.id,
+                       flow.expiries, deferred[1] - deferred[0]));
+
+      // Unpin
+      advance = advance + longint'(period);
+      do
+        flow = make_flow(1024 + pick(32));
+      while (!pair_empty(int'(flow.b0), int'(flow.b1())));
+      unpins.push_back(flow.id);
+      unpin_due[flow.id] = advance + longint'(period) + 300;
+      step(int'(advance - 100 - cycle));
+      send_insert(flow, 1'b1);
+      step(int'(advance + offset - cycle));
+      flow.change_action(rand32());
+      send_insert(flow, 1'b0);
+      step(200);
+    end
+    step(int'(period) + 400);
+
+    foreach (pins[i])
+      if (!in_table(pins[i]))
+        fail($sformatf("pin race: flow %0d left the table", pins[i]));
+    foreach (unpins[i]) begin
+      fle_flow flow;
+      flow = flows[unpins[i]];
+      if (flow.expiries != 1 || flow.delete_cycle > unpin_due[flow.id])
+        fail($sformatf("unpin race: flow %0d deleted %0d times, last at %0d, due by %0d", flow.id, flow.expiries,
+                       flow.delete_cycle, unpin_due[flow.id]));
+    end
+    $display("FIGURE pin_race_before_read %0d", outcome[0]);
+    $display("FIGURE pin_race_between_read_and_clear %0d", outcome[1]);
+    $display("FIGURE pin_race_after_clear %0d", outcome[2]);
+    if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0)
+      fail($sformatf("pin race trials did not land in every interval: %0d before, %0d between, %0d after",
+                     outcome[0], outcome[1], outcome[2]));
+    check_counters(1'b0);
+    drain();
+  endtask
+
   // ===========================================================================
   // Random ready on both output ports, registers and malformed packets
   // ===========================================================================
