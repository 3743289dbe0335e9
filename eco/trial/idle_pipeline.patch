--- a/rtl/pic_config_sync.sv
+++ b/rtl/pic_config_sync.sv
@@ -90,13 +90,19 @@
   assign noise = noise_q;
 
   // STATUS TO APB
+  // The idle flag takes one more register before the synchronizer's source, a cycle that no APB read can
+  // tell apart.
+  logic idle_delayed_q;
   logic idle_q;
 
   always_ff @(posedge clk) begin
-    if (rst)
+    if (rst) begin
+      idle_delayed_q <= 1'b1;
       idle_q <= 1'b1;
-    else
-      idle_q <= idle;
+    end else begin
+      idle_delayed_q <= idle;
+      idle_q <= idle_delayed_q;
+    end
   end
 
   assign status = {shadow_waiting_q, idle_q, configured_q};
