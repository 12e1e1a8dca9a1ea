# Floorplan stage: outline, macros, taps, power grid and pins

source flow/settings.tcl
source flow/settings/floorplan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
source flow/views.tcl
read_verilog $netlist
link_design $design
source flow/constraints.tcl

# The outline is fixed; the cell and macro area only gives the expected utilization.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isBlock]} {
    foreach {plain scan} $scan_twins {
      if {[string match ${plain}_* $name]} {
        set master [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
        break
      }
    }
  }
  set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_master $found }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
puts [format "Outline: core %d rows of %d sites, %.0f um2 of cells with scan twins and macros, %.1f%% before taps" \
  $core_rows $core_sites $used_area [expr {100.0 * $used_area / ($core_rows * $row_height * $core_sites * $site_width)}]]

initialize_floorplan -rows $core_rows -sites $core_sites -core_space $core_margin -site $site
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
