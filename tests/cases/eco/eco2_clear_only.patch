# -----------------------------------------------------------------------------
# eco2_clear_only.patch : deliberate test bug, sweep read ignores pinned
# -----------------------------------------------------------------------------
diff --git a/rtl/fle_bank.sv b/rtl/fle_bank.sv
index fdb2c8c..9d91c0d 100644
--- a/rtl/fle_bank.sv
+++ b/rtl/fle_bank.sv
@@ -638,7 +638,6 @@ module fle_bank
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       lane_expired[lane] = shadow_read_data[SLOT_W*lane + SLOT_VALID] &
-                           ~shadow_read_data[SLOT_W*lane + SLOT_PINNED] &
                            ((epoch - stamp_read_data[STAMP_W*lane +: STAMP_W]) >= {1'b0, cfg_idle_timeout});
     end
   end
@@ -728,7 +727,8 @@ module fle_bank
     for (int lane = 0; lane < LANES; lane++) begin
       stamp_current[lane] = (stamp_read_word[STAMP_W*lane +: STAMP_W] == epoch);
       clear_lanes[lane]   = merge_scan_clear & bucket_lanes[lane] & merge_mask[lane % 4] &
-                            merge_expired[lane] & ~merge_hits[lane];
+                            merge_expired[lane] & ~shadow_read_word[SLOT_W*lane + SLOT_PINNED] &
+                            ~merge_hits[lane];
     end
   end
 
