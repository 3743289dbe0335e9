source flow/setup.tcl

foreach lef [kit_lefs] {
  read_lef $lef
}
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# AREAS
# The synthesized netlist is counted as flow/floorplan.tcl counts it. CELL_AREA (um2) stands in for a
# netlist that is not there yet, with the six macros of the memory table.
set cell_area 0.0
set macro_area 0.0
if {[info exists ::env(CELL_AREA)]} {
  set cell_area $::env(CELL_AREA)
  foreach {master count} {fakeram_256x128 4 fakeram7_64x256 2} {
    set macro [$db findMaster $master]
    set macro_area [expr {$macro_area + $count * [$macro getWidth] * [$macro getHeight] / double($dbu * $dbu)}]
  }
  set source "CELL_AREA"
} else {
  set netlist [expr {[info exists ::env(OUTLINE_NETLIST)] ? $::env(OUTLINE_NETLIST) : "$build_dir/synth.v"}]
  read_verilog $netlist
  link_design $design_name
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set source $netlist
}

# STEP
# The height steps where rows and M4 tracks meet (2.16 um). The width is the aspect ratio times the height,
# which stays on the site grid (3.024 um a step, 56 sites).
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set row [$site getHeight]
set track [[$tech findLayer M4] getPitch]
set step [expr {$row * $track / [gcd $row $track]}]
set site_step [expr {round($aspect_ratio * $step)}]
if {$site_step % [$site getWidth]} {
  error "a height step of [expr {$step / double($dbu)}] um gives a width off the site grid"
}

# SMALLEST OUTLINE
# The floorplan accepts a core on which the cells and macros round to the starting utilization or below.
set total [expr {$cell_area + $macro_area}]
set steps [expr {int(sqrt($total / $utilization / $aspect_ratio) * $dbu / $step)}]
proc start_at {steps} {
  global step site_step dbu row total
  set height [expr {$steps * $step / double($dbu)}]
  set width [expr {$steps * $site_step / double($dbu)}]
  set core_height [expr {$height - 2 * $row / double($dbu)}]
  return [list $width $height $core_height [expr {$total / ($width * $core_height)}]]
}
while {round(100 * [lindex [start_at $steps] 3]) <= round(100 * $utilization)} {
  incr steps -1
}
while {round(100 * [lindex [start_at $steps] 3]) > round(100 * $utilization)} {
  incr steps
}
lassign [start_at $steps] width height core_height start
lassign [start_at [expr {$steps - 1}]] smaller_width smaller_height smaller_core smaller_start

# MACRO FIT
# The tone pair stands flush north and the channel pair flush south, and the rows between them need room
# for taps.
set tall [expr {[[$db findMaster fakeram_256x128] getHeight] / double($dbu)}]
set low [expr {[[$db findMaster fakeram7_64x256] getHeight] / double($dbu)}]
set strip [expr {$height - $tall - $low}]

# REPORT
# The last line is written as flow/setup.tcl holds it.
proc setting {value} {
  regsub {(\.\d*?)0+$} [format %.3f $value] {\1} text
  regsub {\.$} $text {.0} text
  return $text
}

puts [format "netlist       %s" $source]
puts [format "cells         %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "die           %.3f x %.3f um (%d steps of %.3f um), core %.3f x %.3f um" \
  $width $height $steps [expr {$step / double($dbu)}] $width $core_height]
puts [format "start         %.2f%%, one step smaller %.3f x %.3f um at %.2f%%" \
  [expr {100 * $start}] $smaller_width $smaller_height [expr {100 * $smaller_start}]]
puts [format "strip         %.2f um between the tone and channel pairs, %.1f um needed" $strip $edge_clearance]
if {$strip < $edge_clearance} {
  error "the outline leaves too narrow a strip between the tone and channel pairs"
}
puts "set die_size {[setting $width] [setting $height]}"
