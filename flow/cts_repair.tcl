source flow/setup.tcl
source flow/session.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage tree

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_tree "tree"

# ELECTRICAL REPAIR
# The chains restitched by leaf make long hops between leaves, which get their buffers here. Long nets of
# many loads, such as the scan_en leaves, read about twice the placement estimate's slew once extracted,
# so the repair keeps a margin.
repair_design -slew_margin 20 -cap_margin 10

# SETUP REPAIR
# REPAIR_ITERATIONS bounds the optimizer's moves for a trial run on a database whose timing is still open.
set repair_limit {}
if {[info exists ::env(REPAIR_ITERATIONS)]} {
  set repair_limit [list -max_iterations $::env(REPAIR_ITERATIONS)]
}
# The margin is for the routed wires, which cost run E about 15 ps, and lets the repair move more cells to
# SLVT, of which the routed block used 5.7% against the 25% allowed.
repair_timing -setup -setup_margin 20 -repair_tns 100 {*}$repair_limit

# HOLD REPAIR
# Hold is repaired with 10 ps to spare at both corners, for the routed parasitics and for flat timing at
# the top level. Most of it lands on the SRAM inputs, which need about 50 ps at the fast corner.
# The kit's hold buffers are barred with the other weak cells, but give several times the delay of a
# BUFx2 in about its area. They are freed for this repair alone.
set cells_before [llength [$block getInsts]]
unset_dont_use [get_lib_cells $hold_buffer_cells]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells $hold_buffer_cells]
puts "hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# TRUNK RULE
# Nets of the tree that drive only buffers and gates form the trunk, which routes at twice the spacing of
# each clock layer. The width stays the layer's own, because M4 to M7 allow rectangles only and every
# joint of a wide wire with a via or a normal wire broke that rule (about 12,000 markers on a trial route).
set ndr_widths {}
set ndr_spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend ndr_widths $name [ord::dbu_to_microns [$layer getWidth]]
  lappend ndr_spacings $name [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $ndr_widths -spacing $ndr_spacings
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {![llength $loads]} continue
  set inner 1
  foreach term $loads {
    if {![regexp {^(BUF|ICG)} [[[$term getInst] getMaster] getName]]} {
      set inner 0
      break
    }
  }
  if {$inner} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "$trunk trunk nets on the double rule"

# CHECKS
check_constraints
check_supplies
check_macros
save_stage cts
estimate_parasitics -placement
report_tree "cts"
report_stage cts
