source flow/setup.tcl
source flow/session.tcl

set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build_dir/cts.odb"}]
if {![file exists $database]} {
  puts "ERROR no database $database"
  exit 1
}

# ONE CORNER
# The class of a hold cell needs no timing. Clock arrivals and the SRAM paths are read at the slow corner
# alone, because two corners in one session mix their clock latencies.
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs SS] [macro_libs]] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_constraints
set_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
puts "[file tail $database], estimated parasitics, slow corner"

# HOLD CELLS BY CLASS
# A hold cell is counted once, for the first class that its endpoints or its source give: an SRAM input,
# then a path from an input port (links, APB and scan_in), then a scan input, then any other register.
proc source_is_port {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {![regexp {^(hold|input)} [$cell getName]] && ![string match BUF* [[$cell getMaster] getName]]} {
      return 0
    }
    if {[string match input* [$cell getName]] || [string match scan_in_buffer* [$cell getName]]} {
      return 1
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

set classes {sram port scan register}
set counts [dict create]
set masters [dict create]
foreach class $classes {
  dict set counts $class 0
}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set ends [get_fanout -from [get_pins [$inst getName]/Y] -endpoints_only -flat]
  set class register
  set scan 0
  foreach pin $ends {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set class sram
      break
    }
    if {[get_property $pin lib_pin_name] eq "SI"} {
      set scan 1
    }
  }
  if {$class ne "sram"} {
    if {[source_is_port $inst]} {
      set class port
    } elseif {$scan} {
      set class scan
    }
  }
  dict incr counts $class
  dict incr masters [[$inst getMaster] getName]
}
set total 0
foreach class $classes {
  puts [format "hold cells %-10s %6d" $class [dict get $counts $class]]
  incr total [dict get $counts $class]
}
puts [format "hold cells %-10s %6d  (%s)" total $total [join [lmap {master count} $masters { string cat $master " " $count }] {, }]]

# CLOCK ARRIVALS
# Mean of early and late arrival at each sink, as the tree stage reckons them, with the SRAM clock pins
# among the sinks.
worst_slack -max
set latencies [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 3] eq "clk"} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times]} {
    dict set latencies [get_full_name $pin] [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
  }
}
set values [dict values $latencies]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set latest [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
set register_values [lmap {pin latency} $latencies { expr {[string match *macro/clk $pin] ? [continue] : $latency} }]
set deviation [tcl::mathfunc::max [expr {[tcl::mathfunc::max {*}$register_values] - $mean}] [expr {$mean - [tcl::mathfunc::min {*}$register_values]}]]
puts [format "clk SS insertion %.1f ps, skew %.1f ps, mean %.1f ps, registers within %.1f ps of the mean, %d sinks" \
  $latest [expr {$latest - $earliest}] $mean $deviation [llength $values]]
dict for {pin latency} $latencies {
  if {[string match *macro/clk $pin]} {
    puts [format "clk SS %-20s %.1f ps, %+.1f ps against the mean" $pin $latency [expr {$latency - $mean}]]
  }
}

# SRAM PATHS
# Worst setup slack at the slow corner into each group of SRAM inputs and from the read data.
foreach {group pattern} {write_data wd_in* address addr_in* enable {we_in ce_in}} {
  set pins [get_pins -quiet [lmap name $pattern { string cat *macro/ $name }]]
  puts [format "SRAM %-10s setup WNS %7.1f ps over %d pins" $group [expr {[tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]] * 1}] [llength $pins]]
}
set read_pins [get_pins -quiet *macro/rd_out*]
set read_ends [get_fanout -from $read_pins -endpoints_only -flat]
puts [format "SRAM read_data  setup WNS %7.1f ps over %d endpoints" [tcl::mathfunc::min {*}[lmap pin $read_ends { get_property $pin slack_max }]] [llength $read_ends]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
