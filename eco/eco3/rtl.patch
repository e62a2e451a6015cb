# -----------------------------------------------------------------------------
# rtl.patch : key check counts an entry ending in its cycle, revision eco3
# -----------------------------------------------------------------------------
diff --git a/rtl/fle_coalesce.sv b/rtl/fle_coalesce.sv
index 88a5592..ed999a6 100644
--- a/rtl/fle_coalesce.sv
+++ b/rtl/fle_coalesce.sv
@@ -107,6 +107,7 @@ module fle_coalesce
   logic [WINDOW-1:0]        allocatable_q;
   logic [WINDOW-1:0]        blocked;
   logic [WINDOW-1:0]        entry_waiting_q;
+  logic [WINDOW-1:0]        entry_ending;
   logic [WINDOW-1:0]        stale_q;
   logic [WINDOW-1:0]        rejoin_q;
   logic [WINDOW-1:0]        popped;
@@ -317,6 +318,7 @@ module fle_coalesce
     assign linger_last   = entry_linger_q[e] & miss_ready & (linger_count_q[e] == 8'd1);
     assign linger_extend = linger_last & linger_hold & ~extended_q;
     assign linger_end    = linger_last & ~linger_extend & ~tag_pending[e];
+    assign entry_ending[e] = failed | linger_end;
 
     // A software record written after the entry's record was read makes the
     // entry stale. A stale entry waits again instead of lingering or being
@@ -755,12 +757,14 @@ module fle_coalesce
   // A software insert whose entry has ended without a flow in the table (its
   // chain failed, or the flow was deleted) is re-queued and not written. A
   // miss of the flow may already have taken another entry, and a revived
-  // entry would insert the flow a second time.
+  // entry would insert the flow a second time. An entry that fails or ends
+  // its linger in the compare cycle counts as ended, because a miss in M1 in
+  // the next cycle no longer finds it.
   always_comb begin
     c1_entry_ended = 1'b0;
     for (int e = 0; e < WINDOW; e++) begin
       c1_entry_ended = c1_entry_ended
-                     | ((update_entry == ENTRY_W'(e)) & ~entry_active_q[e] & ~location_valid_q[e]);
+                     | ((update_entry == ENTRY_W'(e)) & (~entry_active_q[e] | entry_ending[e]) & ~location_valid_q[e]);
     end
   end
 
