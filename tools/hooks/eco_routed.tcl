# Repair on the ECO round's own routing: slew limits and hold ends that the new wires
# broke, and the setup that they took back, aimed at the round's own setup margin,
# routed and extracted again in up to two rounds; a round that makes things worse is
# undone.
repair_routed_timing -rounds 2 -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -hold_args {-hold_missed_only} -skip_layers \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $drc_file -verbose 1]
