# Floorplan stage: outline, macros, taps, power grid and pins

source flow/settings.tcl
source flow/settings/floorplan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
source flow/views.tcl
read_verilog $netlist
link_design $design
source flow/constraints.tcl

# outline from the cell and macro area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  foreach {plain scan} $scan_twins {
    if {[string match ${plain}_* $name]} {
      set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
      set area [expr {[$twin getWidth] * double([$twin getHeight]) / $dbu / $dbu}]
      break
    }
  }
  set logic_area [expr {$logic_area + $area}]
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_master $found }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set core_area [expr {($logic_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_aspect * $rows * $row_height / $site_width))}]
puts [format "Outline: logic %.0f um2 with scan twins, macros %.0f um2, core %d rows of %d sites" \
  $logic_area $macro_area $rows $sites]

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site $site
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

source flow/macros.tcl

# Taps in every row; rows keep the halo away from the macros.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl
source flow/pins.tcl

set_routing_layers -signal $signal_layers

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
report_design_area
