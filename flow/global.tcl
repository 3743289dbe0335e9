source flow/setup.tcl
source flow/session.tcl
source flow/report.tcl
source flow/scan.tcl
source flow/spares.tcl
open_stage pdn

# SCAN FLOPS
replace_scan_flops
open_gates_in_shift
global_connect
check_supplies

# PORT BUFFERS
# Synthesis buffers go, so timing-driven placement buffers from scratch, and every port gets its own buffer.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# SPARE CELLS
# Placed once the logic has found its place, so that the control groups follow it and each spare flop
# finds registers to share its clock with. They join the chains below like any other flop.
insert_spares
insert_revision_partners
# A cluster can overlap a macro's keep-out, and legalization then moves its cells up to 10 um. The clocks
# are decided on legal sites.
detailed_placement
assign_spare_flop_clocks

# SCAN CHAINS
stitch_scan_chains
global_connect

# LEGAL PLACEMENT
# The stage ends legal, so its database shows taps, keep-outs and chains as the rows hold them.
detailed_placement

report_spare_reach $report_dir/spare_reach_global.txt
write_spare_list $report_dir/spare_cells.csv

# CHECKS
check_constraints
check_supplies
check_macros
save_stage global
report_stage global
