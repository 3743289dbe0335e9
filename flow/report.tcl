proc report_stage {stage} {
  global report_dir
  estimate_parasitics -placement
  set report $report_dir/${stage}_timing.txt
  report_worst_slack -max -digits 1 > $report
  report_tns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_units $report
  report_checks -path_delay max -corner slow -format end -group_path_count 20 -digits 1 >> $report
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
  report_design_area >> $report
  puts "$stage: setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
}

# Failing setup endpoints by the unit that holds them: the first part of the register name.
proc report_units {report} {
  with_output_to_variable endpoints {
    report_checks -path_delay max -corner slow -format end -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -digits 1
  }
  set worst [dict create]
  set count [dict create]
  foreach line [split $endpoints \n] {
    if {![regexp {^(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)} $line -> name slack]} continue
    set unit [lindex [split [string map {\\ ""} $name] .] 0]
    dict incr count $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
  }
  set file [open $report a]
  puts $file [format "\n%-24s %10s %10s" unit endpoints worst_ps]
  foreach unit [lsort -command {apply {{a b} { upvar worst worst; expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1} }}} [dict keys $worst]] {
    puts $file [format "%-24s %10d %10.1f" $unit [dict get $count $unit] [dict get $worst $unit]]
  }
  puts $file ""
  close $file
}

# INSERTION DELAY
# The latency of a sink is the mean of its early and late arrival at the slow corner, in ps, by the sink's
# instance.
proc slow_latencies {clock} {
  worst_slack -max
  set latencies [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq "slow" && [lindex [$path tag] 3] eq $clock} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      dict set latencies [sta::sta_to_db_inst $cell] [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
    }
  }
  return $latencies
}

proc report_tree {label} {
  set latencies [dict values [slow_latencies clk]]
  set latest [tcl::mathfunc::max {*}$latencies]
  set earliest [tcl::mathfunc::min {*}$latencies]
  puts [format "%s: slow corner insertion %.1f ps, skew %.1f ps over %d sinks" $label $latest \
    [expr {$latest - $earliest}] [llength $latencies]]
  return $latest
}
