# A spare is free while its inputs sit on the tie nets of its cluster (a spare flop's data input alone, since its
# clock, scan enable and scan input are live), or while a spare tie drives nothing.
proc spare_is_free {inst} {
  set inputs {}
  set loads 0
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term isInputSignal]} {
      lappend inputs $term
    } elseif {[$term getNet] ne "NULL"} {
      incr loads [expr {[llength [[$term getNet] getITerms]] - 1}]
    }
  }
  if {![llength $inputs]} {
    return [expr {!$loads}]
  }
  foreach term $inputs {
    if {[[$inst getMaster] isSequential] && [[$term getMTerm] getName] ne "D"} continue
    if {[$term getNet] eq "NULL" || ![string match spare_*_tie_net_* [[$term getNet] getName]]} {
      return 0
    }
  }
  return 1
}

# The buffers that repeat a net, through every level of its tree. A clock net ends the search.
proc tree_buffers {net} {
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set following {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
        lappend buffers $inst
        lappend following $output
      }
    }
    set nets $following
  }
  return $buffers
}

# The net on the clock pin of a register (a flop or latch, not a clock gate or macro), or NULL.
proc register_clock {inst} {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    return NULL
  }
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} {
    return NULL
  }
  return [$term getNet]
}

# The clock port behind a clock net and the first clock gate above it, through buffers. A net behind an
# inverter or other logic has no port, so no spare flop is hung on it.
proc clock_origin {net} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gate]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $gate]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gate]
    }
    if {$net eq "NULL"} {
      return [list "" $gate]
    }
  }
  return [list "" $gate]
}

# The clock gates above a clock net, through buffers, nearest first.
proc clock_gates {net} {
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $gates
}

# The net at the root of a buffer tree that repeats the net given.
proc net_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} break
    set net $input
  }
  return $net
}
