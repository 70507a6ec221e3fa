Release 1.6: STATUS bit 1, INGRESS_BUSY (review row E1-1), applied by make to
a copy of release 1.5's sources (after eco/reset_1_5.patch and
eco/tests_1_5.patch). The change is made on release 1.5's routed top in metal
alone, from its spare cells.

The bit reads 1 while a request that the block has taken from the mesh is in
the mesh input register, the ingress buffer, the decoder's I2 register or the
bounce register, that is, neither counted in TRACKER_OCCUPANCY nor taken by
the mesh stop as a bounce.

diff -ru a/rtl/hrt_decode.sv b/rtl/hrt_decode.sv
--- a/rtl/hrt_decode.sv
+++ b/rtl/hrt_decode.sv
@@ -26,7 +26,8 @@
   output logic [TAG_BITS-1:0]                  disp_tag,
   input  logic [BANKS-1:0]                     disp_credit,
 
-  output logic [BANKS-1:0][7:0]                occupancy
+  output logic [BANKS-1:0][7:0]                occupancy,
+  output logic                                 busy
 );
 
   localparam int DISPATCH_CREDIT_BITS = $clog2(TRACKER_ENTRIES + 1);
@@ -134,6 +135,10 @@
     disp_tag <= tag_fold(header_line(i2_flit[HEADER_BITS-1:0]));
   end
 
+  // A request in I2, or in the bounce register before the mesh stop takes
+  // it. A request in the dispatch register is already counted in occupancy.
+  assign busy = i2_valid || mesh_bnc_valid;
+
   // Bounce credits. These leave reset ahead of the core so that grants
   // from the mesh stop count from the edge the interface promises.
   always_ff @(posedge clk) begin
diff -ru a/rtl/hrt_ingress.sv b/rtl/hrt_ingress.sv
--- a/rtl/hrt_ingress.sv
+++ b/rtl/hrt_ingress.sv
@@ -24,7 +24,8 @@
   output logic [MESH_FLIT_BITS-1:0]        head,
   output logic                             head_local,
   output logic [BANK_BITS-1:0]             head_bank,
-  output logic                             head_valid
+  output logic                             head_valid,
+  output logic                             busy
 );
 
   localparam int OWED_BITS = $clog2(INGRESS_DEPTH + 1);
@@ -77,6 +78,9 @@
     .not_empty(head_valid)
   );
 
+  // A request in I0 or I1
+  assign busy = in_valid || head_valid;
+
   // Credit grants
   assign grant = ingress_enable && owed != '0;
 
diff -ru a/rtl/hrt_regport.sv b/rtl/hrt_regport.sv
--- a/rtl/hrt_regport.sv
+++ b/rtl/hrt_regport.sv
@@ -27,6 +27,7 @@
   output logic [3:0]                       port_id,
   input  logic                             drop_pulse,
   input  logic [BANKS-1:0][7:0]            tracker_occupancy,
+  input  logic                             ingress_busy,
 
   output logic                             map_request,
   input  logic                             map_grant,
@@ -317,7 +318,7 @@
       case (command_addr)
         ADDRESS_RANGE_ENABLE: register_read = 32'(range_enable);
         ADDRESS_CONTROL: register_read = {24'd0, port_id, 3'd0, ingress_enable};
-        ADDRESS_STATUS: register_read = {31'd0, status_core_reset};
+        ADDRESS_STATUS: register_read = {30'd0, ingress_busy, status_core_reset};
         ADDRESS_DROP_COUNT: register_read = 32'(drop_count);
         ADDRESS_TRACKER_OCCUPANCY: register_read = tracker_occupancy;
         default: register_read = '0;
diff -ru a/rtl/knifefish_hrt.sv b/rtl/knifefish_hrt.sv
--- a/rtl/knifefish_hrt.sv
+++ b/rtl/knifefish_hrt.sv
@@ -53,6 +53,9 @@
   logic ingress_head_local;
   logic [BANK_BITS-1:0] ingress_head_bank;
   logic ingress_head_valid;
+  logic ingress_holding;
+  logic decode_holding;
+  logic ingress_busy;
 
   logic [RANGES-1:0][LINE_BITS-1:0] range_base;
   logic [RANGES-1:0][LINE_BITS-1:0] range_limit;
@@ -119,6 +122,7 @@
     .port_id(port_id),
     .drop_pulse(drop_pulse),
     .tracker_occupancy(tracker_occupancy),
+    .ingress_busy(ingress_busy),
     .map_request(map_request),
     .map_grant(map_grant),
     .map_write(map_write),
@@ -143,7 +147,8 @@
     .head(ingress_head),
     .head_local(ingress_head_local),
     .head_bank(ingress_head_bank),
-    .head_valid(ingress_head_valid)
+    .head_valid(ingress_head_valid),
+    .busy(ingress_holding)
   );
 
   hrt_decode u_decode (
@@ -163,9 +168,14 @@
     .disp_header(disp_header),
     .disp_tag(disp_tag),
     .disp_credit(disp_credit),
-    .occupancy(tracker_occupancy)
+    .occupancy(tracker_occupancy),
+    .busy(decode_holding)
   );
 
+  // STATUS.INGRESS_BUSY: a request taken from the mesh that is neither
+  // counted in a bank's occupancy nor taken back by the mesh stop
+  assign ingress_busy = ingress_holding || decode_holding;
+
   // Egress
   hrt_egress u_egress (
     .clk(clk),
