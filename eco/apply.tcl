source flow/setup.tcl
source flow/session.tcl
source flow/names.tcl
source flow/clock.tcl
set ::clock_tree_built 1
open_stage start
name_nets_apart
set block [ord::get_db_block]
source $::env(ECO_PATCH)
file mkdir $report_dir
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string match eco_* [$object getName]]} {
    error "the database already holds [$object getName] from an earlier ECO"
  }
}

# FILLERS
remove_fillers

# EXTRACTED PARASITICS
# As in the release's ECO, the placement estimate only gives the resizer Steiner trees for the nets that
# change, and the SPEF of the release database replaces it on every other net.
proc read_extracted {spef} {
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
read_extracted $build_dir/eco_before.spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set tns_before [total_negative_slack -max]
puts [format "release: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_before $tns_before $hold_before]

# NETS AND PLACES
# A threshold twin shares footprint and pins with its cell, so its swap leaves the net's wires valid.
proc net_pins {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [string map {_75t_SL _75t_L} [[$inst getMaster] getName]]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set nets_before [net_pins]
set places_before [cell_places]

# The incremental global route starts before the first edit, so that it routes every net that the
# stage adds or changes.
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

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] eco_net_[$inst getId]_$pin]
    $term connect $net
  }
  return $net
}

# The net that a leaf of a new cone stands for. A constant gets a tie cell of its own, beside its load.
set tie_cells {}
proc leaf_net {reference} {
  global tie_cells tie_high_cell tie_low_cell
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
      return [output_net [find_cell $name] $pin]
    }
    port {
      set port [$block findBTerm $name]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "port $name is missing or unconnected"
      }
      set net [$port getNet]
      foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
          return [[[$term getInst] findITerm Y] getNet]
        }
      }
      return $net
    }
    const {
      lassign [expr {$name ? $tie_high_cell : $tie_low_cell}] master output
      set index [llength $tie_cells]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_$index]
      set net [odb::dbNet_create $block eco_tie_net_$index]
      [$tie findITerm $output] connect $net
      lappend tie_cells $tie
      return $net
    }
  }
  error "unknown leaf $reference"
}

# SCAN CHAINS
# The scan input or scan output buffer that follows a net, through the buffers that repair strung on the
# shift path.
proc scan_successor {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set following {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return $term
        }
        if {![regexp {^(BUF|INV)} $master]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        foreach port [$output getBTerms] {
          if {[string match scan_out* [$port getName]]} {
            return $term
          }
        }
        lappend following $output
      }
    }
    set nets $following
  }
  error "no scan successor after net [[lindex $nets 0] getName]"
}

proc chain_index {inst} {
  for {set step 0} {$step < 20000} {incr step} {
    set term [scan_successor [[$inst findITerm QN] getNet]]
    set inst [$term getInst]
    if {[[$term getMTerm] getName] ne "SI"} {
      set port [lindex [[[$inst findITerm Y] getNet] getBTerms] 0]
      regexp {\[(\d+)\]} [$port getName] -> index
      return $index
    }
  }
  error "the chain after [$inst getName] never ends"
}

# DEAD LOGIC
# Cells that drive nothing are removed, back through their inputs. Registers, macros, clock gates, the
# clock tree, port buffers and physical cells stay.
proc sweep_dead {names} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $names]} {
    set next {}
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
      set inputs {}
      set live 0
      foreach term [$inst getITerms] {
        set other [$term getNet]
        if {$other eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
        if {[$term isInputSignal]} {
          if {[llength [$other getBTerms]] || [$other getSigType] eq "CLOCK"} {
            set live 1
          }
          lappend inputs [$other getName]
        } elseif {$other ne $net && [llength [lmap t [$other getITerms] { expr {[$t isInputSignal] ? $t : [continue]} }]]} {
          set live 1
        }
      }
      if {$live} continue
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      lappend next {*}$inputs
    }
    set names $next
  }
  return $removed
}

# NEW REGISTERS
# Each is the flow's scan flop. Its clock, scan enable and chain place are chosen once it is placed.
set scan_master [[ord::get_db] findMaster $scan_cell]
set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry name master connections group
  set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
  output_net $inst QN
  lappend new_registers [list $inst $connections $group]
}

# CONE GATES
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master connections
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "cannot create $name as $master"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [leaf_net $reference]
  }
  lappend new_cells $inst
}
foreach entry $new_registers {
  lassign $entry inst connections
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [leaf_net $reference]
  }
}

# ENDPOINTS
# A changed register, macro or output takes its new cone. A changed clock gate enable goes to every copy
# of the gate above its registers, or to the enable input of the AND that the tree stage put in front.
set freed {}
set checked_pins [lmap entry $new_registers { [lindex $entry 0] findITerm D }]
proc reconnect {term net} {
  global freed
  set old [$term getNet]
  if {$old ne "NULL"} {
    lappend freed [$old getName]
    $term disconnect
  }
  $term connect $net
}

foreach entry $eco_endpoints {
  lassign $entry kind name pin reference
  set net [leaf_net $reference]
  switch $kind {
    cell {
      set term [[find_cell $name] findITerm $pin]
      reconnect $term $net
      lappend checked_pins $term
    }
    port {
      set driver [[[$block findBTerm $name] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "output $name has no buffer of its own"
      }
      reconnect [[$driver getInst] findITerm A] $net
      lappend checked_pins [[$driver getInst] findITerm A]
    }
    gate {
      set gates {}
      foreach member $name {
        foreach cell [clock_path [find_cell $member]] {
          if {[string match ICG* [[$cell getMaster] getName]]} {
            dict set gates $cell 1
            break
          }
        }
      }
      if {![dict size $gates]} {
        error "no clock gate found above [lindex $name 0]"
      }
      foreach gate [dict keys $gates] {
        set term [$gate findITerm $pin]
        set driver [[$term getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match clock_enable_merge_* [[$driver getInst] getName]]} {
          set term [[$driver getInst] findITerm B]
        }
        reconnect $term $net
        lappend checked_pins $term
      }
    }
  }
}

# REMOVED REGISTERS
# The chain closes over the register, and its functional loads have all taken new cones.
set chain_changes [dict create]
foreach name $eco_removed_registers {
  set inst [find_cell $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr chain_changes [chain_index $inst] -1
    set successor [scan_successor [[$inst findITerm QN] getNet]]
    set input [[$inst findITerm SI] getNet]
    reconnect $successor $input
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
      lappend freed [[$term getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

set removed_cells [sweep_dead $freed]
puts "eco: [llength $new_cells] cone cells and [llength $new_registers] registers added, [llength $removed_cells] dead cells removed"

# PLACEMENT
# A new cell starts at the mean of the placed cells that share its nets and moves a few rounds toward the
# mean of all of them. Nets of more than 40 pins (clock, scan enable, wide selects) do not pull.
set movable [concat $new_cells [lmap entry $new_registers { lindex $entry 0 }] $tie_cells]
set located [dict create]
for {set round 0} {$round < 12} {incr round} {
  foreach inst $movable {
    set x 0.0
    set y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$term getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || (![dict exists $places_before [$cell getName]] && ![dict exists $located $cell])} continue
        lassign [$cell getLocation] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
      $inst setPlacementStatus PLACED
      dict set located $inst 1
    }
  }
}
foreach inst $movable {
  if {![dict exists $located $inst]} {
    error "[$inst getName] shares no net with a placed cell"
  }
}

# Only new cells may move, so every other cell is locked while the placer runs.
proc legalize {} {
  global places_before
  set statuses [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $places_before [$inst getName]]} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}
legalize

# CLOCK, SCAN ENABLE AND CHAIN OF THE NEW REGISTERS
# A new register takes the clock leaf and scan enable of the nearest register of its clock group, and
# follows that register in its chain.
proc nearest {inst names} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance Inf
  foreach name $names {
    if {[catch {find_cell $name} other] || ![string match SDFH* [[$other getMaster] getName]]} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan register in the clock group of [$inst getName]"
  }
  return $best
}

set stitched {}
foreach entry $new_registers {
  lassign $entry inst connections group
  set neighbour [nearest $inst $group]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  dict incr chain_changes [chain_index $neighbour] 1
  set successor [scan_successor [[$neighbour findITerm QN] getNet]]
  set input [$successor getNet]
  $successor disconnect
  [$inst findITerm SI] connect $input
  $successor connect [[$inst findITerm QN] getNet]
  lappend stitched [string map {\\ ""} "[$inst getName] after [$neighbour getName]"]
}

foreach entry $eco_clock_moves {
  lassign $entry name pin group
  set inst [find_cell $name]
  set neighbour [nearest $inst $group]
  reconnect [$inst findITerm $pin] [[$neighbour findITerm CLK] getNet]
}

# CHAIN RECORD
set file [open $::env(ECO_CHAINS)]
set record {}
foreach line [split [string trim [read $file]] \n] {
  if {![regexp {^chain (\d+) clock (\S+) flops (\d+)$} $line -> index clock length]} {
    error "chain record line not understood: $line"
  }
  if {[dict exists $chain_changes $index]} {
    incr length [dict get $chain_changes $index]
  }
  lappend record "chain $index clock $clock flops $length"
}
close $file
set file [open $report_dir/scan_chains.txt w]
puts $file [join $record \n]
close $file

# REPAIR
# Only the change is repaired. Every cell and net that the edit left alone is marked do-not-touch for the
# resizer, and the marks are cleared again afterwards.
proc changed_nets {before} {
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

read_extracted $build_dir/eco_before.spef
set touched [dict create]
foreach name [changed_nets $nets_before] {
  dict set touched $name 1
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "repair: [dict size $touched] changed nets open to the resizer, [llength $held] cells and nets held"
set cells_before_repair [llength [$block getInsts]]
est::check_parasitics
repair_design -slew_margin 10 -cap_margin 10
if {[worst_slack -max] < 0} {
  est::check_parasitics
  rsz::repair_setup 0.0 1.0 10000 300 1 0 0 "" "" 0 0 0 0 0 0 0 0
}
foreach object $held {
  $object setDoNotTouch 0
}

# The resizer's hold repair visits every endpoint of the design under its margin and stops on one whose
# loads are all held (RSZ-3009). Hold is therefore mended here at the changed endpoints alone: a pin under
# the margin gets up to four buffers in front of it, while its setup slack stays above 30 ps.
set hold_margin 10
set hold_buffers 0
foreach term $checked_pins {
  set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  for {set count 0} {$count < 4} {incr count} {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || $hold >= $hold_margin || ![string is double -strict $setup] || $setup < 30} break
    lassign [$term getAvgXY] found x y
    set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    insert_buffer -buffer_cell [lindex $buffer_cell 0] -load_pins $pin -location $location \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    incr hold_buffers
  }
}
puts [format "repair: %d cells added, %d of them hold buffers, setup WNS %.1f ps, hold WNS %.1f ps with the changed nets estimated" \
  [expr {[llength [$block getInsts]] - $cells_before_repair}] $hold_buffers [worst_slack -max] [worst_slack -min]]
legalize

# WIRES OF THE CHANGED NETS
set changed_nets [changed_nets $nets_before]
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[llength $changed_nets] nets to route again"
if {[catch {global_route -end_incremental -verbose} message]} {
  error "incremental global route overflows: $message"
}

# DETAILED ROUTE
set drc_report $report_dir/eco_drc.rpt
set violations [route_details $drc_report]

# CHECKS
global_connect
check_supplies
check_macros
set unrouted {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  save_stage eco_drc
  error "the ECO route left [llength $unrouted] changed nets without wires: [lrange $unrouted 0 9] (database eco_drc.odb)"
}
if {$violations} {
  save_stage eco_drc
  error "the ECO route ends with $violations violations, markers in $drc_report (database eco_drc.odb)"
}
save_stage eco

# FIGURES
set places_after [cell_places]
set added 0
set resized 0
set moved 0
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    incr added
    continue
  }
  set before [dict get $places_before $name]
  if {[string map {_75t_SL _75t_L} [lindex $before 0]] ne [string map {_75t_SL _75t_L} [lindex $place 0]]} {
    incr resized
  }
  if {[lrange $before 1 end] ne [lrange $place 1 end]} {
    incr moved
  }
}
set removed [llength [lmap name [dict keys $places_before] { expr {[dict exists $places_after $name] ? [continue] : $name} }]]

# TIMING AFTER THE ECO
# The extraction rewrites the session's wires, so it comes after the database is saved.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/eco_after.spef
write_spef $spef
read_extracted $spef

set figures [list \
  "cells added $added, removed $removed, resized $resized, moved $moved" \
  "nets rerouted [llength $changed_nets]" \
  "detailed route violations $violations" \
  [format "setup WNS %.1f ps before, %.1f ps after" $setup_before [worst_slack -max]] \
  [format "setup TNS %.1f ps before, %.1f ps after" $tns_before [total_negative_slack -max]] \
  [format "hold WNS %.1f ps before, %.1f ps after" $hold_before [worst_slack -min]] \
  "changed registers [llength $eco_changed_registers]: [join $eco_changed_registers { }]" \
  "new registers [llength $eco_new_registers]: [join [lmap entry $eco_new_registers { lindex $entry 0 }] { }]" \
  "removed registers [llength $eco_removed_registers]: [join $eco_removed_registers { }]" \
  "scan: [join $stitched {, }]" \
  "dead cells removed [llength $removed_cells]"]
set file [open $report_dir/eco_figures.txt w]
puts $file [join $figures \n]
close $file
puts [join $figures \n]
