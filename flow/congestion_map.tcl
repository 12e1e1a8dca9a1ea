# Congestion map of the placed design (openroad with QT_QPA_PLATFORM=offscreen)

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/place.def
set_routing_layers -signal $signal_layers
global_route -allow_congestion

set image [file normalize $build_dir/place_congestion.png]
gui::show [list apply {{image} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::fit
  save_image -resolution 0.25 $image
}} $image] false
