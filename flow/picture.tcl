# Layout picture of a stage's DEF (openroad with QT_QPA_PLATFORM=offscreen)

source flow/settings.tcl

set stage [setting_from_env PICTURE_STAGE place]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/$stage.def

set image [file normalize $build_dir/$stage.png]
gui::show [list apply {{image} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M9" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::fit
  save_image -resolution 0.25 $image
}} $image] false
