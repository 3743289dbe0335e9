source flow/setup.tcl
source eco/metal_procs.tcl
read_db $::env(METAL_CELLS_DB)

# Every cell by its name without the escapes before brackets, with its centre, and every port.

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(METAL_CELLS_CSV) w]
puts $file instance,master,x_um,y_um,free
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
  set free [expr {[string match spare_* [$inst getName]] ? [spare_is_free $inst] : ""}]
  puts $file [format "%s,%s,%.3f,%.3f,%s" [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] $x $y $free]
}
foreach port [$block getBTerms] {
  set box [$port getBBox]
  puts $file [format "%s,PORT,%.3f,%.3f," [$port getName] [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] \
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
