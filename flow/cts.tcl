source flow/setup.tcl
source flow/session.tcl
source flow/report.tcl
source flow/clock.tcl
source flow/chains.tcl
source flow/spares.tcl
open_stage placed

set block [ord::get_db_block]

# CLOCK WIRES
# The kit estimates clock wires at 51 ohm/um. The tree is routed on M5 and M6, which have about 19.
set_wire_rc -clock -layer M5

# BRANCH GATES
# The lane, re-estimation and normalization gates each drive a thousand registers or more. Each is cloned
# until no copy drives more than 600 loads, the loads split in halves across their longer side, and every
# copy takes the strongest gate of the kit at the centre of its own loads. The branches then start high
# in the tree with shallow trees of their own.
set branch_gate_cell ICGx8DC_ASAP7_75t_L
set branch_gate_loads 600
set branch_gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] && [string match *_gate.gate [$inst getName]] ? $inst : [continue]}
}]
if {[llength $branch_gates] != 3} {
  error "expected the three branch clock gates, found [llength $branch_gates]"
}

# ONE GATING LEVEL
# Synthesis gates register groups below the branch gates too, so those registers sat two gates deep and
# the tree padded every other branch to that depth. Each such gate now takes the clock above its branch
# gate, with the AND of both enables. Both latches sample at the same rising edge, so the gated clock is
# the same.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set merged 0
foreach gate $branch_gates {
  set branch_clock [[$gate findITerm CLK] getNet]
  set branch_enable [[$gate findITerm ENA] getNet]
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    set inner [$term getInst]
    if {![$term isInputSignal] || ![string match ICG* [[$inner getMaster] getName]]} continue
    set enable_pin [$inner findITerm ENA]
    set both [odb::dbInst_create $block $and_master clock_enable_merge_$merged]
    set both_net [odb::dbNet_create $block clock_enable_merged_$merged]
    [$both findITerm A] connect $branch_enable
    [$both findITerm B] connect [$enable_pin getNet]
    [$both findITerm Y] connect $both_net
    $enable_pin disconnect
    $enable_pin connect $both_net
    $term disconnect
    $term connect $branch_clock
    $both setLocation {*}[$inner getLocation]
    $both setPlacementStatus PLACED
    incr merged
  }
}
puts "$merged clock gates moved above their branch gates"

proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set points [lmap term $loads { lrange [$term getAvgXY] 1 2 }]
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap pair [lsort -real -index 0 [lmap term $loads point $points { list [lindex $point $axis] $term }]] { lindex $pair 1 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

proc place_at_centre {inst loads} {
  set x 0.0
  set y 0.0
  foreach term $loads {
    lassign [$term getAvgXY] found term_x term_y
    set x [expr {$x + $term_x / [llength $loads]}]
    set y [expr {$y + $term_y / [llength $loads]}]
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Moves the loads onto the net of a new driver, and places the driver at their centre.
proc hang_loads {driver net loads} {
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  place_at_centre $driver $loads
}

# A new buffer of the master named, fed from the source net, that drives the loads given from their centre.
proc drive_loads {master inst_name net_name source loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
  set net [odb::dbNet_create $block $net_name]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  hang_loads $buffer $net $loads
  return $buffer
}

# Splits loads into groups of at most limit whose half perimeter is at most span (in database units),
# halving across the longer side.
proc split_by_span {loads limit span} {
  set points [lmap term $loads { lrange [$term getAvgXY] 1 2 }]
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] <= $limit && $width + $height <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap pair [lsort -real -index 0 [lmap term $loads point $points { list [lindex $point $axis] $term }]] { lindex $pair 1 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 $half-1] $limit $span] [split_by_span [lrange $sorted $half end] $limit $span]]
}

# The register clock pins on a net driven by a tree buffer, or none where another cell drives the net.
proc leaf_sinks {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return [lmap term [$net getITerms] {
    set master [[$term getInst] getMaster]
    expr {[$term isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]] ? $term : [continue]}
  }]
}

# A copy of a clock gate, named with the suffix given, on the gate's clock, enable and test enable, that
# clocks the loads given from their centre.
proc copy_gate {gate suffix loads} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$suffix]
  foreach pin {CLK ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$copy findITerm $pin] connect $net
    }
  }
  set copy_net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_$suffix]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  hang_loads $copy $copy_net $loads
  return $copy
}

set gate_master [[ord::get_db] findMaster $branch_gate_cell]
set clones {}
foreach gate $branch_gates {
  $gate swapMaster $gate_master
  set loads [lmap term [[[$gate findITerm GCLK] getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  set groups [split_loads $loads $branch_gate_loads]
  place_at_centre $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    lappend clones [copy_gate $gate $index $group]
  }
  puts "[$gate getName]: [llength $groups] copies of $branch_gate_cell over [llength $loads] loads"
}
lappend branch_gates {*}$clones
detailed_placement

# SPREAD GATES
# Synthesis gives each register group one clock gate, wherever its registers stand, and the tree builder
# hangs all of a gate's registers on one buffer beside it. The staging word's 16 gates each clock 32
# registers in two clumps about 40 um apart. In run S five of them ended 44 to 49 ps after the mean
# register arrival once routed, against the port skew limit of 44.45 ps, and in trial T, with the leaves
# of such a gate split by span, the 40 um wire from that buffer to the far leaves read 178 ps of slew and
# ten registers ended up to 52 ps after the mean (runs/r33). A gate whose loads span more than 30 um
# (half perimeter) is therefore copied for each further group within 25 um, and each copy stands at the
# centre of its group, so that the tree brings the clock to every clump.
set gate_span 30.0
set gate_group_span 25.0
set spread_gates 0
set gate_copies 0
foreach gate [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }] {
  if {$gate in $branch_gates || [[$gate findITerm GCLK] getNet] eq "NULL"} continue
  set loads [lmap term [[[$gate findITerm GCLK] getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {[llength $loads] < 2} continue
  set xs [lsort -integer [lmap term $loads { lindex [$term getAvgXY] 1 }]]
  set ys [lsort -integer [lmap term $loads { lindex [$term getAvgXY] 2 }]]
  if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= [ord::microns_to_dbu $gate_span]} continue
  set groups [split_by_span $loads [llength $loads] [ord::microns_to_dbu $gate_group_span]]
  place_at_centre $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    copy_gate $gate copy_$index $group
    incr index
    incr gate_copies
  }
  incr spread_gates
}
puts "$spread_gates clock gates over $gate_span um copied, $gate_copies copies added"
detailed_placement

# SPARE FLOPS
# Global placement gave each spare flop a free-running or branch gate clock (flow/spares.tcl). A flop with
# no register of its net within leaf distance leaves the net while the tree is built, so that the builder
# makes no leaf for it alone, and is hung at the leaf level afterwards like the SRAMs. Flops of a cluster
# share one leaf.
set flop_faults {}
set alone_groups {}
foreach inst [$block getInsts] {
  if {![is_spare_flop $inst]} continue
  set term [$inst findITerm CLK]
  set net [$term getNet]
  lassign [clock_net_kind $net] kind port
  if {$kind ni {free branch}} {
    lappend flop_faults "[$inst getName] on [$net getName] ($kind)"
    continue
  }
  lassign [spare_flop_centre $inst] x y
  set near 0
  foreach other [$net getITerms] {
    set cell [$other getInst]
    set master [$cell getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] || [is_spare_flop $cell]} continue
    lassign [spare_flop_centre $cell] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) <= $spare_flop_leaf} {
      set near 1
      break
    }
  }
  if {$near} continue
  regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster
  set index [lsearch -index 0 $alone_groups $cluster]
  if {$index < 0} {
    lappend alone_groups [list $cluster $net [list $term]]
  } else {
    lset alone_groups $index 2 [concat [lindex $alone_groups $index 2] [list $term]]
  }
}
if {[llength $flop_faults]} {
  error "spare flops on undecided clocks: [join $flop_faults {, }]"
}
foreach group $alone_groups {
  foreach term [lindex $group 2] {
    $term disconnect
  }
}
puts "[llength $alone_groups] spare flop groups with no register near, [llength [concat {*}[lmap group $alone_groups { lindex $group 2 }]]] flops"

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the registers. The SRAM clock
# pins therefore leave their net while the tree is built and join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    if {[sta::is_clock [get_pins [list [$inst getName]/[[$term getMTerm] getName]]]]} {
      lappend sram_clocks $term [$term getNet]
      $term disconnect
    }
  }
}
set macro_count [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
if {[llength $sram_clocks] != 2 * $macro_count} {
  error "found [expr {[llength $sram_clocks] / 2}] SRAM clock pins on $macro_count macros"
}

# TREE
# The tree's own non-default rules are left off, because repair after the tree can stop on them (ODB-0445).
# The trunk gets its rule once the stage is repaired.
# The clock gates form the tree builder's macro net, which takes another H-tree level once a leaf region
# holds more than 15 clusters. Run V's 419 gates made 105 clusters of up to four and three levels. Run
# AA's spares pushed 32 more gate copies over the spread span, its 451 gates made 113 clusters and four
# levels, and every register's clock came about 22 ps later (runs/r38). Clusters of up to five gates
# keep three levels.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -macro_clustering_size 5 -repair_clock_nets -apply_ndr none

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock pin gets a strong buffer of its own beside it, fed from the net above the nearest
# register leaf of the net that it left. The SRAM then sits at the leaf level of the tree, and its 25 fF
# and the wire to it stay off the registers' leaf.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc register_leaves {root} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set flops [lmap term [$net getITerms] {
      set cell [$term getInst]
      set master [$cell getMaster]
      expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && ![is_spare_flop $cell] ? $term : [continue]}
    }]
    if {[llength $flops] && [tree_root $net] eq $root} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# Hangs clock pins on a buffer of their own at their centre, fed from the net above the register leaf of
# their old net that lies nearest.
proc hang_at_leaf_level {terms net master name} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach term $terms {
    lassign [$term getAvgXY] found term_x term_y
    set x [expr {$x + $term_x / [llength $terms]}]
    set y [expr {$y + $term_y / [llength $terms]}]
  }
  set best ""
  set best_distance 1e30
  foreach buffer [register_leaves $net] {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of [$net getName] found for $name"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set leaf_net [odb::dbNet_create $block clknet_$name]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf_net
  foreach term $terms {
    $term connect $leaf_net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clock from a buffer beside it, fed beside %s, %.1f um away" $name [$best getName] \
    [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
  return $buffer
}

foreach {term net} $sram_clocks {
  hang_at_leaf_level [list $term] $net BUFx16f_ASAP7_75t_L sram_[string map {. _} [[$term getInst] getName]]
}

# SPARE FLOPS AT THE LEAF LEVEL
set spare_leaves {}
foreach group $alone_groups {
  lassign $group cluster net terms
  lappend spare_leaves [hang_at_leaf_level $terms $net BUFx8_ASAP7_75t_L ${cluster}_flops]
}
detailed_placement

# LEAF BUFFERS AT THEIR SINKS
# The tree builder can leave a leaf buffer at its branch point, far from a few registers that it drives,
# and the long leaf wire then breaks the clock pin slew limit once routed. A leaf buffer more than 20 um
# from the centre of its registers moves to that centre.
set leaf_reach 20.0
set moved 0
foreach net [$block getNets] {
  set flops [leaf_sinks $net]
  if {![llength $flops]} continue
  set buffer [[$net getFirstOutput] getInst]
  lassign [$buffer getLocation] buffer_x buffer_y
  place_at_centre $buffer $flops
  lassign [$buffer getLocation] centre_x centre_y
  if {hypot($centre_x - $buffer_x, $centre_y - $buffer_y) > $leaf_reach * [$block getDbUnitsPerMicron]} {
    incr moved
  } else {
    $buffer setLocation $buffer_x $buffer_y
  }
}
puts "$moved clock leaf buffers moved to their registers"

# The same holds one level up: a buffer left beside one register of its cluster can drive its other
# loads, leaf buffers, across half the block. A buffer of the tree more than 30 um from the centre of
# its loads moves there, from the lower levels up, and the clock port's buffer stays at its pin.
set branch_reach 30.0
for {set pass 0} {$pass < 3} {incr pass} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {![llength [lmap term $loads { expr {[regexp {^(BUF|ICG)} [[[$term getInst] getMaster] getName]] ? $term : [continue]} }]]} continue
    set buffer [$driver getInst]
    lassign [$buffer getLocation] buffer_x buffer_y
    place_at_centre $buffer $loads
    lassign [$buffer getLocation] centre_x centre_y
    if {abs($centre_x - $buffer_x) + abs($centre_y - $buffer_y) > $branch_reach * [$block getDbUnitsPerMicron]} {
      incr moved
    } else {
      $buffer setLocation $buffer_x $buffer_y
    }
  }
  puts "pass $pass: $moved clock branch buffers moved to their loads"
  if {!$moved} break
}
detailed_placement

# CLOCK PORT BUFFER
# The clock port's outside driver is weak, and the tree builder's root buffers stand far inside the block.
# A buffer right at the pin takes the long wire to them.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_port]
set root_net [odb::dbNet_create $block clknet_port]
$root_net setSigType CLOCK
foreach term [$port_net getITerms] {
  $term disconnect
  $term connect $root_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
set pin_box [$clock_port getBBox]
$port_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[$block getCoreArea] yMin]
$port_buffer setPlacementStatus PLACED
detailed_placement

# PORT BUDGETS ON THE TREE
# The clocks are propagated before the estimate, because ideal clock nets get no parasitics. The tree
# builder leaves its own clock wire estimate behind, so the M5 estimate is set again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# DELAY BUFFER TRIM
# The tree builder pads branches with delay buffers to meet its own estimate of the gated branches, and
# here that estimate is high, so the padded branches end latest. Each round takes out the delay buffer
# whose removal gives the smallest skew, reckoned from the latencies of the sinks below it less its own
# delay, as long as the skew falls.
proc remove_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] eq $buffer} continue
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc buffer_delay {buffer} {
  set name [$buffer getName]
  return [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

set skew_target 60         ;# below the 80 ps limit, leaving room for the routed clock
set trimmed 0
for {set round 0} {$round < 40} {incr round} {
  set latencies [slow_latencies clk]
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
  if {$latest - $earliest <= $skew_target} break
  set by_latency [lsort -real -decreasing -stride 2 -index 1 $latencies]
  set best ""
  set best_skew [expr {$latest - $earliest - 1.0}]
  dict for {cell sinks} [sinks_below $latencies {^delaybuf}] {
    set values [lmap sink $sinks { dict get $latencies $sink }]
    set under_max [tcl::mathfunc::max {*}$values]
    if {$under_max < $latest - 1.0} continue
    set members [dict create]
    foreach sink $sinks {
      dict set members $sink 1
    }
    set outside $earliest
    foreach {sink latency} $by_latency {
      if {![dict exists $members $sink]} {
        set outside $latency
        break
      }
    }
    set delay [buffer_delay $cell]
    set skew [expr {max($outside, $under_max - $delay) - min($earliest, [tcl::mathfunc::min {*}$values] - $delay)}]
    if {$skew < $best_skew} {
      set best $cell
      set best_skew $skew
    }
  }
  if {$best eq ""} break
  puts [format "taking out %s, skew %.1f to %.1f ps" [$best getName] [expr {$latest - $earliest}] $best_skew]
  remove_buffer $best
  incr trimmed
  estimate_parasitics -placement
}
puts "$trimmed delay buffers taken out"
report_tree "trimmed"

# SLVT WHERE THE CAP IS MISSED
# LVT buffers and gates come first. An LVT cell moves to SLVT when a sink below it is later than the
# target and every sink below it is more than 15 ps after the earliest, so that the swap cuts the skew
# too. Where no such cell is left, every LVT cell on the path to a late sink moves. The target keeps
# 20 ps of the 350 ps cap for the routed clock wires and the ECO.
set insertion_target 330
set swapped 0
for {set round 0} {$round < 6} {incr round} {
  set latencies [slow_latencies clk]
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
  if {$latest <= $insertion_target} break
  set late {}
  set late_apart {}
  dict for {cell sinks} [sinks_below $latencies {/(BUF|ICG).*_ASAP7_75t_L$}] {
    set values [lmap sink $sinks { dict get $latencies $sink }]
    if {[tcl::mathfunc::max {*}$values] <= $insertion_target} continue
    lappend late $cell
    if {[tcl::mathfunc::min {*}$values] > $earliest + 15.0} {
      lappend late_apart $cell
    }
  }
  set cells [expr {[llength $late_apart] ? $late_apart : $late}]
  if {![llength $cells]} break
  foreach cell $cells {
    $cell swapMaster [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} [[$cell getMaster] getName]]]
  }
  incr swapped [llength $cells]
  estimate_parasitics -placement
}
puts "$swapped clock buffers and gates on SLVT"

# SRAM CLOCKS EARLY AND SPARE FLOPS AT THE MEAN
# An SRAM input needs 50 ps of hold at every corner, and its address and write data come from registers
# near the mean clock arrival. Each SRAM clock is therefore brought to the start of the window that the
# skew target leaves below the latest register, with a few ps to spare. A buffer at a tap on the SRAM's
# own branch takes the long wire to the SRAM's buffer, because that wire hung on an upper net made every
# register below it later in a first trial. Each round measures every SRAM, moves a tap that ends late
# one level up its branch, and delays a tap that ends early by one buffer in front of it. The SRAM inputs
# give up that much setup margin, and the read data gains it.
set sram_target_spare 6
set latencies [slow_latencies clk]
set sram_target [expr {[tcl::mathfunc::max {*}[dict values $latencies]] - $skew_target + $sram_target_spare}]

proc add_clock_tap {leaf_buffer name} {
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_${name}_tap]
  set tap_net [odb::dbNet_create $block clknet_${name}_tap]
  $tap_net setSigType CLOCK
  set input [$leaf_buffer findITerm A]
  set feed_net [$input getNet]
  [$tap findITerm A] connect $feed_net
  [$tap findITerm Y] connect $tap_net
  $input disconnect
  $input connect $tap_net
  $tap setLocation {*}[[[$feed_net getFirstOutput] getInst] getLocation]
  $tap setPlacementStatus PLACED
  return $tap
}

set taps [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set tap [add_clock_tap [lindex [clock_path $inst] 0] sram_[string map {. _} [$inst getName]]]
  dict set taps $inst [list $tap 0 $sram_target]
}

# A spare flop's own leaf aims at the mean arrival of the registers, so that it ends inside their spread.
set register_latencies [dict values [dict filter $latencies script {inst latency} {
  expr {![is_spare_flop $inst] && ![[$inst getMaster] isBlock]}
}]]
set register_mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
foreach leaf $spare_leaves {
  set first [[lindex [lmap term [[[$leaf findITerm Y] getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getInst]
  set tap [add_clock_tap $leaf [string range [$leaf getName] 7 end]]
  dict set taps $first [list $tap 0 $register_mean]
}
detailed_placement
estimate_parasitics -placement

for {set round 0} {$round < 8} {incr round} {
  set latencies [slow_latencies clk]
  set changed 0
  dict for {inst state} $taps {
    lassign $state tap pads target
    set latency [dict get $latencies $inst]
    set input [$tap findITerm A]
    for {set index 0} {$index < $pads} {incr index} {
      set input [[[[$input getNet] getFirstOutput] getInst] findITerm A]
    }
    set driver [[[$input getNet] getFirstOutput] getInst]
    if {$latency > $target + 6 && !$pads && [string match BUF* [[$driver getMaster] getName]]} {
      set upper [[$driver findITerm A] getNet]
      if {[llength [$upper getBTerms]]} continue
      $input disconnect
      $input connect $upper
      $tap setLocation {*}[[[$upper getFirstOutput] getInst] getLocation]
      puts [format "%s at %.1f ps, tap moves above %s" [$inst getName] $latency [$driver getName]]
      incr changed
    } elseif {$latency < $target - 6} {
      pad_clock_input [$tap findITerm A] $latency [expr {$latency + 1.0}]
      dict set taps $inst [list $tap [incr pads] $target]
      puts [format "%s at %.1f ps, one delay buffer in front of its tap" [$inst getName] $latency]
      incr changed
    }
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}
set latencies [slow_latencies clk]
dict for {inst state} $taps {
  puts [format "%s clock at %.1f ps, target %.1f ps, %d delay buffers" [$inst getName] [dict get $latencies $inst] [lindex $state 2] [lindex $state 1]]
}

# EARLY BRANCHES
# What is left of the skew lies in branches that end early, mostly under the branch gates, whose own
# trees are shallow, and in registers that the tree builder hung on an upper level beside its buffers.
# The highest cell whose sinks all end more than the skew target before the latest sink, and each such
# register, gets delay buffers in front of its clock input, about 15 ps each, until it reaches the window.
for {set round 0} {$round < 4} {incr round} {
  set latencies [slow_latencies clk]
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
  if {$latest - $earliest <= $skew_target} break
  set count [pad_early_sinks $latencies [expr {$latest - $skew_target}]]
  puts [format "round %d: %d early branches and registers padded, skew %.1f ps" $round $count [expr {$latest - $earliest}]]
  if {!$count} break
  detailed_placement
  estimate_parasitics -placement
}
puts "$::padded delay buffers in front of early branches and registers"

# LEAF SLEW
# A leaf whose clock pins see more than 50 ps at the slow corner gets the next stronger buffer, so that
# the routed tree keeps under the 60 ps limit at the typical corner. Leaves of a few distant registers,
# such as the loader's channel word, are the ones that reach it.
set leaf_slew_target 50
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  set drivers [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property $pin slew_max] <= $leaf_slew_target} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [$driver getInst] 1
    }
  }
  if {![dict size $drivers]} break
  set stronger {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  set changed 0
  foreach buffer [dict keys $drivers] {
    set name [[$buffer getMaster] getName]
    if {![dict exists $stronger $name]} {
      puts "clock leaf [$buffer getName] ($name) has no stronger buffer"
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster [dict get $stronger $name]]
    incr changed
  }
  if {!$changed} break
  incr upsized $changed
  estimate_parasitics -placement
}
puts "$upsized clock leaf buffers made stronger"
report_tree "tree built"

# SCAN ENABLE AT THE CLOCK GATES
# The clock gates sit high in the tree, so they are clocked 150 to 250 ps before the registers whose mean
# arrival the scan_en budget counts from, and they need about 90 ps of setup on their test enable. Their
# test enables therefore leave the large scan_en tree and take a path of their own: a strong buffer at the
# port and one at the gates' centre, from which the electrical repair builds their tree.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set enable_source $scan_enable_net
set port_loads [lmap term [$scan_enable_net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set enable_source [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
# The APB domain's scan flops and clock gates see scan_en across the clk to pclk bound, which leaves about
# 120 ps from the pin, so they take a third path: one strong buffer at their centre, fed beside the port.
set apb_cells [dict create]
foreach cell [all_registers -clock pclk -cells] {
  dict set apb_cells [sta::sta_to_db_inst $cell] 1
}
set gate_enables {}
set apb_enables {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
  if {[dict exists $apb_cells $inst]} {
    lappend apb_enables $enable
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
    lappend [expr {"pclk" in $clocks ? "apb_enables" : "gate_enables"}] $enable
  }
}
puts "scan_en: [llength $gate_enables] clock gates on clk, [llength $apb_enables] scan flops and clock gates on pclk"

set port_box [[$block findBTerm scan_en] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax]}]
set enable_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set near_port [odb::dbInst_create $block $enable_master scan_enable_port_buffer]
set trunk_net [odb::dbNet_create $block scan_enable_trunk]
[$near_port findITerm A] connect $enable_source
[$near_port findITerm Y] connect $trunk_net
$near_port setLocation [expr {round($port_x)}] [expr {round($port_y)}]
$near_port setPlacementStatus PLACED

proc scan_enable_branch {name source loads} {
  drive_loads BUFx16f_ASAP7_75t_L ${name}_buffer $name $source $loads
}
scan_enable_branch scan_enable_gates $trunk_net $gate_enables
scan_enable_branch scan_enable_apb $enable_source $apb_enables

# SCAN ENABLE AT THE SCAN FLOPS
# The placement's electrical repair buffers scan_en by fanout. In run F that left leaf nets of up to 68
# enables spread over tens of microns, which read about twice their estimated slew once routed, and 21
# enables broke the 320 ps limit at the slow corner. That tree is taken out and built again from the sinks
# up: leaves of at most 24 enables within 20 um (half perimeter), each driven by a buffer at their centre,
# branches of at most 16 leaves within 80 um, and limbs of at most 8 branches. The electrical repair then
# buffers the few limb inputs from the port. On run G's tree the estimated enable slews outside the APB
# domain came to 80 to 100 ps for most pins and 200 ps at most.
proc enable_level {name source loads master limit span} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach group [split_by_span $loads $limit [ord::microns_to_dbu $span]] {
    set buffer [drive_loads $master ${name}_$index ${name}_$index $source $group]
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

set removed 0
set buffers {}
set pending [list $enable_source]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [string match scan_enable_* [$inst getName]]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
      lappend buffers $inst
    }
  }
}
foreach buffer [lreverse $buffers] {
  remove_buffer $buffer
  incr removed
}
set flop_enables [lmap term [$enable_source getITerms] {
  expr {[$term isInputSignal] && ![string match scan_enable_* [[$term getInst] getName]] ? $term : [continue]}
}]
foreach term [$enable_source getITerms] {
  if {[$term isInputSignal] && ![string match SE [[$term getMTerm] getName]] \
      && ![string match scan_enable_* [[$term getInst] getName]]} {
    error "scan_en drives [[$term getInst] getName]/[[$term getMTerm] getName], which is not a test enable"
  }
}
set leaf_inputs [enable_level scan_enable_leaf $enable_source $flop_enables BUFx4f_ASAP7_75t_L 24 20]
set branch_inputs [enable_level scan_enable_branch $enable_source $leaf_inputs BUFx12f_ASAP7_75t_L 16 80]
set trunk_inputs [enable_level scan_enable_limb $enable_source $branch_inputs BUFx16f_ASAP7_75t_L 8 1000]
puts "scan_en: $removed placement buffers removed, [llength $flop_enables] scan flop enables on\
  [llength $leaf_inputs] leaves, [llength $branch_inputs] branches and [llength $trunk_inputs] limbs"
detailed_placement

# SCAN CHAINS BY LEAF
restitch_scan_chains
global_connect
detailed_placement

# CHECKS
check_supplies
check_macros
save_stage tree
