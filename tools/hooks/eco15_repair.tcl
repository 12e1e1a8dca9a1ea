# Repair on extracted parasitics after release 1.5's turn-limit mend, in rounds that are routed and
# extracted again; a round that makes things worse is undone. Hold repair pads only the ends under
# its margin, since padding ends that meet it narrowly took 2,206 buffers on this layout. Registers
# keep their size: the first round upsized the counters of window entry 0 for the paths they launch,
# and the larger scan flop's setup time cost their own inputs 5 ps, which the sign-off reads closer
# than these wires do.
set kept_registers {}
foreach inst [get_cells -hierarchical * -filter "is_sequential == true"] {
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  if {$db_inst ne "NULL" && ![$db_inst isDoNotTouch]} { lappend kept_registers $inst }
}
set_dont_touch $kept_registers
repair_routed_timing -rounds 4 -setup_margin $eco1_setup_margin -hold_margin $eco1_hold_margin \
  -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
unset_dont_touch $kept_registers
puts "repair: [llength $kept_registers] registers kept their size"
