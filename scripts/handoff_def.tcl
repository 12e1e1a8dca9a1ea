# Read-back of the hand-off DEF with the kit's and the macros' LEF: outline, pins, placement and routing
# Run from the project's root: openroad -no_init -exit scripts/handoff_def.tcl, with HANDOFF_DIR.

source flow/settings.tcl

set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]

source scripts/checks.tcl

# outline and pins that the abstract promises
set handle [open $handoff_dir/zfsq.lef]
set abstract [read $handle]
close $handle
if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $abstract -> width height]} {
  error "no SIZE in $handoff_dir/zfsq.lef"
}
set abstract_pins [lsort [regexp -all -inline -line {^\s*PIN\s+\S+} $abstract]]
set abstract_pins [lsort [lmap entry $abstract_pins { lindex $entry 1 }]]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $handoff_dir/zfsq.def
set block [ord::get_db_block]
if {[$block getName] ne "zfsq"} { fail "the DEF holds design [$block getName], not zfsq" }

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set outline [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
if {[lmap value $outline { format %.3f $value }] ne [lmap value [list 0 0 $width $height] { format %.3f $value }]} {
  fail "die area $outline differs from the abstract's SIZE $width BY $height"
} else {
  pass "die area 0 0 $width $height, the abstract's SIZE"
}

set def_pins [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if {$def_pins ne $abstract_pins} {
  fail "[llength $def_pins] pins in the DEF and [llength $abstract_pins] in the abstract, or other names"
} else {
  pass "[llength $def_pins] pins, the abstract's"
}

# placement and routing
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  fail "$unplaced of [llength [$block getInsts]] instances not placed"
} else {
  pass "[llength [$block getInsts]] instances placed"
}

set unrouted 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {![llength [$net getSWires]]} { fail "supply net [$net getName] has no wires" }
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 5} { fail "net [$net getName] is not routed" }
  } else {
    incr routed
  }
}
if {$unrouted} {
  fail "$unrouted signal nets not routed"
} else {
  pass "$routed signal nets routed"
}

if {$failures} {
  puts "DEF READ-BACK FAIL ($failures)"
  exit 1
}
puts "DEF READ-BACK PASS"
