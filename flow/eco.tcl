# ECO round on the routed design: the last timing and limit violations, repaired on
# extracted wires, with the cells that stand kept in place

source flow/settings.tcl
source flow/settings/route.tcl

read_db $build_dir/route.odb
source flow/views.tcl
set_routing_layers -signal $signal_layers
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }

proc extract_and_time {name} {
  upvar #0 build_dir build_dir platform_dir platform_dir
  if {[catch { extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules } message]} {
    error "no extraction of the routed design, whose shorts are in route_drc.rpt: $message"
  }
  write_spef $build_dir/$name.spef
  read_spef -corner slow $build_dir/$name.spef
  read_spef -corner fast $build_dir/$name.spef
}

extract_and_time eco_before
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

proc report_eco_timing {} {
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts "ECO, before:"
report_eco_timing

# masters before the repair, to tell new and resized cells from those that stand
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental

# Sign-off holds the scan enable tree to the slew limits in every mode, although the
# constraints hold scan_en constant, so its case is lifted while limits are repaired.
unset_case_analysis [get_ports scan_en]
repair_design
source flow/constraints.tcl
set_propagated_clock [all_clocks]

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Cells that stand are locked while the new and resized ones are legalized, so that
# only these move and only their nets are routed again.
set changed_nets {}
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "ECO: $changed cells new or changed, [dict size $changed_nets] nets to route again"
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set drc_file $build_dir/eco_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set handle [open $drc_file]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "ECO: $violations routing violations left"

write_db $build_dir/eco.odb

extract_and_time eco_after
puts "ECO, after:"
report_eco_timing
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
