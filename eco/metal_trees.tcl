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
