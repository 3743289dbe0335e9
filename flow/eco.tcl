source flow/setup.tcl
source flow/session.tcl
source flow/names.tcl
set ::clock_tree_built 1
# ROUND
# The first round repairs the routed database. A second round repairs what the first round's own route
# left, from its database, because a route that has to start again moves every wire (runs/r32).
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_from [expr {$eco_round == 1 ? "route" : "eco"}]
set eco_to [expr {$eco_round == 1 ? "eco" : "eco$eco_round"}]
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
