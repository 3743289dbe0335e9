    // REGISTERS READ UNDER A VALID BIT
    `define SAME(name) (original.reest.name == mutant.reest.name)
    `define STEP(index) original.reest.recip_step_q[index]

    // The multipliers' pairs also carry reciprocal steps 3, 5 and 8, and the sums steps 4, 6 and 9.
    assert ((!original.reest.energy_active_q || `SAME(mean_q)) &&
            (!original.reest.square_valid_q || (`SAME(square_sum_q) && `SAME(square_carry_q) &&
                                               `SAME(square_layer_q) && `SAME(square_first_q) &&
                                               `SAME(square_last_q))) &&
            (!original.reest.recip_request_q || `SAME(recip_value_q)) &&
            (!`STEP(1) || `SAME(normal_fraction_q)) &&
            (!`STEP(2) || `SAME(seed_fraction_q)) &&
            (!`STEP(7) || (`SAME(recip_mantissa_q) && `SAME(recip_weight_q))) &&
            (!original.reest.read_valid_q || `SAME(read_correlation_q)) &&
            (!(original.reest.partial_valid_q || `STEP(3) || `STEP(8)) ||
             (`SAME(partial_i_sum_q) && `SAME(partial_i_carry_q))) &&
            (!(original.reest.partial_valid_q || `STEP(5)) || (`SAME(partial_q_sum_q) && `SAME(partial_q_carry_q))) &&
            (!original.reest.partial_valid_q || `SAME(partial_exponent_q)) &&
            (!(original.reest.sum_valid_q || `STEP(4) || `STEP(9)) || `SAME(sum_i_q)) &&
            (!(original.reest.sum_valid_q || `STEP(6)) || `SAME(sum_q_q)) &&
            (!original.reest.sum_valid_q || `SAME(sum_exponent_q)) &&
            (!original.reest.clip_valid_q || (`SAME(clip_i_q) && `SAME(clip_q_q) && `SAME(clip_guard_q))));
    for (int s = 2; s <= 5; s++)
      if (`STEP(s))
        assert (`SAME(seed_q[s]));
