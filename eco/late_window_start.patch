diff --git a/rtl/pic.sv b/rtl/pic.sv
index 22f43cb..668eb7c 100644
--- a/rtl/pic.sv
+++ b/rtl/pic.sv
@@ -268,6 +268,8 @@ module pic #(
     .idle                  (idle),
     .tone_full             (tone_full),
     .chan_full             (chan_full),
+    .chan_write_slot       (chan_write_slot),
+    .chan_write_rb         (chan_write_rb),
     .loading               (loading),
     .buffer_release        (buffer_release),
     .words_written         (words_written),
diff --git a/rtl/pic_loader.sv b/rtl/pic_loader.sv
index a1ba5c2..fc8e311 100644
--- a/rtl/pic_loader.sv
+++ b/rtl/pic_loader.sv
@@ -19,7 +19,7 @@ module pic_loader (
   output logic [511:0] chan_write_word,     // row a in bits 128a+127:128a
   input  logic         chan_write_grant,    // same cycle as the request
   output logic [1:0]   tone_full,           // all 192 tones of the buffer's window are written
-  output logic [1:0]   chan_full,           // all 16 channel words of the slot's window are written
+  output logic [1:0]   chan_full,           // all 64 channel beats of the slot's window are in
   input  logic [1:0]   buffer_release,      // pulse: the window in that buffer and slot is done
   output logic         loading
 );
@@ -131,15 +131,18 @@ module pic_loader (
     chan_buffer_next = chan_buffer_q;
     chan_waiting_next = chan_waiting_q;
     chan_full_next = chan_full_q & ~buffer_release;
-    if (chan_accept && (chan_row_q == 2'd3))
+    // The full flag rises with the window's last beat, a cycle before that word is written. The word is
+    // first read by the prefetch after the RB 14 boundary, long after the write.
+    if (chan_accept && (chan_row_q == 2'd3)) begin
       chan_waiting_next = 1'b1;
+      if (chan_rb_q == 4'(RBS - 1))
+        chan_full_next[chan_buffer_q] = 1'b1;
+    end
     if (chan_written) begin
       chan_waiting_next = 1'b0;
       chan_rb_next = chan_rb_q + 4'd1;
-      if (chan_rb_q == 4'(RBS - 1)) begin
-        chan_full_next[chan_buffer_q] = 1'b1;
+      if (chan_rb_q == 4'(RBS - 1))
         chan_buffer_next = ~chan_buffer_q;
-      end
     end
   end
 
diff --git a/rtl/pic_seq.sv b/rtl/pic_seq.sv
index bf92aae..746f98c 100644
--- a/rtl/pic_seq.sv
+++ b/rtl/pic_seq.sv
@@ -12,6 +12,8 @@ module pic_seq (
   // LOADER
   input  logic [1:0]  tone_full,
   input  logic [1:0]  chan_full,
+  input  logic        chan_write_slot,
+  input  logic [3:0]  chan_write_rb,
   input  logic        loading,
   output logic [1:0]  buffer_release,
 
@@ -364,6 +366,7 @@ module pic_seq (
   // boundary frame until its p writes are done in cycle 17, because power_next must hold until then.
   logic       protect;
   logic       blend_coming;
+  logic       fetch_written;
   logic       fetch_allowed;
   logic       access_d;
   logic       access_write_d;
@@ -379,7 +382,11 @@ module pic_seq (
   assign blend_coming = (next_q.compute && next_q.compute_tone.last && next_q.compute_tone.blend) ||
                         (current_q.compute && current_q.compute_tone.last && current_q.compute_tone.blend) ||
                         next_q.blend || current_q.blend;
-  assign fetch_allowed = (channel_q == CHANNEL_IDLE) && !stage_tag_valid && chan_full[fetch_window_q] &&
+  // A word is fetched once its window's last beat is taken or the loader's count is past it, so that the
+  // last channel beat does not wait for the prefetch and the channel powers. RB 15 is read much later.
+  assign fetch_written = chan_full[fetch_window_q] ||
+                         ((chan_write_slot == fetch_window_q) && (chan_write_rb > fetch_rb_q));
+  assign fetch_allowed = (channel_q == CHANNEL_IDLE) && !stage_tag_valid && fetch_written &&
                          !protect && !blend_coming && !power_pending_q;
   assign blend_read = current_q.blend && (cycle_q == 4'd0);
 
