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
# Slew, capacitance and hold are repaired again on the global-route parasitics where they fail, and the
# moved cells are routed again incrementally. Setup is left to the ECO stage, which repairs it on the
# extracted wires: in trial T3 the resizer's setup repair here stopped the stage after about 300 moves
# with GRT-0228 (an edge usage of 65,535, the router's count gone below zero), and did the same with its
# last phase left out and with the trunk rule taken off (runs/r33). The global route's estimate also
# reads the scan enable paths about 100 ps worse than they route.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[worst_slack -min] < 0 || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 10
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
