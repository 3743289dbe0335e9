source flow/setup.tcl
read_db $::env(METAL_CELLS_DB)

# Every cell by its name without the escapes before brackets, with its centre, and every port. A spare is
# free while its output drives nothing.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(METAL_CELLS_CSV) w]
puts $file instance,master,x_um,y_um,free
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
  set free ""
  if {[string match spare_* [$inst getName]]} {
    set free 1
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1} {
        set free 0
      }
    }
  }
  puts $file [format "%s,%s,%.3f,%.3f,%s" [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] $x $y $free]
}
foreach port [$block getBTerms] {
  set box [$port getBBox]
  puts $file [format "%s,PORT,%.3f,%.3f," [$port getName] [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}
close $file
puts "[llength [$block getInsts]] cells and [llength [$block getBTerms]] ports written to $::env(METAL_CELLS_CSV)"
