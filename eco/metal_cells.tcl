source flow/setup.tcl
source eco/metal_procs.tcl
read_db $::env(METAL_CELLS_DB)

# Every cell by its name without the escapes before brackets, with its centre and a register's clock net,
# and every port.

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(METAL_CELLS_CSV) w]
puts $file instance,master,x_um,y_um,free,clock
set clocked [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
  set free [expr {[string match spare_* [$inst getName]] ? [spare_is_free $inst] : ""}]
  set clock [register_clock $inst]
  if {$clock ne "NULL"} {
    dict lappend clocked $clock $inst
  }
  set clock [expr {$clock eq "NULL" ? "" : [string map {\\ ""} [$clock getName]]}]
  puts $file [format "%s,%s,%.3f,%.3f,%s,%s" [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] $x $y $free $clock]
}
foreach port [$block getBTerms] {
  set box [$port getBBox]
  puts $file [format "%s,PORT,%.3f,%.3f,," [$port getName] [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}
close $file
puts "[llength [$block getInsts]] cells and [llength [$block getBTerms]] ports written to $::env(METAL_CELLS_CSV)"

# BUFFER TREES
# A net that the back end buffered can be tapped at any buffer of its tree. Each tree is written by its
# root pin, with the centre of every buffer in it, so that a spare can take the nearest copy.
set file [open $::env(METAL_TAPS_CSV) w]
puts $file instance,pin,x_um,y_um
set trees 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set buffers [tree_buffers $net]
  if {![llength $buffers]} continue
  set name [string map {\\ ""} [[$driver getInst] getName]]
  foreach inst $buffers {
    set box [$inst getBBox]
    puts $file [format "%s,%s,%.3f,%.3f" $name [[$driver getMTerm] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
  }
  incr trees
}
close $file
puts "$trees buffer trees written to $::env(METAL_TAPS_CSV)"

# CLOCK LEAVES
# Every net that clocks a register, with the cell that drives it, the clock port behind it and the clock
# gate above it (empty for the free-running tree). A revision can hang a spare flop on any of them.
proc centre_um {inst} {
  set box [$inst getBBox]
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}

set file [open $::env(METAL_CLOCKS_CSV) w]
puts $file net,driver,x_um,y_um,port,gate,registers,farthest_um,gates
set leaves 0
dict for {net registers} $clocked {
  lassign [clock_origin $net] port gate
  set gates [lmap inst [clock_gates $net] { string map {\\ ""} [$inst getName] }]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set source [string map {\\ ""} [[$driver getInst] getName]]
    lassign [centre_um [$driver getInst]] x y
  } elseif {[llength [$net getBTerms]]} {
    set port_box [[lindex [$net getBTerms] 0] getBBox]
    set source [[lindex [$net getBTerms] 0] getName]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2 / $micron}]
    set y [expr {([$port_box yMin] + [$port_box yMax]) / 2 / $micron}]
  } else {
    error "clock net [$net getName] has no driver"
  }
  set farthest 0.0
  foreach inst $registers {
    lassign [centre_um $inst] register_x register_y
    set farthest [expr {max($farthest, abs($register_x - $x) + abs($register_y - $y))}]
  }
  puts $file [format "%s,%s,%.3f,%.3f,%s,%s,%d,%.3f,%s" [string map {\\ ""} [$net getName]] $source $x $y $port \
    [string map {\\ ""} $gate] [llength $registers] $farthest [join $gates " "]]
  incr leaves
}
close $file
puts "$leaves clock leaves written to $::env(METAL_CLOCKS_CSV)"

# CLOCK GATES
# Every clock gate with its centre, the gate above it, its clock port, the net on its enable pin with its
# driver, and the terms of that enable. The tree stage hangs a gate below a branch gate on the branch's own clock, with
# the AND of both enables (clock_enable_merge_<k>), so such an enable lists the nets into the AND. Nets
# are named at the root of their buffer trees, where every copy of a gate meets.
set file [open $::env(METAL_GATES_CSV) w]
puts $file instance,master,x_um,y_um,parent,port,enable,driver,terms
set count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lassign [centre_um $inst] x y
  set clock [[$inst findITerm CLK] getNet]
  set parent [lindex [clock_gates $clock] 0]
  lassign [clock_origin $clock] port
  set enable [[$inst findITerm ENA] getNet]
  if {$enable eq "NULL"} {
    error "clock gate [$inst getName] has no enable net"
  }
  set driver ""
  if {[$enable getFirstOutput] ne "NULL"} {
    set output [$enable getFirstOutput]
    set driver [string map {\\ ""} [[$output getInst] getName]]/[[$output getMTerm] getName]
  }
  set terms [list [net_root $enable]]
  set root_driver [[net_root $enable] getFirstOutput]
  if {$root_driver ne "NULL" && [string match clock_enable_merge_* [[$root_driver getInst] getName]]} {
    set terms [lmap term [[$root_driver getInst] getITerms] {
      expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? [net_root [$term getNet]] : [continue]}
    }]
  }
  puts $file [format "%s,%s,%.3f,%.3f,%s,%s,%s,%s,%s" [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
    $x $y [expr {$parent eq "" ? "" : [string map {\\ ""} [$parent getName]]}] $port \
    [string map {\\ ""} [$enable getName]] $driver [join [lmap net $terms { string map {\\ ""} [$net getName] }] " "]]
  incr count
}
close $file
puts "$count clock gates written to $::env(METAL_GATES_CSV)"
