# Finishing stage: fill, final checks, and the layout, netlist and parasitics out

source flow/settings.tcl
source flow/settings/route.tcl

read_db $build_dir/eco.odb
source flow/views.tcl

# Fill every gap in the rows; the taps stay where the floorplan put them.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set antenna_violations [check_antennas -report_file $build_dir/final_antennas.rpt]
if {$antenna_violations > 0} { error "$antenna_violations antenna violations on the final layout" }

# layout and netlist; sign-off reads a netlist without the fill
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# parasitics and timing at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
