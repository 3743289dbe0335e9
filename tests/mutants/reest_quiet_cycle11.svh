  // Re-estimation is idle, with nothing arriving, whenever its clock gate is shut or would be shut with
  // the compute tone's blend bit inverted in cycle 11. gate_enable_q is the enable of that second gate.
  `include "reest_idle.svh"

  logic gate_blend_active;
  logic gate_enable_q = 1'b0;
  logic reest_quiet;

  assign gate_blend_active = original.seq.next_q.load_blend || original.seq.current_q.load_blend ||
                             original.seq.previous_q.load_blend ||
                             (original.seq.next_q.compute &&
                              (original.seq.next_q.compute_tone.blend ^ (original.seq.cycle_q == 4'd11))) ||
                             (original.seq.current_q.compute && original.seq.current_q.compute_tone.blend) ||
                             (original.seq.previous_q.compute && original.seq.previous_q.compute_tone.blend) ||
                             (original.seq.next_q.correlate && original.seq.next_q.correlate_tone.blend) ||
                             (original.seq.current_q.correlate && original.seq.current_q.correlate_tone.blend) ||
                             (original.seq.previous_q.correlate && original.seq.previous_q.correlate_tone.blend) ||
                             (original.seq.pending_q && original.seq.pending_tone_q.blend) ||
                             (original.seq.channel_q == 2'd2);

  always_ff @(posedge clk)
    gate_enable_q <= !original.rst && gate_blend_active;

  assign reest_quiet = (original.seq.reest_enable_q && gate_enable_q) || original.rst || reest_idle;
