# deliberate test bug: every spare tie and revision partner loses its output net, as they were drawn
# before the loadless-tie fix. The floorplan check must fail spares.cells and spares.revision_ties.
set block [ord::get_db_block]
set opened 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+_TIE(HI|LO)_[0-9]+|revision_partner_[0-9]+)$} [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    $net setDoNotTouch 0
    $term disconnect
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
    incr opened
  }
  $inst setDoNotTouch 1
}
puts "opened $opened tie outputs"
