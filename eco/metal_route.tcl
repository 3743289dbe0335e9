source flow/setup.tcl
source flow/session.tcl
set ::clock_tree_built 1
source $build_dir/metal_state.tcl
open_stage metal_unrouted
set block [ord::get_db_block]
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $thread_count}]
set_route_layers

# PINS WITHOUT ACCESS
# The router can stop with DRT-1231 on a pin of a net that the revision did not touch. The session then
# names the pins and fails, and the next one removes their nets' wires from the saved database first, as
# the base's ECO route does.
set blocked_file $build_dir/metal_blocked.txt
set blocked_pins {}
if {[file exists $blocked_file]} {
  set file [open $blocked_file]
  set blocked_pins [split [string trim [read $file]] \n]
  close $file
}
if {[llength $blocked_pins]} {
  global_route -start_incremental
  foreach pin_name $blocked_pins {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin_name, which is not in the design"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed_nets [$net getName]
  }
  if {[catch {global_route -end_incremental -verbose} message]} {
    error "incremental global route overflows: $message"
  }
}

# DETAILED ROUTE
# No antenna diode can be added in a metal revision, so the router's own layer changes must clear them.
set_thread_count $route_threads
set drc_report $report_dir/metal_drc.rpt
file delete $drc_report
set route_log ""
if {[catch {tee -variable route_log [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]} message]} {
  set blocked [lmap {- pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] { set pin_name }]
  if {![llength $blocked]} {
    error $message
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
if {![file exists $drc_report]} {
  error "detailed route wrote no violation report $drc_report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antennas [check_antennas]

# CHECKS
# Every changed net that joins two pins or more must have wires again, with no segment or patch on M1.
# A path that starts on an M1 pin and climbs at once by a via draws nothing of its own there.
proc first_layer_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes 0
  set points 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set points 0
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set points 1
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      incr points
      if {$points > 1 && [[$decoder getLayer] getName] eq "M1"} {
        incr shapes
      }
    } elseif {$op == $odb::dbWireDecoder_RECT && [[$decoder getLayer] getName] eq "M1"} {
      incr shapes
    }
  }
  return $shapes
}

set unrouted {}
set first_layer {}
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  if {[first_layer_shapes $wire]} {
    lappend first_layer $name
  }
}
puts "metal route: $violations violations, $antennas antenna violations, [llength $unrouted] changed nets unrouted, [llength $first_layer] with M1 wires"
if {[llength $unrouted] || $violations || $antennas || [llength $first_layer]} {
  save_stage metal_drc
  error "the metal route is not clean: unrouted [lrange $unrouted 0 9], M1 [lrange $first_layer 0 9], markers in $drc_report (database metal_drc.odb)"
}

# The finish stage of the base writes the views from eco2.odb.
save_stage eco2
set file [open $report_dir/metal_route.txt w]
puts $file "nets routed again [llength [lsort -unique $changed_nets]]"
puts $file "detailed route violations $violations"
puts $file "antenna violations $antennas"
puts $file "blocked pins [llength $blocked_pins]"
close $file
