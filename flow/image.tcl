source flow/setup.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "placed"}]
read_db $build_dir/$stage.odb

# The image needs the die as its area, because without it the writer fails (GUI-0078).
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

if {$stage eq "placed"} {
  # PLACEMENT
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -width 1600 $build_dir/placed.png

  # CONGESTION
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -area $area -width 1600 $build_dir/placed_congestion.png

  # README PICTURE
  # Cells are too small to draw at this width, so the picture shows their routing demand.
  save_image -area $area -width 800 $build_dir/layout.png
} else {
  # ROUTED LAYOUT
  # Signal wires on M2 to M7 over the macros, with the supply straps and fill left out, so that the
  # macros, the channels and the wiring density show.
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -width 1600 $build_dir/${stage}.png
  save_image -area $area -width 800 $build_dir/layout.png
}
exit
