source flow/setup.tcl
source flow/session.tcl
source flow/report.tcl

# NETLIST
foreach lef [kit_lefs] {
  read_lef $lef
}
read_kit
read_verilog $build_dir/synth.v
link_design $design_name
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core stops one row short of the north and south edges, because pdngen drops the vias of a rail that
# lies on the die edge. The die height is a multiple of 2.16 um, where rows (0.27 um) and M4 tracks
# (0.048 um) meet, so the pairs that stand flush north keep their pins on track.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
lassign $die_size width height
set start_utilization [expr {($cell_area + $macro_area) / ($width * ($height - 2 * $row_height))}]
puts [format "cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um, starting utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100 * $start_utilization}]]
if {round(100 * $start_utilization) > round(100 * $utilization)} {
  error [format "the cells need %.1f%% of the fixed core, over the starting utilization of %.0f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $utilization}]]
}

initialize_floorplan -site $site_name -die_area "0 0 $width $height" \
  -core_area "0 $row_height $width [expr {$height - $row_height}]"
source $platform_dir/openRoad/make_tracks.tcl
set_layers
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area

# MACROS BY QUERY
# Each pair is told apart by its instance name and ordered by it: the first stands left, mirrored, so that
# its pins face the channel; the second stands right, unmirrored.
proc find_pair {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match -nocase $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 2} {
    error "expected two $master instances matching $pattern, found [llength $found]"
  }
  return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

# Positions are multiples of 0.048 um in y, so the M4 pins stay on track.
proc place_pair {pair left_x bottom_y channel} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[[lindex $pair 0] getMaster] getWidth] / double($dbu)}]
  set right_x [expr {$left_x + $width + $channel}]
  foreach inst $pair x [list $left_x $right_x] orient {MY R0} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($bottom_y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%s %s at %.3f %.3f" [$inst getName] $orient $x $bottom_y]
  }
  return [expr {$right_x + $width}]
}

set tone_pair [find_pair *tone* fakeram_256x128]
set soft_pair [find_pair *soft* fakeram_256x128]
set chan_pair [find_pair *chan* fakeram7_64x256]
set tall [expr {[[[lindex $tone_pair 0] getMaster] getHeight] / double($dbu)}]
set wide [expr {[[[lindex $soft_pair 0] getMaster] getWidth] / double($dbu)}]
set low [expr {[[[lindex $chan_pair 0] getMaster] getHeight] / double($dbu)}]

set tone_east [place_pair $tone_pair $west_band [expr {$height - $tall}] [dict get $pair_channel tone]]
set chan_east [place_pair $chan_pair $west_band 0 [dict get $pair_channel chan]]
set soft_west [expr {$width - 2 * $wide - [dict get $pair_channel soft]}]
place_pair $soft_pair $soft_west [expr {$height - $tall}] [dict get $pair_channel soft]

# Rows narrower than the tap reach between two macros get no taps, so such a gap is a floorplan error.
set strip [expr {$height - $tall - $low}]
if {$strip < $edge_clearance} {
  error [format "the strip between the tone and channel pairs is %.1f um, under %.1f um" $strip $edge_clearance]
}
if {$soft_west - $tone_east < $edge_clearance} {
  error [format "the tone and soft pairs stand %.1f um apart, under %.1f um" [expr {$soft_west - $tone_east}] $edge_clearance]
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL DENSITY
# The channels carry each pair's address and data registers and their hold buffers, so the placer may fill
# only part of them and leaves room for routing at the mouths.
proc channel_box {pair} {
  lassign $pair left right
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  return [list [expr {[$left_box xMax] / double($dbu)}] [expr {[$left_box yMin] / double($dbu)}] \
    [expr {[$right_box xMin] / double($dbu)}] [expr {[$right_box yMax] / double($dbu)}]]
}
# The blockage is soft as well: the global placer keeps the density limit, and the legalizer, which cannot
# meet such a limit once repair has added cells, treats the channel as ordinary rows.
foreach pair [list $tone_pair $chan_pair $soft_pair] {
  set box [lmap value [channel_box $pair] { expr {round($value * $dbu)} }]
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
  $blockage setMaxDensity [expr {$channel_density * 100}]
}

# PINS
# Links enter beside the pairs that store them, results leave east below the soft pair, and the APB,
# clock, reset and scan pins stand on the south edge east of the channel pair.
set soft_mouth [channel_box $soft_pair]
set pin_groups [list \
  chan "left:1-[expr {$low - 1}]" {chan_valid chan_ready chan_data[*]} \
  tone "left:[expr {$height - $tall + 1}]-[expr {$height - 1}]" {tone_valid tone_ready tone_data[*]} \
  soft "top:[lindex $soft_mouth 0]-[lindex $soft_mouth 2]" {soft_valid soft_ready soft_data[*]} \
  res "right:1-[expr {$height - $tall - 1}]" {res_valid res_ready res_data[*]} \
  south "bottom:[expr {$chan_east + 1}]-[expr {$width - 1}]" {apb_* clk pclk rst_n presetn scan_*}]
foreach {group region patterns} $pin_groups {
  set names [lmap port [get_ports $patterns] { get_full_name $port }]
  set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks

# CHECKS
check_macros
save_stage floorplan
report_stage floorplan
