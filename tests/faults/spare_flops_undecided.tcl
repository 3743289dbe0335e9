# deliberate test bug: one spare flop takes the clock of a gate that synthesis made, and every other
# spare flop of clk goes under the lane gate, so that no free-running flop is left on clk. The floorplan
# check must fail spares.flop_clocks on both.
set block [ord::get_db_block]
set flop [$block findInst spare_05_SDFH_0]
lassign [$flop getLocation] flop_x flop_y
set gated ""
set best 1e30
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *_gate.gate* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {abs($x - $flop_x) + abs($y - $flop_y) < $best} {
    set best [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    set gated $inst
  }
}
set lane_net [[[$block findInst lane_gate.gate] findITerm GCLK] getNet]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_SDFH_[0-9]+$} [$inst getName]]} continue
  set term [$inst findITerm CLK]
  if {[[$term getNet] getName] ne "clk"} continue
  $term disconnect
  $term connect [expr {$inst eq $flop ? [[$gated findITerm GCLK] getNet] : $lane_net}]
}
puts "spare_05_SDFH_0 moved under [$gated getName], the other free-running clk spare flops under lane_gate.gate"
