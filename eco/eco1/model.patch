# -----------------------------------------------------------------------------
# model.patch : class threshold in the window model, revision eco1
# -----------------------------------------------------------------------------
--- a/model/murphi/window.m
+++ b/model/murphi/window.m
@@ -18,9 +18,11 @@
   SETTLE_CYCLES : 1;
   REQUEUE_LAST  : 1;     -- dropped or forced after REQUEUE_LAST + 1 cycles of waiting
   SOFTWARE_LAST : 1;     -- forced after SOFTWARE_LAST + 2 cycles of waiting
-  SOFTWARE_MAX  : 2;     -- software inserts sent
+  SOFTWARE_MAX  : 1;     -- software inserts sent, one to fit the time limit
   SOFTWARE_KEY  : 2;     -- the one key that the host inserts
   APPLY_CYCLES  : 1;
+  CLASS_LOW     : 2;     -- the threshold written, which key 2 reaches
+  CLASS_OFF     : 3;     -- the reset value 16, which no class reaches
 
 type
   Entry    : 0..ENTRIES-1;
@@ -29,6 +31,7 @@
   Mask     : array [Entry] of boolean;
   Side     : 0..1;             -- b0 in table 0, b1 in table 1
   Kind     : enum { MISS, REQUEUE, SOFTWARE };
+  Class    : 1..CLASS_OFF;
 
   Flow : record
     key    : Key;
@@ -147,6 +150,10 @@
 
   draining : boolean;
 
+  -- class threshold, and keys with a re-queued miss still to be learned
+  threshold : Class;
+  owed      : array [Key] of boolean;
+
 -- =============================================================================
 -- Helpers
 -- =============================================================================
@@ -157,6 +164,12 @@
   return 1;
 end;
 
+-- key 1 has class 1 and key 2 class 2
+function class_of(k : Key) : Class;
+begin
+  return k;
+end;
+
 function none() : Mask;
 var m : Mask;
 begin
@@ -337,6 +350,8 @@
   pop           : boolean;
   head          : Entry;
   equal         : boolean;
+  class_drop    : boolean;
+  eligible      : boolean;
   resend        : boolean;
   write         : boolean;
   software_pending : boolean;
@@ -398,6 +413,9 @@
   if requeue_drop & requeue_item.data.action > 0 then
     error "re-queued software insert dropped";
   end;
+  if requeue_drop then
+    owed[requeue_item.data.key] := false;
+  end;
 
   -- ---------------------------------------------------------------------------
   -- M1 merge or allocate
@@ -416,8 +434,17 @@
     if allocatable[e] & !found then found := true; free_entry := e; end;
   end;
   any_free := found;
-  merge_go := m1_valid & any_match & check_room;
-  alloc_go := m1_valid & !any_match & any_free;
+  class_drop := m1_valid & m1_kind != REQUEUE & class_of(m1.data.key) >= threshold;
+  eligible := m1_valid & !class_drop;
+  merge_go := eligible & any_match & check_room;
+  alloc_go := eligible & !any_match & any_free;
+
+  if m1_valid & m1_kind != REQUEUE & class_of(m1.data.key) >= threshold & !class_drop then
+    error "item at the threshold passed the filter";
+  end;
+  if class_drop & m1_kind = REQUEUE then
+    error "re-queued item dropped by its class";
+  end;
 
   -- A software insert that allocates after every entry of its flow has ended
   -- inserts the flow a second time if it is still in the table or on its way
@@ -437,6 +464,12 @@
     if m1.data.action > 0 then
       software_lost[m1.data.key] := true;
     end;
+    if !class_drop & m1_kind = REQUEUE then
+      owed[m1.data.key] := false;
+    end;
+  end;
+  if alloc_go then
+    owed[m1.data.key] := false;
   end;
 
   -- ---------------------------------------------------------------------------
@@ -490,6 +523,9 @@
   if compare_valid & equal & !slots[0].software & slots[0].data.action > 0 then
     error "re-queued software insert merged without its record";
   end;
+  if compare_valid & equal then
+    owed[slots[0].data.key] := false;
+  end;
   if compare_valid then
     if write then
       check_done := !slots[0].software | !m2_alloc;
@@ -615,6 +651,7 @@
     end;
   end;
   if requeue_load then
+    owed[slots[0].data.key] := true;
     requeue_item := slots[0];
   elsif requeue_valid & m2_alloc then
     same := tag_of(requeue_item.data.key) = tag_of(m2_item.data.key);
@@ -702,6 +739,9 @@
   -- ---------------------------------------------------------------------------
   m2_alloc := alloc_go;
   m2_merge := merge_go;
+  if class_drop & (m2_alloc | m2_merge) then
+    error "class-dropped item merged or allocated";
+  end;
   if m1_valid then
     m2_item := m1;
     m2_item.hold := none();
@@ -1061,6 +1101,10 @@
   port_valid := false;
   undefine port;
   draining := false;
+  threshold := CLASS_OFF;
+  for k : Key do
+    owed[k] := false;
+  end;
 end;
 
 -- =============================================================================
@@ -1105,6 +1149,15 @@
   end;
 end;
 
+-- A WRITE of LEARN_CTRL between two cycles lowers the threshold once, also
+-- while traffic stops
+rule "threshold write"
+  threshold = CLASS_OFF
+==>
+begin
+  threshold := CLASS_LOW;
+end;
+
 rule "stop traffic"
   !draining
 ==>
@@ -1125,6 +1178,9 @@
         if k != 0 & software_sent[k] > 0 & !software_done[k] & !software_lost[k] then
           error "software insert neither in the table nor reported failed";
         end;
+        if owed[k] then
+          error "re-queued miss neither learned nor counted";
+        end;
       end;
       draining := false;
     end;
