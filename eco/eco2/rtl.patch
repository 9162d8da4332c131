diff -ruN a/rtl/gironde_smu.sv b/rtl/gironde_smu.sv
--- a/rtl/gironde_smu.sv
+++ b/rtl/gironde_smu.sv
@@ -61,6 +61,7 @@
 
   logic        cfg_depth_leq;
   logic        cfg_depth_greater;
+  logic        cfg_depth_always;
   logic [2:0]  cfg_cmp_func;
   logic [3:0]  cfg_resolve_share;
   logic [15:0] cfg_clear_depth;
@@ -93,6 +94,7 @@
     .scan_en             (scan_en),
     .cfg_depth_leq       (cfg_depth_leq),
     .cfg_depth_greater   (cfg_depth_greater),
+    .cfg_depth_always    (cfg_depth_always),
     .cfg_cmp_func        (cfg_cmp_func),
     .cfg_resolve_share   (cfg_resolve_share),
     .cfg_clear_depth     (cfg_clear_depth),
@@ -126,6 +128,7 @@
     .rsv_ready           (rsv_ready),
     .cfg_depth_leq       (cfg_depth_leq),
     .cfg_depth_greater   (cfg_depth_greater),
+    .cfg_depth_always    (cfg_depth_always),
     .cfg_resolve_share   (cfg_resolve_share),
     .cfg_clear_depth     (cfg_clear_depth),
     .cfg_resolve_base    (cfg_resolve_base),
diff -ruN a/rtl/smu_depth.sv b/rtl/smu_depth.sv
--- a/rtl/smu_depth.sv
+++ b/rtl/smu_depth.sv
@@ -27,6 +27,7 @@
   // configuration and status
   input  logic         cfg_depth_leq,
   input  logic         cfg_depth_greater,
+  input  logic         cfg_depth_always,
   input  logic [3:0]   cfg_resolve_share,
   input  logic [15:0]  cfg_clear_depth,
   input  logic [31:4]  cfg_resolve_base,
@@ -122,6 +123,7 @@
     .issue_last         (issue_last),
     .cfg_depth_leq      (cfg_depth_leq),
     .cfg_depth_greater  (cfg_depth_greater),
+    .cfg_depth_always   (cfg_depth_always),
     .cfg_clear_depth    (cfg_clear_depth),
     .resolve_read       (resolve_read),
     .resolve_address    (resolve_address),
diff -ruN a/rtl/smu_depth_test.sv b/rtl/smu_depth_test.sv
--- a/rtl/smu_depth_test.sv
+++ b/rtl/smu_depth_test.sv
@@ -21,6 +21,7 @@
   // configuration
   input  logic                 cfg_depth_leq,
   input  logic                 cfg_depth_greater,
+  input  logic                 cfg_depth_always,
   input  logic [15:0]          cfg_clear_depth,
 
   // resolve access
@@ -253,7 +254,9 @@
       end
     end
 
-    assign pass[k] = (pass_selected ^ cfg_depth_greater) && d2_valid_q && d2_mask_q[k];
+    // ALWAYS overrides the compare only. Coverage and valid still gate it, so uncovered
+    // lanes keep their texels and idle cycles write nothing.
+    assign pass[k] = ((pass_selected ^ cfg_depth_greater) | cfg_depth_always) && d2_valid_q && d2_mask_q[k];
 
     always_comb begin
       merged_word = base;
diff -ruN a/rtl/smu_regs.sv b/rtl/smu_regs.sv
--- a/rtl/smu_regs.sv
+++ b/rtl/smu_regs.sv
@@ -21,6 +21,7 @@
 
   output logic        cfg_depth_leq,
   output logic        cfg_depth_greater,
+  output logic        cfg_depth_always,
   output logic [2:0]  cfg_cmp_func,
   output logic [3:0]  cfg_resolve_share,
   output logic [15:0] cfg_clear_depth,
@@ -44,7 +45,7 @@
   localparam logic [5:0] ADDR_CACHE_CONTROL = 6'd6;
   localparam logic [5:0] ADDR_STATUS        = 6'd7;
 
-  localparam logic [31:0] ID_VALUE = {24'h534D55, 4'h1, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = {24'h534D55, 4'h2, 4'(LANES)};
 
   typedef enum logic [1:0] {
     CFG_IDLE,
@@ -181,11 +182,13 @@
     if (!core_rst_n) begin
       cfg_depth_leq     <= 1'b0;
       cfg_depth_greater <= 1'b0;
+      cfg_depth_always  <= 1'b0;
       cfg_cmp_func      <= 3'd3;
       cfg_resolve_share <= 4'd8;
     end else if (write_strobe && held_addr == ADDR_CONTROL) begin
       cfg_depth_leq     <= held_wdata[0];
       cfg_depth_greater <= held_wdata[1];
+      cfg_depth_always  <= held_wdata[2];
       cfg_cmp_func      <= held_wdata[6:4];
       cfg_resolve_share <= held_wdata[11:8];
     end
@@ -252,7 +255,7 @@
   always_comb begin
     case (held_addr)
       ADDR_ID:           read_value = ID_VALUE;
-      ADDR_CONTROL:      read_value = {20'd0, cfg_resolve_share, 1'b0, cfg_cmp_func, 2'd0, cfg_depth_greater, cfg_depth_leq};
+      ADDR_CONTROL:      read_value = {20'd0, cfg_resolve_share, 1'b0, cfg_cmp_func, 1'b0, cfg_depth_always, cfg_depth_greater, cfg_depth_leq};
       ADDR_CLEAR_DEPTH:  read_value = {16'd0, cfg_clear_depth};
       ADDR_BIAS:         read_value = {16'd0, cfg_bias};
       ADDR_RESOLVE_BASE: read_value = {cfg_resolve_base, 4'd0};
