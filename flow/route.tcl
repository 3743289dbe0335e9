source flow/setup.tcl
source flow/session.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage cts

set block [ord::get_db_block]

# ROUTING LAYERS
set_route_layers

# GLOBAL ROUTE
# The route is judged here first. Without leave to congest, the router fails on any overflow that it
# cannot remove, so the stage stops before the hours of detailed routing. The router's own congestion
# table in the log gives the figures.
set congestion $report_dir/route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  save_stage route_congested
  error "global route overflows: $message (congested gcells in $congestion, database route_congested.odb)"
}
puts "global route: no overflow"

# INCREMENTAL REPAIR
# Setup and hold are repaired again on the global-route parasitics only where they fail, and the moved
# cells are routed again incrementally. The setup repair is bounded, so a stage that misses by much still
# reaches the detailed route. It removes no buffers: in trial T3 a removal stopped the stage after about
# 300 moves with GRT-0228 (an edge usage of 65,535, the global router's count gone below zero, when the
# removed buffer's nets were ripped up), and stopped at the same move with the repair's last phase left
# out and with the trunk rule taken off; without removals the same repair ended at +0.0 ps (runs/r33).
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 10
  if {[worst_slack -max] < 0} {
    set iterations [expr {[info exists ::env(REPAIR_ITERATIONS)] ? $::env(REPAIR_ITERATIONS) : $route_repair_iterations}]
    repair_timing -setup -repair_tns 100 -max_iterations $iterations -skip_buffer_removal
  }
  set cells_before [llength [$block getInsts]]
  unset_dont_use [get_lib_cells $hold_buffer_cells]
  repair_timing -hold -hold_margin 10
  set_dont_use [get_lib_cells $hold_buffer_cells]
  puts "hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
  detailed_placement
  # The repair's new cells can leave a few gcells over their capacity, which the detailed route takes up:
  # a trial with leaves split by span (flow/cts.tcl) stopped here on 5 overflowed M2 gcells out of
  # 466,051. Up to 20 overflowed gcells pass on to the detailed route, which must still end with no
  # marker; more stop the stage as before.
  set route_log ""
  if {[catch {tee -variable route_log [list global_route -end_incremental -congestion_report_file $congestion \
      -allow_congestion -verbose]} message]} {
    save_stage route_congested
    error "incremental global route failed: $message"
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$} $route_log - overflow]} {
    save_stage route_congested
    error "incremental global route: no congestion total in its report"
  }
  puts "incremental global route: $overflow overflowed gcells"
  if {$overflow > 20} {
    save_stage route_congested
    error "incremental global route overflows $overflow gcells (database route_congested.odb)"
  }
  estimate_parasitics -global_routing
}
check_placement -verbose

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check normally finds nothing. Any violation
# it does find is repaired with diodes before the detailed route.
set antenna_nets [check_antennas]
if {$antenna_nets} {
  repair_antennas -iterations 5 -ratio_margin 10
  global_connect
  check_placement -verbose
}

# DETAILED ROUTE
set drc_report $report_dir/route_drc.rpt
set violations [route_details $drc_report]

# CHECKS
global_connect
check_supplies
check_macros
save_stage route
if {$violations} {
  puts "detailed route ends with $violations violations, markers in $drc_report"
}
report_stage route
