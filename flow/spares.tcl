# SPARE CELLS
# Clusters stand on a grid over the standard-cell area, with an extra control group where the loader,
# sequencer, staging and APB logic lie, and small clusters of buffers and simple gates in the macro
# channels. Combinational spares have their inputs on tie cells of their cluster and are dont_touch.
# Spare flops are left free for the tree builder, which stops on a dont_touch flop, and take their
# domain's clock, scan_en and a tied D, so that the chain scripts stitch them like any other scan flop.
# The cluster nearest the APB registers also holds spare flops on pclk.
# Every spare tie and revision partner drives a net of its own with no load. A cell with no signal
# connection at all drops out of a netlist reader's cell list, and the first revision that gave it a load
# then counted it as a cell added.
proc spare_function {master} {
  regsub {x[0-9p]+$} [string map {_ASAP7_75t_L ""} $master] "" function
  return $function
}

proc um_of {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare_macro_boxes {margin} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[um_of [$box xMin]] - $margin}] [expr {[um_of [$box yMin]] - $margin}] \
      [expr {[um_of [$box xMax]] + $margin}] [expr {[um_of [$box yMax]] + $margin}]]
  }
  return $boxes
}

# The channels are the soft blockages that the floorplan puts between the macros of each pair.
proc spare_channel_boxes {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [um_of [$box xMin]] [um_of [$box yMin]] [um_of [$box xMax]] [um_of [$box yMax]]]
  }
  return $boxes
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# A node inside a macro moves to the nearest edge of the macro's keep-out.
proc snap_out {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
  }
  return [list $x $y]
}

# Standard cells by 1 um bin, as a dict of bin to a flag that says whether the bin lies in a channel.
proc spare_cell_bins {channels} {
  set bins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {int([um_of [expr {([$box xMin] + [$box xMax]) / 2}]])}]
    set y [expr {int([um_of [expr {([$box yMin] + [$box yMax]) / 2}]])}]
    dict set bins "$x $y" [inside [expr {$x + 0.5}] [expr {$y + 0.5}] $channels]
  }
  return $bins
}

proc nearest {x y sites} {
  set best 1e9
  foreach site $sites {
    lassign $site sx sy
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Distance from each bin to its nearest node, kept as nodes are added.
proc bin_distances {bins nodes} {
  set distances [dict create]
  dict for {bin channel} $bins {
    lassign $bin x y
    dict set distances $bin [nearest [expr {$x + 0.5}] [expr {$y + 0.5}] $nodes]
  }
  return $distances
}

proc add_node {distancesVar x y} {
  upvar $distancesVar distances
  dict for {bin distance} $distances {
    lassign $bin bx by
    set new [expr {abs($bx + 0.5 - $x) + abs($by + 0.5 - $y)}]
    if {$new < $distance} {
      dict set distances $bin $new
    }
  }
}

# The bin farthest from every node, and its distance.
proc farthest_bin {bins distances in_channel} {
  set worst -1.0
  set where {}
  dict for {bin distance} $distances {
    if {[dict get $bins $bin] != $in_channel || $distance <= $worst} continue
    set worst $distance
    lassign $bin x y
    set where [list [expr {$x + 0.5}] [expr {$y + 0.5}]]
  }
  return [list $worst $where]
}

# Cluster nodes: the grid, nodes in a macro moved out, then nodes added where a cell is still out of
# reach. Channels take their own small clusters, so that their density limit holds.
proc spare_nodes {} {
  global spare_pitch spare_reach macro_halo
  set core [[ord::get_db_block] getCoreArea]
  set x0 [um_of [$core xMin]]
  set y0 [um_of [$core yMin]]
  set width [expr {[um_of [$core xMax]] - $x0}]
  set height [expr {[um_of [$core yMax]] - $y0}]
  set columns [expr {int(ceil($width / $spare_pitch))}]
  set rows [expr {int(ceil($height / $spare_pitch))}]
  set step_x [expr {$width / $columns}]
  set step_y [expr {$height / $rows}]
  set macros [spare_macro_boxes [expr {$macro_halo + 2.0}]]
  set channels [spare_channel_boxes]

  set nodes {}
  set channel_nodes {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $step_x}]
      set y [expr {$y0 + ($row + 0.5) * $step_y}]
      if {[inside $x $y $channels]} continue
      lassign [snap_out $x $y $macros] x y
      if {[inside $x $y $macros] || [inside $x $y $channels]} continue
      if {[llength $nodes] && [nearest $x $y $nodes] < $spare_pitch / 2} continue
      lappend nodes [list $x $y]
    }
  }

  set bins [spare_cell_bins $channels]
  set distances [bin_distances $bins $nodes]
  for {set added 0} {$added < 40} {incr added} {
    lassign [farthest_bin $bins $distances 0] worst where
    if {$worst <= $spare_reach} break
    lappend nodes $where
    add_node distances {*}$where
  }

  # Channel clusters from the closed end, one a pitch along the channel, while a cell is out of reach.
  foreach box $channels {
    lassign $box cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2}]
    set open_north [expr {$cy1 < $y0 + $height - 1.0}]
    set along [expr {$open_north ? $cy0 + 4.0 : $cy1 - 4.0}]
    set limit [expr {$open_north ? $cy1 : $cy0}]
    set step [expr {$open_north ? $spare_pitch : -$spare_pitch}]
    set in_box [dict filter $bins script {bin channel} {
      lassign $bin bx by
      expr {$bx >= $cx0 && $bx < $cx1 && $by >= $cy0 && $by < $cy1}
    }]
    if {[dict size $in_box] == 0} continue
    set box_distances [bin_distances $in_box [concat $nodes $channel_nodes]]
    while {$open_north ? $along < $limit : $along > $limit} {
      lappend channel_nodes [list $x $along]
      add_node box_distances $x $along
      lassign [farthest_bin $in_box $box_distances 1] worst
      if {$worst <= $spare_reach} break
      set along [expr {$along + $step}]
    }
  }
  return [list $nodes $channel_nodes]
}

# Control cells by the cluster nearest to them, so that the extra group goes where they are dense.
proc control_counts {nodes} {
  global spare_control_units
  set counts [lrepeat [llength $nodes] 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set unit [lindex [split $name .] 0]
    if {$unit ni $spare_control_units} continue
    lassign [$inst getLocation] x y
    set x [um_of $x]
    set y [um_of $y]
    set best 1e9
    set best_index 0
    set index 0
    foreach node $nodes {
      lassign $node nx ny
      set distance [expr {abs($x - $nx) + abs($y - $ny)}]
      if {$distance < $best} {
        set best $distance
        set best_index $index
      }
      incr index
    }
    lset counts $best_index [expr {[lindex $counts $best_index] + 1}]
  }
  return $counts
}

proc spare_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc clock_port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  return [$port getNet]
}

# One cluster: its cells in rows around the node, every input on a tie of the cluster.
proc build_cluster {index x y mix} {
  global spare_tie_pins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height 0.27
  set site_width 0.054
  set label [format %02d $index]
  set cells {}
  set clocks [dict create]
  foreach {entry count} $mix {
    lassign [split $entry :] master clock
    for {set k 0} {$k < $count} {incr k} {
      lappend cells ${master}_ASAP7_75t_L
      lappend clocks [expr {$clock eq "" ? "clk" : $clock}]
    }
  }

  set width 0.0
  foreach master $cells {
    set width [expr {$width + [um_of [[$db findMaster $master] getWidth]]}]
  }
  set rows [expr {max(1, int(ceil($width / 3.0)))}]
  set row_width [expr {$width / $rows + 1.0}]
  set left [expr {$x - $row_width / 2}]
  set cursor_x $left
  set cursor_y [expr {$y - $rows * $row_height / 2}]

  set numbers [dict create]
  set pins {}
  set created {}
  set held {}
  foreach master_name $cells clock $clocks {
    set master [$db findMaster $master_name]
    set function [spare_function $master_name]
    set k [expr {[dict exists $numbers $function] ? [dict get $numbers $function] : 0}]
    dict set numbers $function [expr {$k + 1}]
    set name spare_${label}_${function}_$k
    while {[$block findInst $name] ne "NULL"} {
      incr k
      dict set numbers $function [expr {$k + 1}]
      set name spare_${label}_${function}_$k
    }
    set inst [odb::dbInst_create $block $master $name]
    set cell_width [um_of [$master getWidth]]
    if {$cursor_x + $cell_width > $left + $row_width} {
      set cursor_x $left
      set cursor_y [expr {$cursor_y + $row_height}]
    }
    $inst setLocation [expr {round(round($cursor_x / $site_width) * $site_width * $dbu)}] \
      [expr {round(round($cursor_y / $row_height) * $row_height * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + $cell_width}]
    lappend created $inst

    if {$function eq "SDFH"} {
      [$inst findITerm CLK] connect [clock_port_net $clock]
      [$inst findITerm SE] connect [port_net scan_en]
      [$inst findITerm QN] connect [spare_net ${name}_qn]
      lappend pins [$inst findITerm D]
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend pins $term
      } elseif {[$term isOutputSignal] && [string match TIE* $function]} {
        set net [spare_net ${name}_[string tolower [[$term getMTerm] getName]]]
        $term connect $net
        lappend held $net
      }
    }
    lappend held $inst
  }

  # Ties for the inputs, each beside the cells it holds
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
  set tie_count [expr {int(ceil([llength $pins] / double($spare_tie_pins)))}]
  for {set k 0} {$k < $tie_count} {incr k} {
    set tie [odb::dbInst_create $block $tie_master spare_${label}_tie_$k]
    set net [spare_net spare_${label}_tie_net_$k]
    [$tie findITerm L] connect $net
    set anchor [[lindex $pins [expr {$k * $spare_tie_pins}]] getInst]
    $tie setLocation {*}[$anchor getLocation]
    $tie setPlacementStatus PLACED
    foreach term [lrange $pins [expr {$k * $spare_tie_pins}] [expr {($k + 1) * $spare_tie_pins - 1}]] {
      $term connect $net
    }
    lappend held $tie $net
  }

  global spare_held
  lappend spare_held {*}$held
  return [llength $created]
}

# The grid node nearest the centre of the pclk registers
proc apb_node {nodes} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    if {[clock_source $inst] ne "pclk"} continue
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + [um_of $inst_x]}]
    set y [expr {$y + [um_of $inst_y]}]
    incr count
  }
  if {!$count} {
    error "no register on pclk"
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set best 0
  set best_distance 1e9
  set index 0
  foreach node $nodes {
    lassign $node node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc insert_spares {} {
  global spare_mix spare_control_mix spare_channel_mix spare_control_cells spare_held spare_pclk_flops
  set spare_held {}
  lassign [spare_nodes] nodes channel_nodes
  set counts [control_counts $nodes]
  set apb [apb_node $nodes]
  set index 0
  set total 0
  set control 0
  foreach node $nodes count $counts {
    lassign $node x y
    set mix $spare_mix
    if {$count >= $spare_control_cells} {
      lappend mix {*}$spare_control_mix
      incr control
    }
    if {$index == $apb} {
      lappend mix SDFHx1:pclk $spare_pclk_flops
    }
    incr total [build_cluster $index $x $y $mix]
    incr index
  }
  foreach node $channel_nodes {
    lassign $node x y
    incr total [build_cluster $index $x $y $spare_channel_mix]
    incr index
  }
  # Connected first, because a dont_touch cell or net takes no new connection, supplies included
  global_connect
  foreach object $spare_held {
    $object setDoNotTouch 1
  }
  puts [format "spares: %d cells in %d clusters (%d with the control group, %d in channels), %d flops on pclk in cluster %02d" \
    $total $index $control [llength $channel_nodes] $spare_pclk_flops $apb]
}

# ID REVISION TIES
# Each revision bit's tie gets a tie of the other value beside it, driving a net with no load, so that a
# metal change flips the bit by moving the read logic's one pin to the partner's net.
proc insert_revision_partners {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set partners 0
  foreach inst [$block getInsts] {
    if {![regexp {^apb\.revision_bit\[([0-9]+)\]\.tie\.revision_tie$} [string map {\\ ""} [$inst getName]] -> bit]} continue
    set master [[$inst getMaster] getName]
    set other [expr {[string match TIEHI* $master] ? "TIELOx1_ASAP7_75t_L" : "TIEHIx1_ASAP7_75t_L"}]
    set partner [odb::dbInst_create $block [$db findMaster $other] revision_partner_$bit]
    $partner setLocation {*}[$inst getLocation]
    $partner setPlacementStatus PLACED
    set partner_net [spare_net revision_partner_net_$bit]
    foreach term [$partner getITerms] {
      if {[$term isOutputSignal]} {
        $term connect $partner_net
      }
    }
    global_connect
    $partner setDoNotTouch 1
    $partner_net setDoNotTouch 1
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set net [$term getNet]
      }
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    set loads [llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]
    if {$loads != 1} {
      error "revision bit $bit drives $loads pins, so one moved pin would not flip it"
    }
    incr partners
  }
  if {$partners != 8} {
    error "found $partners revision ties, not 8"
  }
  puts "revision ties: 8, each with a partner of the other value"
}

# SPARE FLOP CLOCKS
# A spare flop takes a clock net that the equivalence check decides: the free-running net of its domain
# or a branch gate's. Behind a gate that synthesis made, an unused flop's next state was left undecided.
# It joins registers within leaf distance, so that the tree builder gives it no leaf of its own, and the
# free-running net comes first, because any register of the domain can take such a flop through a
# recirculating choice. Where no free-running register lies near, the flop joins a branch gate's
# registers, unless a cell would then lie beyond the mapper's reach from every free-running flop of its
# domain. Such a flop, and one with no register near at all, stays free-running at its site, and the
# tree stage hangs it at the leaf level.

# Kind of a clock net (free, branch, gated or none), its clock port and its first gate. A gate below
# another counts as gated, and a branch gate's copies count as the gate itself.
proc clock_net_kind {net} {
  set kind free
  set gate ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list $kind [[lindex [$net getBTerms] 0] getName] $gate]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      if {$gate eq "" && [regexp {^(.*_gate\.gate)(_[0-9]+)?$} [$cell getName] -> branch]} {
        set kind branch
        set gate $branch
      } else {
        set kind gated
        if {$gate eq ""} {
          set gate [$cell getName]
        }
      }
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [[$cell findITerm A] getNet]
    }
  }
  return [list none none $gate]
}

proc is_spare_flop {inst} {
  regexp {^spare_[0-9]+_SDFH_[0-9]+$} [$inst getName]
}

# Registers that are no spare, as centre x, y in um, clock net, kind, port and gate.
proc clock_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] || [is_spare_flop $inst]} continue
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set box [$inst getBBox]
    lappend registers [list [um_of [expr {([$box xMin] + [$box xMax]) / 2}]] [um_of [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [$term getNet] {*}[clock_net_kind [$term getNet]]]
  }
  return $registers
}

proc nearest_register {x y registers} {
  set best [list 1e9 0 0 NULL]
  foreach register $registers {
    lassign $register register_x register_y net
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $register_x $register_y $net]
    }
  }
  return $best
}

proc spare_flop_centre {inst} {
  set box [$inst getBBox]
  list [um_of [expr {([$box xMin] + [$box xMax]) / 2}]] [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells that a domain's free-running flops must reach: every standard cell for clk, the registers of
# any other domain.
proc domain_bins {domain registers bins} {
  if {$domain eq "clk"} {
    return $bins
  }
  set domain_bins [dict create]
  foreach register $registers {
    lassign $register x y net kind port
    if {$port eq $domain} {
      dict set domain_bins "[expr {int($x)}] [expr {int($y)}]" 0
    }
  }
  return $domain_bins
}

# The largest distance from a domain's cells to its free-running spare flops, in um, with the cell where
# it falls, outside the channels and then inside them (-1 where a domain has no cell there).
proc free_flop_reach {domain registers bins flops} {
  set sites [lmap {flop state} $flops { expr {[lindex $state 0] in {free alone} && [lindex $state 1] eq $domain ? [lrange $state 2 3] : [continue]} }]
  if {![llength $sites]} {
    return [list 1e9 {} 1e9 {}]
  }
  set cells [domain_bins $domain $registers $bins]
  set distances [bin_distances $cells $sites]
  concat [farthest_bin $cells $distances 0] [farthest_bin $cells $distances 1]
}

# Each spare flop's clock and site: a free-running register of its domain near, then free-running flops
# wherever a cell is out of reach, then a branch gate register near, and otherwise free-running where it
# stands. Flops in fixed keep their sites. Returns a dict of flop to kind, port, x, y and branch net.
proc decide_spare_flops {registers bins fixed} {
  global spare_flop_leaf spare_flop_move spare_flop_reach spare_flop_channel_reach spare_flop_margin
  set free [dict create]
  set branch {}
  foreach register $registers {
    lassign $register x y net kind port
    if {$kind eq "free"} {
      dict lappend free $port $register
    } elseif {$kind eq "branch"} {
      lappend branch $register
    }
  }

  # Free-running registers near
  set flops [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare_flop $inst]} continue
    lassign [spare_flop_centre $inst] x y
    set port [lindex [clock_net_kind [[$inst findITerm CLK] getNet]] 1]
    lassign [nearest_register $x $y [dict get $free $port]] distance register_x register_y
    if {$distance <= $spare_flop_leaf} {
      dict set flops $inst [list free $port $x $y]
    } elseif {$distance <= $spare_flop_move && $inst ni $fixed} {
      dict set flops $inst [list free $port $register_x $register_y]
    } else {
      dict set flops $inst [list open $port $x $y]
    }
  }

  # Reach of the free-running flops
  foreach port [lsort -unique [lmap {flop state} $flops { lindex $state 1 }]] {
    while {1} {
      lassign [free_flop_reach $port $registers $bins $flops] outside outside_where inside inside_where
      if {$outside > $spare_flop_reach - $spare_flop_margin} {
        set worst $outside
        set where $outside_where
      } elseif {$inside > $spare_flop_channel_reach - $spare_flop_margin} {
        set worst $inside
        set where $inside_where
      } else {
        break
      }
      lassign $where far_x far_y
      set best ""
      set best_distance 1e9
      dict for {flop state} $flops {
        lassign $state kind flop_port x y
        if {$kind ne "open" || $flop_port ne $port} continue
        set distance [expr {abs($x - $far_x) + abs($y - $far_y)}]
        if {$distance < $best_distance} {
          set best $flop
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error [format "a $port cell at %.1f %.1f lies %.1f um from every free-running spare flop" $far_x $far_y $worst]
      }
      dict set flops $best [lreplace [dict get $flops $best] 0 0 alone]
    }
  }

  # Branch gate registers near, for the rest
  dict for {flop state} $flops {
    lassign $state kind port x y
    if {$kind ne "open"} continue
    lassign [nearest_register $x $y $branch] distance register_x register_y net
    if {$distance <= $spare_flop_leaf} {
      dict set flops $flop [list branch $port $x $y $net]
    } elseif {$distance <= $spare_flop_move && $flop ni $fixed} {
      dict set flops $flop [list branch $port $register_x $register_y $net]
    } else {
      dict set flops $flop [list alone $port $x $y]
    }
  }
  return $flops
}

# A move must leave every cell outside the channels within reach of a spare flop, so while one is out of
# reach the moved flop that stood nearest it keeps its site, if that site is nearer, and the clocks are
# decided again. The moves of run AG's global placement took that reach from 23.2 to 27.6 um, against the
# specification's 25 um, and legalization added 1.5 um to it and 2.2 um to the free-running flops' reach.
proc assign_spare_flop_clocks {} {
  global spare_flop_cover spare_flop_channel_reach spare_flop_margin
  set registers [clock_registers]
  set bins [spare_cell_bins [spare_channel_boxes]]
  set fixed {}
  while {1} {
    set flops [decide_spare_flops $registers $bins $fixed]
    set sites [lmap {flop state} $flops { lrange $state 2 3 }]
    set distances [bin_distances $bins $sites]
    lassign [farthest_bin $bins $distances 0] outside outside_where
    lassign [farthest_bin $bins $distances 1] inside inside_where
    if {$outside > $spare_flop_cover - $spare_flop_margin} {
      set far $outside
      lassign $outside_where far_x far_y
    } elseif {$inside > $spare_flop_channel_reach - $spare_flop_margin} {
      set far $inside
      lassign $inside_where far_x far_y
    } else {
      break
    }
    set best ""
    set best_distance $far
    dict for {flop state} $flops {
      lassign [spare_flop_centre $flop] x y
      if {[lrange $state 2 3] eq [list $x $y]} continue
      set distance [expr {abs($x - $far_x) + abs($y - $far_y)}]
      if {$distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best eq ""} break
    lappend fixed $best
  }
  puts [format "spare flops: reach %.1f um, %.1f um in the channels, %d kept at their sites for it" \
    $outside $inside [llength $fixed]]

  # Connections and sites
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set counts [dict create]
  set largest_move 0.0
  dict for {flop state} $flops {
    lassign $state kind port x y net
    lassign [spare_flop_centre $flop] old_x old_y
    set move [expr {abs($x - $old_x) + abs($y - $old_y)}]
    set largest_move [expr {max($largest_move, $move)}]
    if {$move > 0.0} {
      set width [[$flop getMaster] getWidth]
      set height [[$flop getMaster] getHeight]
      $flop setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
    }
    if {$kind eq "branch"} {
      set term [$flop findITerm CLK]
      $term disconnect
      $term connect $net
    }
    dict incr counts "$kind $port"
  }
  foreach port [lsort -unique [lmap {flop state} $flops { lindex $state 1 }]] {
    lassign [free_flop_reach $port $registers $bins $flops] outside - inside
    puts [format "spare flops on %s: free-running reach %.1f um, %.1f um in the channels" $port $outside $inside]
  }
  puts [format "spare flop clocks: %s, largest move %.1f um" \
    [join [lmap key [lsort [dict keys $counts]] { list [dict get $counts $key] $key }] {, }] $largest_move]
}

# SPARE LIST AND REACH
proc write_spare_list {file} {
  set out [open $file w]
  puts $out "instance,master,function,cluster,x_um,y_um"
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+)_([A-Z0-9]+)_[0-9]+$} $name -> cluster function] || $function eq "tie"} continue
    set box [$inst getBBox]
    lappend rows [format "%s,%s,%s,%s,%.3f,%.3f" $name [[$inst getMaster] getName] $function $cluster \
      [um_of [expr {([$box xMin] + [$box xMax]) / 2}]] [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  puts $out [join [lsort $rows] \n]
  close $out
}

# Largest Manhattan distance from a standard cell's centre (on a 1 um grid) to a spare of each function,
# apart for the cells in the channels. Returns function, largest distance outside and inside channels.
proc spare_reach {} {
  set by_function [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_[0-9]+_([A-Z0-9]+)_[0-9]+$} [$inst getName] -> function] || $function eq "tie"} continue
    set box [$inst getBBox]
    dict lappend by_function $function [list [um_of [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set bins [spare_cell_bins [spare_channel_boxes]]
  set sites_seen [dict create]
  set result {}
  foreach function [lsort [dict keys $by_function]] {
    set sites [lsort -unique [dict get $by_function $function]]
    if {[dict exists $sites_seen $sites]} {
      lappend result [list $function {*}[dict get $sites_seen $sites]]
      continue
    }
    set distances [bin_distances $bins $sites]
    set outside [lindex [farthest_bin $bins $distances 0] 0]
    set inside_channels [lindex [farthest_bin $bins $distances 1] 0]
    dict set sites_seen $sites [list $outside $inside_channels]
    lappend result [list $function $outside $inside_channels]
  }
  return $result
}

# Spare flops by kind: free-running by domain, with the largest distance from a cell of the domain, and
# under each branch gate, with the largest distance from a register of the branch to a flop of the branch
# or a free-running one. Rows of kind, port or gate, flop count and reach in um.
proc spare_flop_reach {} {
  set registers [clock_registers]
  set flops [dict create]
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare_flop $inst]} continue
    lassign [clock_net_kind [[$inst findITerm CLK] getNet]] kind port gate
    dict set flops $inst [list $kind $port {*}[spare_flop_centre $inst] $gate]
    dict incr counts "$kind $port $gate"
  }
  set bins [spare_cell_bins [spare_channel_boxes]]
  set rows {}
  foreach port [lsort -unique [lmap {flop state} $flops { lindex $state 1 }]] {
    set count [expr {[dict exists $counts "free $port "] ? [dict get $counts "free $port "] : 0}]
    lassign [free_flop_reach $port $registers $bins $flops] outside - inside
    lappend rows [list free $port $count [expr {max($outside, $inside)}]]
  }
  set free_sites [lmap {flop state} $flops { expr {[lrange $state 0 1] eq {free clk} ? [lrange $state 2 3] : [continue]} }]
  foreach gate [lsort -unique [lmap register $registers { expr {[lindex $register 3] eq "branch" ? [lindex $register 5] : [continue]} }]] {
    set sites [concat $free_sites [lmap {flop state} $flops { expr {[lindex $state 0] eq "branch" && [lindex $state 4] eq $gate ? [lrange $state 2 3] : [continue]} }]]
    set worst 0.0
    foreach register $registers {
      lassign $register x y net kind port register_gate
      if {$kind ne "branch" || $register_gate ne $gate} continue
      set worst [expr {max($worst, [nearest $x $y $sites])}]
    }
    set count [expr {[dict exists $counts "branch clk $gate"] ? [dict get $counts "branch clk $gate"] : 0}]
    lappend rows [list branch $gate $count $worst]
  }
  dict for {key count} $counts {
    if {[lindex $key 0] ni {free branch}} {
      lappend rows [list {*}[lrange $key 0 1] $count 1e9]
    }
  }
  return $rows
}

proc report_spare_reach {file} {
  set out [open $file w]
  puts $out [format "%-8s %8s %8s %16s %16s" function cells clusters "reach_um" "channels_um"]
  set counts [dict create]
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_([0-9]+)_([A-Z0-9]+)_[0-9]+$} [$inst getName] -> cluster function] || $function eq "tie"} continue
    dict incr counts $function
    dict set clusters $function $cluster 1
  }
  foreach row [spare_reach] {
    lassign $row function outside inside_channels
    puts $out [format "%-8s %8d %8d %16.1f %16.1f" $function [dict get $counts $function] \
      [dict size [dict get $clusters $function]] $outside $inside_channels]
  }
  puts $out ""
  puts $out [format "%-8s %-16s %8s %16s" flops "clock" cells "reach_um"]
  foreach row [spare_flop_reach] {
    lassign $row kind clock count reach
    puts $out [format "%-8s %-16s %8d %16.1f" $kind $clock $count $reach]
  }
  close $out
  puts [read [open $file]]
}
