--- a/rtl/ulgb_cfg_link.sv
+++ b/rtl/ulgb_cfg_link.sv
@@ -35,7 +35,8 @@
   input  logic       stat_ack
 );
 
-  // PRIORITY 0x09 and PUSCH_CFG 0, as in the ring node
+  // PRIORITY 0x09 and PUSCH_CFG 0. No slot begins before the first transfer from the ring has replaced this value
+  // (cfg_ready), so it is not seen and need not follow the ring node's reset value.
   localparam cfg_t CFG_RESET = '{
     prio_pusch: 2'd1,
     prio_pucch: 2'd2,
--- a/rtl/ulgb_desc_engine.sv
+++ b/rtl/ulgb_desc_engine.sv
@@ -388,9 +388,9 @@
     end
   end
 
-  // Equal levels rank PUCCH above PUSCH above SRS.
-  assign rank[CHANNEL_PUSCH] = {cfg.prio_pusch, 2'd1};
-  assign rank[CHANNEL_PUCCH] = {cfg.prio_pucch, 2'd2};
+  // Equal levels rank PUSCH above PUCCH above SRS.
+  assign rank[CHANNEL_PUSCH] = {cfg.prio_pusch, 2'd2};
+  assign rank[CHANNEL_PUCCH] = {cfg.prio_pucch, 2'd1};
   assign rank[CHANNEL_SRS] = {cfg.prio_srs, 2'd0};
 
   always_comb begin
--- a/rtl/ulgb_ring_node.sv
+++ b/rtl/ulgb_ring_node.sv
@@ -39,13 +39,15 @@
   localparam logic [7:0] ADDR_REJECTS = 8'h06;
   localparam logic [7:0] ADDR_ERRORS = 8'h07;
   localparam logic [7:0] ADDR_FLAGS = 8'h08;
+  localparam logic [7:0] ADDR_REVISION = 8'h09;
 
   localparam logic [31:0] ID_VALUE = 32'h554C4742;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000001;
 
-  // PRIORITY 0x09 and PUSCH_CFG 0
+  // PRIORITY 0x06 and PUSCH_CFG 0
   localparam cfg_t CFG_RESET = '{
-    prio_pusch: 2'd1,
-    prio_pucch: 2'd2,
+    prio_pusch: 2'd2,
+    prio_pucch: 2'd1,
     prio_srs: 2'd0,
     l1_port2: 1'b0,
     ptrs_k4: 1'b0,
@@ -205,6 +207,7 @@
       ADDR_REJECTS: register_value = {16'd0, captured.rejects};
       ADDR_ERRORS: register_value = {captured.frame_errors, captured.table_errors, captured.late_tables};
       ADDR_FLAGS: register_value = {26'd0, captured.waiting, captured.frame_error_seen};
+      ADDR_REVISION: register_value = REVISION_VALUE;
       default: register_value = 32'd0;
     endcase
   end
