# Release 1.3's further repair on extracted parasitics, in rounds that are routed and extracted
# again, with the rounds that laypnr adds where a miss is closing; a round that makes things worse
# is undone, and no cell is moved for shorter wires (legalization still makes room for new cells).
repair_routed_timing -rounds $eco3_repair_rounds -more_rounds -setup_margin $eco1_setup_margin \
  -hold_margin $eco1_hold_margin -repair_args {-skip_cell_moves} \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
