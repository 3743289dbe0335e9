  // Re-estimation is idle, with nothing arriving, whenever its clock gate is shut.
  `include "reest_idle.svh"

  logic reest_quiet;

  assign reest_quiet = original.seq.reest_enable_q || original.rst || reest_idle;
