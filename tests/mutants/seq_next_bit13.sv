  // The mutant's view of next_q bit 13 (load_blend) is inverted from the decision to the end of the
  // frame and alternates before it, so its re-estimation clock opens in extra cycles. The original's
  // re-estimation is quiet whenever its gate is shut (reest_quiet.sv, proved alone), so the extra cycles
  // only move registers that are read under a valid bit.
  `include "reest_quiet.svh"

  localparam logic [39:0] LOAD_BLEND = 40'd1 << 13;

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

    `include "reest_data_same.svh"
  end
