--- a/tb/pic_tb.sv
+++ b/tb/pic_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] STATUS_ADDR = 12'h024;
   localparam logic [11:0] ID_ADDR = 12'h028;
   localparam logic [11:0] HELD_ADDR = 12'h040;
-  localparam logic [31:0] ID_VALUE = 32'h5049_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5049_4302;
 
   localparam int CORE_RESET = 0;
   localparam int BUSY = 1;
