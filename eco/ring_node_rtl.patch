--- a/rtl/barbtail_ring_node.sv
+++ b/rtl/barbtail_ring_node.sv
@@ -19,7 +19,7 @@
   output logic        active
 );
 
-  localparam logic [7:0] RING_BASE = 8'h20;
+  localparam logic [7:0] RING_BASE = 8'h30;
   localparam logic [6:0] SLOT_COUNT = 7'd12;
   localparam logic [6:0] INDEX_ENABLE = 7'h0C;
   localparam logic [6:0] INDEX_INJECT = 7'h0D;
