source flow/setup.tcl

set database [expr {[info exists ::env(FEED_DB)] ? $::env(FEED_DB) : "$build_dir/pdn.odb"}]
foreach lef [kit_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]

# M9 STRAPS
# Each rail's straps by the x of their centre, in um.
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $top_supply_layer} continue
      dict lappend straps $name [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
        [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
  if {![llength [dict get $straps $name]]} {
    error "no $top_supply_layer strap on $name"
  }
  dict set straps $name [lsort -real -index 0 [dict get $straps $name]]
}
if {[llength [dict get $straps VDD]] != [llength [dict get $straps VSS]]} {
  error "the rails have [llength [dict get $straps VDD]] and [llength [dict get $straps VSS]] straps"
}

# BUMP LATTICE
# Columns stand over the strap pairs and rows every 43.2 um from 10.8 um above the core. The rails
# alternate along rows and columns, counted from the east-most pair, whose lowest bump is VDD. A bump's
# 16 um pad lands on its rail's strap and is modelled by three points 7 um apart along it.
set row_pitch 43.2
set row_start 10.8
set pad_points {-7.0 0.0 7.0}
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
set columns [llength [dict get $straps VDD]]
for {set row 0} {$core_bottom + $row_start + $row * $row_pitch < $core_top} {incr row} {
  set y [expr {$core_bottom + $row_start + $row * $row_pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set rail [expr {($row + $columns - 1 - $column) % 2 ? "VSS" : "VDD"}]
    lassign [lindex [dict get $straps $rail] $column] x bottom top
    foreach offset $pad_points {
      set point_y [expr {min(max($y + $offset, $bottom + 1.0), $top - 1.0)}]
      dict lappend sources $rail [format {["%s", %.3f, %.3f]} $top_supply_layer $x $point_y]
    }
    dict incr bumps $rail
  }
}

# TOML
foreach rail {VDD VSS} {
  puts "# $rail: [dict get $bumps $rail] bumps"
  puts "sources.$rail = \[[join [dict get $sources $rail] {, }]\]"
}
