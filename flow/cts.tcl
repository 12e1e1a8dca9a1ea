# Clock tree stage: scan enable tree, register tree, macro clocks, timing and hold repair

source flow/settings.tcl
source flow/settings/cts.tcl

read_db $build_dir/place.odb
source flow/views.tcl
source flow/constraints.tcl
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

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

# late arrival of a clock pin at the slow corner (ps)
proc clock_arrival {pin clock} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# late arrival at a macro's first clock pin, very late where there is none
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

# pin of a net nearest to a point
proc nearest_pin {net x y} {
  set best {}
  set best_distance 1e12
  foreach iterm [$net getITerms] {
    lassign [location $iterm] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $pin_x $pin_y]
    }
  }
  return $best
}

# Hang a macro's buffer on a tree net at the net's pin nearest the macro, so that the
# wire to the macro loads the buffer and not the tree.
proc hang {buffer net} {
  upvar #0 macro_buffers macro_buffers macro_clocks macro_clocks
  set inst [dict get $macro_buffers $buffer]
  lassign [location [lindex [dict get $macro_clocks $inst] 0]] x y
  lassign [nearest_pin $net $x $y] x y
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Each macro gets a buffer of its own, hung first on the nearest tree net. Buffers that
# arrive later than the target climb the tree a level at a time, and every level's
# arrival is kept. Each buffer then takes the level nearest the target, where lateness
# counts double.
set ::clock_tree_built 1
set register_mean [mean_clock_arrival core_clk slow]
set target [expr {$register_mean - $macro_clock_offset}]
puts [format "Clock tree: mean register arrival %.1f ps, macro target %.1f ps" $register_mean $target]

# buffers of the core_clk tree, traced up to the port
set core_clock_net [[$block findBTerm core_clk] getNet]
set tree_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} continue
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && $net ne $core_clock_net} { set net [parent_clock_net $net] }
  if {$net eq $core_clock_net} { lappend tree_drivers $inst }
}
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]

set macro_buffers {}
set index 0
foreach inst [dict keys $macro_clocks] {
  lassign [location [lindex [dict get $macro_clocks $inst] 0]] pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  foreach driver $tree_drivers {
    lassign [location $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_$index]
  set leaf [odb::dbNet_create $block macro_clk_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  foreach iterm [dict get $macro_clocks $inst] { $iterm connect $leaf }
  dict set macro_buffers $buffer $inst
  hang $buffer [[$nearest findITerm Y] getNet]
  incr index
}
global_connect

set levels {}
set climbing [dict keys $macro_buffers]
for {set round 0} {$round < 6 && [llength $climbing]} {incr round} {
  estimate_parasitics -placement
  set still {}
  foreach buffer $climbing {
    set net [[$buffer findITerm A] getNet]
    set arrival [macro_arrival [dict get $macro_buffers $buffer]]
    dict lappend levels $buffer [list $net $arrival]
    if {$arrival > $target && [parent_clock_net $net] ne "NULL"} { lappend still $buffer }
  }
  foreach buffer $still { hang $buffer [parent_clock_net [[$buffer findITerm A] getNet]] }
  set climbing $still
}
dict for {buffer tried} $levels {
  set best ""
  set best_cost 1e12
  foreach level $tried {
    lassign $level net arrival
    set cost [expr {$arrival > $target ? 2 * ($arrival - $target) : $target - $arrival}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  hang $buffer $best
}
detailed_placement

# A level of the tree is 40 to 60 ps, so a macro that lands far ahead of the target
# gets small buffers in series ahead of its own buffer, each about 15 ps.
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
