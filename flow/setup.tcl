# DESIGN
set design_name pic
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pic"}]
set report_dir $build_dir/reports
set thread_count 4

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {LVT SLVT}     ;# the first gives flops, clock buffers and the synthesized logic
set macro_masters {fakeram_256x128 fakeram7_64x256}
set site_name asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set hold_buffer_cells {*/HB*xp67_ASAP7_75t_L}   ;# freed for hold repair only

# CONSTRAINTS
# SDC_FILE names another file for a trial, such as the broken copy that shows the flow stops on it.
set constraint_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/pic_func.sdc"}]

# SYNTHESIS
set clock_period 889
set logic_delay 550             ;# ABC's goal: the period less wires, derates, clock-to-output and setup
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_minimum 8       ;# smallest enable group worth a gate
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set port_load 4

# FLOORPLAN
# The outline was fixed at the RTL freeze. The floorplan stops when the synthesized cells and the macros
# no longer fit the core at the starting utilization, to the percent that the specification states it.
set die_size {220.752 157.68}
set utilization 0.52           ;# cells and macros over the core
set aspect_ratio 1.4           ;# width over height
set west_band 14
set edge_clearance 14          ;# a macro is flush with the die edge or at least this far from it
set pair_channel {tone 16 chan 32 soft 16}
set macro_halo 1.0
set channel_density 0.5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layers {M4 M5}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set top_supply_layer M9
set route_threads 12            ;# detailed routing only, pinned so that the route repeats
set route_repair_iterations 3000

# PLACEMENT
set scan_cell SDFHx1_ASAP7_75t_L
set scan_chains 16             ;# 15 on clk, the last on pclk
set unscanned_module pic_reset_sync
set place_density 0.62

# SPARE CELLS
# Counts per cluster, derived in the specification (section Spare cells). Masters are of the first flavour.
set spare_pitch 24.0            ;# grid of cluster nodes over the core
set spare_reach 23.0            ;# Manhattan, from a cell outside the channels to a node, 2 um inside the limit
set spare_tie_pins 24           ;# spare inputs on one tie
set spare_mix {NAND2x1 2 NOR2x1 2 AOI21x1 1 AOI22x1 2 OAI21x1 1 OAI22x1 1 XOR2x1 1 XNOR2x1 1 INVx1 3
  BUFx2 2 HB1xp67 1 HB2xp67 1 HB3xp67 1 HB4xp67 1 SDFHx1 1 TIEHIx1 1 TIELOx1 1}
set spare_control_mix {NAND2x1 2 NOR2x1 2 AOI21x1 1 AOI22x1 2 OAI21x1 1 INVx1 2 XOR2x1 1 SDFHx1 1}
set spare_channel_mix {INVx1 2 BUFx2 2 HB1xp67 1 HB2xp67 1 HB3xp67 1 HB4xp67 1 NAND2x1 1 NOR2x1 1}
set spare_control_units {loader seq staging apb config_sync}
set spare_control_cells 100     ;# control cells nearest a cluster that earn it the control group
set spare_pclk_flops 2          ;# spare flops on pclk in the cluster nearest the APB registers
set spare_flop_leaf 9.4         ;# joins a register's clock within this, 99% of registers to their leaf buffer
set spare_flop_move 15.0        ;# or moves next to a register within this
set spare_flop_reach 48.0       ;# every cell to a free-running spare flop of its domain, the mapper's reach
set spare_flop_channel_reach 60.0   ;# the same from a channel cell, the other functions' reach there
set spare_flop_cover 25.0       ;# any cell outside the channels to a spare flop after the moves
set spare_flop_margin 2.0       ;# kept below the three reaches above at global placement, for legalization

# LIBRARIES
proc kit_libs {corner {flavours ""}} {
  global lib_dir vt_flavours macro_masters
  if {$flavours eq ""} {
    set flavours $vt_flavours
  }
  set libs {}
  foreach vt $flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

proc macro_libs {} {
  global lib_dir macro_masters
  lmap master $macro_masters { string cat $lib_dir/$master.lib }
}

proc kit_lefs {} {
  global platform_dir tech_lef vt_flavours macro_masters
  set lefs [list $tech_lef]
  foreach vt $vt_flavours {
    set tag [string map {VT ""} $vt]
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend lefs $platform_dir/lef/$master.lef
  }
  return $lefs
}
