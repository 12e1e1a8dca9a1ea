# Clock tree stage: port buffers, scan enable tree, register tree, macro clocks, timing and hold repair

source flow/settings.tcl
source flow/settings/cts.tcl

read_db $build_dir/place.odb
source flow/views.tcl
source flow/constraints.tcl
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# port buffers
# Placement leaves hundreds of ports wired straight into logic, so each switching
# port gets a buffer of its own ahead of the tree and the timing repairs.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Inputs under case analysis, such as scan_en, get theirs here. The port buffers and
# port nets are then kept out of later repairs, which would otherwise take buffers out
# or wire logic straight to a port.
proc first_master {net} {
  [[[lindex [$net getITerms] 0] getInst] getMaster] getName
}
proc port_buffered {net} {
  expr {[llength [$net getITerms]] == 1 && [regexp {^BUF} [first_master $net]]}
}
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk reg_clk}} continue
  if {[$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} continue
  if {[regexp {^TIE} [first_master [$bterm getNet]]]} continue
  if {[$bterm getIoType] eq "INPUT" && ![port_buffered [$bterm getNet]]} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
      -buffer_name portbuf -net_name portbuf
  }
  set net [$bterm getNet]
  if {![port_buffered $net]} { error "port [$bterm getName] has no buffer of its own" }
  set_dont_touch [list [[[lindex [$net getITerms] 0] getInst] getName] [$net getName]]
  incr kept
}
puts "port buffers: $kept kept out of repair"
detailed_placement

# scan enable tree
# scan_en is held at 0 in the functional mode, and repair leaves a constant net as it
# is, so the case is lifted while its tree is buffered. The SDC is read again below.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

proc widest_fanout {net} {
  set widest 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set widest [expr {max($widest, [widest_fanout [[$inst findITerm Y] getNet]])}]
  }
  expr {max($widest, $loads)}
}
puts "scan_en tree: widest net has [widest_fanout [[$block findBTerm scan_en] getNet]] loads"

# macro clock pins off the tree
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    if {[$iterm getNet] eq "NULL"} continue
    dict lappend macro_clocks $inst $iterm
    $iterm disconnect
  }
}
puts "Clock tree: clock pins of [dict size $macro_clocks] macros taken off the tree"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrival of a clock pin at the slow corner, midway between early and late as in the
# mean register arrival (ps)
proc clock_arrival {pin clock} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# arrival at a macro's first clock pin, very late where there is none
proc macro_arrival {inst} {
  upvar #0 macro_clocks macro_clocks
  set iterm [lindex [dict get $macro_clocks $inst] 0]
  set arrival [clock_arrival [$inst getName]/[[$iterm getMTerm] getName] core_clk]
  if {$arrival eq ""} { return 1e9 }
  return $arrival
}

proc location {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# tree net that feeds the driver of a clock net, or NULL at the clock port
proc parent_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set input [[$iterm getInst] findITerm A]
    if {$input eq "NULL"} { return NULL }
    return [$input getNet]
  }
  return NULL
}

# nets of the core_clk tree, traced up to the port
set core_clock_net [[$block findBTerm core_clk] getNet]
set tree_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [concat $clock_buffers [list $clock_root_buffer]]} continue
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && $net ne $core_clock_net} { set net [parent_clock_net $net] }
  if {$net eq $core_clock_net} { lappend tree_nets [[$inst findITerm Y] getNet] }
}

# a tree net that drives registers or gates rather than tree buffers
proc is_leaf_net {net} {
  upvar #0 clock_buffers clock_buffers clock_root_buffer clock_root_buffer
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] ni [concat $clock_buffers [list $clock_root_buffer]]} { return 1 }
  }
  return 0
}

# Each macro gets a buffer of its own beside its clock pins, fed from the tree a set
# number of levels above the nearest leaf buffer, which makes up for the macro
# buffer's own delay. Wires stay short, since hanging macros on far trunk nets gave
# arrivals that the routed layout missed by 80 ps.
set ::clock_tree_built 1
set register_mean [mean_clock_arrival core_clk slow]
set target [expr {$register_mean - $macro_clock_offset}]
puts [format "Clock tree: mean register arrival %.1f ps, macro target %.1f ps" $register_mean $target]

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
set index 0
foreach inst [dict keys $macro_clocks] {
  lassign [location [lindex [dict get $macro_clocks $inst] 0]] x y
  set nearest ""
  set nearest_distance 1e12
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      lassign [location $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $nearest_distance && [is_leaf_net $net]} {
        set nearest_distance $distance
        set nearest $driver
      }
    }
  }
  puts [format "  %s: nearest leaf buffer %s at %.1f um" [$inst getName] [$nearest getName] [expr {$nearest_distance / $dbu}]]
  set buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_$index]
  set leaf [odb::dbNet_create $block macro_clk_$index]
  $leaf setSigType CLOCK
  set feed [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $macro_clock_climb} {incr level} {
    set parent [parent_clock_net $feed]
    if {$parent ne "NULL"} { set feed $parent }
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  foreach iterm [dict get $macro_clocks $inst] { $iterm connect $leaf }
  # a far macro gets its buffer halfway, so that the long wire is cut in two
  lassign [location $nearest] leaf_x leaf_y
  if {$nearest_distance / $dbu > $macro_clock_reach} {
    set x [expr {($x + $leaf_x) / 2}]
    set y [expr {($y + $leaf_y) / 2}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set macro_buffers $buffer $inst
  incr index
}
global_connect
detailed_placement

# A macro that lands far ahead of the target gets small buffers in series ahead of its
# own buffer, each about 15 ps.
set chain_heads {}
foreach buffer [dict keys $macro_buffers] { dict set chain_heads $buffer $buffer }
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set padded 0
  dict for {buffer inst} $macro_buffers {
    if {[macro_arrival $inst] >= $target - $macro_clock_tolerance} continue
    set head [dict get $chain_heads $buffer]
    lassign [location $head] x y
    set pad [insert_buffer -buffer_cell $macro_clock_pad_buffer -load_pins [get_pins [$head getName]/A] \
      -buffer_name macro_clkpad -net_name macro_clkpad -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]]
    dict set chain_heads $buffer [$block findInst [get_full_name $pad]]
    incr padded
  }
  if {!$padded} break
}
detailed_placement
estimate_parasitics -placement
dict for {buffer inst} $macro_buffers {
  puts [format "  %s clock arrives at %.1f ps" [$inst getName] [macro_arrival $inst]]
}

# scan enable grid
# Repair alone chains the buffers of scan_en's 17,000 loads across the die, some twenty
# stages, which scan capture setup cannot afford. Once the register tree stands, so that
# it is built on the placement as before, the loads are split by a grid, each cell of it
# driven by a buffer at the centre of its loads, and the buffers of one column by a
# buffer at their centre, and repair then mends only the last stages.
set scan_enable_net [[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] findITerm Y]
set scan_enable_net [$scan_enable_net getNet]

# pin name for get_pins, with the brackets of bus and generate names escaped
proc pin_pattern {name} {
  regsub -all {([][])} $name {\\\1}
}

# The buffers and inverters that repair gave the net are taken out, and every load is
# wired to the port buffer again; a load that took scan_en inverted stops the stage.
proc scan_enable_loads {net inverted} {
  global old_tree
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] && ![$inst isDoNotTouch]} {
      lappend old_tree $inst
      set next [expr {[regexp {^INV} $master] ? !$inverted : $inverted}]
      lappend loads {*}[scan_enable_loads [[$inst findITerm Y] getNet] $next]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}
set old_tree {}
set scan_enable_sinks [scan_enable_loads $scan_enable_net 0]
set inverted_sinks 0
foreach inst $old_tree {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach sink $scan_enable_sinks {
  lassign $sink iterm inverted
  $iterm connect $scan_enable_net
  incr inverted_sinks $inverted
}
if {$inverted_sinks} { error "scan_en tree: $inverted_sinks loads take scan_en inverted" }
puts "scan_en tree: [llength $old_tree] buffers and inverters of repair taken out, [llength $scan_enable_sinks] loads"
set grid_width [expr {[[$block getCoreArea] dx] / double($scan_enable_columns)}]
set grid_height [expr {[[$block getCoreArea] dy] / double($scan_enable_rows)}]
set grid_x0 [[$block getCoreArea] xMin]
set grid_y0 [[$block getCoreArea] yMin]
set cluster_pins [dict create]
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set column [expr {min($scan_enable_columns - 1, int(($x - $grid_x0) / $grid_width))}]
  set row [expr {min($scan_enable_rows - 1, int(($y - $grid_y0) / $grid_height))}]
  dict lappend cluster_pins "$column $row" [list [pin_pattern [$inst getName]/[[$iterm getMTerm] getName]] $x $y]
}
proc centre {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
}
set column_inputs [dict create]
dict for {cell entries} $cluster_pins {
  lassign [centre $entries] x y
  set pins [get_pins [lmap entry $entries {lindex $entry 0}]]
  set buffer [insert_buffer -buffer_cell $scan_enable_buffer -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name scan_enable -net_name scan_enable]
  dict lappend column_inputs [lindex $cell 0] [list [pin_pattern [get_full_name $buffer]/A] $x $y]
}
dict for {column entries} $column_inputs {
  lassign [centre $entries] x y
  insert_buffer -buffer_cell $scan_enable_root_buffer -load_pins [get_pins [lmap entry $entries {lindex $entry 0}]] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name scan_enable -net_name scan_enable
}
puts "scan_en tree: [dict size $cluster_pins] grid buffers under [dict size $column_inputs] column buffers"
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
puts "scan_en tree: widest net has [widest_fanout [[$block findBTerm scan_en] getNet]] loads"

# Port budgets follow the tree: the SDC's input and output delays are taken again
# against the mean register arrival.
source flow/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_latency -digits 1

repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# hold at the fast corner
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose

write_db $build_dir/cts.odb

estimate_parasitics -placement
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
