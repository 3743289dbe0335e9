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
