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

# The extraction drops the router's patches from this session's database, so this session only finds the
# swaps and writes them out. flow/eco_apply.tcl makes them on the routed database in a session of its own.
set swap_list $build_dir/eco_swaps.txt
if {$setup_before >= 0 && $hold_before >= 0} {
  close [open $swap_list w]
  puts "eco: nothing to repair"
  exit
}

# REPAIR BY THRESHOLD
# Only threshold swaps are made. An LVT cell and its SLVT twin share footprint and pins, so the routed
# wires stay as they are and no cell moves. Rebuffering on the routed database stopped on RSZ-0074, an
# incremental detailed route of the changed nets left about a million markers on a trial, and
# repair_timing restricted to threshold swaps crashed, so the swaps are made here: each round moves every
# LVT cell on the worst failing paths, launch register included, to SLVT. Hold needs new cells, so a hold
# miss is left to the route stage's repair.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters $inst [$inst getMaster]
  }
  return $masters
}
set before [cell_masters]
set eco_rounds 8
set eco_paths 500
for {set round 0} {$round < $eco_rounds && [worst_slack -max] < 0} {incr round} {
  set moved 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count $eco_paths -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set cells [get_cells -of_objects $pin]
      if {![llength $cells]} continue
      set inst [sta::sta_to_db_inst $cells]
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $name] || [sta::is_clock [get_pins [get_full_name $pin]]]} continue
      set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} $name]]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr moved
    }
  }
  puts [format "eco round %d: %d cells to SLVT, setup WNS %.1f ps" $round $moved [worst_slack -max]]
  if {!$moved} break
}
set swapped 0
set file [open $swap_list w]
dict for {inst master} [cell_masters] {
  if {![dict exists $before $inst]} {
    error "the repair added [$inst getName]"
  }
  set old [dict get $before $inst]
  if {$master eq $old} continue
  if {[$master getWidth] != [$old getWidth] || [string map {_SL _L} [$master getName]] ne [string map {_SL _L} [$old getName]]} {
    error "the repair changed [$inst getName] from [$old getName] to [$master getName]"
  }
  puts $file "[$inst getName] [$master getName]"
  incr swapped
}
close $file
if {[dict size $before] != [llength [[ord::get_db_block] getInsts]]} {
  error "the repair removed cells"
}
puts "$swapped cells swapped to another threshold"

# TIMING AFTER THE ECO
# The wires are unchanged, so the extracted parasitics still hold.
puts [format "eco: setup WNS %.1f ps (%.1f before), TNS %.1f ps, hold WNS %.1f ps (%.1f before)" [worst_slack -max] \
  $setup_before [total_negative_slack -max] [worst_slack -min] $hold_before]
