--- a/rtl/hrt_decode.sv
+++ b/rtl/hrt_decode.sv
@@ -24,7 +24,9 @@
   output logic [BANKS-1:0]                     disp_valid,
   output logic [HEADER_BITS-1:0]               disp_header,
   output logic [TAG_BITS-1:0]                  disp_tag,
-  input  logic [BANKS-1:0]                     disp_credit
+  input  logic [BANKS-1:0]                     disp_credit,
+
+  output logic [BANKS-1:0][7:0]                occupancy
 );
 
   localparam int DISPATCH_CREDIT_BITS = $clog2(TRACKER_ENTRIES + 1);
@@ -161,6 +163,8 @@
         dispatch_credits[bank] <= dispatch_credits[bank] + DISPATCH_CREDIT_BITS'(dispatch_credit_in[bank]) - DISPATCH_CREDIT_BITS'(dispatch_bank[bank]);
       end
     end
+
+    assign occupancy[bank] = 8'(TRACKER_ENTRIES) - 8'(dispatch_credits[bank]);
   end
 
 endmodule
--- a/rtl/hrt_regport.sv
+++ b/rtl/hrt_regport.sv
@@ -26,6 +26,7 @@
   output logic                             ingress_enable,
   output logic [3:0]                       port_id,
   input  logic                             drop_pulse,
+  input  logic [BANKS-1:0][7:0]            tracker_occupancy,
 
   output logic                             map_request,
   input  logic                             map_grant,
@@ -40,6 +41,7 @@
   localparam logic [9:0] ADDRESS_CONTROL = 10'h141;
   localparam logic [9:0] ADDRESS_STATUS = 10'h142;
   localparam logic [9:0] ADDRESS_DROP_COUNT = 10'h143;
+  localparam logic [9:0] ADDRESS_TRACKER_OCCUPANCY = 10'h144;
 
   logic request_held;
   logic held_we;
@@ -307,6 +309,7 @@
         ADDRESS_CONTROL: register_read = {24'd0, port_id, 3'd0, ingress_enable};
         ADDRESS_STATUS: register_read = {31'd0, status_core_reset};
         ADDRESS_DROP_COUNT: register_read = 32'(drop_count);
+        ADDRESS_TRACKER_OCCUPANCY: register_read = tracker_occupancy;
         default: register_read = '0;
       endcase
     end
--- a/rtl/knifefish_hrt.sv
+++ b/rtl/knifefish_hrt.sv
@@ -60,6 +60,7 @@
   logic ingress_enable;
   logic [3:0] port_id;
   logic drop_pulse;
+  logic [BANKS-1:0][7:0] tracker_occupancy;
   logic map_request;
   logic map_grant;
   logic map_write;
@@ -116,6 +117,7 @@
     .ingress_enable(ingress_enable),
     .port_id(port_id),
     .drop_pulse(drop_pulse),
+    .tracker_occupancy(tracker_occupancy),
     .map_request(map_request),
     .map_grant(map_grant),
     .map_write(map_write),
@@ -159,7 +161,8 @@
     .disp_valid(disp_valid),
     .disp_header(disp_header),
     .disp_tag(disp_tag),
-    .disp_credit(disp_credit)
+    .disp_credit(disp_credit),
+    .occupancy(tracker_occupancy)
   );
 
   // Egress
