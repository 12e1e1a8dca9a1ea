# Read-back of the abstract and one corner's timing model in the timing tool, with the port paths under the budgets
# Run from the project's root: openroad -no_init -exit scripts/handoff_model.tcl, with HANDOFF_DIR and HANDOFF_CORNER.

source flow/settings.tcl
source flow/settings/floorplan.tcl

set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]
set corner [setting_from_env HANDOFF_CORNER slow]
set model [setting_from_env HANDOFF_MODEL zfsq_$corner]
set view [regsub {^zfsq_} $model {}]
set budgets [setting_from_env HANDOFF_BUDGETS $handoff_dir/reports/budgets_$view.sdc]
set figures [setting_from_env HANDOFF_FIGURES $handoff_dir/reports/model_$view.csv]

source scripts/checks.tcl

read_lef $tech_lef
read_lef $handoff_dir/zfsq.lef

# abstract: outline, pins on their edges and layers, supply pins, obstructions
set master [[ord::get_db] findMaster zfsq]
if {$master eq "NULL"} { error "the abstract holds no cell zfsq" }
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
if {[$master getType] ne "BLOCK"} { fail "zfsq is of class [$master getType], not BLOCK" }
puts [format "abstract: zfsq %.3f x %.3f um" $width $height]

set side_layers [list west $horizontal_pin_layers east $horizontal_pin_layers north $vertical_pin_layers]
set signal_pins {}
set misplaced 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
  if {![llength $shapes]} { fail "pin $name has no shape"; continue }

  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap shape $shapes { [$shape getTechLayer] getName }]]
    if {$layers ne "M9"} {
      fail "supply pin $name is on $layers, not M9 alone"
    } else {
      pass "supply pin $name: [llength $shapes] straps on M9"
    }
    continue
  }

  lappend signal_pins $name
  set wanted [planned_side $name]
  set box [lindex $shapes 0]
  set layer [[$box getTechLayer] getName]
  set x0 [expr {[$box xMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set y0 [expr {[$box yMin] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  set side [expr {$x0 < 0.001 ? "west" : $x1 > $width - 0.001 ? "east" : $y1 > $height - 0.001 ? "north" :
    $y0 < 0.001 ? "south" : "inner"}]
  if {$wanted eq ""} {
    incr misplaced
    fail "pin $name belongs to no edge"
  } elseif {$side ne $wanted || $layer ni [dict get $side_layers $wanted]} {
    incr misplaced
    if {$misplaced <= 5} { fail "pin $name is on $layer at the $side edge, the plan puts it $wanted" }
  }
}
if {$misplaced} {
  fail "$misplaced of [llength $signal_pins] signal pins off their edge or layer"
} else {
  pass "[llength $signal_pins] signal pins on their edges and layers"
}

set closed {}
set obstruction_layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend obstruction_layers $layer
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend closed $layer
  }
}
set obstruction_layers [lsort -unique $obstruction_layers]
if {[lsort -unique $closed] ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "obstructions close [lsort -unique $closed] over the block, not M1 to M7"
} elseif {$obstruction_layers ne {M1 M2 M3 M4 M5 M6 M7 M8}} {
  fail "obstructions on $obstruction_layers, not M1 to M8"
} else {
  pass "obstructions close M1 to M7, and M8 where the block's straps run"
}

# timing model against the abstract's pins
read_liberty $handoff_dir/$model.lib
switch $corner {
  slow { set kit_libs $slow_libs }
  fast { set kit_libs $fast_libs }
  default { set kit_libs [lsort [glob -nocomplain $kit_dir/lib/asap7sc7p5t_*_TT.lib]] }
}
set driver_lib [lsearch -inline -glob $kit_libs *INVBUF_RVT*]
if {$driver_lib eq ""} { error "no buffer library of the kit at the $corner corner" }
read_liberty $driver_lib

set model_cell [get_lib_cells -quiet $model/zfsq]
if {$model_cell eq ""} { error "the model has no cell zfsq in library $model" }
set model_pins {}
foreach lib_pin [get_lib_pins $model/zfsq/*] {
  if {[$lib_pin is_bus]} continue
  dict set model_pins [get_name $lib_pin] [get_property $lib_pin direction]
}
set unmatched 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {![dict exists $model_pins $name]} {
    incr unmatched
    if {$unmatched <= 5} { fail "pin $name of the abstract is not in the model" }
  } elseif {[dict get $model_pins $name] ne $direction} {
    incr unmatched
    if {$unmatched <= 5} { fail "pin $name is an $direction in the abstract and [dict get $model_pins $name] in the model" }
  }
  dict unset model_pins $name
}
foreach name [dict keys $model_pins] {
  incr unmatched
  if {$unmatched <= 5} { fail "pin $name of the model is not in the abstract" }
}
if {!$unmatched} { pass "model $model and abstract have the same [llength $signal_pins] signal pins" }

# a wrapper with the block as its one instance
set buses {}
foreach name $signal_pins {
  set mterm [$master findMTerm $name]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set wrapper $handoff_dir/reports/zfsq_wrapper.v
set handle [open $wrapper w]
puts $handle "module zfsq_wrapper ([join [dict keys $buses] {, }]);"
dict for {name shape} $buses {
  lassign $shape direction high
  puts $handle "  $direction [expr {$high < 0 ? {} : "\[$high:0\] "}]$name;"
}
puts $handle "  zfsq u_block ([join [lmap name [dict keys $buses] { string cat . $name ( $name ) }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design zfsq_wrapper
pass "wrapper linked with the abstract and the model"

# port paths under the budgets
read_sdc $budgets
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

set handle [open $figures w]
puts $handle "corner,port,direction,check,clock,figure,slack"
set rows 0
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} continue
    set pin [$end pin]
    set clock [get_name [$end target_clk]]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set slack [sta::time_sta_ui [$end slack]]
    if {[$end is_output_delay]} {
      set port [get_full_name $pin]
      set figure [sta::time_sta_ui [$end data_arrival_time]]
      set direction output
    } elseif {[$end is_check]} {
      set port [regsub {^u_block/} [get_full_name $pin] {}]
      set figure [sta::time_sta_ui [$end margin]]
      set direction input
    } else {
      continue
    }
    puts $handle [format "%s,%s,%s,%s,%s,%.2f,%.2f" $corner $port $direction $check $clock $figure $slack]
    incr rows
  }
}
close $handle
if {!$rows} { fail "no port path is timed" } else { pass "$rows port paths timed, figures in $figures" }

if {$failures} {
  puts "MODEL READ-BACK FAIL ($failures)"
  exit 1
}
puts "MODEL READ-BACK PASS"
