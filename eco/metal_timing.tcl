source flow/setup.tcl
source flow/session.tcl

set database $::env(METAL_TIMING_DB)
set spef [file rootname $database].spef
set modes {func shift}
set corners {SS TT FF}

# ONE SESSION A MODE AND CORNER
# The wires are extracted once, since ASAP7 has one rule set. Each mode and corner is then timed in an
# openroad session of its own, with one corner's Liberty loaded and one mode's constraints, as the
# sign-off times them.
if {![info exists ::env(METAL_TIMING_CORNER)]} {
  read_db $database
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  set lines {}
  set endpoints [dict create]
  foreach mode $modes {
    foreach corner $corners {
      set ::env(METAL_TIMING_MODE) $mode
      set ::env(METAL_TIMING_CORNER) $corner
      set ::env(SDC_FILE) constraints/pic_$mode.sdc
      set output [exec openroad -no_init -exit -threads $thread_count [info script] 2>@ stderr]
      if {![regexp -line {^timing .*$} $output line]} {
        puts $output
        error "the $mode $corner session gave no figures"
      }
      lappend lines $line
      foreach {- pin setup hold} [regexp -all -line -inline {^endpoint \S+ \S+ (\S+) (\S+) (\S+)$} $output] {
        dict set endpoints "$mode $corner" $pin [list $setup $hold]
      }
    }
  }

  # CHANGED ENDPOINTS
  # Each pin that the revision changed, its spare flops' scan hops and every load of a tapped enable
  # net, with the worst of them in each mode and corner. A miss among them stops the stage.
  set misses {}
  set details {}
  if {[info exists ::env(METAL_ENDPOINTS)]} {
    foreach mode $modes {
      foreach corner $corners {
        if {![dict exists $endpoints "$mode $corner"]} {
          error "the $mode $corner session timed none of the changed endpoints"
        }
        set worst_setup {}
        set worst_hold {}
        dict for {pin slacks} [dict get $endpoints "$mode $corner"] {
          lassign $slacks setup hold
          lappend details [format "%-5s %s %s setup %s hold %s" $mode $corner $pin $setup $hold]
          if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
            set worst_setup [list $setup $pin]
          }
          if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
            set worst_hold [list $hold $pin]
          }
          if {$setup < 0 || $hold < 0} {
            lappend misses "$mode $corner $pin"
          }
        }
        lappend lines [format "endpoints %-5s %s: %d changed, setup %7.1f ps at %s, hold %7.1f ps at %s" $mode $corner \
          [dict size [dict get $endpoints "$mode $corner"]] {*}$worst_setup {*}$worst_hold]
      }
    }
    set file [open [file rootname $::env(METAL_TIMING_REPORT)]_endpoints.txt w]
    puts $file [join $details \n]
    close $file
  }
  set file [open $::env(METAL_TIMING_REPORT) w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  if {[llength $misses]} {
    error "[llength $misses] changed endpoints miss: [lrange $misses 0 9]"
  }
  exit
}

# MODE AND CORNER SESSION
set mode $::env(METAL_TIMING_MODE)
set corner $::env(METAL_TIMING_CORNER)
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs $corner] [macro_libs]] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_constraints
set_layers
read_spef $spef
puts [format "timing %-5s %s: setup WNS %7.1f ps, TNS %8.1f ps, hold WNS %7.1f ps, TNS %8.1f ps" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# CHANGED ENDPOINTS
if {[info exists ::env(METAL_ENDPOINTS)]} {
  set file [open $::env(METAL_ENDPOINTS)]
  foreach name [split [string trim [read $file]] \n] {
    if {$name eq ""} continue
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      error "changed endpoint $name is not timed in $mode at $corner"
    }
    puts [format "endpoint %s %s %s %.1f %.1f" $mode $corner [string map {\\ ""} $name] $setup $hold]
  }
  close $file
}
