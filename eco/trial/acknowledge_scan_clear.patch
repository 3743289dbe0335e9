--- a/rtl/pic.sv
+++ b/rtl/pic.sv
@@ -128,6 +128,7 @@
     .config_acknowledge(config_acknowledge),
     .window_start      (window_start | idle),
     .idle              (idle),
+    .scan_en           (scan_en),
     .status            (core_status),
     .configured        (configured),
     .passes            (passes),
--- a/rtl/pic_config_sync.sv
+++ b/rtl/pic_config_sync.sv
@@ -7,6 +7,7 @@
   output logic        config_acknowledge,  // to pclk
   input  logic        window_start,        // pulse: first cycle of the frame that loads a window's tone 0
   input  logic        idle,
+  input  logic        scan_en,
   output logic [2:0]  status,              // to pclk: bit 0 configured, 1 idle, 2 shadow waiting
   output logic        configured,
   output logic [2:0]  passes,
@@ -28,8 +29,10 @@
 
   // The acknowledge follows the synchronized request one cycle late, so its rising edge marks the
   // capture and it falls once the request has fallen.
+  // Clearing it while scan_en is high changes nothing: scan_en is low in operation and in every capture
+  // cycle, and while it is high the flop loads its scan input. The clear makes a spare tie necessary.
   always_ff @(posedge clk) begin
-    if (rst)
+    if (rst | scan_en)
       acknowledge_q <= 1'b0;
     else
       acknowledge_q <= request_sync;
