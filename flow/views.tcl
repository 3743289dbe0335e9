source flow/setup.tcl
source flow/session.tcl

set view $::env(VIEW)
set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "write"}]
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl

# A read that names an object the design lacks only warns, so its messages are searched.
proc read_strictly {args} {
  if {[catch {capture_output [list uplevel #0 $args]} messages]} {
    error "[lindex $args 0] [file tail [lindex $args end]] failed: $messages"
  }
  foreach line [split $messages \n] {
    if {[regexp -nocase {not found|matches nothing|no objects? (match|found)|error} $line]} {
      error "[lindex $args 0] [file tail [lindex $args end]]: $line"
    }
  }
}

proc check_written {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "[file tail $file] is missing or empty"
  }
  puts "[file tail $file]: [file size $file] bytes"
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# OpenRCX has one rule set for ASAP7, so every corner takes the same extraction.
proc extract {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

# A database that is only placed gets estimated wires, with the clock on M5 as the tree was built.
proc load_parasitics {} {
  global build_dir view
  if {[is_routed]} {
    set spef $build_dir/views_${view}_[pid].spef
    extract $spef
    read_strictly read_spef $spef
    file delete $spef
    puts "parasitics: extracted"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: estimated, the database is not routed"
  }
}

if {$step eq "write"} {
  switch $view {

    abstract {
      # ABSTRACT
      # Every layer that the block uses is obstructed whole, so the top routes around the block and
      # reaches it only at its pins.
      read_db $build_dir/final.odb
      set lef $view_dir/$design_name.lef
      write_abstract_lef -bloat_occupied_layers $lef
      check_written $lef
    }

    model {
      # TIMING MODEL
      set corner [string toupper $::env(VIEW_CORNER)]
      foreach lib [concat [kit_libs $corner] [macro_libs]] {
        read_liberty $lib
      }
      read_db $build_dir/final.odb
      set ::clock_tree_built 1

      # The model is written without the input drivers, because write_timing_model counts a port's
      # driving cell into every arc from that port and the top adds its own driver again.
      rename set_driving_cell sign_off_driving_cell
      proc set_driving_cell {args} {}
      read_constraints
      set_layers
      load_parasitics
      report_worst_slack -max -digits 1
      report_worst_slack -min -digits 1

      set library ${design_name}_[string tolower $corner]
      set lib $view_dir/$library.lib
      write_timing_model -library_name $library -cell_name $design_name $lib
      check_written $lib
    }

    netlist {
      # NETLIST
      # Fillers, decaps and taps carry no logic and have no Liberty view, so they stay out.
      read_db $build_dir/final.odb
      set physical_only {}
      foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          dict incr physical_only [$master getName]
        }
      }
      dict for {master count} $physical_only {
        puts "left out: $count $master"
      }
      set netlist $view_dir/$design_name.v
      write_verilog -remove_cells [dict keys $physical_only] $netlist
      check_written $netlist
    }

    constraints {
      # CONSTRAINTS
      # The wires are loaded before the SDC, as sign-off loads them, so that the port budgets refer
      # to the same register that sign-off picks at the mean clock arrival.
      set mode $::env(VIEW_MODE)
      read_kit
      read_db $build_dir/final.odb
      set_layers
      load_parasitics
      set ::clock_tree_built 1
      read_strictly read_sdc constraints/${design_name}_$mode.sdc
      set sdc $view_dir/${design_name}_$mode.sdc
      write_sdc -no_timestamp $sdc
      check_written $sdc
    }

    parasitics {
      # PARASITICS
      read_db $build_dir/final.odb
      if {![is_routed]} {
        error "final.odb has no routed wires to extract"
      }
      set spef $view_dir/$design_name.spef
      extract $spef
      check_written $spef
    }

    default {
      error "VIEW=$view is none of abstract, model, netlist, constraints, parasitics"
    }
  }
  exit
}

# READ BACK
# Each view is read in a fresh session on top of the hand-off netlist, so the check also shows that
# the views name the same ports and nets.
foreach lef [kit_lefs] {
  read_lef $lef
}
foreach lib [concat [kit_libs SS] [macro_libs]] {
  read_liberty $lib
}
read_verilog $view_dir/$design_name.v
link_design $design_name
set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
puts "$design_name.v: [llength [$block getInsts]] instances, [llength $ports] ports"

switch $view {

  abstract {
    read_lef $view_dir/$design_name.lef
    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
      error "$design_name.lef holds no macro $design_name"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        puts "supply pin [$mterm getName]: [llength [[lindex [$mterm getMPins] 0] getGeometry]] shapes"
      } else {
        lappend pins [$mterm getName]
      }
    }
    set missing [lmap port $ports { expr {$port in $pins ? [continue] : $port} }]
    set extra [lmap pin $pins { expr {$pin in $ports ? [continue] : $pin} }]
    if {[llength $missing] || [llength $extra]} {
      error "$design_name.lef and $design_name.v disagree: missing pins {$missing}, extra pins {$extra}"
    }
    set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    if {![llength $layers]} {
      error "$design_name.lef has no obstructions"
    }
    puts "$design_name.lef: [$master getWidth] x [$master getHeight] nm, [llength $pins] signal pins, obstructions on $layers"
  }

  model {
    set library ${design_name}_[string tolower $::env(VIEW_CORNER)]
    read_liberty $view_dir/$library.lib
    set names [lmap pin [get_lib_pins $library/$design_name/*] { get_name $pin }]
    set missing [lmap port $ports { expr {$port in $names ? [continue] : $port} }]
    if {[llength $missing]} {
      error "$library.lib lacks the ports {$missing}"
    }
    set roles {}
    foreach arcs [[sta::find_liberty_cell $design_name] timing_arc_sets] {
      dict incr roles [$arcs role]
    }
    foreach role {setup hold {Reg Clk to Q}} {
      if {![dict exists $roles $role]} {
        error "$library.lib has no $role arc"
      }
    }
    puts "$library.lib: arcs $roles"
  }

  netlist {
    if {![llength [$block getInsts]]} {
      error "$design_name.v holds no instances"
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        error "$design_name.v still holds the physical-only cell [$inst getName]"
      }
    }

    # An inner net that keeps a port's name is joined to the port by the Verilog reader, which shorts
    # its driver to the port's own.
    set shorted {}
    foreach net [$block getNets] {
      set drivers [llength [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]]
      incr drivers [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]]
      if {$drivers > 1} {
        lappend shorted [$net getName]
      }
    }
    if {[llength $shorted]} {
      error "$design_name.v drives [llength $shorted] nets more than once: [lrange $shorted 0 9]"
    }
  }

  constraints {
    read_strictly read_sdc $view_dir/${design_name}_$::env(VIEW_MODE).sdc
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    if {![llength $clocks]} {
      error "${design_name}_$::env(VIEW_MODE).sdc defines no clock"
    }
    puts "clocks: $clocks"

    # In shift mode scan_en holds every clock gate's SE at 1, which OpenSTA takes to stop the clock,
    # so the registers behind the gates read unconstrained there. The check runs in functional mode.
    if {$::env(VIEW_MODE) eq "func"} {
      check_constraints
    }
  }

  parasitics {
    read_strictly read_sdc $view_dir/${design_name}_func.sdc
    read_strictly read_spef $view_dir/$design_name.spef

    # A driver without a load has no wire, so it has no parasitics either. Every other driver must
    # be annotated.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unloaded 0
    set missing {}
    foreach name [lmap line [split $annotation \n] { string trim $line }] {
      if {$name eq "" || [string match Found* $name]} continue
      set term [$block findITerm $name]
      set net [expr {$term eq "NULL" ? [[$block findBTerm $name] getNet] : [$term getNet]}]
      if {$net eq "NULL"} {
        incr unloaded
        continue
      }
      set loads [llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]
      incr loads [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]} }]]
      if {$loads} {
        lappend missing $name
      } else {
        incr unloaded
      }
    }
    if {[llength $missing]} {
      error "$design_name.spef leaves [llength $missing] loaded drivers unannotated: [lrange $missing 0 9]"
    }
    puts "$design_name.spef: every loaded driver annotated, $unloaded unloaded drivers without parasitics"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }

  default {
    error "VIEW=$view is none of abstract, model, netlist, constraints, parasitics"
  }
}
