# -----------------------------------------------------------------------------
# rtl.patch : class threshold in LEARN_CTRL, revision eco1
# -----------------------------------------------------------------------------
diff --git a/rtl/balkhash_fle.sv b/rtl/balkhash_fle.sv
index 8fdd8db..294d254 100644
--- a/rtl/balkhash_fle.sv
+++ b/rtl/balkhash_fle.sv
@@ -94,6 +94,7 @@ module balkhash_fle
   // ---------------------------------------------------------------------------
   logic                  cfg_learn_enable;
   logic [15:0]           cfg_class_mask;
+  logic [3:0]            cfg_threshold;
   logic [3:0]            cfg_kick_limit;
   logic [6:0]            cfg_idle_timeout;
   logic [15:0]           cfg_epoch_us;
@@ -211,6 +212,7 @@ module balkhash_fle
     .miss_ready        (miss_ready_q),
     .cfg_learn_enable  (cfg_learn_enable),
     .cfg_class_mask    (cfg_class_mask),
+    .cfg_threshold     (cfg_threshold),
     .cfg_linger_cycles (cfg_linger_cycles),
     .m1_valid          (m1_valid),
     .m1_record         (m1_record),
@@ -602,6 +604,7 @@ module balkhash_fle
     .sweep_cycles      (sweep_cycles),
     .cfg_learn_enable  (cfg_learn_enable),
     .cfg_class_mask    (cfg_class_mask),
+    .cfg_threshold     (cfg_threshold),
     .cfg_kick_limit    (cfg_kick_limit),
     .cfg_idle_timeout  (cfg_idle_timeout),
     .cfg_epoch_us      (cfg_epoch_us),
diff --git a/rtl/fle_coalesce.sv b/rtl/fle_coalesce.sv
index 27d10e7..252bdec 100644
--- a/rtl/fle_coalesce.sv
+++ b/rtl/fle_coalesce.sv
@@ -14,6 +14,7 @@ module fle_coalesce
   // Configuration
   input  logic              cfg_learn_enable,
   input  logic [15:0]       cfg_class_mask,
+  input  logic [3:0]        cfg_threshold,
   input  logic [7:0]        cfg_linger_cycles,
 
   // Item in M1
@@ -113,6 +114,7 @@ module fle_coalesce
   logic [TAG_W-1:0]         item_tag;
   logic [CLASS_W-1:0]       item_class;
   logic                     class_drop;
+  logic                     class_over;
   logic                     eligible;
   logic [WINDOW-1:0]        match;
   logic                     any_match;
@@ -227,8 +229,10 @@ module fle_coalesce
   assign item_tag   = m1_record[TAG_LSB +: TAG_W];
   assign item_class = m1_record[CLASS_LSB +: CLASS_W];
 
-  // Learn filter, skipped by re-queued misses
-  assign class_drop = m1_valid & (m1_kind != KIND_REQUEUE) & (~cfg_learn_enable | cfg_class_mask[item_class]);
+  // Learn filter, skipped by re-queued misses. A threshold of 0 stands for 16.
+  assign class_over = (cfg_threshold != 4'd0) & (item_class >= cfg_threshold);
+  assign class_drop = m1_valid & (m1_kind != KIND_REQUEUE) &
+                      (~cfg_learn_enable | cfg_class_mask[item_class] | class_over);
   assign eligible   = m1_valid & ~class_drop;
 
   assign any_match    = |match;
diff --git a/rtl/fle_csr.sv b/rtl/fle_csr.sv
index 1c63778..25d79e9 100644
--- a/rtl/fle_csr.sv
+++ b/rtl/fle_csr.sv
@@ -23,6 +23,7 @@ module fle_csr
   // Configuration
   output logic                cfg_learn_enable,
   output logic [15:0]         cfg_class_mask,
+  output logic [3:0]          cfg_threshold,
   output logic [3:0]          cfg_kick_limit,
   output logic [6:0]          cfg_idle_timeout,
   output logic [15:0]         cfg_epoch_us,
@@ -63,6 +64,7 @@ module fle_csr
   logic [15:0] epoch_us_value;
   logic [4:0]  hold_value;
   logic [2:0]  apply_value;
+  logic [3:0]  threshold_value;
 
   assign kick_value     = (csr_write_data[3:0] > KICK_LIMIT_MAX) ? KICK_LIMIT_MAX : csr_write_data[3:0];
   assign idle_value     = (csr_write_data[6:0] == 7'd0) ? 7'd1 : csr_write_data[6:0];
@@ -70,6 +72,10 @@ module fle_csr
   assign hold_value     = (csr_write_data[4:0] > HOLD_LEAD_MAX) ? HOLD_LEAD_MAX : csr_write_data[4:0];
   assign apply_value    = (csr_write_data[10:8] > APPLY_CYCLES_MAX) ? APPLY_CYCLES_MAX : csr_write_data[10:8];
 
+  // The threshold field holds 1 to 16, and 0 and every value above 16 are
+  // stored as 16. The flops keep 16 as 0, so that four bits suffice.
+  assign threshold_value = csr_write_data[12] ? 4'd0 : csr_write_data[11:8];
+
   // ---------------------------------------------------------------------------
   // Configuration registers
   // ---------------------------------------------------------------------------
@@ -90,9 +96,11 @@ module fle_csr
     if (rst) begin
       cfg_learn_enable <= 1'b1;
       cfg_class_mask   <= '0;
+      cfg_threshold    <= '0;
     end else begin
       cfg_learn_enable <= csr_write_data[0];
       cfg_class_mask   <= csr_write_data[31:16];
+      cfg_threshold    <= threshold_value;
     end
   end
 
@@ -208,7 +216,8 @@ module fle_csr
     end else begin
       case (csr_address)
         REG_ID:           read_value = ENGINE_ID;
-        REG_LEARN_CTRL:   read_value = {cfg_class_mask, 15'd0, cfg_learn_enable};
+        REG_LEARN_CTRL:   read_value = {cfg_class_mask, 3'd0, cfg_threshold == 4'd0, cfg_threshold,
+                                        7'd0, cfg_learn_enable};
         REG_KICK_LIMIT:   read_value = {28'd0, cfg_kick_limit};
         REG_IDLE_TIMEOUT: read_value = {25'd0, cfg_idle_timeout};
         REG_EPOCH_US:     read_value = {16'd0, cfg_epoch_us};
