  // The noise changes only at an apply: in cycle 0 of a window's first frame, seen from cycle 1, where that
  // window's tone 0 loads (step 0), or while the core is idle. Normalization reads it in steps 5 to 12,
  // when both copies hold the configuration's value. The denominator and the reciprocal load in every
  // cycle, so they are compared only where a valid bit marks them.
  `define SAME(name) (original.norm.name == mutant.norm.name)
  `define SAME_RECIP(name) (original.norm.reciprocal.name == mutant.norm.reciprocal.name)

  logic [3:0] step;
  logic [5:0] recip_valid;

  assign step = original.norm.tone_step_q;
  assign recip_valid = original.norm.reciprocal.valid_q;

  always_comb begin
    // SEQUENCER FRAME AND NORMALIZATION STEPS
    assert (original.seq.cycle_q <= 4'd12);
    assert (step <= 4'd12);
    if (original.seq.cycle_q != 4'd0)
      assert (!original.seq.window_start_q);
    if (original.seq.tone_load_q)
      assert ((original.seq.cycle_q == 4'd1) && original.seq.current_q.load && original.seq.norm_enable_q);
    if ((step != 4'd0) && (step <= 4'd11))
      assert ((original.seq.cycle_q == step + 4'd1) && original.seq.current_q.load && original.seq.norm_enable_q);
    if (step == 4'd12)
      assert ((original.seq.cycle_q == 4'd0) && original.seq.previous_q.load && original.seq.norm_enable_q);
    if (!original.config_sync.configured_q)
      assert ((original.seq.load_tone_q == 8'd0) && (original.seq.load_pass_q == 2'd0) &&
              !original.seq.pending_q && !original.seq.next_q.load && !original.seq.current_q.load &&
              !original.seq.previous_q.load && !original.seq.tone_load_q && (step == 4'd0));
    if (!clk && (original.seq.tone_load_q || (step != 4'd0)))
      assert (original.norm_gate.gate.enable_latch);
    if (original.norm.others_active_q)
      assert ((step >= 4'd4) && (step <= 4'd11) && (original.norm.others_index_q == 3'(step - 4'd4)));
    if (original.norm.interference_valid_q)
      assert ((step >= 4'd5) && (step <= 4'd12));

    // NOISE
    if (step >= 4'd4)
      assert (original.norm.noise_q == original.config_sync.noise_q);
    if (step >= 4'd1)
      assert (mutant.norm.noise_q == original.config_sync.noise_q);

    // REGISTERS READ UNDER A VALID BIT
    // The estimate multiplier also forms the SINR products, which select it a cycle before sinr_valid_q.
    assert ((!original.norm.denominator_valid_q || `SAME(denominator_q)) &&
            (!recip_valid[0] || (`SAME_RECIP(normal_fraction_q) && `SAME_RECIP(exponent))) &&
            (!recip_valid[1] || (`SAME_RECIP(seed_q) && `SAME_RECIP(seed_fraction_q))) &&
            (!(recip_valid[2] || original.norm.sinr_valid_q) ||
             (`SAME_RECIP(estimate_sum_q) && `SAME_RECIP(estimate_carry_q))) &&
            (!recip_valid[2] || `SAME_RECIP(estimate_seed_q)) &&
            (!(recip_valid[3] || original.norm.sinr_product_valid_q) || `SAME_RECIP(estimate_q)) &&
            (!recip_valid[3] || `SAME_RECIP(deviation_seed_q)) &&
            (!recip_valid[4] || (`SAME_RECIP(refine_sum_q) && `SAME_RECIP(refine_carry_q))) &&
            (!recip_valid[5] || `SAME_RECIP(mantissa)));
  end
