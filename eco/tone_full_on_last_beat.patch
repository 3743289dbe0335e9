--- a/rtl/pic_loader.sv
+++ b/rtl/pic_loader.sv
@@ -36,7 +36,7 @@
   logic [7:0]   tone_index_next;
   logic         tone_buffer_next;
   logic [1:0]   tone_full_next;
-  logic         tone_last_written;
+  logic         tone_last_taken;
 
   assign tone_accept = tone_valid & tone_ready_q;
 
@@ -67,12 +67,14 @@
     tone_write_data_q <= tone_data;
   end
 
-  assign tone_last_written = tone_write_q && (tone_write_address_q == 8'(TONES - 1));
+  // The full flag rises with the window's last tone, a cycle before that tone is written. Tone 191 is
+  // first read in its own load frame of pass 0, long after the write.
+  assign tone_last_taken = tone_accept && (tone_index_q == 8'(TONES - 1));
 
   always_comb begin
     tone_full_next = tone_full_q & ~buffer_release;
-    if (tone_last_written)
-      tone_full_next[tone_write_buffer_q] = 1'b1;
+    if (tone_last_taken)
+      tone_full_next[tone_buffer_q] = 1'b1;
   end
 
   always_ff @(posedge clk) begin
