# Congestion of the placed design, by a trial global route that is not kept

source flow/settings.tcl

read_db $build_dir/place.odb
source flow/views.tcl
source flow/constraints.tcl
set_routing_layers -signal $signal_layers

global_route -congestion_report_file $build_dir/place_congestion.rpt -allow_congestion -verbose
