source flow/setup.tcl
source flow/session.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage route

set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The kit has one extraction rule set, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/eco_before.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "routed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_before [total_negative_slack -max] $hold_before]

if {$setup_before >= 0 && $hold_before >= 0} {
  save_stage eco
  puts "eco: nothing to repair"
  exit
}

# PLACEMENT BEFORE THE REPAIR
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $state
}
set before [cell_state]

# REPAIR
# Setup is repaired by sizing and threshold swaps alone. Buffer removal and pin swaps rewire nets whose
# wires would then no longer match them, and new buffering stops on the routed nets' guides (RSZ-0074).
# Hold buffers are added at the failing pins. Only the nets on added, moved or resized cells are routed
# again.
global_route -start_incremental
if {$setup_before < 0} {
  repair_timing -setup -repair_tns 100 -max_iterations $route_repair_iterations \
    -skip_buffer_removal -skip_pin_swap -skip_buffering -skip_gate_cloning
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 5 -skip_buffer_removal -skip_pin_swap
}
detailed_placement
check_placement -verbose

# WIRES OF THE CHANGED CELLS
set after [cell_state]
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed_nets $net 1
  }
}
set cleared 0
foreach net [dict keys $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "[dict size $changed_nets] nets on changed cells, $cleared wires cleared"
global_route -end_incremental

# DETAILED ROUTE
set drc_report $report_dir/eco_drc.rpt
set violations [route_details $drc_report]

# CHECKS
global_connect
check_supplies
check_macros
save_stage eco
if {$violations} {
  puts "the ECO route ends with $violations violations, markers in $drc_report"
}

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/eco_after.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts [format "eco: setup WNS %.1f ps (%.1f before), TNS %.1f ps, hold WNS %.1f ps (%.1f before)" [worst_slack -max] \
  $setup_before [total_negative_slack -max] [worst_slack -min] $hold_before]
