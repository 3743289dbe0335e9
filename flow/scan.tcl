# SCAN REPLACEMENT
# scan_replace crashes on this kit, so each plain flop is rebuilt as a scan flop under its own name. The
# reset synchronizers keep their asynchronous flops.
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc unscanned_prefixes {} {
  global build_dir
  set file [open $build_dir/unscanned.txt]
  set prefixes [lmap path [split [string trim [read $file]] \n] { string cat $path . }]
  close $file
  return $prefixes
}

proc replace_scan_flops {} {
  global scan_cell
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_cell]
  set enable [port_net scan_en]
  set prefixes [unscanned_prefixes]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match ICG* $master]} continue
    set name [$inst getName]
    set kept 0
    foreach prefix $prefixes {
      if {[string first $prefix [string map {\\ ""} $name]] == 0} {
        set kept 1
      }
    }
    if {$kept} continue
    if {![string match DFFHQN* $master]} {
      error "flop $name ($master) has no scan equivalent and lies outside the reset synchronizers"
    }
    set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr replaced
  }
  puts "replaced $replaced flops by $scan_cell"
}

# CLOCK GATE TEST ENABLES
# Gates inferred in synthesis have their test enable tied low. Shift needs every gate open, so each such
# pin moves to scan_en.
proc open_gates_in_shift {} {
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable_driver [lindex [lmap term [[[$inst findITerm ENA] getNet] getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }] 0]
    if {$enable_driver ne "" && [string match TIE* [[$enable_driver getMaster] getName]]} {
      error "clock gate [$inst getName] has its enable tied, so its registers never load"
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} continue
    set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }] 0]
    if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
      error "clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
    }
    $pin disconnect
    $pin connect $enable
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr moved
  }
  puts "joined $moved clock gate test enables to scan_en"
}

# CLOCK DOMAINS
# A flop's clock port is found through clock gates and buffers. Nets already traced are remembered,
# because gated nets reach thousands of flops.
set clock_of_net [dict create]

proc clock_source {inst} {
  global clock_of_net
  set net [[$inst findITerm CLK] getNet]
  set path {}
  set port ""
  for {set depth 0} {$depth < 64 && $port eq ""} {incr depth} {
    set name [$net getName]
    if {[dict exists $clock_of_net $name]} {
      set port [dict get $clock_of_net $name]
      break
    }
    lappend path $name
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [[$net getFirstOutput] getInst]
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  if {$port eq ""} {
    error "no clock port found for [$inst getName]"
  }
  foreach name $path {
    dict set clock_of_net $name $port
  }
  return $port
}

# SYNCHRONIZER STAGES
# A flop whose output feeds one other flop and nothing else, directly or through one inverter or buffer,
# is followed by that flop in its chain. A synchronizer's first stage then feeds only its second stage,
# and no chain ends on it.
proc only_flop_load {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 2} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [string match SDFH* [[$load_inst getMaster] getName]]} {
      return $load_inst
    }
    if {![regexp {^(INV|BUF)} [[$load_inst getMaster] getName]]} {
      return ""
    }
    set net [[$load_inst findITerm Y] getNet]
  }
  return ""
}

# CHAINS BY LOCATION
# The core flops form equal chains, each a serpentine up one half of a vertical strip and down the
# other; the APB flops form the last chain.
proc order_segments {segments} {
  set by_y [lsort -real -index 2 $segments]
  if {[llength $by_y] < 2} {
    return $by_y
  }
  set xs [lsort -real [lmap segment $by_y { lindex $segment 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up [lmap segment $by_y { expr {[lindex $segment 1] < $middle ? $segment : [continue]} }]
  set down [lmap segment $by_y { expr {[lindex $segment 1] >= $middle ? $segment : [continue]} }]
  return [concat $up [lreverse $down]]
}

proc drop_unloaded_tie {net} {
  set terms [$net getITerms]
  if {[llength [lmap term $terms { expr {[$term isInputSignal] ? $term : [continue]} }]] || [llength [$net getBTerms]]} {
    return
  }
  foreach term $terms {
    if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$term getInst]
    }
  }
  odb::dbNet_destroy $net
}

proc stitch_chain {index flops} {
  global buffer_cell
  set block [ord::get_db_block]
  [[lindex $flops 0] findITerm SI] connect [port_net scan_in\[$index\]]
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    [$next findITerm SI] connect [[$previous findITerm QN] getNet]
  }

  # The scan output is tied low in the RTL. A buffer that drives the port alone is kept and takes the last
  # flop's output; otherwise the port gets a net and a buffer of its own.
  set port [$block findBTerm scan_out\[$index\]]
  set out_net [$port getNet]
  set last [lindex $flops end]
  set driver ""
  set loads 0
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr loads
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && $loads == 0} {
    set buffer $driver
    set tie_net [[$buffer findITerm [lindex $buffer_cell 1]] getNet]
    [$buffer findITerm [lindex $buffer_cell 1]] disconnect
    drop_unloaded_tie $tie_net
  } else {
    if {$driver ne "" && ![string match TIE* [[$driver getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$driver getName], not by a tie"
    }
    # The tie net keeps its other loads, so it gives up the port's name, which the netlist writer would
    # otherwise join to the port again.
    $port disconnect
    $out_net rename scan_out_tie_$index
    drop_unloaded_tie $out_net
    set out_net [odb::dbNet_create $block scan_out_net_$index]
    $port connect $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffer_cell 0]] scan_out_buffer_$index]
    [$buffer findITerm [lindex $buffer_cell 2]] connect $out_net
  }
  [$buffer findITerm [lindex $buffer_cell 1]] connect [[$last findITerm QN] getNet]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Segments of flops that must stay in order, by the clock port that drives them. Each segment is its
# flops, then the x and y of its first flop.
proc scan_segments {} {
  set block [ord::get_db_block]
  set flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set clock [dict create]
  foreach inst $flops {
    dict set clock $inst [clock_source $inst]
  }
  set follower [dict create]
  set led [dict create]
  foreach inst $flops {
    set next [only_flop_load $inst]
    if {$next ne "" && $next ne $inst && [dict get $clock $next] eq [dict get $clock $inst] && ![dict exists $led $next]} {
      dict set follower $inst $next
      dict set led $next 1
    }
  }
  set segments {clk {} pclk {}}
  foreach inst $flops {
    if {[dict exists $led $inst]} continue
    set members [list $inst]
    while {[dict exists $follower [lindex $members end]] && [llength $members] <= [llength $flops]} {
      lappend members [dict get $follower [lindex $members end]]
    }
    lassign [[lindex $members 0] getLocation] x y
    dict lappend segments [dict get $clock $inst] [list $members $x $y]
  }
  return $segments
}

proc stitch_scan_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set segments [scan_segments]

  # Core chains over equal shares of the flops, strip by strip from the west
  set core [lsort -real -index 1 [dict get $segments clk]]
  set total [tcl::mathop::+ 0 {*}[lmap segment $core { llength [lindex $segment 0] }]]
  set core_chains [expr {$scan_chains - 1}]
  set chain 0
  set count 0
  set strip {}
  set lengths {}
  foreach segment $core {
    lappend strip $segment
    incr count [llength [lindex $segment 0]]
    if {$count >= ($chain + 1) * $total / double($core_chains) && $chain < $core_chains - 1} {
      set members [concat {*}[lmap s [order_segments $strip] { lindex $s 0 }]]
      stitch_chain $chain $members
      lappend lengths [llength $members]
      incr chain
      set strip {}
    }
  }
  if {$chain != $core_chains - 1} {
    error "the core flops filled [expr {$chain + 1}] chains, not $core_chains"
  }
  set members [concat {*}[lmap s [order_segments $strip] { lindex $s 0 }]]
  stitch_chain $chain $members
  lappend lengths [llength $members]

  set members [concat {*}[lmap s [order_segments [dict get $segments pclk]] { lindex $s 0 }]]
  stitch_chain $core_chains $members
  lappend lengths [llength $members]
  puts "stitched [llength $lengths] chains of [join $lengths {, }] flops"
}
