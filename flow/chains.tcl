# CHAINS BY CLOCK LEAF
# After the tree is built the chains are stitched again. Neighbours in a chain share a leaf buffer where
# they can, so a shift path sees almost no skew and needs no hold buffer. A synchronizer keeps its second
# stage right after its first.
source flow/scan.tcl

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $term connect $net
  }
  return $net
}

# Buffers whose output no longer reaches a load are taken out, back to the flop or port that fed them.
proc remove_dead_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} continue
      set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
      if {[llength $loads]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set nets $next
  }
  return $removed
}

proc unhook_scan_chains {} {
  global buffer_cell scan_chains
  set block [ord::get_db_block]
  set freed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm SI]
    set net [$term getNet]
    if {$net eq "NULL"} continue
    $term disconnect
    lappend freed $net
  }
  for {set index 0} {$index < $scan_chains} {incr index} {
    set out_net [[$block findBTerm scan_out\[$index\]] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan_out\[$index\] has no buffer of its own"
    }
    set term [[$driver getInst] findITerm [lindex $buffer_cell 1]]
    lappend freed [$term getNet]
    $term disconnect
  }
  puts "unhooked the chains, [remove_dead_buffers $freed] buffers on shift paths taken out"
}

# Each scan input gets a buffer beside the first flop of its chain.
proc buffer_scan_inputs {} {
  global buffer_cell scan_chains
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
  for {set index 0} {$index < $scan_chains} {incr index} {
    set port_net [port_net scan_in\[$index\]]
    set loads [lmap term [$port_net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "SI"} {
      error "scan_in\[$index\] reaches [llength $loads] pins, not one scan input"
    }
    set first [lindex $loads 0]
    set buffer [odb::dbInst_create $block $master scan_in_buffer_$index]
    set net [odb::dbNet_create $block scan_in_net_$index]
    $first disconnect
    [$buffer findITerm [lindex $buffer_cell 1]] connect $port_net
    [$buffer findITerm [lindex $buffer_cell 2]] connect $net
    $first connect $net
    lassign [[$first getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Within a leaf the segments follow the nearest neighbour, starting from the one nearest the leaf buffer.
proc order_leaf {segments start_x start_y} {
  set ordered {}
  set x $start_x
  set y $start_y
  while {[llength $segments]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach segment $segments {
      set distance [expr {abs([lindex $segment 1] - $x) + abs([lindex $segment 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set segment [lindex $segments $best]
    set segments [lreplace $segments $best $best]
    lappend ordered [lindex $segment 0]
    lassign [[lindex $segment 0 end] getLocation] x y
  }
  return $ordered
}

proc leaf_groups {segments} {
  set groups [dict create]
  foreach segment $segments {
    set net [[[lindex $segment 0 0] findITerm CLK] getNet]
    dict lappend groups $net $segment
  }
  set leaves {}
  dict for {net members} $groups {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
    } else {
      lassign [lrange [lindex $members 0] 1 2] x y
    }
    lappend leaves [list [order_leaf $members $x $y] $x $y]
  }
  return $leaves
}

proc link_chain {index flops} {
  global buffer_cell
  [[lindex $flops 0] findITerm SI] connect [port_net scan_in\[$index\]]
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    [$next findITerm SI] connect [output_net $previous QN]
  }
  set last [lindex $flops end]
  set buffer [[[[ord::get_db_block] findBTerm scan_out\[$index\]] getNet] getFirstOutput]
  set buffer [$buffer getInst]
  [$buffer findITerm [lindex $buffer_cell 1]] connect [output_net $last QN]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc write_chain_record {chains} {
  global report_dir
  file mkdir $report_dir
  set file [open $report_dir/scan_chains.txt w]
  set index 0
  foreach {clock flops} $chains {
    puts $file "chain $index clock $clock flops [llength $flops]"
    incr index
  }
  close $file
}

# LEAVES IN TREE ORDER
# A hop between two leaves sees the early and late derates on every clock cell below the point where
# their clock paths part, and only the shared part comes back as reconvergence pessimism. The leaves are
# therefore taken in the order of the tree: each cell's subtrees are visited whole, nearest first from
# where the chain stands, so that two leaves in a row part as low in the tree as they can.
proc tree_order {leaves} {
  set children [dict create]
  set places [dict create]
  set index 0
  foreach leaf $leaves {
    set parent ""
    foreach cell [lreverse [clock_path [lindex $leaf 0 0 0]]] {
      set node [$cell getName]
      if {![dict exists $places $node]} {
        dict set places $node [$cell getLocation]
        dict lappend children $parent $node
      }
      set parent $node
    }
    dict set places leaf_$index [lrange $leaf 1 2]
    dict lappend children $parent leaf_$index
    incr index
  }
  set order {}
  set stack [list [list [dict get $children ""]]]
  lassign [dict get $places leaf_0] x y
  while {[llength $stack]} {
    set pending [lindex $stack end 0]
    if {![llength $pending]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set best 0
    set best_distance 1e30
    set position 0
    foreach node $pending {
      lassign [dict get $places $node] node_x node_y
      set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set node [lindex $pending $best]
    lset stack end 0 [lreplace $pending $best $best]
    if {[string match leaf_* $node]} {
      set leaf [lindex $leaves [string range $node 5 end]]
      lappend order $leaf
      lassign [[lindex $leaf 0 end end] getLocation] x y
    } else {
      lassign [dict get $places $node] x y
      lappend stack [list [expr {[dict exists $children $node] ? [dict get $children $node] : {}}]]
    }
  }
  return $order
}

proc restitch_scan_chains {} {
  global scan_chains
  unhook_scan_chains
  set segments [scan_segments]

  # Core chains over equal shares of the flops, leaf by leaf in tree order. A chain ends between two
  # segments as soon as it holds its share.
  set ordered [concat {*}[lmap leaf [tree_order [leaf_groups [dict get $segments clk]]] { lindex $leaf 0 }]]
  set total [tcl::mathop::+ 0 {*}[lmap segment $ordered { llength $segment }]]
  set core_chains [expr {$scan_chains - 1}]
  set chains {}
  set members {}
  set count 0
  foreach segment $ordered {
    lappend members {*}$segment
    incr count [llength $segment]
    if {$count >= ([llength $chains] / 2 + 1) * $total / double($core_chains) && [llength $chains] / 2 < $core_chains - 1} {
      lappend chains clk $members
      set members {}
    }
  }
  lappend chains clk $members
  if {[llength $chains] != 2 * $core_chains} {
    error "the core flops filled [expr {[llength $chains] / 2}] chains, not $core_chains"
  }
  lappend chains pclk [concat {*}[concat {*}[lmap leaf [tree_order [leaf_groups [dict get $segments pclk]]] { lindex $leaf 0 }]]]

  # Stitching
  set index 0
  foreach {domain members} $chains {
    link_chain $index $members
    incr index
  }
  buffer_scan_inputs
  write_chain_record $chains
  set lengths [lmap {domain members} $chains { llength $members }]
  puts "restitched [llength $lengths] chains by clock leaf in tree order: [join $lengths {, }] flops"
}
