source flow/setup.tcl

# CLOCK SINK TABLE
# One row per clk register at SS: its mean arrival, the gate above it (or none for the free-running
# tree), its leaf buffer, the buffers above it and its distance to the nearest leaf buffer of the free
# tree. Reads SINKS_DB and SINKS_SPEF (empty for a placement estimate), writes SINKS_CSV.
foreach variable {SINKS_DB SINKS_SPEF SINKS_CSV} {
  if {![info exists ::env($variable)]} {
    puts "ERROR $variable is not set"
    exit 1
  }
}
source flow/session.tcl
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs SS] [macro_libs]] {
  read_liberty $lib
}
read_db $::env(SINKS_DB)
set ::clock_tree_built 1
read_constraints
if {$::env(SINKS_SPEF) eq ""} {
  set_layers
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(SINKS_SPEF)
}
source flow/clock.tcl

set block [ord::get_db_block]
worst_slack -max
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 3] eq "clk" && [lindex [$path tag] 4] eq "^"} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# Leaf buffers of the free tree: buffers whose net clocks a register with no gate above it
set free_leaves {}
set rows {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set inst [sta::sta_to_db_inst $cell]
  set latency [arrival $pin]
  if {$latency eq ""} continue
  set path [clock_path $inst]
  set gate none
  set depth 0
  foreach tree_cell $path {
    if {[string match ICG* [[$tree_cell getMaster] getName]]} {
      set gate [$tree_cell getName]
      break
    }
  }
  set leaf [expr {[llength $path] ? [[lindex $path 0] getName] : "none"}]
  if {$gate eq "none" && [llength $path]} {
    lappend free_leaves [lindex $path 0]
  }
  lassign [$inst getLocation] x y
  lappend rows [list [$inst getName] [[$inst getMaster] getName] $latency $gate $leaf [llength $path] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set free_leaves [lsort -unique $free_leaves]
set leaf_points [lmap leaf $free_leaves { lmap v [$leaf getLocation] { ord::dbu_to_microns $v } }]

set out [open $::env(SINKS_CSV) w]
puts $out "register,master,arrival_ps,gate,leaf,depth,x_um,y_um,free_leaf_um"
foreach row $rows {
  lassign $row name master latency gate leaf depth x y
  set best 1e9
  foreach point $leaf_points {
    set best [expr {min($best, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
  }
  puts $out [format "%s,%s,%.1f,%s,%s,%d,%.2f,%.2f,%.1f" $name $master $latency $gate $leaf $depth $x $y $best]
}
close $out
puts "[llength $rows] clk registers, [llength $free_leaves] free-running leaves"
