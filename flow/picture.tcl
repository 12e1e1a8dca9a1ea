# Layout picture of a stage's DEF (openroad with QT_QPA_PLATFORM=offscreen)

source flow/settings.tcl

set stage [setting_from_env PICTURE_STAGE place]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/$stage.def

# the supply straps on M9 over the cells; a routed stage shows its signal layers too
set layers {M9}
if {$stage ne "place"} { set layers {M2 M3 M4 M5 M6 M7 M9} }

set image [file normalize $build_dir/$stage.png]
gui::show [list apply {{image layers} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer $layers { gui::set_display_controls "Layers/$layer" visible true }
  gui::set_display_controls "Instances/*" visible true
  gui::fit
  save_image -resolution 0.25 $image
}} $image $layers] false
