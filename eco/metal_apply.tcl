source flow/setup.tcl
source flow/session.tcl
source flow/names.tcl
source eco/metal_procs.tcl
set ::clock_tree_built 1
open_stage start
name_nets_apart
source $::env(METAL_PLAN)
file mkdir $report_dir
set block [ord::get_db_block]
set_route_layers

# BASE FIGURES
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]

# PARASITICS
# New nets are estimated and every other net takes the base's extracted wires.
proc read_parasitics {} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(METAL_SPEF)
  read_spef -corner fast $::env(METAL_SPEF)
}

proc input_terms {net} {
  return [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
}

proc pin_name {term} {
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}

# A cell of the base whose output lost its last load to the revision, as the old next state of a changed
# register does, ends no path.
proc drives_nothing {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    if {[llength [[$term getNet] getBTerms]] || [llength [input_terms [$term getNet]]]} {
      return 0
    }
  }
  return 1
}

# The incremental global route starts before the first edit, so that it routes every net that the
# stage changes.
global_route -start_incremental

# NAMES
# The database escapes the brackets of a flop's name, as the netlist reader left them.
proc find_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  return $inst
}

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# A pin leaves its net for another. The spares, the partner ties and their nets are marked do-not-touch,
# which the database enforces on every connection, so the marks are lifted for the move and set again.
set pins_moved 0
proc move_pin {term net} {
  global pins_moved
  set old [$term getNet]
  touch $old
  touch $net
  set held {}
  foreach object [list [$term getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $term disconnect
    incr pins_moved
  }
  $term connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc output_net {inst pin name} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    move_pin $term $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_cell {cells inst} {
  return [nearest_to $cells {*}[centre $inst]]
}

proc nearest_to {cells x y} {
  set best ""
  foreach cell $cells {
    lassign [centre $cell] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set port_nets [dict create]
set spare_cells {}

# The net that a plan reference stands for, seen from the cell that loads it. A buffered net is taken at
# the copy whose driver is nearest to that cell, and an input port behind its buffers.
proc reference_net {reference load} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [find_cell $name]
      set net [output_net $inst $pin [string map {\\ "" [ _ ] _ . _ $ _} [$inst getName]]_$pin]
      lassign [centre $load] x y
      lassign [centre $inst] best_x best_y
      set best [expr {abs($best_x - $x) + abs($best_y - $y)}]
      foreach buffer [tree_buffers $net] {
        lassign [centre $buffer] buffer_x buffer_y
        if {abs($buffer_x - $x) + abs($buffer_y - $y) < $best} {
          set best [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
          set net [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    enable {
      set net [[[find_cell $name] findITerm ENA] getNet]
      if {$net eq "NULL" || [string map {\\ ""} [$net getName]] ni [list $pin ${pin}_net]} {
        error "clock gate $name has no enable net $pin in the database"
      }
      return $net
    }
    port {
      set port [$block findBTerm $name]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "port $name is missing or unconnected"
      }
      # The port's own buffer and the hold buffers that the base strung behind it stay in front of the
      # new loads, and the nearest free spare buffer drives them, so that the base's paths from the port
      # keep their load. Without it the port buffer of tone_valid took four spread loads more, 19.1 fF
      # and 125 ps of slew, and tone_buffer_q missed setup at SS by 5.4 ps (runs/r36).
      global port_nets spare_cells
      if {[dict exists $port_nets $name]} {
        return [dict get $port_nets $name]
      }
      set net [$port getNet]
      for {set depth 0} {$depth < 16} {incr depth} {
        set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      set buffers {}
      foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_BUF_\d+$} [$inst getName]] && [spare_is_free $inst] && [$inst getName] ni $spare_cells} {
          lappend buffers $inst
        }
      }
      # A port whose net fans out at once (scan_en) is taken at the net of its buffer tree nearest to the
      # load. At the port's own net the spare buffer became a third load beside the branch gates' test
      # enables, which missed setup at SS by 2.7 ps in run AA's trial (runs/r36).
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set tree [tree_buffers $net]
        if {[llength $tree]} {
          lassign [nearest_cell $tree $load] nearest
          set net [[$nearest findITerm Y] getNet]
          set driver [$net getFirstOutput]
        }
      }
      if {$driver ne "NULL"} {
        lassign [nearest_cell $buffers [$driver getInst]] buffer
      } else {
        set box [$port getBBox]
        lassign [nearest_to $buffers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] buffer
      }
      if {$buffer eq ""} {
        error "no free spare buffer for port $name"
      }
      set buffered [odb::dbNet_create $block metal_port_net_[dict size $port_nets]]
      move_pin [$buffer findITerm A] $net
      move_pin [$buffer findITerm Y] $buffered
      lappend spare_cells [$buffer getName]
      dict set port_nets $name $buffered
      return $buffered
    }
  }
  error "unknown reference $reference"
}

# A spare gets its function only through its pins. Each input leaves the tie net of its cluster, and
# the output, open until now, takes the plan's net.
proc free_spare {name master} {
  set inst [find_cell $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "spare $name is a [[$inst getMaster] getName], not a $master"
  }
  if {![spare_is_free $inst]} {
    error "spare $name is in use already"
  }
  return $inst
}

# ENABLE NETS OF THE BASE
# Every load of an enable net that the plan taps, timed before any edit.
suppress_message STA 1651
set enable_before [dict create]
if {[llength $metal_enable_taps]} {
  read_parasitics
  foreach entry $metal_enable_taps {
    lassign $entry tap gate net_name
    set net [[[find_cell $gate] findITerm ENA] getNet]
    dict set enable_before $net_name loads [llength [input_terms $net]]
    foreach term [input_terms $net] {
      set pin [get_pins [pin_name $term]]
      dict set enable_before $net_name [pin_name $term] [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}

# SPARE GATES
foreach entry $metal_gates {
  lassign $entry name master pins output
  set inst [free_spare $name $master]
  lassign $output pin net_name
  move_pin [$inst findITerm $pin] [reference_net [list net $net_name] $inst]
  lappend spare_cells $name
}
foreach entry $metal_gates {
  lassign $entry name master pins
  set inst [find_cell $name]
  foreach connection $pins {
    lassign $connection pin reference
    set term [$inst findITerm $pin]
    set tie [$term getNet]
    if {$tie eq "NULL" || ![string match spare_*_tie_net_* [$tie getName]]} {
      error "spare input $name/$pin is not on a tie net of its cluster"
    }
    move_pin $term [reference_net $reference $inst]
  }
}

# SPARE FLOPS
# A spare flop keeps its scan enable and chain place, and its data input leaves the tie. The plan names a
# leaf net where the flop's own leaf is not on the register's clock: the clock pin then moves onto that
# leaf, which must be a clock net.
set clock_moves {}
foreach entry $metal_flops {
  lassign $entry name register reference leaf
  set inst [free_spare $name $scan_cell]
  move_pin [$inst findITerm D] [reference_net $reference $inst]
  lappend spare_cells $name
  if {$leaf eq ""} continue
  set net [$block findNet [string map {[ \\[ ] \\]} $leaf]]
  if {$net eq "NULL"} {
    set net [$block findNet $leaf]
  }
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "leaf $leaf of $register is not a clock net of the database"
  }
  set clock_pin [$inst findITerm CLK]
  set old_leaf [[$clock_pin getNet] getName]
  move_pin $clock_pin $net
  lappend clock_moves "$name $old_leaf $leaf"
  puts "clock: $name from $old_leaf to $leaf for $register"
}

# ENDPOINTS
foreach entry $metal_endpoints {
  lassign $entry kind name pin reference
  if {$kind eq "pin"} {
    set inst [find_cell $name]
  } else {
    set driver [[[$block findBTerm $name] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "output $name has no buffer of its own"
    }
    set inst [$driver getInst]
    set pin A
  }
  move_pin [$inst findITerm $pin] [reference_net $reference $inst]
}

# ID BITS
# The loads of a revision tie move to its partner, which is of the value that the revision reads.
set id_pins 0
foreach entry $metal_id_moves {
  lassign $entry tie_name partner_name value
  set tie [find_cell $tie_name]
  set partner [find_cell $partner_name]
  if {[[$partner getMaster] getName] ne $value} {
    error "partner $partner_name is a [[$partner getMaster] getName], not a $value"
  }
  set output [lindex [lmap term [$tie getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
  set loads [lmap term [[$output getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  set partner_output [lindex [lmap term [$partner getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
  set net [output_net $partner [[$partner_output getMTerm] getName] metal_id_net_[regsub -all {\D} $partner_name ""]]
  foreach term $loads {
    move_pin $term $net
    incr id_pins
  }
  puts "ID: $tie_name to $partner_name, [llength $loads] pins"
}

# HOLD ON SPARE HOLD BUFFERS
# The changed endpoints lose the hold buffers that the base put in front of them. Each endpoint under the
# margin at the fast corner gets the nearest free spare hold buffer (HB1 to HB4) in front of it, one at a
# time, while its setup slack stays above the margin. A used spare flop counts with its scan input and
# the scan inputs that its output reaches through buffers, since a moved clock pin shifts both hops (in
# run AC's trial the hop into the moved flop missed hold by 21.6 ps at FF).
set hold_margin 10
set setup_margin 10
set hold_buffers {}

proc free_hold_buffers {} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_HB\d_\d+$} [$inst getName]] && [spare_is_free $inst]} {
      lappend free $inst
    }
  }
  return $free
}

# The scan inputs that an output reaches through buffers.
proc scan_successors {term} {
  set found {}
  set nets [list [$term getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set following {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach load [input_terms $net] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI"} {
          lappend found [list $inst SI]
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend following [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $following
  }
  return $found
}

read_parasitics
set endpoint_pins {}
foreach entry $metal_endpoints {
  lassign $entry kind name pin
  if {$kind eq "pin"} {
    lappend endpoint_pins [list [find_cell $name] $pin]
  }
}
foreach entry $metal_flops {
  set inst [find_cell [lindex $entry 0]]
  lappend endpoint_pins [list $inst D] [list $inst SI] {*}[scan_successors [$inst findITerm QN]]
}

# The other loads of a net that gained a spare buffer's input, an enable net or a port's, are timed with
# the changed endpoints but get no hold buffer, since the new load only slows them.
set timed_pins {}
set tapped_nets [lmap entry $metal_enable_taps { [[find_cell [lindex $entry 0]] findITerm A] getNet }]
dict for {name buffered} $port_nets {
  lappend tapped_nets [[[[$buffered getFirstOutput] getInst] findITerm A] getNet]
}
foreach net $tapped_nets {
  foreach term [input_terms $net] {
    if {[lsearch -exact $spare_cells [[$term getInst] getName]] < 0 && ![drives_nothing [$term getInst]]} {
      lappend timed_pins [list [$term getInst] [[$term getMTerm] getName]]
    }
  }
}
set free_buffers [free_hold_buffers]
set micron [$block getDbUnitsPerMicron]
foreach entry $endpoint_pins {
  lassign $entry inst pin
  set name [get_pins [$inst getName]/$pin]
  for {set count 0} {$count < 4} {incr count} {
    set hold [get_property $name slack_min]
    set setup [get_property $name slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} {
      error "endpoint [$inst getName]/$pin is not timed"
    }
    if {$hold >= $hold_margin || $setup < $setup_margin || ![llength $free_buffers]} break
    lassign [nearest_cell $free_buffers $inst] buffer distance
    set free_buffers [lsearch -all -inline -not -exact $free_buffers $buffer]
    set term [$inst findITerm $pin]
    set net [$term getNet]
    set buffered [odb::dbNet_create $block metal_hold_net_[llength $hold_buffers]]
    move_pin [$buffer findITerm A] $net
    move_pin [$buffer findITerm Y] $buffered
    move_pin $term $buffered
    lappend spare_cells [$buffer getName]
    lappend hold_buffers [format "%s %s %s/%s hold %.1f ps setup %.1f ps %.1f um" [$buffer getName] \
      [[$buffer getMaster] getName] [string map {\\ ""} [$inst getName]] $pin $hold $setup [expr {double($distance) / $micron}]]
    read_parasitics
  }
  puts [format "endpoint %s/%s: hold %.1f ps, setup %.1f ps" [string map {\\ ""} [$inst getName]] $pin \
    [get_property $name slack_min] [get_property $name slack_max]]
}
set file [open $report_dir/metal_hold.txt w]
puts $file [join $hold_buffers \n]
close $file
puts "hold: [llength $hold_buffers] spare hold buffers inserted"

# ENABLE TAPS
# A tapped enable net gains exactly one pin, the spare buffer's input. Its gates are clocked 150 to 250 ps
# ahead of their registers, so every other load of the net is timed again, and the stage stops on one
# that misses setup at the slow corner.
set enable_lines {}
set enable_misses {}
foreach entry $metal_enable_taps {
  lassign $entry tap gate net_name
  set net [[[find_cell $tap] findITerm A] getNet]
  set loads [input_terms $net]
  if {[llength $loads] != [dict get $enable_before $net_name loads] + 1} {
    error "enable net $net_name has [llength $loads] loads, not one more than the base's [dict get $enable_before $net_name loads]"
  }
  foreach term $loads {
    if {[[$term getInst] getName] eq $tap} continue
    set name [pin_name $term]
    if {[drives_nothing [$term getInst]]} {
      lappend enable_lines "enable $net_name [string map {\\ {}} $name]: drives nothing after the change"
      continue
    }
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set base "a hold buffer's input"
    if {[dict exists $enable_before $net_name $name]} {
      set base [format "base %.1f and %.1f ps" {*}[dict get $enable_before $net_name $name]]
    }
    lappend enable_lines [format "enable %s %s: setup %.1f ps, hold %.1f ps (%s)" $net_name \
      [string map {\\ ""} $name] $setup $hold $base]
    if {$setup < 0} {
      lappend enable_misses [string map {\\ ""} $name]
    }
  }
}
unsuppress_message STA 1651
set file [open $report_dir/metal_enables.txt w]
puts $file [join $enable_lines \n]
close $file
puts [join $enable_lines \n]
if {[llength $enable_misses]} {
  error "the enable taps leave [llength $enable_misses] loads short of setup at the slow corner: [lrange $enable_misses 0 9]"
}

# CHANGED ENDPOINTS
# The routed timing reads each of them again in every mode and corner. A load that only shares a net
# with a new spare buffer is on a path of the base, so a setup miss there stops the stage.
set shared_misses {}
foreach entry $timed_pins {
  lassign $entry inst pin
  set setup [get_property [get_pins [$inst getName]/$pin] slack_max]
  if {$setup < 0} {
    lappend shared_misses [format "%s/%s %.1f ps" [string map {\\ ""} [$inst getName]] $pin $setup]
  }
}
if {[llength $shared_misses]} {
  error "loads beside a new spare buffer miss setup at the slow corner: [lrange $shared_misses 0 9]"
}
set file [open $report_dir/metal_endpoints.txt w]
foreach entry [lsort -unique [concat $endpoint_pins $timed_pins]] {
  lassign $entry inst pin
  puts $file [$inst getName]/$pin
}
foreach entry $metal_endpoints {
  lassign $entry kind name pin
  if {$kind eq "port"} {
    puts $file [[[[$block findBTerm $name] getNet] getFirstOutput] getInst] getName]/A
  }
}
close $file

# NOTHING PLACED
dict for {name place} [cell_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    error "cell $name was added, moved or resized"
  }
}
if {[dict size $places_before] != [llength [$block getInsts]]} {
  error "the cell count changed"
}

# WIRES OF THE TOUCHED NETS
# Every net that gained or lost a pin is routed again whole, tie nets of the spares included, because a
# wire left on a pin that changed net would short the two.
set changed_nets [lsort [dict keys $touched]]
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[catch {global_route -end_incremental -verbose} message]} {
  error "incremental global route overflows: $message"
}

set file [open $build_dir/metal_state.tcl w]
puts $file "# Written by eco/metal_apply.tcl for eco/metal_route.tcl."
puts $file [list set changed_nets $changed_nets]
puts $file [list set spare_cells $spare_cells]
puts $file [list set pins_moved $pins_moved]
puts $file [list set id_pins $id_pins]
puts $file [list set clock_moves $clock_moves]
close $file
save_stage metal_unrouted
set summary "[llength $spare_cells] spares used ([llength $hold_buffers] hold buffers), $pins_moved pins moved ($id_pins of them ID pins, [llength $clock_moves] clock pins, [llength $metal_endpoints] endpoints), [llength $changed_nets] nets to route again"
set file [open $report_dir/metal_apply.txt w]
puts $file $summary
close $file
puts "metal: $summary"
