# Further repair in release 1.5's trim, in rounds that are routed and extracted again; a round that
# makes things worse is undone, no cell moves for shorter wires, and hold pads only ends under the margin.
repair_routed_timing -rounds $eco3_repair_rounds -more_rounds -setup_margin $eco1_setup_margin \
  -hold_margin $eco1_hold_margin -hold_args {-hold_missed_only} -repair_args {-skip_cell_moves} \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
