--- a/rtl/port/port_parser.sv
+++ b/rtl/port/port_parser.sv
@@ -54,6 +54,8 @@
   logic [31:0][7:0] beat_bytes;
   logic [1:0]       position;
   logic             frame_start;
+  logic             customer_tag;
+  logic             service_tag;
   logic             vlan_now;
   logic [1:0]       format_now;
   logic [1:0]       format;
@@ -98,7 +100,9 @@
   assign frame_start = beat_valid & (position == 2'd0);
 
   // Select the layout from beat 0
-  assign vlan_now = (beat_bytes[12] == 8'h81) && (beat_bytes[13] == 8'h00);
+  assign customer_tag = (beat_bytes[12] == 8'h81) && (beat_bytes[13] == 8'h00);
+  assign service_tag = (beat_bytes[12] == 8'h88) && (beat_bytes[13] == 8'hA8);
+  assign vlan_now = customer_tag | service_tag;
   assign format_now = {vlan_now ? beat_bytes[16][7] : beat_bytes[12][7], vlan_now};
 
   // Check headers and pick fields for each layout
