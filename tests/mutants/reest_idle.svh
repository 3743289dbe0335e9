  // Re-estimation idle, with nothing arriving
  logic reest_idle;

  assign reest_idle = !original.seq.corr_valid_q && !original.seq.energy_valid_q && !original.seq.blend_start_q &&
                      !original.reest.energy_active_q && !original.reest.square_valid_q &&
                      !original.reest.recip_request_q && (original.reest.recip_step_q == '0) &&
                      !original.reest.blend_active_q && !original.reest.read_valid_q &&
                      !original.reest.partial_valid_q && !original.reest.sum_valid_q &&
                      !original.reest.clip_valid_q && !original.reest.blend_entry_valid &&
                      !original.reest.blend_done;
