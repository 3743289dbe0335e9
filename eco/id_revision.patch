--- a/rtl/pic_apb.sv
+++ b/rtl/pic_apb.sv
@@ -29,7 +29,7 @@
   localparam logic [9:0] HELD_NOISE0_WORD = 10'h012;
   localparam logic [9:0] HELD_NOISE3_WORD = 10'h015;
   localparam logic [23:0] BLOCK_ID = 24'h50_4943;
-  localparam logic [7:0] REVISION = 8'h01;        // base layers; a metal revision moves tie pins
+  localparam logic [7:0] REVISION = 8'h02;        // base layers; a metal revision moves tie pins
 
   // CROSSINGS FROM THE CORE
   logic       acknowledge_sync;
