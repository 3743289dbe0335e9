# NET NAMES
# Verilog keeps instances and nets in one name space, and SPEF reads "name:index" as a pin of the instance
# "name" before a node of the net "name". A net named like an instance therefore makes the netlist
# illegal for simulators, and its parasitics are lost where a session reads a SPEF: run H's first ECO
# lost the nodes of 650 scan enable nets (STA-1652, "pin scan_enable_leaf_425:18 not found"), whose
# buffers share their nets' names. Such a net takes a suffix. The renaming is the same in every session
# that opens the same database, so an SPEF written by one session reads in the next.
proc name_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "$renamed nets renamed apart from instances"
  return $renamed
}
