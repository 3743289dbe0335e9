  // The first step of mutant 96 inverts the compute tone's blend bit in cycle 11 for the re-estimation
  // clock enable alone, so the two gates differ only for the clock edge that ends cycle 12. The original's
  // re-estimation is quiet whenever either enable is low (reest_quiet_cycle11.sv, proved alone), so that
  // edge only moves registers that are read under a valid bit.
  `include "reest_quiet_cycle11.svh"

  always_comb begin
    assume (reest_quiet);

    // SEQUENCER AND GATES
    assert (original.seq.cycle_q <= 4'd12);
    assert (mutant.seq.reest_enable_q == gate_enable_q);
    if (original.seq.reest_enable_q != mutant.seq.reest_enable_q)
      assert (original.seq.cycle_q == 4'd12);
    if (original.reest_gate.gate.enable_latch != mutant.reest_gate.gate.enable_latch)
      assert ((original.seq.cycle_q == 4'd12) || ((original.seq.cycle_q == 4'd0) && clk));

    `include "reest_data_same.svh"
  end
