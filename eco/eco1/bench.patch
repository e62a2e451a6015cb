# -----------------------------------------------------------------------------
# bench.patch : class threshold cases and model, revision eco1
# -----------------------------------------------------------------------------
diff --git a/model/fle_model.sv b/model/fle_model.sv
index e22b6b1..159e7f8 100644
--- a/model/fle_model.sv
+++ b/model/fle_model.sv
@@ -256,7 +256,7 @@ package fle_model;
     endfunction
 
     function void reset();
-      learn_ctrl   = 32'h0000_0001;
+      learn_ctrl   = 32'h0000_1001;
       kick_limit   = 4'd8;
       idle_timeout = 7'd64;
       epoch_us     = 16'd1000;
@@ -268,7 +268,10 @@ package fle_model;
 
     function void write(logic [7:0] address, logic [31:0] data);
       case (address)
-        REG_LEARN_CTRL:   learn_ctrl   = data & 32'hFFFF_0001;
+        REG_LEARN_CTRL: begin
+          learn_ctrl       = data & 32'hFFFF_0001;
+          learn_ctrl[12:8] = (data[12:8] == 5'd0 || data[12:8] > 5'd16) ? 5'd16 : data[12:8];
+        end
         REG_KICK_LIMIT:   kick_limit   = data[3:0] > 4'd10 ? 4'd10 : data[3:0];
         REG_IDLE_TIMEOUT: idle_timeout = data[6:0] == 7'd0 ? 7'd1 : data[6:0];
         REG_EPOCH_US:     epoch_us     = data[15:0] == 16'd0 ? 16'd1 : data[15:0];
@@ -307,7 +310,11 @@ package fle_model;
 
     // Miss outcome at M1: 1 when the class filter drops it
     function bit class_drop(logic [3:0] traffic_class);
-      return !learn_ctrl[0] || learn_ctrl[16 + traffic_class];
+      return !learn_ctrl[0] || learn_ctrl[16 + traffic_class] || 5'(traffic_class) >= learn_ctrl[12:8];
+    endfunction
+
+    function int threshold();
+      return int'(learn_ctrl[12:8]);
     endfunction
   endclass
 
diff --git a/tb/balkhash_fle_tb.sv b/tb/balkhash_fle_tb.sv
index cccae01..07fbe41 100644
--- a/tb/balkhash_fle_tb.sv
+++ b/tb/balkhash_fle_tb.sv
@@ -283,6 +283,7 @@ module balkhash_fle_tb;
   int               seen_host_errors = 0;
   int               in_beats = 0;
   logic [7:0]       in_kind = '0;
+  logic [3:0]       in_class = '0;
   bit               in_discard = 1'b1;
   int               double_inserts = 0;
   bit               expect_double = 1'b0;
@@ -1214,12 +1215,17 @@ module balkhash_fle_tb;
       beat_t beat;
       beat = host_in_queue.pop_front();
       host_in_taken = cycle;
-      if (in_beats == 0)
-        in_kind = beat.data[63:56];
+      if (in_beats == 0) begin
+        in_kind  = beat.data[63:56];
+        in_class = beat.data[CLASS_LSB - 192 +: CLASS_W];
+      end
       in_beats++;
       if (beat.last) begin
-        if (!in_discard && in_kind == PKT_INSERT && in_beats == 4)
+        if (!in_discard && in_kind == PKT_INSERT && in_beats == 4) begin
           seen_sw_inserts++;
+          if (regs.class_drop(in_class))
+            seen_class_drops++;
+        end
         in_discard = 1'b0;
         in_beats   = 0;
       end
@@ -1747,6 +1753,8 @@ module balkhash_fle_tb;
     wait (run_start);
     if (test_name == "coalesce") begin
       run_coalesce();
+      next_part();
+      run_class_threshold();
       finish_run();
     end
   end
diff --git a/tb/balkhash_fle_tests.svh b/tb/balkhash_fle_tests.svh
index a5132c7..37039b1 100644
--- a/tb/balkhash_fle_tests.svh
+++ b/tb/balkhash_fle_tests.svh
@@ -807,6 +807,290 @@
     write_register(REG_LEARN_CTRL, 32'h0000_0001);
   endtask
 
+  // ===========================================================================
+  // Class threshold of LEARN_CTRL
+  // ===========================================================================
+  function automatic logic [31:0] learn_value(int threshold, logic [15:0] mask = '0);
+    return {mask, 3'd0, 5'(threshold), 7'd0, 1'b1};
+  endfunction
+
+  // The field stores 0 and every value above 16 as 16
+  task automatic set_threshold(int written, logic [15:0] mask = '0);
+    logic [31:0] value;
+    int          stored;
+    stored = (written == 0 || written > 16) ? 16 : written;
+    write_register(REG_LEARN_CTRL, learn_value(written, mask));
+    read_register(REG_LEARN_CTRL, value);
+    if (value != learn_value(stored, mask))
+      fail($sformatf("LEARN_CTRL reads %h after a write of %h, expected %h", value, learn_value(written, mask),
+                     learn_value(stored, mask)));
+  endtask
+
+  function automatic fle_flow class_flow(int traffic_class);
+    fle_flow flow;
+    flow = fresh_flow();
+    flow.traffic_class = 4'(traffic_class);
+    return flow;
+  endfunction
+
+  // One new flow of each class. A flow is learned exactly when its class lies below the threshold and
+  // outside the mask, and every other one is counted as a class drop.
+  task automatic threshold_classes(string name);
+    fle_flow     offered [16];
+    logic [31:0] drops_start;
+    logic [31:0] drops_end;
+    int          dropped;
+    read_counter(CNT_DROP_CLASS, drops_start);
+    for (int c = 0; c < 16; c++) begin
+      offered[c] = class_flow(c);
+      offer_miss(offered[c].id, 0);
+      step(5);
+    end
+    wait_quiet();
+    read_counter(CNT_DROP_CLASS, drops_end);
+    dropped = 0;
+    for (int c = 0; c < 16; c++) begin
+      if (regs.class_drop(4'(c))) begin
+        dropped++;
+        if (offered[c].inserts > 0)
+          fail($sformatf("threshold %0d, %s: flow %0d of class %0d learned", regs.threshold(), name,
+                         offered[c].id, c));
+      end else if (!in_table(offered[c].id)) begin
+        fail($sformatf("threshold %0d, %s: flow %0d of class %0d not learned", regs.threshold(), name,
+                       offered[c].id, c));
+      end
+    end
+    if (int'(drops_end - drops_start) != dropped)
+      fail($sformatf("threshold %0d, %s: MISS_DROP_CLASS rose by %0d, %0d classes dropped", regs.threshold(), name,
+                     drops_end - drops_start, dropped));
+    note($sformatf("threshold %0d, %s: %0d of 16 classes dropped", regs.threshold(), name, dropped));
+  endtask
+
+  // Software inserts pass the same filter and count in the same counter
+  task automatic threshold_software();
+    fle_flow     below;
+    fle_flow     at;
+    fle_flow     top;
+    logic [31:0] drops_start;
+    logic [31:0] drops_end;
+    set_threshold(8);
+    read_counter(CNT_DROP_CLASS, drops_start);
+    below = class_flow(7);
+    at    = class_flow(8);
+    top   = class_flow(15);
+    send_insert(below, 1'b0);
+    send_insert(at, 1'b0);
+    send_insert(top, 1'b0);
+    while (host_in_queue.size() > 0)
+      step();
+    wait_quiet();
+    read_counter(CNT_DROP_CLASS, drops_end);
+    if (!in_table(below.id) || at.inserts > 0 || top.inserts > 0)
+      fail($sformatf("threshold 8, software inserts of classes 7, 8 and 15 inserted %0d, %0d and %0d times",
+                     below.inserts, at.inserts, top.inserts));
+    if (drops_end - drops_start != 2)
+      fail($sformatf("threshold 8, software inserts: MISS_DROP_CLASS rose by %0d, expected 2",
+                     drops_end - drops_start));
+  endtask
+
+  // Flows allocated while the command port is stalled are inserted after the threshold falls to their
+  // class, and a miss of that class offered after the WRITE is dropped
+  task automatic threshold_queued();
+    int      ids[$];
+    fle_flow late;
+    set_threshold(16);
+    cmd_mode = READY_LOW;
+    for (int i = 0; i < 20; i++) begin
+      ids.push_back(class_flow(10).id);
+      offer_miss(ids[i], 0);
+    end
+    while (miss_fifo.size() > 0)
+      step();
+    step(2);
+    set_threshold(10);
+    late = class_flow(10);
+    offer_miss(late.id, 0);
+    step(20);
+    cmd_mode = READY_HIGH;
+    wait_quiet();
+    foreach (ids[i])
+      if (!in_table(ids[i]))
+        fail($sformatf("threshold queued: flow %0d of class 10, allocated before the WRITE, not inserted", ids[i]));
+    if (late.inserts > 0)
+      fail($sformatf("threshold queued: flow %0d of class 10, offered after the WRITE, inserted", late.id));
+  endtask
+
+  // A miss that failed its key check before the threshold fell re-enters M1 unfiltered and is learned.
+  // Masked fillers hold M1 meanwhile, and a new miss of the class is dropped afterwards.
+  task automatic threshold_requeue();
+    fle_flow     other;
+    fle_flow     key;
+    fle_flow     filler;
+    fle_flow     late;
+    logic [31:0] mismatches [2];
+    logic [31:0] requeue_drops [2];
+    set_threshold(16, 16'h0020);
+    filler = class_flow(5);
+    other  = class_flow(0);
+    key    = make_flow(-1, -1, other.tag);
+    key.traffic_class = 4'd12;
+    read_counter(CNT_CHECK_MISMATCH, mismatches[0]);
+    read_counter(CNT_DROP_REQUEUE, requeue_drops[0]);
+    offer_miss(other.id, 0);
+    offer_miss(key.id, 0);
+    for (int i = 0; i < 40; i++)
+      offer_miss(filler.id, 0);
+    step(4);
+    send_write(REG_LEARN_CTRL, learn_value(12, 16'h0020));
+    while (miss_fifo.size() > 0 || host_in_queue.size() > 0)
+      step();
+    wait_quiet();
+    late = class_flow(12);
+    offer_miss(late.id, 0);
+    wait_quiet();
+    read_counter(CNT_CHECK_MISMATCH, mismatches[1]);
+    read_counter(CNT_DROP_REQUEUE, requeue_drops[1]);
+    if (mismatches[1] == mismatches[0] || requeue_drops[1] != requeue_drops[0])
+      fail($sformatf("threshold re-queue: %0d key check mismatches and %0d re-queue drops, expected 1 or more and 0",
+                     mismatches[1] - mismatches[0], requeue_drops[1] - requeue_drops[0]));
+    if (key.inserts != 1 || other.inserts != 1)
+      fail($sformatf("threshold re-queue: re-queued flow %0d of class 12 inserted %0d times, flow %0d %0d times",
+                     key.id, key.inserts, other.id, other.inserts));
+    if (late.inserts > 0)
+      fail($sformatf("threshold re-queue: new flow %0d of class 12 inserted", late.id));
+    set_threshold(16);
+  endtask
+
+  // The threshold falls to 9 and rises back to 16 while a new flow of class 9 or 8 arrives every 4
+  // cycles, and one of class 9 every cycle around each WRITE. A miss taken before the WRITE beat follows
+  // the old value, and one taken more than 8 cycles after it the new value.
+  task automatic threshold_mid_traffic();
+    int          ids[$];
+    longint      lowered;
+    longint      raised;
+    logic [31:0] drops [2];
+    logic [31:0] full [2];
+    int          dropped;
+    int          lower_effect;
+    int          raise_effect;
+    int          drops_before;
+    set_threshold(16);
+    drops_before = seen_class_drops;
+    read_counter(CNT_DROP_CLASS, drops[0]);
+    read_counter(CNT_DROP_FULL, full[0]);
+    lowered = NEVER;
+    raised  = NEVER;
+    for (int i = 0; i < 600; i++) begin
+      if ((i >= 196 && i < 216) || (i >= 396 && i < 416)) begin
+        ids.push_back(class_flow(9).id);
+        offer_miss(ids[$], 0);
+      end else if (i % 4 == 0) begin
+        ids.push_back(class_flow(i % 8 == 0 ? 9 : 8).id);
+        offer_miss(ids[$], 0);
+      end
+      if (i == 200)
+        send_write(REG_LEARN_CTRL, learn_value(9));
+      if (i == 400)
+        send_write(REG_LEARN_CTRL, learn_value(16));
+      step();
+      if (i >= 200 && lowered == NEVER && host_in_queue.size() == 0)
+        lowered = cycle;
+      if (i >= 400 && raised == NEVER && host_in_queue.size() == 0)
+        raised = cycle;
+    end
+    wait_quiet();
+    read_counter(CNT_DROP_CLASS, drops[1]);
+    read_counter(CNT_DROP_FULL, full[1]);
+
+    dropped      = 0;
+    lower_effect = -1;
+    raise_effect = -1;
+    foreach (ids[i]) begin
+      fle_flow flow;
+      longint  taken;
+      bit      learned;
+      flow    = flows[ids[i]];
+      taken   = flow.first_offer;
+      learned = in_table(flow.id);
+      dropped += !learned;
+      if (flow.traffic_class == 4'd8) begin
+        if (!learned)
+          fail($sformatf("threshold mid-traffic: flow %0d of class 8 not learned", flow.id));
+        continue;
+      end
+      if (!learned && lower_effect < 0)
+        lower_effect = int'(taken - lowered);
+      if (learned && taken > raised && raise_effect < 0)
+        raise_effect = int'(taken - raised);
+      if ((taken < lowered || taken > raised + 8) && !learned)
+        fail($sformatf("threshold mid-traffic: flow %0d of class 9 taken at %0d dropped, threshold 16 then",
+                       flow.id, taken));
+      if (taken > lowered + 8 && taken < raised && learned)
+        fail($sformatf("threshold mid-traffic: flow %0d of class 9 taken at %0d learned, threshold 9 then",
+                       flow.id, taken));
+    end
+    if (int'(drops[1] - drops[0]) != dropped || full[1] != full[0])
+      fail($sformatf("threshold mid-traffic: MISS_DROP_CLASS rose by %0d and MISS_DROP_FULL by %0d, %0d flows dropped",
+                     drops[1] - drops[0], full[1] - full[0], dropped));
+    $display("FIGURE threshold_lower_effect_cycles %0d", lower_effect);
+    $display("FIGURE threshold_raise_effect_cycles %0d", raise_effect);
+    note($sformatf("threshold mid-traffic: WRITE beats taken at %0d and %0d, %0d of %0d flows dropped", lowered,
+                   raised, dropped, ids.size()));
+
+    // The bench model changes the register when the WRITE is queued, not when it executes, so the
+    // drops of this stream are taken from the flows themselves, checked against the counter above.
+    seen_class_drops = drops_before + dropped;
+  endtask
+
+  task automatic run_class_threshold();
+    logic [31:0] value;
+
+    max_cycles = 120000;
+    power_on();
+    configure(2, 120);
+
+    // Reset value, each written value and the boundary classes
+    read_register(REG_LEARN_CTRL, value);
+    if (value != 32'h0000_1001)
+      fail($sformatf("LEARN_CTRL reads %h after power-up, expected 00001001", value));
+    threshold_classes("reset value");
+    set_threshold(0);
+    threshold_classes("written 0");
+    set_threshold(1);
+    threshold_classes("written 1");
+    set_threshold(15);
+    threshold_classes("written 15");
+    set_threshold(17);
+    threshold_classes("written 17");
+    set_threshold(31);
+    threshold_classes("written 31");
+    set_threshold(8, 16'h0009);
+    threshold_classes("with classes 0 and 3 masked");
+    check_counters(1'b0);
+
+    threshold_software();
+    threshold_queued();
+    threshold_requeue();
+    threshold_mid_traffic();
+    check_counters(1'b0);
+
+    // Core reset: the field returns to 16 and can be written again at once
+    set_threshold(3);
+    core_reset(4, 1'b0);
+    bring_up();
+    wait_quiet();
+    read_register(REG_LEARN_CTRL, value);
+    if (value != 32'h0000_1001)
+      fail($sformatf("LEARN_CTRL reads %h after a core reset, expected 00001001", value));
+    configure(2, 120);
+    threshold_classes("after a core reset");
+    set_threshold(1);
+    threshold_classes("written 1 after a core reset");
+    check_counters(1'b0);
+    set_threshold(16);
+    drain();
+  endtask
+
   // ===========================================================================
   // Linger against the lookup latency
   // ===========================================================================
