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
    }
  }
  set file [open $::env(METAL_TIMING_REPORT) w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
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
