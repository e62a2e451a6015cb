# -----------------------------------------------------------------------------
# model.patch : window model, an entry ending in the compare cycle, eco3
# -----------------------------------------------------------------------------
--- a/model/murphi/window.m
+++ b/model/murphi/window.m
@@ -342,6 +342,7 @@
   software_pending : boolean;
   requeue_free  : boolean;
   compare_free  : boolean;
+  ending        : Entry;
   launch_index  : 0..CHECK_DEPTH;
   launch_wait   : boolean;
   launch        : boolean;
@@ -479,7 +480,11 @@
   -- A software check against an entry that has ended without a flow
   -- location sends the insert back to M1 instead of writing it
   if compare_valid then
-    resend := slots[0].software & !active[slots[0].entry] & !location[slots[0].entry].valid;
+    ending := slots[0].entry;
+    resend := slots[0].software & !location[ending].valid &
+              (!active[ending] | done_valid & !done_ok & done_entry = ending |
+               lingering[ending] & linger_count[ending] = 1 & !(linger_hold & !extended[ending]) &
+               !tag_pending[ending]);
   else
     resend := false;
   end;
