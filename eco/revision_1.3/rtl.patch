--- a/rtl/arf_control.sv
+++ b/rtl/arf_control.sv
@@ -217,7 +217,7 @@
       if (block_counted) begin
         blocks <= blocks + 16'd1;
       end
-      if (drop_counted) begin
+      if (drop_counted && dropped != 16'hFFFF) begin
         dropped <= dropped + 16'd1;
       end
     end
--- a/rtl/arf_ring.sv
+++ b/rtl/arf_ring.sv
@@ -28,6 +28,8 @@
   localparam logic [6:0] ADDRESS_STATUS = 7'h02;
   localparam logic [6:0] ADDRESS_BLOCKS = 7'h03;
   localparam logic [6:0] ADDRESS_DROPPED = 7'h04;
+  localparam logic [6:0] ADDRESS_REVISION = 7'h05;
+  localparam logic [15:0] REVISION = 16'h0103;
 
   logic [1:0]  byte_count;
   logic [7:0]  command;
@@ -86,6 +88,7 @@
       ADDRESS_STATUS: read_value = {5'd0, status_snapshot[10:0]};
       ADDRESS_BLOCKS: read_value = status_snapshot[26:11];
       ADDRESS_DROPPED: read_value = status_snapshot[42:27];
+      ADDRESS_REVISION: read_value = REVISION;
       default: read_value = 16'd0;
     endcase
   end
