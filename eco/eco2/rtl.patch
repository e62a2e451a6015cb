# -----------------------------------------------------------------------------
# rtl.patch : pinned lanes never expire, revision eco2
# -----------------------------------------------------------------------------
--- a/rtl/fle_bank.sv
+++ b/rtl/fle_bank.sv
@@ -695,6 +695,8 @@
 
   // Age compare on the macro outputs, one lane per slot. An age of 128 or
   // more is half way to the wrap, where an expired slot would turn current.
+  // Pinned slots never expire, and the sweep read and the locked clear both
+  // take this compare.
   logic [LANES-1:0][STAMP_W-1:0] lane_age;
   logic [LANES-1:0]              lane_expired;
   logic [LANES-1:0]              lane_at_risk;
@@ -702,7 +704,9 @@
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       lane_age[lane]     = epoch - stamp_read_data[STAMP_W*lane +: STAMP_W];
-      lane_expired[lane] = shadow_read_data[SLOT_W*lane + SLOT_VALID] & (lane_age[lane] >= {1'b0, cfg_idle_timeout});
+      lane_expired[lane] = shadow_read_data[SLOT_W*lane + SLOT_VALID] &
+                           ~shadow_read_data[SLOT_W*lane + SLOT_PINNED] &
+                           (lane_age[lane] >= {1'b0, cfg_idle_timeout});
       lane_at_risk[lane] = lane_age[lane][STAMP_W-1];
     end
   end
