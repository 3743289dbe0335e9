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
@@ -170,7 +170,7 @@
   // same pass, 13 cycles a tone, and the run fails if it lands elsewhere. Every other input moves as soon
   // as it can be taken.
   localparam int CHANNEL_LEAD = 27;      // latest last channel beat for back to back, before that result beat
-  localparam int TONE_LEAD = 28;         // the same for the last tone beat
+  localparam int TONE_LEAD = 27;         // the same for the last tone beat
   bit late_window = 1'b0;
   longint late_beat = 0;
   longint late_lead = 0;                 // anchor result beat to the channel beat
