source flow/setup.tcl

set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build_dir/final.odb"}]
set corners {SS FF}

# LIMITS
# A limit may be tightened by its environment variable, never loosened.
set limits [dict create insertion_ps 350 skew_ps 80 port_slack_ps 0 spare_inside_ps 0]
foreach {name variable} {insertion_ps INSERTION_LIMIT_PS skew_ps SKEW_LIMIT_PS port_slack_ps PORT_SLACK_LIMIT_PS
    spare_inside_ps SPARE_INSIDE_LIMIT_PS} {
  if {![info exists ::env($variable)]} continue
  set value $::env($variable)
  set numeric [string is double -strict $value]
  if {!$numeric || ($name in {port_slack_ps spare_inside_ps} ? $value < [dict get $limits $name] : $value > [dict get $limits $name])} {
    puts "ERROR $variable=$value is no tightening of the specification's [dict get $limits $name]"
    exit 1
  }
  dict set limits $name $value
}

# ONE SESSION A CORNER
# Liberty views of two corners in one session mix their clock latencies, so each corner is timed in an
# openroad session of its own, and this session only gathers the verdicts.
if {![info exists ::env(REPORT_CORNER)]} {
  set failed 0
  foreach corner $corners {
    set ::env(REPORT_CORNER) $corner
    if {[catch {exec openroad -no_init -exit -threads $thread_count [info script] >@ stdout 2>@ stderr}]} {
      set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? "exit status [lindex $::errorCode 2]" : $::errorCode}]
      puts "FAIL $corner session: $status"
      set failed 1
    }
  }
  unset ::env(REPORT_CORNER)
  puts [expr {$failed ? "CLOCK AND PORT REPORT FAIL" : "CLOCK AND PORT REPORT PASS"}]
  exit $failed
}

# CORNER SESSION
set corner $::env(REPORT_CORNER)
if {$corner ni $corners} {
  puts "ERROR REPORT_CORNER=$corner is none of $corners"
  exit 1
}
if {![file exists $database]} {
  puts "ERROR $corner: no database $database"
  exit 1
}
source flow/session.tcl
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs $corner] [macro_libs]] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_constraints
set_layers

# PARASITICS
# A routed database is extracted. One that is only placed is estimated, with clock wires on M5 as the
# tree was built.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [file dirname $database] clock_and_ports_$corner.spef]
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
puts "$corner: [file tail $database], [expr {$routed ? "extracted" : "estimated"}] parasitics"

set failed 0
proc figure {name value limit pass {note ""}} {
  global corner failed
  if {!$pass} {
    set failed 1
  }
  puts [format "%s %-28s %9s  limit %5s  %s%s" $corner $name $value $limit [expr {$pass ? "PASS" : "FAIL"}] $note]
}

# CLOCK SINKS
# Sinks are the register and SRAM clock pins. Clock gates are no sinks. A sink's latency is the mean of its
# early and late arrival, so the corner's derates cancel.
set sinks [lmap pin [all_registers -clock_pins] {
  expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}
}]
set sink_names [lmap pin $sinks { get_full_name $pin }]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set pin [get_pins -quiet [list [$inst getName]/[[$term getMTerm] getName]]]
    if {[llength $pin] && [$term isInputSignal] && [sta::is_clock $pin] && [get_full_name $pin] ni $sink_names} {
      lappend sinks $pin
    }
  }
}

# INSERTION DELAY AND SKEW
worst_slack -max
set latencies [dict create]
set spare_latencies [dict create]
set flop_latencies [dict create]
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[regexp {^spare_[0-9]+_SDFH_[0-9]+$} [get_full_name $cell]] ? "spare" :
    [[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "macro" : "flop"}]
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 4] ne "^" || ![string match "(clock prop)" [lrange [$path tag] 5 6]]} continue
      dict lappend times [lindex [$path tag] 3] [$path arrival]
    }
    $paths finish
  }
  dict for {clock arrivals} $times {
    set latency [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 * 1e12}]
    dict lappend latencies $clock $latency
    if {$kind eq "spare"} {
      dict lappend spare_latencies $clock $latency
    } elseif {$kind eq "flop"} {
      dict lappend flop_latencies $clock $latency
    }
  }
}
foreach clock {clk pclk} {
  if {![dict exists $latencies $clock]} {
    figure "$clock insertion_ps" missing [dict get $limits insertion_ps] 0 "  (no propagated clock at any sink)"
    figure "$clock skew_ps" missing [dict get $limits skew_ps] 0
    continue
  }
  set values [dict get $latencies $clock]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set skew [expr {$latest - $earliest}]
  figure "$clock insertion_ps" [format %.1f $latest] [dict get $limits insertion_ps] \
    [expr {$latest <= [dict get $limits insertion_ps]}] "  ([llength $values] sinks, earliest [format %.1f $earliest])"
  figure "$clock skew_ps" [format %.1f $skew] [dict get $limits skew_ps] [expr {$skew <= [dict get $limits skew_ps]}]

  # Spare flops inside the spread of the other flops, by the margin to its nearer end
  if {![dict exists $spare_latencies $clock] || ![dict exists $flop_latencies $clock]} {
    figure "$clock spare_inside_ps" missing [dict get $limits spare_inside_ps] 0 "  (no spare flop or no other flop)"
    continue
  }
  set spares [dict get $spare_latencies $clock]
  set flops [dict get $flop_latencies $clock]
  set flop_latest [tcl::mathfunc::max {*}$flops]
  set flop_earliest [tcl::mathfunc::min {*}$flops]
  set spare_latest [tcl::mathfunc::max {*}$spares]
  set spare_earliest [tcl::mathfunc::min {*}$spares]
  set inside [expr {min($flop_latest - $spare_latest, $spare_earliest - $flop_earliest)}]
  figure "$clock spare_inside_ps" [format %.1f $inside] [dict get $limits spare_inside_ps] \
    [expr {$inside >= [dict get $limits spare_inside_ps]}] [format "  (%d spare flops from %.1f to %.1f, other flops from %.1f to %.1f)" \
    [llength $spares] $spare_earliest $spare_latest $flop_earliest $flop_latest]
}

# REGISTER FILE PORTS
# Read ports end at the operand flops that they load: each lane's own port at that lane's operand flops,
# B0 at the cross-lane sum's y operand and B1 at every lane's broadcast operand. A write port ends at the
# entries that it loads, by the one writer that each entry has, and at the port's data flops, which are
# the registers that feed those entries.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [string map {\\ ""} [get_full_name $cell]] $cell
}

proc data_pins {names} {
  global registers
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins -quiet -of_objects [dict get $registers $name] -filter "direction == input && name == D"]
  }
  return $pins
}

proc registers_like {pattern} {
  global registers
  return [lsort [lmap name [dict keys $registers] { expr {[regexp $pattern $name] ? $name : [continue]} }]]
}

set ports [dict create]
set lanes [lsort -integer -unique [lmap name [dict keys $registers] {
  expr {[regexp {^g_lane\[(\d+)\]\.} $name -> lane] ? $lane : [continue]}
}]]
if {![llength $lanes]} {
  figure "lanes" missing "-" 0 "  (no register under g_lane)"
}
foreach lane $lanes {
  dict set ports own_$lane [data_pins [registers_like "^g_lane\\\[$lane\\\]\\.lane_datapath\\.own_operand_q\\\[\\d+\\\]\$"]]
}
dict set ports broadcast_y [data_pins [registers_like {^cross_sum\.y_operand_q\[\d+\]$}]]
dict set ports broadcast_e [data_pins [registers_like {^g_lane\[\d+\]\.lane_datapath\.broadcast_operand_q\[\d+\]$}]]

proc writer {entry} {
  if {$entry < 16} {
    return [expr {$entry % 3}]
  }
  return [expr {$entry < 20 || $entry == 28 ? 1 : ($entry < 24 ? 2 : 0)}]
}

set entry_names [registers_like {^regfile\.entry_q\[\d+\]\[\d+\]$}]
foreach port {0 1 2} {
  set entries [lmap name $entry_names {
    regexp {^regfile\.entry_q\[(\d+)\]} $name -> entry
    expr {[writer $entry] == $port ? $name : [continue]}
  }]
  set entry_pins [data_pins $entries]
  set feeders {}
  if {[llength $entry_pins]} {
    foreach cell [get_fanin -to $entry_pins -flat -startpoints_only -only_cells] {
      set name [string map {\\ ""} [get_full_name $cell]]
      if {[dict exists $registers $name] && $name ni $entries} {
        lappend feeders $name
      }
    }
  }
  dict set ports write_$port [concat $entry_pins [data_pins [lsort -unique $feeders]]]
  puts [format "%s write_%d: %d entry bits, %d data flops" $corner $port [llength $entry_pins] [llength [lsort -unique $feeders]]]
}

# Unconstrained endpoints report a huge slack, which counts as no figure.
set limit [dict get $limits port_slack_ps]
dict for {port pins} $ports {
  foreach {check property} {setup slack_max hold slack_min} {
    set worst ""
    foreach pin $pins {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {![llength $pins]} {
      figure "$port ${check}_slack_ps" missing $limit 0 "  (no endpoints)"
    } elseif {$worst eq ""} {
      figure "$port ${check}_slack_ps" missing $limit 0 "  ([llength $pins] endpoints, none timed)"
    } else {
      figure "$port ${check}_slack_ps" [format %.1f $worst] $limit [expr {$worst >= $limit}] "  ([llength $pins] endpoints)"
    }
  }
}

exit $failed
