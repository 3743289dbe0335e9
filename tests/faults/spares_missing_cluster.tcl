# deliberate test bug: the four spare clusters nearest the core's centre are taken out of the database, so
# the cells between them lie beyond the specification's reach of every spare function. The floorplan
# check must fail spares.reach.
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set distances [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {![dict exists $distances $cluster] || $distance < [dict get $distances $cluster]} {
    dict set distances $cluster $distance
  }
}
set nearest [lrange [lmap pair [lsort -real -index 1 [lmap {cluster distance} $distances { list $cluster $distance }]] { lindex $pair 0 }] 0 3]
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] || $cluster ni $nearest} continue
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      [$term getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "removed clusters [join $nearest {, }]: $removed cells"
