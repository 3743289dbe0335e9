source flow/setup.tcl
source flow/session.tcl
open_stage route

# THRESHOLD SWAPS
set block [ord::get_db_block]
set file [open $build_dir/eco_swaps.txt]
set swaps [lsearch -all -inline -not -exact [split [read $file] \n] {}]
close $file
# A line is an instance name, which may hold escaped brackets, a space and a master name, so it is split
# at its last space and never read as a Tcl list.
foreach line $swaps {
  set split [string last " " $line]
  if {$split < 1} {
    error "eco_swaps.txt: line not understood: $line"
  }
  set name [string range $line 0 $split-1]
  set master_name [string range $line $split+1 end]
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_swaps.txt: no instance $name or master $master_name"
  }
  $inst swapMaster $master
}
puts "[llength $swaps] threshold swaps made on the routed database"

# CHECKS
check_supplies
check_macros
save_stage eco
