source flow/setup.tcl
source flow/session.tcl
source flow/report.tcl
open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry supply only, and the modem's grid feeds the block on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# The M9 pairs count from the east edge, so that the soft pair's channel, which stands a fixed distance
# from that edge, keeps its own strap pair and bump on any outline. The first pair moves east of the
# west edge by what is left over, 4.0 um at 226.8 um wide.
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set strap_pitch 21.6
set east_offset 6.8
set west_offset [expr {round(1000 * fmod($die_width - $east_offset, $strap_pitch)) / 1000.0}]
if {$west_offset < 1.6} {
  set west_offset [expr {$west_offset + $strap_pitch}]
}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset $west_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen stacks the M6 to M7 and M8 to M9 cuts closer than the spacing rule allows, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# The SRAM supply pins are horizontal M4 bars across the macro, so vertical M5 straps over them join the
# core grid at M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_macros
save_stage pdn
