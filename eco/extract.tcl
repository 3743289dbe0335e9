source flow/setup.tcl
source flow/session.tcl
source flow/names.tcl
set ::clock_tree_built 1
open_stage start
name_nets_apart

# EXTRACTED PARASITICS
# extract_parasitics rewrites every routed net of the session's database, so this session only extracts
# and never saves. eco/apply.tcl reads the SPEF on the same database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/eco_before.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts [format "release: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] \
  [total_negative_slack -max] [worst_slack -min]]
