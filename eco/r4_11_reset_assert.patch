Candidate fix of review row R4-11, part 1 of 2, for a later release; no
configuration applies it. make survey-random-start-candidate applies it to
a copy of the sources of releases 1.1 to 1.4 (after eco/rtl.patch and
eco/tests.patch).

The core reset is asserted at once by rst_n through its synchronizer and the
partition and core pipeline registers, and released on clk as before. With
part 2 (eco/r4_11_store_enables.patch) the header stores' read and write stay
apart from the first clock edge of a random start; either part alone does
not (run record W2).

diff --git a/rtl/hrt_reset_ctrl.sv b/rtl/hrt_reset_ctrl.sv
index 14db857..2a004f5 100644
--- a/rtl/hrt_reset_ctrl.sv
+++ b/rtl/hrt_reset_ctrl.sv
@@ -16,21 +16,32 @@ module hrt_reset_ctrl (
   logic cfg_rst_n_synced;
   logic cfg_rst_n_synced_clk;
 
-  // Core reset
-  hrt_sync u_core_sync (
-    .clk(clk),
-    .d(rst_n),
-    .q(rst_n_synced)
-  );
+  // Core reset: asserted at once by rst_n, released on clk
+  logic rst_n_meta;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rst_n_meta <= 1'b0;
+      rst_n_synced <= 1'b0;
+    end else begin
+      rst_n_meta <= 1'b1;
+      rst_n_synced <= rst_n_meta;
+    end
+  end
 
   // In scan shift the pins drive the resets, so the tester controls them.
   assign rst_early = test_mode ? !rst_n : !rst_n_synced;
 
   // The partitions register their reset once more, so the top takes one
   // stage more here and both leave reset on the same edge.
-  always_ff @(posedge clk) begin
-    rst_partition <= rst_early;
-    rst_core <= rst_partition;
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rst_partition <= 1'b1;
+      rst_core <= 1'b1;
+    end else begin
+      rst_partition <= rst_early;
+      rst_core <= rst_partition;
+    end
   end
 
   // Register-port reset, cfg_clk side
