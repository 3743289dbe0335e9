  `include "reest_quiet.svh"

  always_comb
    assert (reest_quiet);
