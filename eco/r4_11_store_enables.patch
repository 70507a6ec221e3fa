Candidate fix of review row R4-11, part 2 of 2, for a later release; no
configuration applies it (see eco/r4_11_reset_assert.patch).

The tracker holds both enables of each header store off while its reset
input is high.

diff --git a/rtl/hrt_tracker.sv b/rtl/hrt_tracker.sv
index 54cc31f..8a90bf2 100644
--- a/rtl/hrt_tracker.sv
+++ b/rtl/hrt_tracker.sv
@@ -373,9 +373,9 @@ module hrt_tracker
   assign write_collision = a2_valid & (t1_entry == alloc_index);
 
   for (genvar half = 0; half < 2; half++) begin : gen_store
-    assign store_read_enable[half] = (port_busy[half] & ~write_collision) | pick_take[half];
+    assign store_read_enable[half] = ((port_busy[half] & ~write_collision) | pick_take[half]) & ~rst;
     assign store_read_address[half] = port_busy[half] ? t1_entry[HALF_BITS-1:0] : pick_index[half];
-    assign store_write_enable[half] = a2_valid & (alloc_index[HALF_BITS] == 1'(half));
+    assign store_write_enable[half] = a2_valid & (alloc_index[HALF_BITS] == 1'(half)) & ~rst;
   end
 
   hrt_sram_2p64x64 u_store_half0 (
