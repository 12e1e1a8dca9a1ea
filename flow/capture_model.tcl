# Timing model of the scan capture mode at one corner (VIEW_CORNER)

source flow/settings.tcl

set corner [setting_from_env VIEW_CORNER slow]
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final.odb

# one corner per session, as for the functional models
set typical_libs [setting_from_env KIT_TYPICAL_LIBS [lsort [glob -nocomplain $kit_dir/lib/asap7sc7p5t_*_TT.lib]]]
switch $corner {
  slow { set libs $slow_libs }
  typical { set libs $typical_libs }
  fast { set libs $fast_libs }
  default { error "no libraries for the corner $corner" }
}
if {![llength $libs]} { error "no libraries found for the corner $corner" }
define_corners $corner
foreach lib [concat $libs $macro_libs] { read_liberty -corner $corner $lib }
source $platform_dir/setRC.tcl
read_spef -corner $corner $build_dir/final.spef

# The constraints are copied without their set_driving_cell lines, which would count the port
# driver into every arc of the model.
set sdc_dir $view_dir/capture_constraints_$corner
file mkdir $sdc_dir
foreach file [glob constraints/*.sdc] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set handle [open $sdc_dir/[file tail $file] w]
  puts -nonewline $handle [regsub -all -line {^\s*set_driving_cell\M.*$} $text {}]
  close $handle
}
set ::clock_tree_built 1
read_sdc $sdc_dir/capture.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach clock {core_clk reg_clk} {
  puts "mean clock arrival $clock [format %.1f [mean_clock_arrival $clock]]"
}

write_timing_model -corner $corner -library_name zfsq_capture_$corner -cell_name zfsq \
  $view_dir/zfsq_capture_$corner.lib
