source flow/setup.tcl
source flow/session.tcl
source flow/names.tcl
source flow/report.tcl
source flow/clock.tcl
set ::clock_tree_built 1
lassign [eco_round] eco_round eco_from eco_to
open_stage $eco_from
name_nets_apart

# The detailed route runs in sessions of its own (flow/eco_route.tcl), from the database and the figures
# that this session leaves. A round's earlier files go first, so that a stale one is never routed.
set state_file $build_dir/${eco_to}_state.tcl
foreach name [list $state_file $build_dir/${eco_to}_unrouted.odb $build_dir/${eco_to}_blocked.txt] {
  file delete $name
}
proc write_state {values} {
  global state_file
  set file [open $state_file w]
  puts $file "# Written by flow/eco_apply.tcl for flow/eco_route.tcl."
  dict for {name value} $values {
    puts $file [list set $name $value]
  }
  close $file
}

set block [ord::get_db_block]
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}

# ROUTING LAYERS
set_route_layers

# EXTRACTED PARASITICS
# The placement estimate comes first only to give the resizer its Steiner trees for the nets that it
# changes. The SPEF then replaces it on every net.
proc read_extracted {spef} {
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
set spef $build_dir/${eco_to}_before.spef
read_extracted $spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set tns_before [total_negative_slack -max]

# The pins of every signal net, with each cell's place and footprint. A threshold twin shares footprint
# and pins with its cell, so a threshold swap leaves the net's wires valid.
proc net_pins {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [string map {_75t_SL _75t_L} [[$inst getMaster] getName]]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set footprint [string map {_75t_SL _75t_L} [[$inst getMaster] getName]]
    dict set places $inst [list [$inst getName] $footprint {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

set nets_before [net_pins]
set places_before [cell_places]
set cells_before [llength [$block getInsts]]

# The incremental global route starts before the first edit, so that it routes every net that the
# stage adds or changes. Started after the clock step, as in run H's second ECO, it left the two nets
# from the last padding buffers to their registers without guides, and the detailed route left them
# unrouted with 0 markers (sign-off routing and lvs: 2 nets open).
global_route -start_incremental

# CLOCK SKEW
# The tree stage pads early branches on the placement estimate, and on the routed wires the extremes move:
# run F's tree read 64.5 ps of skew at the slow corner and its routed block 87.8 ps, against the 80 ps
# limit, with one register hung on an upper level 10 ps before every other sink. One round of the same
# padding on the extracted parasitics brings each branch and register that ends more than the target
# before the latest sink back into the window. The padded clock nets are routed again with the rest.
# Before that, a clock buffer still on LVT whose sinks all end more than 35 ps after the mean sink moves to
# its SLVT twin, which keeps its footprint and wires. In run F seven staging registers sat under one such
# leaf, 51.2 ps after the mean against the port skew limit of 44.45 ps, while their neighbours' SLVT leaves
# ended about 15 ps earlier. The nets and places above are taken before this step, so that the padding
# buffers count as new cells, which the legalization moves onto the rows. Taken after it, as in run H's
# first ECO, the buffers were locked where they were put and failed the placement check (DPL-0033).
set eco_skew_target 70
set eco_late_margin 35

# CLOCK PIN SLEW
# A register clock pin whose slew at the slow corner is over 50 ps, against the specification's 60 ps at
# TT, moves to the sibling leaf whose driver is nearest: a buffer on the same input net as its own
# driver, so that the pin keeps its gating and about its latency. In run H two staging registers sat
# 36 um from the rest of their leaf, at 108.7 ps at SS (105.4 ps at TT in the sign-off), with a sibling
# leaf's driver 4 um away. A new buffer at such pins, driven from the leaf's input net, was tried first
# (run H3): the rerouted input net took 28 fF more wire, the leaf beside it 102 ps, and hold fell to
# -60.4 ps. A pin with no sibling nearer than its own driver stays, and is named.
set eco_clock_slew 50
set clock_moved 0
worst_slack -max
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property $pin slew_max] <= $eco_clock_slew} continue
  set term [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
  lassign [$term getAvgXY] found x y
  set driver [[$term getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "clock: [get_full_name $pin] is not driven by a buffer and stays"
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set best $driver
  set best_distance [expr {abs($dx - $x) + abs($dy - $y)}]
  foreach sibling [[[[$driver getInst] findITerm A] getNet] getITerms] {
    set inst [$sibling getInst]
    if {![$sibling isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    lassign [$output getAvgXY] found sx sy
    if {abs($sx - $x) + abs($sy - $y) < $best_distance} {
      set best $output
      set best_distance [expr {abs($sx - $x) + abs($sy - $y)}]
    }
  }
  if {$best eq $driver} {
    puts "clock: [get_full_name $pin] has no sibling leaf nearer than its own and stays"
    continue
  }
  $term disconnect
  $term connect [$best getNet]
  incr clock_moved
}
puts "clock: $clock_moved register clock pins over $eco_clock_slew ps at the slow corner moved to a nearer sibling leaf"
set late_swapped 0
for {set round 0} {$round < 3} {incr round} {
  set latencies [slow_latencies clk]
  set values [dict values $latencies]
  set threshold [expr {[::tcl::mathop::+ {*}$values] / [llength $values] + $eco_late_margin}]
  set swapped 0
  dict for {cell sinks} [sinks_below $latencies {/BUF.*_ASAP7_75t_L$}] {
    if {[tcl::mathfunc::min {*}[lmap sink $sinks { dict get $latencies $sink }]] <= $threshold} continue
    $cell swapMaster [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} [[$cell getMaster] getName]]]
    incr swapped
  }
  incr late_swapped $swapped
  if {!$swapped} break
}
puts "clock: $late_swapped late clock buffers moved to SLVT"
set latencies [slow_latencies clk]
set latest [tcl::mathfunc::max {*}[dict values $latencies]]
set skew_before [expr {$latest - [tcl::mathfunc::min {*}[dict values $latencies]]}]
set clock_padded 0
if {$skew_before > $eco_skew_target} {
  set clock_padded [pad_early_sinks $latencies [expr {$latest - $eco_skew_target}]]
}
puts [format "clock: skew %.1f ps at the slow corner, %d early branches and registers padded" $skew_before $clock_padded]
if {$clock_padded} {
  set latencies [slow_latencies clk]
  set values [dict values $latencies]
  puts [format "clock: skew %.1f ps at the slow corner after padding, the new nets estimated" \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_before >= 0 && $hold_before >= 0 && !$electrical_before && !$clock_padded && !$late_swapped && !$clock_moved} {
  save_stage $eco_to
  write_state [dict create eco_repaired 0]
  puts "eco: nothing to repair"
  exit
}

# SETUP MARGIN
# A round that repairs anything is routed again, and the route moves the slack of the repaired paths by a
# few ps either way: run S's first round repaired setup to +7.1 ps and read -0.7 ps once routed, with 5 ps
# of margin left after the swaps. Setup is therefore repaired to 5 ps.
set eco_setup_margin 5

# THRESHOLD SWAPS
# Each round moves every LVT cell on the worst paths under the margin to its SLVT twin, launch registers
# included, which the resizer leaves alone because scan flops are kept from its use. The wires stay valid.
# Spare flops on shift paths stay as they are, because no repair of the base may size a spare.
set swap_rounds 8
set swap_paths 500
for {set round 0} {$round < $swap_rounds && [worst_slack -max] < $eco_setup_margin} {incr round} {
  set moved 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count $swap_paths -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    foreach pin [[$path_end path] pins] {
      set cells [get_cells -of_objects $pin]
      if {[llength $cells] != 1 || [catch {sta::sta_to_db_inst $cells} inst] || [string match spare_* [$inst getName]]} continue
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $name] || [sta::is_clock [get_pins [get_full_name $pin]]]} continue
      set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} $name]]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr moved
    }
  }
  puts [format "swap round %d: %d cells to SLVT, setup WNS %.1f ps" $round $moved [worst_slack -max]]
  if {!$moved} break
}

# Swaps made outside the resizer leave it with nets marked for estimation, and its repair refuses to start
# (EST-0104). No wire changed, so the same parasitics are read again.
read_extracted $spef

# TRANSITION AND CAPACITANCE
# The route stage repairs slew and capacitance on the global route's estimate, and nothing looked at them
# again on the extracted wires. In the closing run at 8c05a42 the detailed route of net13796 (a BUFx10 to
# 89 loads across the staging word, the select of reest's partial sum) read 311.7 ps at its far loads at
# the slow corner and 328.2 ps at the fast corner, against the Liberty's 320 ps, and the sign-off
# electrical check failed on 33 pins. A stronger driver leaves it at 321 ps, because the wire is what is
# slow; the resizer's design repair on the extracted parasitics splits the net with one buffer. Its
# margins are smaller than the route stage's, since the parasitics here are extracted, not estimated.
est::check_parasitics
repair_design -slew_margin 10 -cap_margin 10
puts [format "electrical: %d max slew and %d max capacitance violations left on the extracted parasitics" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# REPAIR
# repair_timing on a routed database takes its buffer trees from the global routes, but in a new session
# the router holds routes only for the nets that it has routed again. An untouched net then gives an empty
# tree, and where a load shares the driver's gcell the repair stops with RSZ-0074. The resizer's setup
# repair is therefore called with the placement source kept: the nets that it changes are estimated on
# Steiner trees, the rest keep their extracted parasitics. Its arguments are the margin, the share of
# failing endpoints, passes, iterations, repairs a pass, footprint matching, verbosity, move sequence,
# phases and the eight move switches, of which only buffer removal is barred. In run V's first round the
# repair removed a buffer of the scan_en tree that the route stage had put in, which left one buffer
# with 138 test enables of the APB domain (161.8 fF); on the estimate that was faster, and once routed
# those pins read 231.6 ps of slew and setup -44.3 ps. Hold buffers go in at the failing pins.
set repair_iterations 300
if {[worst_slack -max] < $eco_setup_margin} {
  est::check_parasitics
  rsz::repair_setup [sta::time_ui_sta $eco_setup_margin] 1.0 10000 $repair_iterations 1 0 0 "" "" 0 0 0 0 1 0 0 0
}
# The hold margin covers what the estimate of the new nets misses. In run H's first ECO a register padded
# by the clock step read 5.1 ps of hold slack on the estimate and -3.7 ps once extracted, behind a port
# input with no minimum delay, so 5 ps was too little. At 15 ps the repair inserted 1,032 buffers and the
# detailed route stopped on DRT-1231 (a scan enable pin without access point), so the margin is 10 ps,
# that of the tree and route stages.
repair_timing -hold -hold_margin 10
# The resizer times the nets that it changes on Steiner estimates, which can read more capacitance than
# the routed wires. In trial E's second round a hold buffer on a neighbouring branch put 17.1 fF on the
# output of soft_writer.soft_write_data[3] in the estimate, against 10.8 fF routed, so the repair read
# soft0.macro/wd_in[3] at +10.5 ps and left it alone, and the routed round read -2.7 ps as before. The
# extracted parasitics are therefore read again, which gives every net that still carries its routed
# wires those wires (a net that the repair changed keeps its old entry, and the reader names the pins
# that left it: STA-1651), and hold is repaired once more where it fails on them. The second pass in
# trial E inserted 4 buffers and mended the SRAM input to +16.5 ps.
suppress_message STA 1651
read_extracted $spef
puts [format "hold WNS %.1f ps on the extracted parasitics read again" [worst_slack -min]]
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 10
}
unsuppress_message STA 1651
puts [format "repaired: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] \
  [total_negative_slack -max] [worst_slack -min]]

# SLVT SHARE
lassign [slvt_share] slvt cells
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT on %d of %d cells, %.1f%%" $slvt $cells $share]
if {$share > 25} {
  error "SLVT share [format %.1f $share]% is over the specification's 25%"
}

# LEGALIZATION
# Only new and resized cells may move, so every other cell is locked while the placer runs.
set statuses [dict create]
dict for {inst place} [cell_places] {
  if {[dict exists $places_before $inst] && [dict get $places_before $inst] eq $place} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# WIRES OF THE CHANGED NETS
# The wires of a net whose pins changed, moved or changed footprint are removed, and the detailed route
# routes that net again along its new global route.
set nets_after [net_pins]
set changed 0
set changed_nets {}
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  lappend changed_nets $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
set resized 0
set places_after [cell_places]
dict for {inst place} $places_after {
  if {![dict exists $places_before $inst]} continue
  if {[lindex [dict get $places_before $inst] 1] ne [lindex $place 1]} {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "$changed nets to route again, $added cells added, $resized resized"
if {[catch {global_route -end_incremental -verbose} message]} {
  error "incremental global route overflows: $message"
}

# HAND-OVER TO THE ROUTE
write_state [dict create eco_repaired 1 setup_before $setup_before hold_before $hold_before \
  tns_before $tns_before changed_nets $changed_nets]
save_stage ${eco_to}_unrouted
puts "eco: [llength $changed_nets] changed nets saved for the detailed route in ${eco_to}_unrouted.odb"
