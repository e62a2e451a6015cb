# -----------------------------------------------------------------------------
# bench.patch : software key check against a failing entry, revision eco3
# -----------------------------------------------------------------------------
diff --git a/tb/balkhash_fle_tb.sv b/tb/balkhash_fle_tb.sv
index aca5b63..2cae0f5 100644
--- a/tb/balkhash_fle_tb.sv
+++ b/tb/balkhash_fle_tb.sv
@@ -269,6 +269,7 @@ module balkhash_fle_tb;
   int               seen_deletes = 0;
   int               seen_reports = 0;
   int               seen_fails = 0;
+  longint           fail_cycles[int][$];
   int               seen_host_errors = 0;
   int               in_beats = 0;
   logic [7:0]       in_kind = '0;
@@ -947,6 +948,7 @@ module balkhash_fle_tb;
           fail($sformatf("INSERT_FAIL of flow %0d that is in the table", flow.id));
         flow.failures++;
         flow.first_offer = -1;
+        fail_cycles[flow.id].push_back(cycle);
         seen_fails++;
       end
 
@@ -1714,6 +1716,8 @@ module balkhash_fle_tb;
       run_sw_order();
       next_part();
       run_sw_requeue();
+      next_part();
+      run_sw_fail_race_ports();
       finish_run();
     end
   end
diff --git a/tb/balkhash_fle_tests.svh b/tb/balkhash_fle_tests.svh
index 9cd2b9d..0e011a3 100644
--- a/tb/balkhash_fle_tests.svh
+++ b/tb/balkhash_fle_tests.svh
@@ -3593,3 +3593,96 @@
     if (doubled != "")
       fail($sformatf("software failure race: the flow held two coalescing entries at gap%s", doubled));
   endtask
+
+  // ===========================================================================
+  // Software key check in the cycle of its entry's failure, at the ports
+  // ===========================================================================
+  // The race of sw_fail_race seen at the ports alone. The misses of F start one cycle after the INSERT
+  // takes M1, which is 3 cycles after its last beat. A new entry of F is allocated only after F's
+  // entry has failed, and its chain needs more than RACE_FAIL_SPACING cycles to fail, so two
+  // INSERT_FAIL reports of F closer than that come from two entries of F at once.
+  localparam int RACE_MISS_DELAY   = 4;
+  localparam int RACE_FAIL_SPACING = 18;
+
+  task automatic sw_fail_race_port_trial(int bucket, int fold, int gap, output int failures,
+                                         output longint closest, output int most);
+    fle_flow flow;
+    longint  start;
+    longint  accepted;
+    longint  entered;
+
+    flow = make_flow(bucket, fold);
+    tag_view_tag = flow.tag;
+    most = 0;
+    offer_miss(flow.id, 0);
+    step(gap);
+    flow.change_action(rand32());
+    send_insert(flow, 1'b1);
+    while (host_in_queue.size() > 0)
+      step();
+    accepted = cycle;
+    for (int i = 0; i < 40; i++)
+      offer_miss(flow.id, RACE_MISS_DELAY + i);
+
+    entered = -1;
+    start = cycle;
+    while (cycle - start < 400) begin
+      step();
+      if (m1_view_software && entered < 0)
+        entered = cycle;
+      most = tag_view_entries > most ? tag_view_entries : most;
+    end
+    wait_quiet();
+
+    // The probe top also checks that the misses came after the INSERT
+    if (probe_bench && (entered < 0 || entered - accepted >= RACE_MISS_DELAY))
+      fail($sformatf("software failure race at the ports, gap %0d: INSERT in M1 %0d cycles after its last beat",
+                     gap, entered < 0 ? entered : entered - accepted));
+
+    failures = flow.failures;
+    closest = -1;
+    for (int i = 1; i < fail_cycles[flow.id].size(); i++)
+      if (closest < 0 || fail_cycles[flow.id][i] - fail_cycles[flow.id][i - 1] < closest)
+        closest = fail_cycles[flow.id][i] - fail_cycles[flow.id][i - 1];
+  endtask
+
+  // F's pair is full, so every entry of F fails and reports INSERT_FAIL
+  task automatic run_sw_fail_race_ports();
+    int      pair[$];
+    string   doubled;
+    int      bucket;
+    int      fold;
+    int      failures;
+    int      most;
+    longint  closest;
+    fle_flow probe;
+
+    max_cycles = 200000;
+    power_on();
+    configure(2, 120);
+    write_register(REG_LINGER, 16);
+    probe = fresh_flow();
+    bucket = int'(probe.b0);
+    fold = 1 + pick(2047);
+    while (!pair_empty(bucket, bucket ^ fold))
+      fold = 1 + pick(2047);
+    fill_pair(bucket, fold, pair);
+    wait_quiet();
+
+    for (int gap = 0; gap < 48; gap++) begin
+      sw_fail_race_port_trial(bucket, fold, gap, failures, closest, most);
+      if (failures < 2)
+        fail($sformatf("software failure race at the ports, gap %0d: %0d INSERT_FAIL, too few to judge", gap,
+                       failures));
+      if (closest >= 0 && closest < RACE_FAIL_SPACING)
+        doubled = {doubled, $sformatf(" %0d", gap)};
+      else if (most > 1)
+        fail($sformatf("software failure race at the ports, gap %0d: two entries of the flow, reports %0d cycles apart",
+                       gap, closest));
+      note($sformatf("software failure race at the ports, gap %0d: %0d INSERT_FAIL, closest %0d cycles apart", gap,
+                     failures, closest));
+    end
+    if (doubled != "")
+      fail($sformatf("software failure race at the ports: INSERT_FAIL reports of one flow too close at gap%s",
+                     doubled));
+  endtask
