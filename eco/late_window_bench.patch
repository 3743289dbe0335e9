--- a/tb/pic_tb.sv
+++ b/tb/pic_tb.sv
@@ -163,6 +163,25 @@
   longint chan_wait_check = -1;
   int chan_waits = 0;
 
+  // LATE WINDOW
+  // In the late window run the front end holds window 1's last channel beat back to a set edge, given by
+  // +beat=N as edges after the first result beat of window 0's last tone (negative before it). That result
+  // beat comes later, so the channel beat is timed from the first result beat of an earlier tone of the
+  // same pass, 13 cycles a tone, and the run fails if it lands elsewhere. Every other input moves as soon
+  // as it can be taken.
+  localparam int CHANNEL_LEAD = 27;      // latest last channel beat for back to back, before that result beat
+  localparam int TONE_LEAD = 28;         // the same for the last tone beat
+  bit late_window = 1'b0;
+  longint late_beat = 0;
+  longint late_lead = 0;                 // anchor result beat to the channel beat
+  int late_anchor_beat = 0;
+  int late_reference_beat = 0;
+  longint late_open_cycle = -1;
+  longint late_channel_cycle = -1;
+  longint late_tone_cycle = -1;
+  longint late_reference_cycle = -1;
+  longint late_next_cycle = -1;
+
   // CLOCKS
   initial begin : core_clock
     int high_ps;
@@ -384,6 +403,8 @@
 
     // tone, channel and soft links
     if (tone_valid && tone_ready) begin
+      if (late_window && tone_index == 2 * TONES - 1)
+        late_tone_cycle = clk_cycle;
       tone_index++;
       progress_cycle = clk_cycle;
     end
@@ -393,6 +414,8 @@
     if (clk_cycle == chan_wait_check && !quiet && chan_ready === 1'b0)
       chan_waits++;
     if (chan_valid && chan_ready) begin
+      if (late_window && chan_index == 2 * CHAN_BEATS - 1)
+        late_channel_cycle = clk_cycle;
       if (chan_index % 4 == 3 && chan_index % CHAN_BEATS != CHAN_BEATS - 1)
         chan_wait_check = clk_cycle + 2;
       chan_index++;
@@ -428,6 +451,12 @@
       end
       if (res_index % 4 == 0)
         last_tone_cycle = clk_cycle;
+      if (late_window && res_index == late_anchor_beat)
+        late_open_cycle = clk_cycle + late_lead;
+      if (late_window && res_index == late_reference_beat)
+        late_reference_cycle = clk_cycle;
+      if (late_window && res_index == result_offset[1])
+        late_next_cycle = clk_cycle;
       if (late_decoder && chan_sweep_word < 16 &&
           res_index == result_offset[0] + PASS_BEATS + 4 * (12 * chan_sweep_word + 11)) begin
         chan_open_cycle = clk_cycle + CHANNEL_SWEEP_BASE + chan_sweep_word - 4;
@@ -453,6 +482,8 @@
   // beats in a row, so that the write follows the opening by four cycles.
   function automatic bit chan_due();
     int word;
+    if (late_window)
+      return chan_index != 2 * CHAN_BEATS - 1 || (late_open_cycle >= 0 && clk_cycle + 1 >= late_open_cycle);
     if (!late_decoder || chan_index < CHAN_BEATS || chan_index >= 2 * CHAN_BEATS)
       return 1'b1;
     word = (chan_index - CHAN_BEATS) / 4;
@@ -761,6 +792,54 @@
     end
   endtask
 
+  function automatic string from_reference(input longint offset);
+    return $sformatf("R %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // frames that a last beat costs, none when it comes lead edges or more before the reference beat
+  function automatic longint frames_late(input longint offset, input longint lead);
+    if (offset + lead <= 0)
+      return 0;
+    return (offset + lead + 12) / 13;
+  endfunction
+
+  // Interface specification, section Throughput. With R the first result beat of window 0's last tone
+  // and C and T the last channel and tone beats of window 1, window 1's first result beat comes at
+  // R + 13 (1 + k), k the larger of the frames that C and T cost. Rule (a) is k = 0, back to back, and
+  // rule (b) the later starts.
+  task automatic check_late_window();
+    longint channel;
+    longint tone;
+    longint frames;
+    longint gap;
+    longint rule_gap;
+    string rule;
+    if (late_channel_cycle < 0 || late_tone_cycle < 0 || late_reference_cycle < 0 || late_next_cycle < 0)
+      fail($sformatf("late window: events not seen (edges C %0d, T %0d, R %0d, N %0d)", late_channel_cycle,
+                     late_tone_cycle, late_reference_cycle, late_next_cycle));
+    channel = late_channel_cycle - late_reference_cycle;
+    tone = late_tone_cycle - late_reference_cycle;
+    frames = frames_late(channel, CHANNEL_LEAD);
+    if (frames_late(tone, TONE_LEAD) > frames)
+      frames = frames_late(tone, TONE_LEAD);
+    gap = late_next_cycle - late_reference_cycle;
+    rule_gap = 13 * (1 + frames);
+    rule = frames == 0 ? "a" : "b";
+    $display("late window: beat %0d, gap %0d, latency %0d, rule (%s) gap %0d latency %0d, tone beat %0d (edges C %0d, T %0d, R %0d, N %0d)",
+             channel, gap, gap - channel, rule, rule_gap, rule_gap - channel, tone, late_channel_cycle,
+             late_tone_cycle, late_reference_cycle, late_next_cycle);
+    if (late_channel_cycle != late_open_cycle)
+      fail($sformatf("late window: window 1's last channel beat was offered at edge %0d and moved at %0d, chan_ready was low",
+                     late_open_cycle, late_channel_cycle));
+    if (channel != late_beat)
+      fail($sformatf("late window: the last channel beat landed at %s, not %s, so window 0's last tones were not 13 cycles apart",
+                     from_reference(channel), from_reference(late_beat)));
+    if (gap != rule_gap)
+      fail($sformatf("late window rule (%s) broken: last channel beat at %s, last tone beat at %s, first result beat of window 1 at %s (%0d cycles after the channel beat), the rule gives %s (%0d after)",
+                     rule, from_reference(channel), from_reference(tone), from_reference(gap), gap - channel,
+                     from_reference(rule_gap), rule_gap - channel));
+  endtask
+
   task automatic finish_run();
     wait_results(res_stop);
     wait_core_cycles(400);
@@ -779,6 +858,8 @@
       $display("FIGURE tone_cycles %0.3f",
                real'(last_tone_cycle - first_beat_cycle) / real'(res_stop / 4 - 1));
     end
+    if (late_window)
+      check_late_window();
     if (late_decoder) begin
       $display("late decoder: soft words met %0d of 13 frame phases", $countones(soft_phases));
       if (soft_phases != '1)
@@ -1044,6 +1125,7 @@
         stall_percent = 25;
       end
       "late_decoder": case_names[0] = "pass3";
+      "late_window": case_names[0] = "late_window_pass1";
       "res_end": begin
         case_names[0] = "pass3";
         case_names[1] = "corners";
@@ -1062,6 +1144,8 @@
       case_total = 1;
     end
     late_decoder = test_name == "late_decoder";
+    late_window = test_name == "late_window";
+    void'($value$plusargs("beat=%d", late_beat));
     for (int i = 0; i < 4; i++)
       rng_state[i] = rng_state[i] ^ (32'(seed) * 32'h0101_0101 + 32'(i) * 32'h1357_9bdf);
     junk_state = junk_state ^ (32'(seed) * 32'h0019_660d);
@@ -1071,6 +1155,21 @@
     for (int c = 0; c < case_total; c++)
       load_case(case_names[c]);
     build_soft_need();
+    if (late_window) begin
+      if (window_count < 2)
+        fail("late window: the case has no next window");
+      late_reference_beat = result_offset[1] - 4;
+      late_anchor_beat = late_reference_beat;
+      late_lead = late_beat;
+      while (late_lead < 1) begin
+        late_anchor_beat = late_anchor_beat - 4;
+        late_lead = late_lead + 13;
+      end
+      if (late_anchor_beat < result_offset[1] - PASS_BEATS)
+        fail($sformatf("late window: beat %0d lies before window 0's last pass", late_beat));
+      $display("late window: last channel beat of window 1 at %s, timed %0d edges after result beat %0d",
+               from_reference(late_beat), late_lead, late_anchor_beat);
+    end
     soft_stop = soft_offset[window_count];
     res_stop = result_offset[window_count];
     cycle_limit = 13 * longint'(res_stop) / 4 * (stall_percent > 0 || late_decoder ? 4 : 2) + 60000;
