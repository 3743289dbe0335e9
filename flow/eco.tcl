source flow/setup.tcl
source flow/session.tcl
source flow/names.tcl
set ::clock_tree_built 1
lassign [eco_round] eco_round eco_from eco_to
open_stage $eco_from
name_nets_apart

# EXTRACTED PARASITICS
# extract_parasitics rewrites every routed net of the session's database and drops the router's patches
# (144,814 on run E), and a detailed route after it meets about a million markers. This session only
# extracts and never saves. flow/eco_apply.tcl repairs the routed database in a session of its own. The
# kit has one extraction rule set, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/${eco_to}_before.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts [format "routed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] \
  [total_negative_slack -max] [worst_slack -min]]
