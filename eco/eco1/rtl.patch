diff -ruN a/rtl/gironde_smu.sv b/rtl/gironde_smu.sv
--- a/rtl/gironde_smu.sv
+++ b/rtl/gironde_smu.sv
@@ -60,6 +60,7 @@
 );
 
   logic        cfg_depth_leq;
+  logic        cfg_depth_greater;
   logic [2:0]  cfg_cmp_func;
   logic [3:0]  cfg_resolve_share;
   logic [15:0] cfg_clear_depth;
@@ -91,6 +92,7 @@
     .core_rst_n          (core_rst_n),
     .scan_en             (scan_en),
     .cfg_depth_leq       (cfg_depth_leq),
+    .cfg_depth_greater   (cfg_depth_greater),
     .cfg_cmp_func        (cfg_cmp_func),
     .cfg_resolve_share   (cfg_resolve_share),
     .cfg_clear_depth     (cfg_clear_depth),
@@ -123,6 +125,7 @@
     .rsv_last            (rsv_last),
     .rsv_ready           (rsv_ready),
     .cfg_depth_leq       (cfg_depth_leq),
+    .cfg_depth_greater   (cfg_depth_greater),
     .cfg_resolve_share   (cfg_resolve_share),
     .cfg_clear_depth     (cfg_clear_depth),
     .cfg_resolve_base    (cfg_resolve_base),
diff -ruN a/rtl/smu_depth.sv b/rtl/smu_depth.sv
--- a/rtl/smu_depth.sv
+++ b/rtl/smu_depth.sv
@@ -26,6 +26,7 @@
 
   // configuration and status
   input  logic         cfg_depth_leq,
+  input  logic         cfg_depth_greater,
   input  logic [3:0]   cfg_resolve_share,
   input  logic [15:0]  cfg_clear_depth,
   input  logic [31:4]  cfg_resolve_base,
@@ -120,6 +121,7 @@
     .issue_depth        (issue_depth),
     .issue_last         (issue_last),
     .cfg_depth_leq      (cfg_depth_leq),
+    .cfg_depth_greater  (cfg_depth_greater),
     .cfg_clear_depth    (cfg_clear_depth),
     .resolve_read       (resolve_read),
     .resolve_address    (resolve_address),
diff -ruN a/rtl/smu_depth_test.sv b/rtl/smu_depth_test.sv
--- a/rtl/smu_depth_test.sv
+++ b/rtl/smu_depth_test.sv
@@ -20,6 +20,7 @@
 
   // configuration
   input  logic                 cfg_depth_leq,
+  input  logic                 cfg_depth_greater,
   input  logic [15:0]          cfg_clear_depth,
 
   // resolve access
@@ -194,6 +195,13 @@
 
   assign clear_value = clear_depth_q[d2_slot_q];
 
+  // GREATER is the inverse of LEQUAL and GEQUAL of LESS, so the greater bit flips the
+  // compare select and then inverts the selected result. The pass bit keeps its source, and
+  // the write bits, merged words and D3 gate enables follow it unchanged.
+  logic compare_leq;
+
+  assign compare_leq = cfg_depth_leq ^ cfg_depth_greater;
+
   // Every source is compared in parallel and the pass bit is picked afterwards, so the
   // read data only passes one comparator and a 4:1 select before the write enables.
   for (genvar k = 0; k < 4; k++) begin : g_bank
@@ -224,10 +232,10 @@
       end
     end
 
-    assign pass_read  = cfg_depth_leq ? d2_depth[k] <= stored_read : d2_depth[k] < stored_read;
-    assign pass_clear = cfg_depth_leq ? d2_depth[k] <= clear_value : d2_depth[k] < clear_value;
-    assign pass_d3    = cfg_depth_leq ? d2_depth[k] <= stored_d3   : d2_depth[k] < stored_d3;
-    assign pass_d4    = cfg_depth_leq ? d2_depth[k] <= stored_d4   : d2_depth[k] < stored_d4;
+    assign pass_read  = compare_leq ? d2_depth[k] <= stored_read : d2_depth[k] < stored_read;
+    assign pass_clear = compare_leq ? d2_depth[k] <= clear_value : d2_depth[k] < clear_value;
+    assign pass_d3    = compare_leq ? d2_depth[k] <= stored_d3   : d2_depth[k] < stored_d3;
+    assign pass_d4    = compare_leq ? d2_depth[k] <= stored_d4   : d2_depth[k] < stored_d4;
 
     always_comb begin
       if (use_d3[k]) begin
@@ -245,7 +253,7 @@
       end
     end
 
-    assign pass[k] = pass_selected && d2_valid_q && d2_mask_q[k];
+    assign pass[k] = (pass_selected ^ cfg_depth_greater) && d2_valid_q && d2_mask_q[k];
 
     always_comb begin
       merged_word = base;
diff -ruN a/rtl/smu_regs.sv b/rtl/smu_regs.sv
--- a/rtl/smu_regs.sv
+++ b/rtl/smu_regs.sv
@@ -20,6 +20,7 @@
   input  logic        scan_en,
 
   output logic        cfg_depth_leq,
+  output logic        cfg_depth_greater,
   output logic [2:0]  cfg_cmp_func,
   output logic [3:0]  cfg_resolve_share,
   output logic [15:0] cfg_clear_depth,
@@ -179,10 +180,12 @@
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       cfg_depth_leq     <= 1'b0;
+      cfg_depth_greater <= 1'b0;
       cfg_cmp_func      <= 3'd3;
       cfg_resolve_share <= 4'd8;
     end else if (write_strobe && held_addr == ADDR_CONTROL) begin
       cfg_depth_leq     <= held_wdata[0];
+      cfg_depth_greater <= held_wdata[1];
       cfg_cmp_func      <= held_wdata[6:4];
       cfg_resolve_share <= held_wdata[11:8];
     end
@@ -249,7 +252,7 @@
   always_comb begin
     case (held_addr)
       ADDR_ID:           read_value = ID_VALUE;
-      ADDR_CONTROL:      read_value = {20'd0, cfg_resolve_share, 1'b0, cfg_cmp_func, 3'd0, cfg_depth_leq};
+      ADDR_CONTROL:      read_value = {20'd0, cfg_resolve_share, 1'b0, cfg_cmp_func, 2'd0, cfg_depth_greater, cfg_depth_leq};
       ADDR_CLEAR_DEPTH:  read_value = {16'd0, cfg_clear_depth};
       ADDR_BIAS:         read_value = {16'd0, cfg_bias};
       ADDR_RESOLVE_BASE: read_value = {cfg_resolve_base, 4'd0};
