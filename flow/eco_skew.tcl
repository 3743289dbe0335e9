source flow/setup.tcl
source flow/session.tcl
source flow/names.tcl
source flow/report.tcl
source flow/clock.tcl
set ::clock_tree_built 1
open_stage eco2
name_nets_apart
set block [ord::get_db_block]

# The third ECO round speeds up the clock of registers that end too long after the mean arrival, since the
# port budgets count from that mean. The first two rounds only delay early branches. In run AK the
# sign-off read 23 loader.chan_write_word registers up to 46.4 ps after the mean at SS, against 44.45 ps,
# below five ICGx1 copies that each drive two BUFx16f levels, and one lane register alone on an ICGx1 behind
# three BUFx16f delay buffers that the tree stage had put in. A stronger gate (ICGx2) and smaller delay
# buffers (BUFx12f) take those branches 4 to 5 ps earlier on the same wires.
set port_late_target 41.0
set gate_size ICGx2_ASAP7_75t_SL
set delay_size BUFx12f_ASAP7_75t_SL

# EXTRACTED PARASITICS
# Those of the second round's routed database, or of the first round's where the second changed nothing.
source $build_dir/eco2_state.tcl
set spef $build_dir/[expr {$eco_repaired ? "eco2_after.spef" : "eco2_before.spef"}]
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set tns_before [total_negative_slack -max]

proc late_registers {target} {
  set latencies [slow_latencies clk]
  set values [dict values $latencies]
  set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst [expr {[tcl::mathfunc::max {*}$values] - $mean}]
  set late [dict filter $latencies script {inst latency} { expr {$latency - $mean > $target} }]
  return [list $mean $worst $late]
}

# LATE BRANCHES
lassign [late_registers $port_late_target] mean worst late
puts [format "port skew: mean %.1f ps, latest %.1f ps after it, %d registers over %.1f ps" $mean $worst \
  [dict size $late] $port_late_target]
set changes [dict create]
dict for {register latency} $late {
  set path [clock_path $register]
  set gate_index [lsearch -glob [lmap cell $path { [$cell getMaster] getName }] ICG*]
  if {$gate_index < 0} continue
  set gate [lindex $path $gate_index]
  if {$gate_index > 0} {
    if {[[$gate getMaster] getName] eq "ICGx1_ASAP7_75t_SL"} {
      dict set changes $gate $gate_size
    }
    continue
  }
  foreach cell [lrange $path 1 end] {
    set output [[$cell findITerm Y] getNet]
    if {![string match delaybuf_* [$cell getName]] || [llength [$output getITerms]] != 2} break
    if {[[$cell getMaster] getName] eq "BUFx16f_ASAP7_75t_SL"} {
      dict set changes $cell $delay_size
    }
  }
}
if {![dict size $changes]} {
  save_stage eco3
  set file [open $build_dir/eco3_state.tcl w]
  puts $file "set eco_repaired 0"
  close $file
  puts "eco: no late branch to speed up"
  exit
}

# SWAPS
global_route -start_incremental
set changed_nets {}
dict for {cell master} $changes {
  puts "port skew: [$cell getName] [[$cell getMaster] getName] to $master"
  $cell swapMaster [[ord::get_db] findMaster $master]
  foreach term [$cell getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $changed_nets} {
      lappend changed_nets [$net getName]
    }
  }
}
lassign [late_registers $port_late_target] mean worst late
puts [format "port skew after the swaps: latest %.1f ps after the mean, %d registers over %.1f ps" $worst \
  [dict size $late] $port_late_target]

# LEGALIZATION
# Only the swapped cells may move.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $changes $inst]} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[catch {global_route -end_incremental -verbose} message]} {
  error "incremental global route overflows: $message"
}

# HAND-OVER TO THE ROUTE
set file [open $build_dir/eco3_state.tcl w]
puts $file "# Written by flow/eco_skew.tcl for flow/eco_route.tcl."
foreach {name value} [list eco_repaired 1 setup_before $setup_before hold_before $hold_before \
  tns_before $tns_before changed_nets $changed_nets] {
  puts $file [list set $name $value]
}
close $file
save_stage eco3_unrouted
puts "eco: [dict size $changes] cells swapped, [llength $changed_nets] nets saved for the detailed route"
