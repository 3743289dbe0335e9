  // The mutant inverts the compute tone's blend bit for blend_coming in cycle 11, which can only matter
  // before the compute frame of an RB's last tone. The first assertion claims that before a blend pass's
  // last tone the next word is staged or the prefetch is held for another reason, so the mutant never
  // prefetches early. The second claims that outside a blend pass the original prefetches there only RB 0
  // of the next window, which the loader wrote in cycle 10, so its next word cannot be written before
  // cycle 15 of the frame. PDR has not decided either claim in 3,000 s.
  logic blend_last_next;
  logic held_otherwise;
  logic late_case;

  assign blend_last_next = !original.rst && (original.seq.cycle_q == 4'd11) && original.seq.next_q.compute &&
                           original.seq.next_q.compute_tone.last && original.seq.next_q.compute_tone.blend;
  assign held_otherwise = original.seq.stage_tag_valid || (original.seq.channel_q != 2'd0) ||
                          original.seq.protect || original.seq.power_pending_q || !original.seq.fetch_written ||
                          (original.seq.current_q.compute && original.seq.current_q.compute_tone.last &&
                           original.seq.current_q.compute_tone.blend) ||
                          original.seq.next_q.blend || original.seq.current_q.blend;
  assign late_case = !original.rst && (original.seq.cycle_q == 4'd11) && original.seq.next_q.compute &&
                     original.seq.next_q.compute_tone.last && !original.seq.next_q.compute_tone.blend &&
                     original.seq.fetch_allowed;

  always_comb begin
    if (blend_last_next)
      assert (held_otherwise);
    if (late_case)
      assert ((original.seq.fetch_rb_q == 4'd0) && (original.seq.fetch_pass_q == 2'd0) &&
              (original.seq.fetch_window_q != original.seq.next_q.compute_tone.window) &&
              (original.seq.load_window_q == original.seq.fetch_window_q) &&
              (original.seq.load_tone_q == 8'd0) && (original.seq.load_pass_q == 2'd0) &&
              !original.seq.pending_q && !original.loader.chan_full_q[original.seq.fetch_window_q] &&
              (original.loader.chan_buffer_q == original.seq.fetch_window_q) &&
              (original.loader.chan_rb_q == 4'd1) && (original.loader.chan_row_q == 2'd0) &&
              !original.loader.chan_waiting_q);
  end
