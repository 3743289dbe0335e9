# CLOCK TREE PROCEDURES
# Shared by the tree stage and the ECO stage. A sink is a register or SRAM, by its instance; latencies come
# from slow_latencies in flow/report.tcl.

# The buffers and gates above a sink, nearest first.
proc clock_path {inst} {
  set path {}
  set term [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
  set net [$term getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} break
    lappend path $cell
    set net [[$cell findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return $path
}

proc sinks_below {latencies pattern} {
  set below [dict create]
  dict for {sink latency} $latencies {
    foreach cell [clock_path $sink] {
      if {[regexp $pattern [$cell getName]/[[$cell getMaster] getName]]} {
        dict lappend below $cell $sink
      }
    }
  }
  return $below
}

# EARLY BRANCHES
# The highest cell whose sinks all end before the window, and each register hung beside tree cells on an
# upper net that ends before it, gets delay buffers (BUFx4, about 15 ps each, four at most) in front of its
# clock input. Returns the number of inputs padded.
set padded 0
proc pad_clock_input {input lowest window} {
  global padded
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set block [ord::get_db_block]
  set buffers [expr {min(4, int(ceil(($window - $lowest) / 15.0)))}]
  lassign [$input getAvgXY] found x y
  for {set index 0} {$index < $buffers} {incr index} {
    # A later stage numbers on past the names that the tree stage used.
    while {[$block findInst clock_pad_$padded] ne "NULL" || [$block findNet clock_padded_$padded] ne "NULL"} {
      incr padded
    }
    set buffer [odb::dbInst_create $block $delay_master clock_pad_$padded]
    set net [odb::dbNet_create $block clock_padded_$padded]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr padded
  }
}

proc drives_tree {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [regexp {^(BUF|ICG)} [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc pad_early_sinks {latencies window} {
  set early [dict create]
  dict for {cell sinks} [sinks_below $latencies {/(BUF|ICG)}] {
    set values [lmap sink $sinks { dict get $latencies $sink }]
    if {[tcl::mathfunc::max {*}$values] < $window} {
      dict set early $cell [tcl::mathfunc::min {*}$values]
    }
  }
  set count 0
  dict for {cell lowest} $early {
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    set parent [[$input getNet] getFirstOutput]
    if {$parent ne "NULL" && [dict exists $early [$parent getInst]]} continue
    pad_clock_input $input $lowest $window
    incr count
  }
  dict for {sink latency} $latencies {
    if {$latency >= $window} continue
    set input [$sink findITerm [expr {[[$sink getMaster] isBlock] ? "clk" : "CLK"}]]
    if {![drives_tree [$input getNet]]} continue
    pad_clock_input $input $latency $window
    incr count
  }
  return $count
}
