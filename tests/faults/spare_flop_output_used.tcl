# deliberate test bug: an unused spare flop's output also drives the input of a spare inverter of its
# cluster, a pin other than a scan input. The floorplan check must fail spares.cells on that flop.
set block [ord::get_db_block]
set flop [$block findInst spare_05_SDFH_0]
set inverter [$block findInst spare_05_INV_0]
set qn [[$flop findITerm QN] getNet]
set input [$inverter findITerm A]
$inverter setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $qn
puts "spare_05_INV_0/A moved onto [$qn getName]"
