# Timing trim of release 1.3 after the ECO's repair: more rounds of repair on the layout's own
# extraction, with the clock tree's cells locked; then a few cells on the slowest paths take a larger
# drive or a faster threshold, cells with ample slack a smaller drive, and listed pins a hold buffer;
# these are legalized with every other cell locked, and only their nets are routed again.

source flow/settings.tcl
source flow/settings/route.tcl
source flow/settings/eco1.tcl
source flow/settings/eco3.tcl
if {[info exists ::env(ECO_SETTINGS)]} { source $::env(ECO_SETTINGS) }

read_db $build_dir/eco_repair.odb
source flow/views.tcl
set_routing_layers -signal $signal_layers
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }

proc time_on {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set ::clock_tree_built 1
  uplevel #0 source flow/constraints.tcl
  set_propagated_clock [all_clocks]
}
proc worst {kind} { return [sta::worst_slack_cmd $kind] }

time_on $build_dir/eco1_repair.spef
set block [ord::get_db_block]
set db [ord::get_db]
puts "trim: before, setup [format %.2f [expr {[worst max] * 1e12}]] ps, hold [format %.2f [expr {[worst min] * 1e12}]] ps"

# where every cell of the start stands, for the list of moved cells at the end
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Further rounds of repair (the step that ECO3_REPAIR_STEP names). The cells that drive the clock
# nets are locked, so the legalizer moves none of the frozen tree. The finishing stage lays the
# fillers again.
remove_fillers
set clock_locked {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend clock_locked $inst
    }
  }
}
if {![info exists ::env(ECO3_REPAIR_STEP)]} { error "ECO3_REPAIR_STEP names no repair step" }
source $::env(ECO3_REPAIR_STEP)
foreach inst $clock_locked { $inst setPlacementStatus PLACED }
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco3_repair.spef
time_on $build_dir/eco3_repair.spef
puts "trim: after the repair, setup [format %.2f [expr {[worst max] * 1e12}]] ps, hold [format %.2f [expr {[worst min] * 1e12}]] ps"

# the listed threshold swaps
set swapped [dict create]
foreach {name master} $eco3_trim_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "trim: no cell $name" }
  if {[$db findMaster $master] eq "NULL"} { error "trim: no master $master" }
  dict set swapped $name [[$inst getMaster] getName]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  puts "trim: $name [dict get $swapped $name] -> $master"
}

# The neighbouring drive of the same function and threshold: the next larger one for a step of 1,
# the next smaller one for -1, or none.
proc neighbour_drive {master step} {
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> base drive suffix flavour]} { return "" }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${base}x(\\d+)(f?)_ASAP7_75t_${flavour}\$" $name -> other other_suffix]} continue
    if {($other - $drive) * $step <= 0} continue
    if {$best eq "" || ($other - $best_drive) * $step < 0} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# next drive of the same function and threshold, for cells on the slowest setup paths
set candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count $eco3_trim_paths -sort_by_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] < 0} continue
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    if {[lsearch -exact $candidates $inst_name] < 0} { lappend candidates $inst_name }
  }
}
set setup [worst max]
set hold_floor [expr {$eco3_trim_hold_margin * 1e-12}]
foreach name $candidates {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $swapped $name] || [$inst isDoNotTouch]} continue
  set old [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|BUFx\d+f_.*_R$)} $old]} continue
  set new [neighbour_drive $old 1]
  if {$new eq ""} continue
  replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
  set trial [worst max]
  if {$trial - $setup >= $eco3_trim_gain * 1e-12 && [worst min] >= $hold_floor} {
    puts "trim: $name $old -> $new, setup [format %.2f [expr {$trial * 1e12}]] ps"
    dict set swapped $name $old
    set setup $trial
  } else {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
  }
}

# Area recovery: the change adds about 20 um2 of cells, which takes the utilization over the top of
# the specification's band. Cells with ample setup slack at every pin and few loads take the next
# smaller drive of their family, the largest saving for each net that must be routed again first,
# until the utilization is under the ceiling; a size stays only if the worst setup slack and hold
# keep their values.
proc cell_area {} {
  upvar #0 block block
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set area [cell_area]
puts "trim: utilization [format %.3f [expr {100 * $area / $core_area}]] %"
set shrink {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(SDF|DFF|ICG|TIE|FILLER|DECAP|TAP)} [$master getName]] || [$master isBlock]} continue
  if {[dict exists $swapped [$inst getName]] || [$inst isDoNotTouch]} continue
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out $iterm }
  }
  if {$out eq "" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] eq "CLOCK"} continue
  if {[llength [[$out getNet] getITerms]] - 1 > $eco3_area_fanout} continue
  set smaller [neighbour_drive [$master getName] -1]
  if {$smaller eq ""} continue
  set saving [expr {double([$master getWidth] - [[$db findMaster $smaller] getWidth]) * [$master getHeight]}]
  if {$saving <= 0} continue
  # Every signal pin must have a timed functional path with ample slack: a pin that the functional
  # mode leaves untimed, such as one on the scan enable tree, may be tight in shift or capture.
  set pin [get_pins [$inst getName]/[[$out getMTerm] getName]]
  set nets 0
  set timed 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    incr nets
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {![string is double -strict $slack] || $slack > 1e6 || $slack < $eco3_area_slack} { set timed 0 }
  }
  if {!$timed} continue
  lappend shrink [list [$inst getName] [$master getName] $smaller $saving [get_full_name $pin] \
    [expr {$saving / max($nets, 1)}]]
}
set setup [worst max]
set hold [worst min]
set shrunk 0
foreach row [lsort -real -decreasing -index 5 $shrink] {
  if {$area <= $eco3_utilization_ceiling * $core_area} break
  lassign $row name old new saving pin_name
  replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
  if {[worst max] >= $setup && [worst min] >= $hold && [get_property [get_pins $pin_name] slack_max] >= $eco3_area_slack / 2.0} {
    dict set swapped $name $old
    set area [expr {$area - $saving}]
    incr shrunk
  } else {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
  }
}
puts "trim: $shrunk cells take a smaller drive, utilization [format %.3f [expr {100 * $area / $core_area}]] %"
if {$area > $eco3_utilization_ceiling * $core_area} { error "trim: the utilization stays over the ceiling" }

# Hold pads: a buffer before each listed scan pin (a scan input or scan enable), placed at its cell.
set dbu [$block getDbUnitsPerMicron]
foreach {name pin_name master} $eco3_hold_pads {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} { error "trim: no pin $name/$pin_name" }
  lassign [$inst getLocation] x y
  set pad [insert_buffer -buffer_cell $master -load_pins [sta::find_pin $name/$pin_name] \
    -buffer_name eco3_hold_pad -net_name eco3_hold_pad -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  dict set swapped [get_full_name $pad] ""
  puts "trim: [get_full_name $pad] ($master) before $name/$pin_name"
}

# The changed cells are legalized with every other cell locked. The repair above took the fillers
# out, so there is room beside them; the finishing stage lays the fillers again.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $swapped [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set nets [dict create]
dict for {name old} $swapped {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
global_route -start_incremental
dict for {net_name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set drc_file $build_dir/eco3_trim_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set handle [open $drc_file]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "trim: [dict size $swapped] cells changed, [dict size $nets] nets routed again, $violations routing violations left"
if {$violations > 0} { error "$violations routing violations after the trim" }

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco3_trim.spef
time_on $build_dir/eco3_trim.spef
puts "trim: after, setup [format %.2f [expr {[worst max] * 1e12}]] ps, hold [format %.2f [expr {[worst min] * 1e12}]] ps"

global_connect
write_db $build_dir/eco.odb

# cells of the start that the trim's repair or legalizer moved, for the frozen table's exceptions
set handle [open $build_dir/eco3_trim_moved.txt w]
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} { puts $handle $name }
}
close $handle
