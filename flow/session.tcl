proc read_kit {} {
  global thread_count platform_dir
  set_thread_count $thread_count
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib [concat [kit_libs SS] [macro_libs]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [kit_libs FF] [macro_libs]] {
    read_liberty -corner fast $lib
  }
}

# The messages are captured for the matching check below. OpenROAD's with_output_to_variable would also
# swallow a Tcl error in the SDC, so the capture is opened and closed here and the error raised again.
proc capture_output {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  puts $messages
  if {$failed} {
    error "$result"
  }
  return $messages
}

proc read_constraints {} {
  global dont_use_cells constraint_file
  set messages [capture_output [list read_sdc $constraint_file]]
  foreach line [split $messages \n] {
    if {[regexp {not found|matches nothing|no objects? (match|found)} $line]} {
      error "a constraint matches nothing: $line"
    }
  }
  set_dont_use $dont_use_cells
}

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
proc set_layers {} {
  global min_routing_layer max_routing_layer platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

proc check_constraints {} {
  set messages [capture_output {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }]
  if {[string trim $messages] ne ""} {
    error "the constraints leave paths unconstrained"
  }
}

proc open_stage {stage} {
  global build_dir
  read_kit
  read_db $build_dir/$stage.odb
  read_constraints
  set_layers
}

# ROUTING LAYERS
# M8 and M9 carry power only. Clock nets keep to M5 and M6, as the tree was estimated. M2 and M3 give up
# more of their tracks, because cell pins and the rails crowd them and detailed routing slows there. The
# route stage and every ECO session set the same, so that rerouted nets keep to the same layers.
proc set_route_layers {} {
  global min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
}

# ECO ROUNDS
# The first round repairs the routed database and the second what the first round's route left, from its
# database, because each round times its new nets on estimates and their routed wires move the slack by
# a few ps (runs/r32, runs/r33). ECO_ROUND selects the round. Returns the round, the stage that it starts
# from and the stage that it saves.
proc eco_round {} {
  set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
  return [list $round [expr {$round == 1 ? "route" : "eco"}] [expr {$round == 1 ? "eco" : "eco$round"}]]
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "[llength $macros] macros placed legally"
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# Detailed route with the markers written to the report. Antenna violations are repaired with diodes and
# the route is run again. Returns the number of violations left.
proc route_details {report} {
  global route_threads
  set_thread_count $route_threads
  for {set round 0} {$round < 2} {incr round} {
    file delete $report
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    if {![file exists $report]} {
      error "detailed route wrote no violation report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    puts "detailed route: $count violations"
    if {$round || ![check_antennas]} break
    repair_antennas -iterations 5 -ratio_margin 10
  }
  return $count
}
