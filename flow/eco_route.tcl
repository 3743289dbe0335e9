source flow/setup.tcl
source flow/session.tcl
source flow/report.tcl
set ::clock_tree_built 1

# The detailed route of an ECO round, from the database and figures that flow/eco_apply.tcl saved.
lassign [eco_round] eco_round eco_from eco_to
set state_file $build_dir/${eco_to}_state.tcl
if {![file exists $state_file]} {
  error "no hand-over from flow/eco_apply.tcl: $state_file is missing"
}
source $state_file
if {!$eco_repaired} {
  puts "eco: the round repaired nothing, and ${eco_to}.odb stands as saved"
  exit
}
open_stage ${eco_to}_unrouted

set block [ord::get_db_block]
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_route_layers

# PINS WITHOUT ACCESS
# The router can stop with DRT-1231 on a pin whose own net the round did not touch. In run S both rounds
# stopped so on loader.chan_write_word[66]/SE, and by then the router had taken every wire out of the
# session's database, so that a second route in the same session ran over the whole block (25 to 40
# minutes) and moved the timing that the round had just repaired: setup went from +7.1 ps after the
# repair to -0.7 ps, and hold from +10.0 ps to -2.4 ps. A session that stops so names the blocked pins in
# ${eco_to}_blocked.txt and fails; make then starts the next session, which removes those pins' net wires
# from the saved database before it routes, so that every other wire stays. A pin named twice is an error.
set blocked_file $build_dir/${eco_to}_blocked.txt
set blocked_pins {}
if {[file exists $blocked_file]} {
  set file [open $blocked_file]
  set blocked_pins [split [string trim [read $file]] \n]
  close $file
}
proc pin_net {pin_name} {
  set block [ord::get_db_block]
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "DRT-1231 names $pin_name, which is not in the design"
  }
  return [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
}
if {[llength $blocked_pins]} {
  global_route -start_incremental
  foreach pin_name $blocked_pins {
    set net [pin_net $pin_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed_nets [$net getName]
    puts "blocked pin $pin_name: net [$net getName] to route again"
  }
  if {[catch {global_route -end_incremental -verbose} message]} {
    error "incremental global route overflows: $message"
  }
}

# DETAILED ROUTE
set drc_report $report_dir/${eco_to}_drc.rpt
set route_log ""
if {[catch {tee -variable route_log [list route_details $drc_report]} violations]} {
  set blocked [lmap {- pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] { set pin_name }]
  if {![llength $blocked]} {
    error $violations
  }
  set file [open $blocked_file a]
  foreach pin_name $blocked {
    if {$pin_name in $blocked_pins} {
      close $file
      error "DRT-1231 on $pin_name again, after its net's wire was removed"
    }
    puts $file $pin_name
    puts "blocked: $pin_name"
  }
  close $file
  error "the detailed route stopped on [llength $blocked] pins without access point; the next session routes again"
}

# CHECKS
global_connect
check_supplies
check_macros
# Every net that the round added or changed and that joins two pins or more must have wires again. The
# router reports no marker for a net that it never routed.
set unrouted {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  save_stage ${eco_to}_drc
  error "the ECO route left [llength $unrouted] changed nets without wires: [lrange $unrouted 0 9] (database ${eco_to}_drc.odb)"
}
if {$violations} {
  save_stage ${eco_to}_drc
  error "the ECO route ends with $violations violations, markers in $drc_report (database ${eco_to}_drc.odb)"
}
save_stage $eco_to

# TIMING AFTER THE ECO
# The extraction rewrites the session's wires, so it comes after the database is saved. The placement
# estimate comes first only to give every net parasitics; the SPEF then replaces it on every net.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/${eco_to}_after.spef
write_spef $spef
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
puts [format "eco: setup WNS %.1f ps (%.1f before), TNS %.1f ps (%.1f before), hold WNS %.1f ps (%.1f before)" \
  [worst_slack -max] $setup_before [total_negative_slack -max] $tns_before [worst_slack -min] $hold_before]
