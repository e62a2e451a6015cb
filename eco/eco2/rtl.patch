# -----------------------------------------------------------------------------
# rtl.patch : pinned lanes never expire, revision eco2
# -----------------------------------------------------------------------------
diff --git a/rtl/fle_bank.sv b/rtl/fle_bank.sv
index a244f5d..fdb2c8c 100644
--- a/rtl/fle_bank.sv
+++ b/rtl/fle_bank.sv
@@ -631,12 +631,14 @@ module fle_bank
     capture_hits  <= access_hit ? access_hits : absorbed_hits;
   end
 
-  // Age compare on the macro outputs, one lane per slot
+  // Age compare on the macro outputs, one lane per slot. Pinned slots never
+  // expire, and the sweep read and the locked clear both take this compare.
   logic [LANES-1:0] lane_expired;
 
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       lane_expired[lane] = shadow_read_data[SLOT_W*lane + SLOT_VALID] &
+                           ~shadow_read_data[SLOT_W*lane + SLOT_PINNED] &
                            ((epoch - stamp_read_data[STAMP_W*lane +: STAMP_W]) >= {1'b0, cfg_idle_timeout});
     end
   end
