# Placement stage: timing-driven global placement, design repair, legalisation

source flow/settings.tcl
source flow/settings/place.tcl

read_db $build_dir/scan.odb
source flow/views.tcl
source flow/constraints.tcl
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density
source flow/stitch.tcl

estimate_parasitics -placement
repair_design

# With ideal clocks the misses left are a few ps on ripple carries of the counters and
# on reset-to-ready paths, where sizing and threshold swaps are enough.
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# stop on unconstrained ports and paths, and on open supplies
with_output_to_variable setup_issues {
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops
}
if {[regexp -nocase {unconstrained|missing|no clock|loop} $setup_issues]} {
  puts $setup_issues
  error "the constraints leave paths unchecked"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/place.v

# timing at the slow corner, with derates and uncertainty from the SDC
estimate_parasitics -placement
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end
