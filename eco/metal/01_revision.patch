--- a/rtl/rsc_register_port.sv
+++ b/rtl/rsc_register_port.sv
@@ -44,9 +44,14 @@
   localparam logic [7:0] ADDRESS_PROTOCOL_ERRORS = 8'h20;
   localparam logic [7:0] ADDRESS_TABLE_INDEX = 8'h24;
   localparam logic [7:0] ADDRESS_TABLE_DATA = 8'h28;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h2C;
 
   localparam logic [31:0] IDENTITY = {8'h52, 8'h53, 8'h43, 8'(LANES)};
 
+  // RELEASE
+  localparam logic [7:0] RELEASE_MAJOR = 8'd2;
+  localparam logic [7:0] RELEASE_MINOR = 8'd1;
+
   // EVENT BITS
   localparam int EVENT_BAD = 0;
   localparam int EVENT_DROPPED = 1;
@@ -138,6 +143,7 @@
       ADDRESS_DROPPED_PAIRS: read_value[15:0] = dropped_xing;
       ADDRESS_PROTOCOL_ERRORS: read_value[15:0] = protocol_xing;
       ADDRESS_TABLE_INDEX: read_value[9:0] = table_entry;
+      ADDRESS_REVISION: read_value[15:0] = {RELEASE_MAJOR, RELEASE_MINOR};
       default: read_value = '0;
     endcase
   end
