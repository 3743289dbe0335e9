  `include "reest_quiet_cycle11.svh"

  always_comb
    assert (reest_quiet);
