  // The mutant's view of next_q bit 13 (load_blend) is inverted from the decision to the end of the
  // frame and alternates before it, so its re-estimation clock opens in extra cycles. The original's
  // re-estimation is quiet whenever its gate is shut (reest_quiet.sv, proved alone), so the extra cycles
  // only move registers that are read under a valid bit.
  `include "reest_quiet.svh"

  localparam logic [39:0] LOAD_BLEND = 40'd1 << 13;

  `define SAME(name) (original.reest.name == mutant.reest.name)

  logic [9:1] step;

  assign step = original.reest.recip_step_q;

  always_comb begin
    assume (reest_quiet);

    // SEQUENCER
    assert (original.seq.cycle_q <= 4'd12);
    assert (((original.seq.next_q ^ mutant.seq.next_q) & ~LOAD_BLEND) == '0);
    if (original.seq.cycle_q <= 4'd10)
      assert (original.seq.next_q == '0);
    if (original.seq.cycle_q == 4'd11)
      assert (mutant.seq.next_q[13] == !original.seq.next_q[13]);
    else if (original.seq.cycle_q == 4'd12)
      assert (mutant.seq.next_q[13] == original.seq.next_q[13]);
    else
      assert (mutant.seq.next_q[13] == !original.seq.cycle_q[0]);
    if (original.seq.next_q.load_blend)
      assert (original.seq.pending_q && original.seq.pending_tone_q.blend);
    if (original.seq.reest_enable_q)
      assert (mutant.seq.reest_enable_q);
    if (original.reest_gate.gate.enable_latch)
      assert (mutant.reest_gate.gate.enable_latch);

    // REGISTERS READ UNDER A VALID BIT
    // The multipliers' pairs also carry reciprocal steps 3, 5 and 8, and the sums steps 4, 6 and 9.
    assert ((!original.reest.energy_active_q || `SAME(mean_q)) &&
            (!original.reest.square_valid_q || (`SAME(square_sum_q) && `SAME(square_carry_q) &&
                                               `SAME(square_layer_q) && `SAME(square_first_q) &&
                                               `SAME(square_last_q))) &&
            (!original.reest.recip_request_q || `SAME(recip_value_q)) &&
            (!step[1] || `SAME(normal_fraction_q)) &&
            (!step[2] || `SAME(seed_fraction_q)) &&
            (!step[7] || (`SAME(recip_mantissa_q) && `SAME(recip_weight_q))) &&
            (!original.reest.read_valid_q || `SAME(read_correlation_q)) &&
            (!(original.reest.partial_valid_q || step[3] || step[8]) ||
             (`SAME(partial_i_sum_q) && `SAME(partial_i_carry_q))) &&
            (!(original.reest.partial_valid_q || step[5]) || (`SAME(partial_q_sum_q) && `SAME(partial_q_carry_q))) &&
            (!original.reest.partial_valid_q || `SAME(partial_exponent_q)) &&
            (!(original.reest.sum_valid_q || step[4] || step[9]) || `SAME(sum_i_q)) &&
            (!(original.reest.sum_valid_q || step[6]) || `SAME(sum_q_q)) &&
            (!original.reest.sum_valid_q || `SAME(sum_exponent_q)) &&
            (!original.reest.clip_valid_q || (`SAME(clip_i_q) && `SAME(clip_q_q) && `SAME(clip_guard_q))));
    for (int s = 2; s <= 5; s++)
      if (step[s])
        assert (`SAME(seed_q[s]));
  end
