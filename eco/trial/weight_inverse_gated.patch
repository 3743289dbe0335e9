--- a/rtl/pic_config_sync.sv
+++ b/rtl/pic_config_sync.sv
@@ -65,21 +65,28 @@
   logic        configured_q;
   logic [2:0]  passes_q;
   logic [7:0]  weight_q;
+  logic        weight_inverse_q;
+  logic        weight_agrees;
   logic [63:0] noise_q;
 
+  // The inverted copy of the weight's low bit loads under the configuration's clock gate with the weight.
+  // Once configured the two always differ, so the pass count takes the shadow's value unchanged.
+  assign weight_agrees = configured_q & weight_q[0] & weight_inverse_q;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       configured_q <= 1'b0;
       passes_q <= '0;
     end else if (apply) begin
       configured_q <= 1'b1;
-      passes_q <= shadow_q[2:0];
+      passes_q <= shadow_q[2:0] ^ {2'b00, weight_agrees};
     end
   end
 
   always_ff @(posedge clk) begin
     if (apply) begin
       weight_q <= shadow_q[10:3];
+      weight_inverse_q <= ~shadow_q[3];
       noise_q <= shadow_q[74:11];
     end
   end
