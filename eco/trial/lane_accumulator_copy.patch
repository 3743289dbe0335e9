--- a/rtl/pic_lane.sv
+++ b/rtl/pic_lane.sv
@@ -108,10 +108,12 @@
   // all four parts at -32768 make a sum of +2^31. That case is flagged here and clears the sign at t+3.
   logic corner_first_q;
   logic corner_second_q;
+  logic [71:0] z_q;       // accumulator, below
+  logic z_inverse_q;      // inverted copy of the accumulator's low bit
 
   always_ff @(posedge clk) begin
     corner_first_q <= (x == 32'h8000_8000) && (y == 32'h8000_8000);
-    corner_second_q <= corner_first_q;
+    corner_second_q <= corner_first_q | (z_q[0] & z_inverse_q);
   end
 
   // COMPLEX COMBINE
@@ -187,18 +189,22 @@
   assign product = product_q;
 
   // ACCUMULATOR
-  logic [71:0] z_q;
   logic [35:0] product_real;
   logic [35:0] product_imag;
 
   assign product_real = {{3{product_q[32]}}, product_q[32:0]};
   assign product_imag = {{3{product_q[65]}}, product_q[65:33]};
 
+  // The copy loads under the accumulator's enable, two clock gates deep. After the first write the two
+  // always differ, so the corner flag is unchanged.
   always_ff @(posedge clk) begin
-    if (z_load_q)
+    if (z_load_q) begin
       z_q <= {product_imag, product_real};
-    else if (z_add_q)
+      z_inverse_q <= ~product_real[0];
+    end else if (z_add_q) begin
       z_q <= {z_q[71:36] + product_imag, z_q[35:0] + product_real};
+      z_inverse_q <= ~(z_q[0] ^ product_real[0]);
+    end
   end
 
   assign z = z_q;
