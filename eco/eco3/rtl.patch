diff -ru a/rtl/smu_depth.sv b/rtl/smu_depth.sv
--- a/rtl/smu_depth.sv
+++ b/rtl/smu_depth.sv
@@ -42,6 +42,7 @@
   logic [127:0]     issue_depth;
   logic             issue_last;
   logic [13:0]      issue_tile;
+  logic [31:4]      issue_base;
   logic             input_pending;
   logic [1:0]       slot_free;
   logic             resolve_wants;
@@ -91,6 +92,7 @@
     .rast_last         (rast_last),
     .rast_tile         (rast_tile),
     .rast_ready        (rast_ready),
+    .cfg_resolve_base  (cfg_resolve_base),
     .issue             (issue),
     .issue_open        (issue_open),
     .issue_slot        (issue_slot),
@@ -100,6 +102,7 @@
     .issue_depth       (issue_depth),
     .issue_last        (issue_last),
     .issue_tile        (issue_tile),
+    .issue_base        (issue_base),
     .slot_free         (slot_free),
     .resolve_wants     (resolve_wants),
     .cfg_resolve_share (cfg_resolve_share),
@@ -143,7 +146,7 @@
     .close_valid         (issue && issue_last),
     .close_slot          (issue_slot),
     .close_tile          (issue_tile),
-    .cfg_resolve_base    (cfg_resolve_base),
+    .close_base          (issue_base),
     .closing             (closing),
     .bank_read_busy      (bank_read_busy),
     .resolve_flag        (resolve_flag),
diff -ru a/rtl/smu_depth_input.sv b/rtl/smu_depth_input.sv
--- a/rtl/smu_depth_input.sv
+++ b/rtl/smu_depth_input.sv
@@ -1,8 +1,10 @@
 // Rasterizer input stage of the depth backend.
 // Quad beats land in a two-entry skid buffer whose entries are the input registers, so
-// rast_ready is a flop. The head beat issues to D1 when its tile's slot is available: the
-// first beat of a tile opens the next slot, which must have been read out by the resolve,
-// and once a tile waits for the resolve every resolve_share-th cycle holds the head back.
+// rast_ready is a flop. A beat with rast_last takes its tile and resolve_base into its entry
+// when it is accepted, so a tile that waits here keeps the base of its acceptance. The head
+// beat issues to D1 when its tile's slot is available: the first beat of a tile opens the next
+// slot, which must have been read out by the resolve, and once a tile waits for the resolve
+// every resolve_share-th cycle holds the head back.
 module smu_depth_input (
   input  logic             clk,
   input  logic             rst_n,
@@ -16,6 +18,7 @@
   input  logic             rast_last,
   input  logic [13:0]      rast_tile,
   output logic             rast_ready,
+  input  logic [31:4]      cfg_resolve_base,
 
   // beat issued to D1
   output logic             issue,
@@ -27,6 +30,7 @@
   output logic [127:0]     issue_depth,
   output logic             issue_last,
   output logic [13:0]      issue_tile,
+  output logic [31:4]      issue_base,
 
   // resolve
   input  logic [1:0]       slot_free,
@@ -44,6 +48,7 @@
   logic [1:0][3:0]        entry_mask_q;
   logic [1:0][3:0][31:0]  entry_depth_q;
   logic [1:0][13:0]       entry_tile_q;
+  logic [1:0][31:4]       entry_base_q;
 
   logic       ready_q;
   logic [1:0] count_q;
@@ -63,8 +68,10 @@
         entry_mask_q[e] <= rast_mask;
         entry_last_q[e] <= rast_last;
       end
-      if (push && write_pointer_q == e && rast_last)
+      if (push && write_pointer_q == e && rast_last) begin
         entry_tile_q[e] <= rast_tile;
+        entry_base_q[e] <= cfg_resolve_base;
+      end
       for (int k = 0; k < 4; k++) begin
         if (push && write_pointer_q == e && rast_mask[k])
           entry_depth_q[e][k] <= rast_depth[32*k +: 32];
@@ -79,6 +86,7 @@
   assign issue_depth = entry_depth_q[read_pointer_q];
   assign issue_last  = entry_last_q[read_pointer_q];
   assign issue_tile  = entry_tile_q[read_pointer_q];
+  assign issue_base  = entry_base_q[read_pointer_q];
 
   // tile sequencing
   logic       tile_open_q;
diff -ru a/rtl/smu_resolve.sv b/rtl/smu_resolve.sv
--- a/rtl/smu_resolve.sv
+++ b/rtl/smu_resolve.sv
@@ -11,7 +11,7 @@
   input  logic                 close_valid,
   input  logic                 close_slot,
   input  logic [13:0]          close_tile,
-  input  logic [31:4]          cfg_resolve_base,
+  input  logic [31:4]          close_base,
 
   // depth pipeline
   input  logic [1:0]           closing,
@@ -61,7 +61,7 @@
   always_ff @(posedge clk) begin
     for (int s = 0; s < 2; s++) begin
       if (close_valid && close_slot == s)
-        tile_base_q[s] <= cfg_resolve_base + {7'd0, close_tile, 7'd0};
+        tile_base_q[s] <= close_base + {7'd0, close_tile, 7'd0};
     end
   end
 
