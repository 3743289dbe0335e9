--- a/rtl/pic_config_sync.sv
+++ b/rtl/pic_config_sync.sv
@@ -77,16 +77,21 @@
     end
   end
 
+  // The weight's low bit takes one register more under the same enable, so that the new register is
+  // clocked by the configuration's clock gate.
+  logic weight_low_q;
+
   always_ff @(posedge clk) begin
     if (apply) begin
       weight_q <= shadow_q[10:3];
+      weight_low_q <= weight_q[0];
       noise_q <= shadow_q[74:11];
     end
   end
 
   assign configured = configured_q;
   assign passes = passes_q;
-  assign weight = weight_q;
+  assign weight = {weight_q[7:1], weight_low_q};
   assign noise = noise_q;
 
   // STATUS TO APB
