# Functional ECO on the final layout of release 1.0: the layout takes on the patched logic,
# new cells are placed beside the logic they join, and only changed nets are routed again

source flow/settings.tcl
source flow/settings/route.tcl
source flow/settings/eco1.tcl
if {[info exists ::env(ECO_SETTINGS)]} { source $::env(ECO_SETTINGS) }

set start_db [setting_from_env ECO_START build/flow/final.odb]
set target [setting_from_env ECO_TARGET $build_dir/eco1_target.v]
read_db $start_db
source flow/views.tcl
set_routing_layers -signal $signal_layers
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# The netlist step and the repair start from the extracted parasitics of the start.
set start_spef [setting_from_env ECO_START_SPEF [file rootname $start_db].spef]
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# cells that came or changed kind since a snapshot of the masters
proc masters_now {} {
  upvar #0 block block
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}
proc changed_cells {masters} {
  upvar #0 block block
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# The changed cells are legalized into room that filler cells near each of them give up, in
# its row and the rows beside it, with every other cell locked. Their nets are then routed again.
proc place_and_route {changed name} {
  upvar #0 block block dbu dbu fill_cells fill_cells eco_room_x eco_room_x eco_room_rows eco_room_rows build_dir build_dir
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set room {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend room [list [expr {[$box xMin] - round($eco_room_x * $dbu)}] [expr {[$box yMin] - $eco_room_rows * $row_height}] \
      [expr {[$box xMax] + round($eco_room_x * $dbu)}] [expr {[$box yMax] + $eco_room_rows * $row_height}]]
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    foreach area $room {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }

  set movable [dict create]
  foreach inst $changed { dict set movable $inst 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {net_name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set drc_file $build_dir/${name}_drc.rpt
  detailed_route -output_drc $drc_file -verbose 1

  # Wires of untouched nets that now cross a new cell's pins are taken off and routed again.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set handle [open $drc_file]
    set report [read $handle]
    close $handle
    set violations [regexp -all -line {^violation type} $report]
    if {$violations == 0} break
    set crossed [dict create]
    foreach {match net_name} [regexp -all -inline {net:(\S+)} $report] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set crossed $net_name $net }
    }
    global_route -start_incremental
    dict for {net_name net} $crossed {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_file -verbose 1
    puts "ECO $name: pass $pass routed [dict size $crossed] nets of $violations violations again"
  }
  set handle [open $drc_file]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  puts "ECO $name: [llength $changed] cells placed, $cleared filler cells cleared, [dict size $nets] nets routed again, $violations routing violations left"
  if {$violations > 0} { error "$violations routing violations after the ECO step $name" }
}

proc extract_and_time {name} {
  upvar #0 build_dir build_dir platform_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef -corner slow $build_dir/$name.spef
  read_spef -corner fast $build_dir/$name.spef
  set ::clock_tree_built 1
  uplevel #0 source flow/constraints.tcl
  set_propagated_clock [all_clocks]
  puts "ECO timing after $name:"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# the netlist change, in a step of its own
set masters [masters_now]
global_route -start_incremental
if {![info exists ::env(ECO_NETLIST_STEP)]} { error "ECO_NETLIST_STEP names no netlist step" }
source $::env(ECO_NETLIST_STEP)

set changed [changed_cells $masters]
puts "ECO: added [lmap inst $changed { $inst getName }]"
puts "ECO: [llength $changed] cells added or changed, [expr {[dict size $masters] + [llength $changed] - [llength [$block getInsts]]}] removed by the netlist change"
place_and_route $changed eco1_netlist
extract_and_time eco1_netlist

# Repair of the paths that the change slowed: only they miss, so only they are touched. The
# repair routes and extracts its own rounds, in a step of its own.
set masters [masters_now]
if {![info exists ::env(ECO_REPAIR_STEP)]} { error "ECO_REPAIR_STEP names no repair step" }
source $::env(ECO_REPAIR_STEP)
set changed [changed_cells $masters]
puts "ECO repair: [llength $changed] cells added or changed: [lmap inst $changed { $inst getName }]"
extract_and_time eco1_repair

global_connect
write_db $build_dir/eco.odb

# Cells of the start that the repair's legalizer moved aside for resized neighbours; the
# sign-off configuration lists them as exceptions to the frozen placement.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set handle [open $build_dir/eco1_moved.txt w]
foreach name [lsort $moved] { puts $handle $name }
close $handle
puts "ECO: [llength $moved] cells of the start moved, listed in eco1_moved.txt"

report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
