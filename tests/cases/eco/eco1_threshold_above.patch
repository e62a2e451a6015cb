# -----------------------------------------------------------------------------
# eco1_threshold_above.patch : deliberate test bug, drops classes above only
# -----------------------------------------------------------------------------
diff --git a/rtl/fle_coalesce.sv b/rtl/fle_coalesce.sv
index 252bdec..7513929 100644
--- a/rtl/fle_coalesce.sv
+++ b/rtl/fle_coalesce.sv
@@ -230,7 +230,7 @@ module fle_coalesce
   assign item_class = m1_record[CLASS_LSB +: CLASS_W];
 
   // Learn filter, skipped by re-queued misses. A threshold of 0 stands for 16.
-  assign class_over = (cfg_threshold != 4'd0) & (item_class >= cfg_threshold);
+  assign class_over = (cfg_threshold != 4'd0) & (item_class > cfg_threshold);
   assign class_drop = m1_valid & (m1_kind != KIND_REQUEUE) &
                       (~cfg_learn_enable | cfg_class_mask[item_class] | class_over);
   assign eligible   = m1_valid & ~class_drop;
