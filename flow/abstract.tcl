# Hand-off views: the LEF abstract and the timing model of one corner (VIEW_CORNER)

source flow/settings.tcl

set corner [setting_from_env VIEW_CORNER slow]
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final.odb

# One corner per session: with several loaded, the fast model took the slow corner's
# clock-to-output delays, which hides hold misses at the top.
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "no libraries for the corner $corner" }
}
define_corners $corner
foreach lib [concat $libs $macro_libs] { read_liberty -corner $corner $lib }
source $platform_dir/setRC.tcl
read_spef -corner $corner $build_dir/final.spef

# The constraints are copied without their set_driving_cell lines, which would count
# the port driver into every arc of the model.
set sdc_dir $view_dir/constraints_$corner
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
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -corner $corner -library_name zfsq_$corner -cell_name zfsq $view_dir/zfsq_$corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/zfsq.lef
