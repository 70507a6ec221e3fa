Release 1.5: the reset fix of review row R4-11, applied by make to a copy of
release 1.1's sources (after eco/rtl.patch and eco/tests.patch).

The core reset asserts at once when rst_n falls, through its synchronizer and
its two pipeline registers, and is released on clk edges as before. The
header stores' and the link queue's enables are held off from the moment the
reset asserts, link_cpl_ready drops with it, and the egress pick and the
register port's clk half read the core reset through synchronizers of
their own.

diff -ruN a/rtl/hrt_egress.sv b/rtl/hrt_egress.sv
--- a/rtl/hrt_egress.sv
+++ b/rtl/hrt_egress.sv
@@ -50,6 +50,7 @@
   logic [7:0] picked_hash;
   logic [BANK_BITS-1:0] picked_bank;
 
+  logic core_reset_synced;
   logic map_enable;
   logic map_write_enable;
   logic [7:0] map_lookup_address;
@@ -85,7 +86,17 @@
   end
 
   // Round-robin pick, starting after the bank picked last
-  assign pick_allowed = !rst_core && !map_request && queue_room;
+  // The core reset asserts between clk edges, and the pick drives the home
+  // map's enable and address. The pick reads its own copy of the reset, so
+  // the home map, which the core reset must not disturb, sees no change
+  // within a cycle.
+  hrt_sync u_core_reset_sync (
+    .clk(clk),
+    .d(rst_core),
+    .q(core_reset_synced)
+  );
+
+  assign pick_allowed = !core_reset_synced && !map_request && queue_room;
 
   always_comb begin
     grant = '0;
diff -ruN a/rtl/hrt_egress_queue.sv b/rtl/hrt_egress_queue.sv
--- a/rtl/hrt_egress_queue.sv
+++ b/rtl/hrt_egress_queue.sv
@@ -35,6 +35,8 @@
   logic bypass;
   logic write;
   logic read;
+  logic macro_read;
+  logic macro_write;
   logic [63:0] read_low;
   // The upper bits of the second macro are written as zeros and never read.
   // verilator lint_off UNUSEDSIGNAL
@@ -98,23 +100,28 @@
     end
   end
 
+  // The macros' enables are held off while the reset input is high, from the
+  // moment it asserts, before any register has been cleared.
+  assign macro_read = read && !rst;
+  assign macro_write = write && !rst;
+
   // Queue macros, flit bits 63:0 and the rest
   hrt_sram_2p64x64 u_low (
     .clk(clk),
-    .read_enable(read),
+    .read_enable(macro_read),
     .read_address(read_pointer),
     .read_data(read_low),
-    .write_enable(write),
+    .write_enable(macro_write),
     .write_address(write_pointer),
     .write_data(push_data[63:0])
   );
 
   hrt_sram_2p64x64 u_high (
     .clk(clk),
-    .read_enable(read),
+    .read_enable(macro_read),
     .read_address(read_pointer),
     .read_data(read_high),
-    .write_enable(write),
+    .write_enable(macro_write),
     .write_address(write_pointer),
     .write_data(64'(push_data[WIDTH-1:64]))
   );
diff -ruN a/rtl/hrt_regport.sv b/rtl/hrt_regport.sv
--- a/rtl/hrt_regport.sv
+++ b/rtl/hrt_regport.sv
@@ -74,6 +74,7 @@
   logic [15:0] drop_count;
   logic status_core_reset;
   logic core_reset_seen;
+  logic core_reset_synced;
 
   // cfg_clk half
   always_ff @(posedge cfg_clk) begin
@@ -98,6 +99,15 @@
     end
   end
 
+  // The core reset asserts between clk edges, while this half may run on.
+  // Its own copy of the core reset keeps the start and the overlap flag off
+  // the asynchronous edge.
+  hrt_sync u_core_reset_sync (
+    .clk(clk),
+    .d(rst_core),
+    .q(core_reset_synced)
+  );
+
   // Level crossings
   hrt_sync u_request_sync (
     .clk(clk),
@@ -112,7 +122,7 @@
   );
 
   // clk half handshake
-  assign start = request_seen && !busy && !done && !rst_core;
+  assign start = request_seen && !busy && !done && !core_reset_synced;
   assign command_map = command_addr[9:8] == 2'b00;
   assign command_range = command_addr[9:6] == 4'b0100;
   assign range_index = command_addr[5:2];
@@ -278,7 +288,7 @@
   always_ff @(posedge clk) begin
     if (!cfg_rst_clk) begin
       core_reset_seen <= 1'b0;
-    end else if (rst_core) begin
+    end else if (core_reset_synced) begin
       core_reset_seen <= 1'b1;
     end
   end
diff -ruN a/rtl/hrt_reset_ctrl.sv b/rtl/hrt_reset_ctrl.sv
--- a/rtl/hrt_reset_ctrl.sv
+++ b/rtl/hrt_reset_ctrl.sv
@@ -1,4 +1,5 @@
-// Reset synchronizers and the core reset pipeline
+// Reset synchronizers and the core reset pipeline. The core reset asserts
+// at once, between clock edges too, and is released on clk edges only.
 module hrt_reset_ctrl (
   input  logic clk,
   input  logic cfg_clk,
@@ -13,13 +14,14 @@
 );
 
   logic rst_n_synced;
+  logic rst_set_n;
   logic cfg_rst_n_synced;
   logic cfg_rst_n_synced_clk;
 
-  // Core reset
-  hrt_sync u_core_sync (
+  // Core reset: rst_n clears its synchronizer at once, and is released by it
+  hrt_reset_sync u_core_sync (
     .clk(clk),
-    .d(rst_n),
+    .rst_n(rst_n),
     .q(rst_n_synced)
   );
 
@@ -27,10 +29,19 @@
   assign rst_early = test_mode ? !rst_n : !rst_n_synced;
 
   // The partitions register their reset once more, so the top takes one
-  // stage more here and both leave reset on the same edge.
-  always_ff @(posedge clk) begin
-    rst_partition <= rst_early;
-    rst_core <= rst_partition;
+  // stage more here and both leave reset on the same edge. Both registers
+  // are set at once by the synchronizer's output, so they assert with rst_n
+  // and are released on clk edges only. In scan shift the pin sets them.
+  assign rst_set_n = test_mode ? rst_n : rst_n_synced;
+
+  always_ff @(posedge clk or negedge rst_set_n) begin
+    if (!rst_set_n) begin
+      rst_partition <= 1'b1;
+      rst_core <= 1'b1;
+    end else begin
+      rst_partition <= rst_early;
+      rst_core <= rst_partition;
+    end
   end
 
   // Register-port reset, cfg_clk side
diff -ruN a/rtl/hrt_reset_sync.sv b/rtl/hrt_reset_sync.sv
--- a/rtl/hrt_reset_sync.sv
+++ b/rtl/hrt_reset_sync.sv
@@ -0,0 +1,21 @@
+// Reset synchronizer: both flops are cleared at once by the pin and released
+// one after the other on clk, so the output rises on a clock edge only.
+module hrt_reset_sync (
+  input  logic clk,
+  input  logic rst_n,
+  output logic q
+);
+
+  logic meta;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      meta <= 1'b0;
+      q <= 1'b0;
+    end else begin
+      meta <= 1'b1;
+      q <= meta;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/hrt_tracker.sv b/rtl/hrt_tracker.sv
--- a/rtl/hrt_tracker.sv
+++ b/rtl/hrt_tracker.sv
@@ -373,9 +373,11 @@
   assign write_collision = a2_valid & (t1_entry == alloc_index);
 
   for (genvar half = 0; half < 2; half++) begin : gen_store
-    assign store_read_enable[half] = (port_busy[half] & ~write_collision) | pick_take[half];
+    // Both enables are held off while the reset input is high, from the
+    // moment it asserts, before any register has been cleared.
+    assign store_read_enable[half] = ((port_busy[half] & ~write_collision) | pick_take[half]) & ~rst;
     assign store_read_address[half] = port_busy[half] ? t1_entry[HALF_BITS-1:0] : pick_index[half];
-    assign store_write_enable[half] = a2_valid & (alloc_index[HALF_BITS] == 1'(half));
+    assign store_write_enable[half] = a2_valid & (alloc_index[HALF_BITS] == 1'(half)) & ~rst;
   end
 
   hrt_sram_2p64x64 u_store_half0 (
diff -ruN a/rtl/knifefish_hrt.sv b/rtl/knifefish_hrt.sv
--- a/rtl/knifefish_hrt.sv
+++ b/rtl/knifefish_hrt.sv
@@ -82,6 +82,7 @@
   logic [BANKS-1:0][HEADER_BITS-1:0] iss_header;
   logic [BANKS-1:0][ENTRY_BITS-1:0] iss_entry;
   logic [BANKS-1:0] iss_credit;
+  logic cpl_ready_held;
 
   // Resets
   hrt_reset_ctrl u_reset (
@@ -187,6 +188,11 @@
   );
 
   // Completion and return path
+  // The completion port's ready drops at once when the core reset asserts,
+  // so that the port takes no completion in the cycle in which the reset
+  // asserts. It is the one output that changes between edges.
+  assign link_cpl_ready = cpl_ready_held && !rst_partition;
+
   hrt_return u_return (
     .clk(clk),
     .rst_core(rst_core),
@@ -195,7 +201,7 @@
     .link_cpl_valid(link_cpl_valid),
     .link_cpl_tag(link_cpl_tag),
     .link_cpl_resp(link_cpl_resp),
-    .link_cpl_ready(link_cpl_ready),
+    .link_cpl_ready(cpl_ready_held),
     .cpl_valid(cpl_valid),
     .cpl_entry(cpl_entry),
     .cpl_resp(cpl_resp),
