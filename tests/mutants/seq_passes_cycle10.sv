  // The two copies of the pass count differ only in the first frame of a window, from cycle 3 to 10.
  // Then the configuration still holds the count that the original took in cycle 2, no apply can
  // happen, and the load pointer stands at tone 1 of pass 0, where the count is not read.
  logic window_first_frame;

  assign window_first_frame = original.seq.current_q.window_first &&
                              (original.seq.cycle_q >= 4'd3) && (original.seq.cycle_q <= 4'd10);

  always_comb begin
    assert (original.seq.cycle_q <= 4'd12);
    assert ((original.seq.passes_q == mutant.seq.passes_q) || window_first_frame);
    if (window_first_frame)
      assert (original.config_sync.passes_q == original.seq.passes_q);
    if (original.seq.cycle_q != 4'd0)
      assert (!original.seq.window_start_q);

    // load pointer
    assert (original.seq.load_index_q <= 4'd11);
    assert (original.seq.load_tone_q == 8'(12 * original.seq.load_rb_q + original.seq.load_index_q));

    // first frame of a window
    if (original.seq.current_q.window_first) begin
      assert (original.seq.current_q.load);
      assert (original.config_sync.configured_q);
    end
    if (original.seq.current_q.window_first && (original.seq.cycle_q <= 4'd10))
      assert ((original.seq.load_tone_q == 8'd1) && (original.seq.load_pass_q == 2'd0));
    if (original.seq.next_q.window_first) begin
      assert (original.seq.next_q.load);
      assert (original.config_sync.configured_q);
      assert ((original.seq.load_tone_q == 8'd1) && (original.seq.load_pass_q == 2'd0));
    end
  end
