Release 1.7: register accesses that meet the start of a core reset, applied
by make to a copy of release 1.6's sources (after eco/busy_1_6.patch and
eco/tests_1_6.patch).

The register port's clk half sees the core reset only through its own
two-flop copy, which lags the reset's assertion by two edges. Done now rises
two edges after the access edge, once that copy shows whether the core reset
was set at the access edge. If it was, done stays low and the access is made
again after the core has left reset.

--- a/rtl/hrt_regport.sv
+++ b/rtl/hrt_regport.sv
@@ -1,8 +1,9 @@
 // Register port. The cfg_clk half registers the four-phase request and holds
 // the command, and the clk half makes the access once and raises a done level
 // with the read data held beside it, while command and read data cross as held
-// data. Both halves are reset by the register-port reset alone, and the core
-// reset only delays the start of an access.
+// data. Both halves are reset by the register-port reset alone. The core
+// reset holds off the start of an access, and an access made while the core
+// was in reset is made again once it has left reset.
 module hrt_regport
   import hrt_pkg::*;
 (
@@ -55,6 +56,8 @@
   logic busy;
   logic done;
   logic map_wait;
+  logic access_made;
+  logic access_checked;
   logic command_we;
   logic [9:0] command_addr;
   logic [31:0] command_wdata;
@@ -123,7 +126,12 @@
   );
 
   // clk half handshake
-  assign start = request_seen && !busy && !done && !core_reset_synced;
+  // The core reset sets rst_core between edges, and its copy here lags it by
+  // two edges, so an access can still be made at the first two edges of a
+  // reset. Done therefore waits two edges after the access, until the copy
+  // shows the core reset at the access edge. If it was set, done stays low
+  // and the request, still high, starts the access again after the reset.
+  assign start = request_seen && !busy && !done && !access_made && !access_checked && !core_reset_synced;
   assign command_map = command_addr[9:8] == 2'b00;
   assign command_range = command_addr[9:6] == 4'b0100;
   assign range_index = command_addr[5:2];
@@ -136,12 +144,18 @@
       busy <= 1'b0;
       done <= 1'b0;
       map_wait <= 1'b0;
+      access_made <= 1'b0;
+      access_checked <= 1'b0;
     end else begin
       if (start) begin
         busy <= 1'b1;
       end
       if (register_cycle || map_wait) begin
         busy <= 1'b0;
+      end
+      access_made <= register_cycle || map_wait;
+      access_checked <= access_made;
+      if (access_checked && !core_reset_synced) begin
         done <= 1'b1;
       end
       if (map_request && map_grant) begin
