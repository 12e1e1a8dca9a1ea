# Routing stage: global route with timing repair at the slow and fast corners, then detailed route

source flow/settings.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

read_db $build_dir/cts.odb
source flow/views.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }

proc report_stage_timing {} {
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# global route
set congestion_file $build_dir/route_congestion.rpt
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
estimate_parasitics -global_routing
puts "Global route, before repair:"
report_stage_timing

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
puts "Global route, after repair:"
report_stage_timing
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end
write_db $build_dir/global_route.odb

# gate on overflow and slack before the long step
set overflow 0
if {[file exists $congestion_file]} {
  set handle [open $congestion_file]
  set overflow [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Global route: %d congested places, setup WNS %.1f ps at the slow corner" $overflow $setup_wns]
if {$overflow > 0 || $setup_wns < $detail_gate_wns} {
  if {[setting_from_env ROUTE_FORCE 0] != 1} {
    error "global route not ready for detailed routing (ROUTE_FORCE=1 goes on anyway)"
  }
  puts "Global route: going on to detailed routing by request"
}

# antennas, then detailed route
if {[check_antennas] > 0} { repair_antennas }
set drc_file $build_dir/route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter $detail_end_iter
source flow/reroute.tcl
set violations [route_again $drc_file "Detailed route"]
puts "Detailed route: $violations violations left"
check_antennas -report_file $build_dir/route_antennas.rpt

write_db $build_dir/route.odb

# timing on extracted wires, at each corner
# Shorts that the router left stop the extraction, and the global-route estimates
# then stand in, so that the log still shows the timing.
if {[catch { extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules } message]} {
  puts "Detailed route: no extraction ($message), timing on global-route estimates"
  estimate_parasitics -global_routing
} else {
  write_spef $build_dir/route.spef
  read_spef -corner slow $build_dir/route.spef
  read_spef -corner fast $build_dir/route.spef
}
puts "Detailed route:"
report_stage_timing
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
