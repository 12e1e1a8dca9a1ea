# ECO round on the routed design: the last timing and limit violations, repaired on
# extracted wires, with the cells that stand kept in place

source flow/settings.tcl
source flow/settings/cts.tcl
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

# Threshold recovery. Repair reaches for SLVT cells first, and many of them end up on
# paths with slack to spare. Each SLVT cell, from the most slack down, goes back to RVT
# or else LVT where its worst path keeps the recovery slack. Flops keep theirs: with them
# swapped too, hold repair took 1,083 buffers instead of 322 and ended 4 ps lower. The
# footprint stays, so no pin or wire moves. The resizer's own power recovery takes back any change that lowers
# the WNS, so it does nothing while the WNS is under the margin. A swap also changes
# the load on its driver, so setup is repaired once more afterwards.
proc cell_setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction != internal"] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc cell_hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction != internal"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
set candidates {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_SL $master] || [regexp {^(SDF|DFF|ICG)} $master]} continue
  if {[[$block findInst [get_full_name $inst]] isDoNotTouch]} continue
  set slack [cell_setup_slack $inst]
  if {$slack >= $eco_recover_slack && $slack < 1e9} { lappend candidates [list $slack $inst $master] }
}
set recovered(R) 0
set recovered(L) 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry slack inst master
  set kept 0
  foreach flavour {R L} {
    set swap [get_lib_cells -quiet */[regsub {_SL$} $master _$flavour]]
    if {[llength $swap] == 0} continue
    replace_cell $inst [lindex $swap 0]
    if {[cell_setup_slack $inst] >= $eco_recover_slack} {
      incr recovered($flavour)
      set kept 1
      break
    }
  }
  if {!$kept} { replace_cell $inst [lindex [get_lib_cells */$master] 0] }
}
puts "ECO: [llength $candidates] SLVT cells with the recovery slack, $recovered(R) back to RVT, $recovered(L) to LVT"

# hold repair and the repair after routing, each a step of its own
foreach step {ECO_HOLD_STEP ECO_ROUTED_STEP} {
  if {![info exists ::env($step)]} { error "$step names no repair step" }
}
set eco_hold_step $::env(ECO_HOLD_STEP)

# Buffer area recovery. The outline has no area to spare, so hold and repair buffers
# and inverters wider than the smallest drive, with up to eight loads, go down to
# BUFx2 or INVx1 of their threshold where the worst path through them keeps the
# downsizing slack. A smaller buffer is faster, so the hold slack through it must also
# stay above the round's hold margin or not fall. Drivers of macro pins keep their
# drive, because sign-off derates the macros' typical views and reads their input
# slews higher than this round does. A second limit repair takes back any swap that
# breaks a slew limit, and the legalization below makes room for the changed cells.
set tried 0
set downsized 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^BUFx(3|4|4f|6f)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    set small BUFx2
  } elseif {[regexp {^INVx(2|3|4)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    set small INVx1
  } else {
    continue
  }
  set odb_inst [$block findInst [get_full_name $inst]]
  if {[$odb_inst isDoNotTouch]} continue
  set net [[$odb_inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 9} continue
  set macro_load 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro_load 1 }
  }
  if {$macro_load} continue
  set slack [cell_setup_slack $inst]
  if {$slack < $eco_downsize_slack || $slack >= 1e9} continue
  set hold [cell_hold_slack $inst]
  incr tried
  replace_cell $inst [lindex [get_lib_cells */${small}_ASAP7_75t_$flavour] 0]
  set hold_after [cell_hold_slack $inst]
  set hold_kept [expr {$hold_after >= $eco_hold_margin || $hold_after >= $hold}]
  if {[cell_setup_slack $inst] >= $eco_downsize_slack && $hold_kept} {
    incr downsized
  } else {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
  }
}
puts "ECO: $tried buffers and inverters with the downsizing slack, $downsized down to the smallest drive"

# The port buffers take the same recovery: each goes down to BUFx2 where the port's
# path keeps the downsizing slack, and stays out of repair as before.
set port_downsized 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set odb_inst [$iterm getInst]
    set master [[$odb_inst getMaster] getName]
    if {![$odb_inst isDoNotTouch] || ![regexp {^BUFx4_ASAP7_75t_(R|L|SL)$} $master -> flavour]} continue
    set inst [get_cells [$odb_inst getName]]
    if {[cell_setup_slack $inst] < $eco_downsize_slack} continue
    $odb_inst setDoNotTouch 0
    replace_cell $inst [lindex [get_lib_cells */BUFx2_ASAP7_75t_$flavour] 0]
    if {[cell_setup_slack $inst] >= $eco_downsize_slack} {
      incr port_downsized
    } else {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
    $odb_inst setDoNotTouch 1
  }
}
puts "ECO: $port_downsized port buffers down to BUFx2"
unset_case_analysis [get_ports scan_en]
repair_design
source flow/constraints.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $eco_setup_margin
source $eco_hold_step

# port buffers again
# The clock tree stage keeps each port's buffer out of repair. Should an input still
# reach logic straight from its port, it gets a buffer again, and setup is repaired
# once more around it.
set port_fixes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {core_clk reg_clk}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set direct [expr {[llength $loads] > 1}]
  foreach iterm $loads {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
  }
  if {!$direct} continue
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name portbuf \
    -net_name portbuf]
  set_dont_touch [list [get_full_name $buffer] [$net getName]]
  incr port_fixes
}
puts "ECO: $port_fixes input ports buffered again"
if {$port_fixes} { repair_timing -setup -setup_margin $eco_setup_margin }

# scan capture hold
# In scan capture scan_en is an input of both clocks, set by the tester, which the
# functional constraints hold at 0. Its hold paths to the scan enables are repaired
# here with the capture mode's delays, and only those paths are timed for hold meanwhile.
set other_starts [all_registers]
foreach port [all_inputs] {
  if {[get_full_name $port] ne "scan_en"} { lappend other_starts $port }
}
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 -add_delay [get_ports scan_en]
set_false_path -hold -from $other_starts
repair_timing -hold -hold_margin $eco_capture_hold_margin
report_worst_slack -min -digits 1
unset_path_exceptions -hold -from $other_starts
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source $eco_hold_step

# Cells that stand, or only changed threshold, are locked while the new and resized
# ones are legalized, so that only these move and only their nets are routed again.
set changed_nets {}
set locked {}
set changed 0
proc footprint {master} { regsub {_ASAP7_75t_(R|L|SL)$} $master {} }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]} {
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
detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter $detail_end_iter
source flow/reroute.tcl
set violations [route_again $drc_file ECO]

# A second repair on the routed wires, for the limits and hold ends that the new routes
# broke, which sign-off would read as misses.
source $::env(ECO_ROUTED_STEP)
set violations [route_again $drc_file ECO]
puts "ECO: $violations routing violations left"

write_db $build_dir/eco.odb

extract_and_time eco_after
puts "ECO, after:"
report_eco_timing
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
