# TARGETS
set target_utilization 0.52
set target_aspect 1.4
set target_min_layer M2
set target_max_layer M7
set target_supply_layer M9
set target_chains 16
set target_slvt_share 0.25
set edge_band 14.0

set settings [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : "flow/setup.tcl"}]
set database $::env(FLOORPLAN_DB)
set failures 0

proc judge {name passed figure} {
  global failures
  puts [format "%-6s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr failures
  }
}

proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance * $target}
}

# FLOW SETTINGS
source $settings
judge settings.utilization [expr {$utilization == $target_utilization}] "utilization $utilization"
judge settings.aspect [expr {$aspect_ratio == $target_aspect}] "aspect ratio $aspect_ratio"
judge settings.routing_layers [expr {$min_routing_layer eq $target_min_layer && $max_routing_layer eq $target_max_layer}] \
  "signals on $min_routing_layer to $max_routing_layer"
judge settings.supply_layer [expr {$top_supply_layer eq $target_supply_layer}] "supply up to $top_supply_layer"
judge settings.chains [expr {$scan_chains == $target_chains}] "$scan_chains chains"

# DATABASE
read_db $database
if {[info exists ::env(FLOORPLAN_EDIT)]} {
  source $::env(FLOORPLAN_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE AND UTILIZATION
# The outline is the one that flow/setup.tcl fixed at the RTL freeze, and the floorplan stops on the same
# rounding that the start is judged by here.
lassign $die_size set_width set_height
judge outline.die [expr {abs($die_width - $set_width) < 0.001 && abs($die_height - $set_height) < 0.001}] \
  [format "%.3f x %.3f um, flow setting %s x %s um" $die_width $die_height $set_width $set_height]
set aspect [expr {$die_width / $die_height}]
judge outline.aspect [near $aspect $target_aspect 0.01] [format "%.3f x %.3f um, %.3f" $die_width $die_height $aspect]
set macros {}
set macro_area 0.0
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property eq "NULL"} {
  judge utilization.start 0 "the database does not hold the synthesized cell area"
} else {
  set start [expr {([$property getValue] + $macro_area) / $core_area}]
  # The derived outline starts at 50.97% or more wherever the strip between the west pairs holds taps.
  set under [expr {$start >= (1 - 0.02) * $target_utilization}]
  set over [expr {round(100 * $start) > round(100 * $target_utilization)}]
  judge utilization.start [expr {$under && !$over}] [format "%.1f%% at the start" [expr {100 * $start}]]
}
puts [format "       utilization now %.1f%% (cells, taps and macros over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set share [expr {$cells ? $slvt / double($cells) : 0}]
judge cells.slvt_share [expr {$share <= $target_slvt_share}] [format "%.1f%% of %d cells" [expr {100 * $share}] $cells]

# MACROS
proc pair {pattern master} {
  global macros
  set found [lmap inst $macros { expr {[[$inst getMaster] getName] eq $master && [string match -nocase $pattern [$inst getName]] ? $inst : [continue]} }]
  lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $found
}

# Every SRAM pin lies on the master's west edge, so a pin faces east when the macro is mirrored.
proc pins_face {inst} {
  set box [$inst getBBox]
  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$x - [$box xMin] < [$box xMax] - $x} {
      incr west
    } else {
      incr east
    }
  }
  expr {$east > $west ? "east" : "west"}
}

judge macros.count [expr {[llength $macros] == 6}] "[llength $macros] macros"
foreach {name pattern master} {tone *tone* fakeram_256x128 soft *soft* fakeram_256x128 chan *chan* fakeram7_64x256} {
  set members [pair $pattern $master]
  if {[llength $members] != 2} {
    judge macros.$name.pair 0 "[llength $members] macros found"
    continue
  }
  lassign $members left right
  judge macros.$name.orientation [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"}] \
    "[$left getOrient] [$right getOrient]"
  judge macros.$name.face [expr {[pins_face $left] eq "east" && [pins_face $right] eq "west"}] \
    "pins face [pins_face $left] and [pins_face $right]"
  set channel [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$right getBBox] yMax]]
  set limited 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [lindex $channel 0] && [$box xMax] >= [lindex $channel 2] &&
        [$box yMin] <= [lindex $channel 1] && [$box yMax] >= [lindex $channel 3] && [$blockage getMaxDensity] > 0 &&
        [$blockage getMaxDensity] <= 100 * $channel_density} {
      set limited 1
    }
  }
  judge macros.$name.channel_density $limited [format "channel %.1f um wide" [um [expr {[lindex $channel 2] - [lindex $channel 0]}]]]
  dict set channels $name $channel
}

foreach inst $macros {
  set box [$inst getBBox]
  set gaps [list [um [$box xMin]] [um [$box yMin]] [expr {$die_width - [um [$box xMax]]}] [expr {$die_height - [um [$box yMax]]}]]
  set legal [expr {[llength [lmap gap $gaps { expr {$gap > 0.001 && $gap < $edge_band ? $gap : [continue]} }]] == 0}]
  judge macros.edges.[$inst getName] $legal "west south east north [join [lmap gap $gaps { format %.2f $gap }] { }] um"
}

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      incr intruders
    }
  }
}
judge keepouts.halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# PIN SIDES
proc pin_box {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set pin [lindex [$port getBPins] 0]
  return [lindex [$pin getBoxes] 0]
}

proc side {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc beside {box channel} {
  expr {[$box yMin] >= [lindex $channel 1] && [$box yMax] <= [lindex $channel 3]}
}

# Link pins stand beside the pair that stores them, and result pins below the soft pair.
set chan_east [lindex [dict get $channels chan] 2]
set soft_mouth [dict get $channels soft]
set sides {}
set misplaced {}
set tone_low Inf
set chan_high -Inf
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set box [pin_box $name]
  set at [side $box]
  set layer [[$box getTechLayer] getName]
  switch -glob $name {
    tone_* {
      set wanted west
      set tone_low [expr {min($tone_low, [$box yMin])}]
      if {![beside $box [dict get $channels tone]]} {
        lappend misplaced "$name outside the tone pair's span"
      }
    }
    chan_* {
      set wanted west
      set chan_high [expr {max($chan_high, [$box yMax])}]
      if {![beside $box [dict get $channels chan]]} {
        lappend misplaced "$name outside the channel pair's span"
      }
    }
    soft_* {
      set wanted north
      if {[$box xMin] < [lindex $soft_mouth 0] || [$box xMax] > [lindex $soft_mouth 2]} {
        lappend misplaced "$name outside the soft channel mouth"
      }
    }
    res_* {
      set wanted east
      if {[$box yMax] > [lindex $soft_mouth 1]} {
        lappend misplaced "$name beside the soft pair"
      }
    }
    default {
      set wanted south
      if {[$box xMin] < $chan_east} {
        lappend misplaced "$name west of the channel pair"
      }
    }
  }
  if {$at ne $wanted} {
    lappend misplaced "$name on the $at edge"
  }
  if {$layer ni {M4 M5}} {
    lappend misplaced "$name on $layer"
  }
}
judge pins.sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] {, }] : "every port on its edge"}]
judge pins.west_order [expr {$tone_low > $chan_high}] "tone_ above chan_ on the west edge"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target_max_layer] getRoutingLevel]
set high_signal 0
set supply_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {$supply} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      } elseif {[[$wire getTechLayer] getRoutingLevel] > $top_level} {
        incr high_signal
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_signal
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$port getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_signal
      }
    }
  }
}
set levels "[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
judge routing.database_layers [expr {$levels eq "$target_min_layer to $target_max_layer"}] "signals on $levels"
judge routing.signal_shapes [expr {$high_signal == 0}] "$high_signal signal shapes above $target_max_layer"
judge routing.supply_layers [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers $target_supply_layer]}] \
  "supply on [join [lsort [dict keys $supply_layers]] { }]"

# SCAN CHAINS
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} break
    set input [lindex [lmap term [$driver getITerms] { expr {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK} ? $term : [continue]} }] 0]
    if {$input eq ""} break
    set net [$input getNet]
  }
  return none
}

# The next scan flop or the scan output after a net, through any buffers and hold cells (HB) that repair
# has added. Hold repair strings a dozen of them or more on some shift paths.
proc chain_step {net chain} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set following {}
    foreach net $nets {
      foreach port [$net getBTerms] {
        if {[$port getName] eq "scan_out\[$chain\]"} {
          return end
        }
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend following [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets [lmap net $following { expr {$net ne "NULL" ? $net : [continue]} }]
  }
  return ""
}

set chained [dict create]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set members {}
  set ended 0
  while {$net ne "NULL"} {
    set next [chain_step $net $chain]
    if {$next eq "end"} {
      set ended 1
      break
    }
    if {$next eq "" || [dict exists $chained $next]} break
    dict set chained $next $chain
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  set clocks [lsort -unique [lmap inst $members { clock_port $inst }]]
  set wanted [expr {$chain == $target_chains - 1 ? "pclk" : "clk"}]
  if {$clocks ne $wanted} {
    lappend chain_faults "chain $chain is clocked by $clocks"
  }
  lappend lengths [llength $members]
}
set scan_flops [llength [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
if {[dict size $chained] != $scan_flops} {
  lappend chain_faults "[dict size $chained] of $scan_flops scan flops are chained"
}
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 0.05 * [tcl::mathfunc::max {*}$core_lengths]} {
  lappend chain_faults "core chains range over $spread flops"
}
judge scan.chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {, }] : "[llength $lengths] chains of [join $lengths { }] flops"}]

# SPARE CELLS
# The counts, masters and reach that the specification gives (section Spare cells). A spare that an ECO
# has connected is counted as used and keeps its master.
source flow/spares.tcl
set spare_masters [dict create]
foreach {master count} [concat $spare_mix $spare_control_mix $spare_channel_mix] {
  dict set spare_masters [spare_function $master] ${master}_ASAP7_75t_L
}
set channel_functions [lsort -unique [lmap {master count} $spare_channel_mix { spare_function $master }]]
set spare_count 0
set used 0
set spare_faults {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_([A-Z0-9]+)_[0-9]+$} [$inst getName] -> function] || $function eq "tie"} continue
  incr spare_count
  set master [[$inst getMaster] getName]
  if {![dict exists $spare_masters $function] || [dict get $spare_masters $function] ne $master} {
    lappend spare_faults "[$inst getName] is $master"
  }
  if {$function ne "SDFH" && ![$inst isDoNotTouch]} {
    lappend spare_faults "[$inst getName] is not dont_touch"
  }
  set output_used 0
  set inputs_tied 1
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1 && $function ne "SDFH"} {
        set output_used 1
      }
      if {$net eq "NULL" && [string match TIE* $function]} {
        lappend spare_faults "[$inst getName] drives no net"
      }
    } elseif {[$term isInputSignal] && [[$term getMTerm] getName] ni {CLK SE SI}} {
      if {$net eq "NULL" || ![string match spare_*_tie_net_* [$net getName]]} {
        set inputs_tied 0
      }
    }
  }
  # An unused spare flop reaches no compared point: through buffers, its output feeds scan inputs and
  # scan_out ports alone
  if {$function eq "SDFH" && $inputs_tied} {
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach port [$net getBTerms] {
        if {![string match scan_out* [$port getName]]} {
          lappend spare_faults "[$inst getName] drives port [$port getName]"
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]] && ![string match spare_* [$cell getName]]} {
          lappend nets [[$cell findITerm Y] getNet]
        } elseif {[[$load getMTerm] getName] ne "SI"} {
          lappend spare_faults "[$inst getName] drives [$cell getName]/[[$load getMTerm] getName], not a scan input"
        }
      }
    }
  }
  if {$output_used || !$inputs_tied} {
    incr used
    if {!$output_used && $function ne "SDFH"} {
      lappend spare_faults "[$inst getName] has an input off its tie and no load"
    }
  }
}
# Spare flops by the clock port behind their clock pin
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return none
}
set flop_clocks [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_SDFH_[0-9]+$} [$inst getName]]} {
    dict incr flop_clocks [clock_port $inst]
  }
}
set pclk_flops [expr {[dict exists $flop_clocks pclk] ? [dict get $flop_clocks pclk] : 0}]
if {$pclk_flops != $spare_pclk_flops} {
  lappend spare_faults "$pclk_flops spare flops on pclk, not $spare_pclk_flops"
}
if {[llength [dict keys $flop_clocks]] > 2 || [dict exists $flop_clocks none]} {
  lappend spare_faults "spare flops clocked by [join [dict keys $flop_clocks] {, }]"
}
judge spares.cells [expr {$spare_count >= 750 && $spare_count <= 1500 && [llength $spare_faults] == 0}] \
  [expr {[llength $spare_faults] ? [join [lrange $spare_faults 0 3] {, }] : "$spare_count spares, $used used, flops [join [lmap {clock count} $flop_clocks { list $count on $clock }] {, }]"}]

set reach_faults {}
set worst_outside 0.0
set worst_channel 0.0
set worst_channel_other 0.0
foreach row [spare_reach] {
  lassign $row function outside in_channels
  set worst_outside [expr {max($worst_outside, $outside)}]
  if {$outside > 25.0} {
    lappend reach_faults "$function [format %.1f $outside] um"
  }
  if {$function in $channel_functions} {
    set worst_channel [expr {max($worst_channel, $in_channels)}]
    set channel_limit 25.0
  } else {
    set worst_channel_other [expr {max($worst_channel_other, $in_channels)}]
    set channel_limit 60.0
  }
  if {$in_channels > $channel_limit} {
    lappend reach_faults "$function [format %.1f $in_channels] um in a channel"
  }
}
judge spares.reach [expr {[llength $reach_faults] == 0}] [expr {[llength $reach_faults] ? [join [lrange $reach_faults 0 3] {, }] : \
  [format "%.1f um outside the channels, %.1f and %.1f um in them" $worst_outside $worst_channel $worst_channel_other]}]

# Spare flops on free-running and branch gate clocks only, each kind within the mapper's reach. No spare
# flop stands in a channel, so a channel cell has the 60 um of the other functions there.
set flop_faults {}
set flop_figures {}
set channel_limit $spare_flop_channel_reach
set flop_sites [dict create]
foreach inst [$block getInsts] {
  if {![is_spare_flop $inst]} continue
  lassign [clock_net_kind [[$inst findITerm CLK] getNet]] kind port
  if {$kind eq "free"} {
    dict lappend flop_sites $port [spare_flop_centre $inst]
  }
}
set registers [clock_registers]
set bins [spare_cell_bins [spare_channel_boxes]]
foreach row [spare_flop_reach] {
  lassign $row kind clock count reach
  if {$kind ni {free branch}} {
    lappend flop_faults "$count on a $kind clock of $clock"
    continue
  }
  if {$kind eq "free" && $count} {
    set cells [domain_bins $clock $registers $bins]
    set distances [bin_distances $cells [dict get $flop_sites $clock]]
    set outside [lindex [farthest_bin $cells $distances 0] 0]
    set in_channels [lindex [farthest_bin $cells $distances 1] 0]
    lappend flop_figures [format "%s %s %d at %.1f um%s" $kind $clock $count $outside \
      [expr {$in_channels < 0 ? "" : [format ", %.1f um in the channels" $in_channels]}]]
    if {$outside > $spare_flop_reach || $in_channels > $channel_limit} {
      lappend flop_faults [format "%s %s %.1f um, %.1f um in the channels" $kind $clock $outside $in_channels]
    }
    continue
  }
  lappend flop_figures [format "%s %s %d at %.1f um" $kind $clock $count $reach]
  if {$reach > $spare_flop_reach} {
    lappend flop_faults [format "%s %s %.1f um" $kind $clock $reach]
  }
}
judge spares.flop_clocks [expr {[llength $flop_faults] == 0}] \
  [expr {[llength $flop_faults] ? [join [lrange $flop_faults 0 3] {, }] : [join $flop_figures {, }]}]

# The revision ties, each with a partner of the other value beside it and one load. Both drive a net.
set revision_faults {}
set revision_ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^apb\.revision_bit\[([0-9]+)\]\.tie\.revision_tie$} [string map {\\ ""} [$inst getName]] -> bit]} {
    dict set revision_ties $bit $inst
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  set tie [expr {[dict exists $revision_ties $bit] ? [dict get $revision_ties $bit] : "NULL"}]
  set partner [$block findInst revision_partner_$bit]
  if {$tie eq "NULL" || $partner eq "NULL"} {
    lappend revision_faults "bit $bit has no tie pair"
    continue
  }
  if {[string range [[$tie getMaster] getName] 0 4] eq [string range [[$partner getMaster] getName] 0 4]} {
    lappend revision_faults "bit $bit has two ties of one value"
  }
  lassign [$tie getLocation] tx ty
  lassign [$partner getLocation] px py
  if {abs($tx - $px) + abs($ty - $py) > 3.0 * $dbu} {
    lappend revision_faults "bit $bit's partner stands [format %.1f [um [expr {abs($tx - $px) + abs($ty - $py)}]]] um away"
  }
  set loads 0
  foreach pair [list $tie $partner] {
    foreach term [$pair getITerms] {
      if {![$term isOutputSignal]} continue
      if {[$term getNet] eq "NULL"} {
        lappend revision_faults "[$pair getName] drives no net"
        continue
      }
      incr loads [expr {[llength [[$term getNet] getITerms]] - 1}]
    }
  }
  if {$loads != 1} {
    lappend revision_faults "bit $bit has $loads loads on its ties"
  }
}
judge spares.revision_ties [expr {[llength $revision_faults] == 0}] \
  [expr {[llength $revision_faults] ? [join [lrange $revision_faults 0 3] {, }] : "8 bits, each one pin on a tie pair"}]

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
