# -----------------------------------------------------------------------------
# model.patch : pinned slots in the pipeline model, revision eco2
# -----------------------------------------------------------------------------
--- a/model/murphi/pipeline.m
+++ b/model/murphi/pipeline.m
@@ -38,6 +38,7 @@
   Slot : record
     key     : Key;
     expired : boolean;
+    pinned  : boolean;
   end;
 
   Location : record
@@ -54,6 +55,7 @@
     target : Location;
     owner  : Owner;
     last   : boolean;
+    pinned : boolean;
   end;
 
   Pending : record
@@ -106,6 +108,7 @@
 var
   -- flow table and banks
   table        : array [Bucket] of array [SlotId] of Key;
+  table_pinned : array [Bucket] of array [SlotId] of boolean;
   shadow       : array [Bucket] of array [SlotId] of Slot;
   pending      : array [0..PENDING_DEPTH-1] of Pending;
   pending_used : 0..PENDING_DEPTH;
@@ -116,6 +119,7 @@
   requeue      : Requeue;
   entries      : array [Entry] of CoalesceEntry;
   key_store    : array [Entry] of Learned;
+  entry_pinned : array [Entry] of boolean;
   checks       : array [0..CHECK_DEPTH-1] of Check;
   check_used   : 0..CHECK_DEPTH;
   check_busy   : boolean;    -- key store read issued last cycle
@@ -206,9 +210,10 @@
   return 0;
 end;
 
-function pinned(k : Key) : boolean;
+-- Pinned slots never expire, at the sweep read and at the locked clear
+function lane_expired(b : Bucket; s : SlotId) : boolean;
 begin
-  return k = 6;
+  return shadow[b][s].key != 0 & shadow[b][s].expired & !shadow[b][s].pinned;
 end;
 
 function bank_of(b : Bucket) : Bank;
@@ -326,11 +331,14 @@
   undefine entries[e].checks;
   undefine entries[e].linger;
   undefine key_store[e];
+  undefine entry_pinned[e];
 end;
 
-procedure push(kind : Kind; k : Key; source : Location; target : Location; o : Owner; last : boolean);
+procedure push(kind : Kind; k : Key; source : Location; target : Location; o : Owner; last : boolean;
+               p : boolean);
 begin
   assert queue_used < QUEUE_DEPTH "command queue overflow";
+  queue[queue_used].pinned := p;
   queue[queue_used].kind := kind;
   queue[queue_used].key := k;
   queue[queue_used].source := source;
@@ -394,13 +402,17 @@
 begin
   switch c.kind
   case INSERT:
-    if table[c.target.bucket][c.target.slot] != 0 then
-      error "insert into an occupied slot";
-    end;
-    if in_table(c.key) then
-      error "flow inserted twice";
+    -- an INSERT onto its own flow replaces it in place
+    if table[c.target.bucket][c.target.slot] != c.key then
+      if table[c.target.bucket][c.target.slot] != 0 then
+        error "insert into an occupied slot";
+      end;
+      if in_table(c.key) then
+        error "flow inserted twice";
+      end;
     end;
     table[c.target.bucket][c.target.slot] := c.key;
+    table_pinned[c.target.bucket][c.target.slot] := c.pinned;
   case MOVE:
     if table[c.source.bucket][c.source.slot] != c.key then
       error "move source does not hold the flow";
@@ -413,11 +425,17 @@
     end;
     table[c.target.bucket][c.target.slot] := c.key;
     table[c.source.bucket][c.source.slot] := 0;
+    table_pinned[c.target.bucket][c.target.slot] := table_pinned[c.source.bucket][c.source.slot];
+    table_pinned[c.source.bucket][c.source.slot] := false;
   case DELETE:
     if table[c.target.bucket][c.target.slot] != c.key then
       error "delete removed a flow other than the expired one";
     end;
+    if table_pinned[c.target.bucket][c.target.slot] then
+      error "pinned flow deleted";
+    end;
     table[c.target.bucket][c.target.slot] := 0;
+    table_pinned[c.target.bucket][c.target.slot] := false;
   end;
 end;
 
@@ -544,6 +562,7 @@
           entries[e].age := count;
           entries[e].checks := 0;
           key_store[e] := k;
+          entry_pinned[e] := false;
         end;
       end;
     end;
@@ -637,10 +656,10 @@
       if i < change_count then
         target := changes[change_count-1-i].location;
         if change_count-1-i = 0 then
-          push(INSERT, chain_key, target, target, chain_entry, true);
+          push(INSERT, chain_key, target, target, chain_entry, true, changes[0].value.pinned);
         else
           source := changes[change_count-2-i].location;
-          push(MOVE, changes[change_count-1-i].value.key, source, target, chain_entry, false);
+          push(MOVE, changes[change_count-1-i].value.key, source, target, chain_entry, false, false);
         end;
       end;
     end;
@@ -659,8 +678,21 @@
   eligible  : array [0..1] of boolean;
   count     : 0..2;
 begin
-  -- room in the newest bucket of the chain, b0 first at the start
+  -- the flow's own slot, where a software record replaces it
   found := false;
+  if kicks = 0 then
+    for i : 0..1 do
+      for slot : SlotId do
+        victim := planned_slot(chain[i], slot);
+        if !found & victim.key = chain_key then
+          found := true;
+          add_change(chain[i], slot, carry);
+        end;
+      end;
+    end;
+  end;
+
+  -- room in the newest bucket of the chain, b0 first at the start
   for i : 0..KICK_LIMIT+1 do
     if !found & i < chain_length & (kicks = 0 | i = chain_length - 1) then
       b := chain[i];
@@ -692,7 +724,7 @@
   count := 0;
   for slot : SlotId do
     victim := planned_slot(b, slot);
-    eligible[slot] := victim.key != 0 & !pinned(victim.key) & !planned(b, slot) &
+    eligible[slot] := victim.key != 0 & !victim.pinned & !planned(b, slot) &
                       !in_chain(other_bucket(b, victim.key));
     if eligible[slot] then
       count := count + 1;
@@ -758,6 +790,7 @@
     chain_key := key_store[chain_entry];
     carry.key := chain_key;
     carry.expired := false;
+    carry.pinned := entry_pinned[chain_entry];
     phase := LOCKING;
 
   case LOCKING:
@@ -825,11 +858,16 @@
       error "bucket cleared without the scanner's lock";
     end;
     for s : SlotId do
-      mask[s] := scan_mask[s] & shadow[scan_bucket][s].key != 0 & shadow[scan_bucket][s].expired;
+      mask[s] := scan_mask[s] & lane_expired(scan_bucket, s);
+      if scan_mask[s] & shadow[scan_bucket][s].key != 0 & shadow[scan_bucket][s].expired &
+         !shadow[scan_bucket][s].pinned & !mask[s] then
+        error "unpinned expired slot kept at the locked clear";
+      end;
       if mask[s] then
         scan_keys[s] := shadow[scan_bucket][s].key;
         shadow[scan_bucket][s].key := 0;
         shadow[scan_bucket][s].expired := false;
+        shadow[scan_bucket][s].pinned := false;
       else
         scan_keys[s] := 0;
       end;
@@ -898,11 +936,11 @@
       found := false;
       for b : Bucket do
         if !found & bank_of(b) = scan_bank then
-          if exists s : SlotId do shadow[b][s].key != 0 & shadow[b][s].expired endexists then
+          if exists s : SlotId do lane_expired(b, s) endexists then
             found := true;
             scan_bucket := b;
             for s : SlotId do
-              scan_mask[s] := shadow[b][s].key != 0 & shadow[b][s].expired;
+              scan_mask[s] := lane_expired(b, s);
             end;
           end;
         end;
@@ -915,7 +953,10 @@
     end;
 
   case SCAN_LOCK:
-    if !locks[scan_bucket].valid & scan_locks_used() < SCAN_LOCKS then
+    if scan_choice = 1 then
+      -- waits behind the other expired buckets of its row, which the model
+      -- allows only while an insert can still change the bucket
+    elsif !locks[scan_bucket].valid & scan_locks_used() < SCAN_LOCKS then
       take_lock(scan_bucket, ENTRIES);
       scan_lead := HOLD_LEAD;
       scan_phase := SCAN_CLEAR_WAIT;
@@ -932,7 +973,7 @@
       -- one delete with a slot mask, split per slot for the table model
       for s : SlotId do
         if scan_mask[s] then
-          push(DELETE, scan_keys[s], scan_location(s), scan_location(s), ENTRIES, false);
+          push(DELETE, scan_keys[s], scan_location(s), scan_location(s), ENTRIES, false, false);
         end;
       end;
       queue[queue_used-1].last := true;
@@ -1013,8 +1054,10 @@
   for b : Bucket do
     for s : SlotId do
       table[b][s] := 0;
+      table_pinned[b][s] := false;
       shadow[b][s].key := 0;
       shadow[b][s].expired := false;
+      shadow[b][s].pinned := false;
     end;
   end;
 
@@ -1030,6 +1073,8 @@
       shadow[b][s].key := table[b][s];
     end;
   end;
+  table_pinned[2][1] := true;
+  shadow[2][1].pinned := true;
 
   undefine pending;
   pending_used := 0;
@@ -1042,6 +1087,7 @@
     entries[e].state := FREE;
   end;
   undefine key_store;
+  undefine entry_pinned;
   undefine checks;
   check_used := 0;
   check_busy := false;
@@ -1078,6 +1124,28 @@
          (forall e : Entry do entries[e].state = FREE endforall);
 end;
 
+-- A software INSERT of a flow whose entry lingers writes its record there,
+-- and the entry waits again at the end of the allocation order. Its insert
+-- then replaces the flow in place with the new pinned bit and a new stamp.
+procedure software_record(e : Entry; p : boolean);
+var
+  count : 0..ENTRIES;
+begin
+  count := 0;
+  for i : Entry do
+    if entries[i].state != FREE then
+      count := count + 1;
+    end;
+    if entries[i].state != FREE & entries[i].age > entries[e].age then
+      entries[i].age := entries[i].age - 1;
+    end;
+  end;
+  entries[e].state := WAITING;
+  entries[e].age := count - 1;
+  undefine entries[e].linger;
+  entry_pinned[e] := p;
+end;
+
 -- Misses come from a lookup that sees the flow table at once, so a miss of
 -- a key in the table is never offered. Lookup latency and lingering are
 -- checked by the message model. Only learned keys age, which keeps the
@@ -1112,7 +1180,8 @@
     !draining &
     (!ready | port_valid) &
     (victim_choice = 0 | phase = PLAN) &
-    (scan_choice = 2 | scan_phase = SCAN_IDLE) &
+    (scan_choice = 2 | scan_phase = SCAN_IDLE |
+     (scan_choice = 1 & scan_phase = SCAN_LOCK & (phase != IDLE | free_insert_locks() < INSERT_LOCKS))) &
     (!apply_now | (pending_used > 0 & pending[0].age >= 2 & pending[0].age <= APPLY_CYCLES)) &
     (age_choice = BUCKETS*SLOTS |
       (shadow[age_choice / SLOTS][age_choice % SLOTS].key != 0 &
@@ -1125,6 +1194,17 @@
   end;
 end;
 
+-- The record lands at the start of the next cycle. Only key 1 is pinned
+-- and unpinned, and key 2 stays an unpinned flow beside it.
+ruleset e : Entry; p : boolean do
+  rule "software record"
+    !draining & entries[e].state = LINGER & key_store[e] = 1
+  ==>
+  begin
+    software_record(e, p);
+  end;
+end;
+
 -- A drain stops misses, aging and new sweeps and holds cmd_ready high.
 -- A drained state that repeats itself without reaching idle is reported as
 -- a deadlock.
@@ -1152,7 +1232,10 @@
 
 invariant "flow table equals shadow in every unlocked bucket"
   forall b : Bucket do
-    locks[b].valid | forall s : SlotId do table[b][s] = shadow[b][s].key endforall
+    locks[b].valid |
+    forall s : SlotId do
+      table[b][s] = shadow[b][s].key & table_pinned[b][s] = shadow[b][s].pinned
+    endforall
   endforall;
 
 invariant "no flow held twice in the shadow"
@@ -1165,3 +1248,16 @@
     table[b][s] = 0 | b = first_bucket(table[b][s]) | b = second_bucket(table[b][s])
   endforall endforall;
 
+cover "a slot pinned and expired again between the sweep read and the locked clear"
+  scan_phase = SCAN_CLEAR_WAIT &
+  exists s : SlotId do
+    scan_mask[s] & shadow[scan_bucket][s].pinned & shadow[scan_bucket][s].expired
+  endexists;
+
+cover "a pinned flow unpinned in place"
+  phase = WRITING & written = 0 & kicks = 0 & !changes[0].value.pinned &
+  shadow[changes[0].location.bucket][changes[0].location.slot].key = chain_key &
+  shadow[changes[0].location.bucket][changes[0].location.slot].pinned;
+
+cover "a delete of key 1, which software pins"
+  port_valid & port.kind = DELETE & port.key = 1;
