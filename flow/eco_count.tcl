# The netlist change of a functional ECO, counted before the ECO is built: the start layout takes
# on the target netlist with no placement, routing or repair, and nothing is written.

source flow/settings.tcl

set start_db [setting_from_env ECO_START build/eco2/flow/final.odb]
set target [setting_from_env ECO_TARGET $build_dir/eco3_target.v]
read_db $start_db
source flow/views.tcl

# each pin of a cell with its net, empty where none
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [pin_nets $inst]]
}

if {![info exists ::env(ECO_NETLIST_STEP)]} { error "ECO_NETLIST_STEP names no netlist step" }
source $::env(ECO_NETLIST_STEP)

# added, removed, resized, and cells that stay with a pin on another net
set added {}
set resized 0
set repinned 0
set moved_pins 0
set touched_nets [dict create]
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after $name 1
  set pins [pin_nets $inst]
  if {![dict exists $before $name]} {
    lappend added $name
    foreach {pin net} $pins { if {$net ne ""} { dict set touched_nets $net 1 } }
    continue
  }
  lassign [dict get $before $name] master old_pins
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  set old [dict create {*}$old_pins]
  set changed_pin 0
  foreach {pin net} $pins {
    if {[dict exists $old $pin] && [dict get $old $pin] ne $net} {
      incr moved_pins
      set changed_pin 1
      if {$net ne ""} { dict set touched_nets $net 1 }
      if {[dict get $old $pin] ne ""} { dict set touched_nets [dict get $old $pin] 1 }
    }
  }
  if {$changed_pin} { incr repinned }
}
set removed 0
set removed_names {}
dict for {name value} $before {
  if {![dict exists $after $name]} {
    incr removed
    lappend removed_names $name
    foreach {pin net} [lindex $value 1] { if {$net ne ""} { dict set touched_nets $net 1 } }
  }
}
set kinds [dict create]
foreach name $added {
  set master [[[$block findInst $name] getMaster] getName]
  dict incr kinds $master
}
puts "netlist change: [llength $added] cells added, $removed removed, $resized resized, $repinned cells that stay with $moved_pins pins on other nets, [dict size $touched_nets] nets touched"
puts "netlist change: added by kind [dict get $kinds]"
puts "netlist change: removed [lsort $removed_names]"
