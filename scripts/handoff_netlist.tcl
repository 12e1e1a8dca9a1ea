# Read-back of a hand-off netlist against the kit's and the macros' LEF and Liberty, with its parasitics and constraints
# Run from the project's root: openroad -no_init -exit scripts/handoff_netlist.tcl, with HANDOFF_NETLIST and,
# where they apply, HANDOFF_SPEF, HANDOFF_SDC and HANDOFF_MACRO_PORTS (the file to write).

source flow/settings.tcl

set netlist_file [setting_from_env HANDOFF_NETLIST build/handoff/zfsq.v]
set spef_file [setting_from_env HANDOFF_SPEF ""]
set sdc [setting_from_env HANDOFF_SDC ""]
set macro_ports_file [setting_from_env HANDOFF_MACRO_PORTS ""]

source scripts/checks.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }

# Every instance of the netlist must find its cell: a missing one is left out of the
# database with only a warning, so the statements are counted in the file as well.
# The capture runs its script in a scope of its own and hides errors, so the script
# gets its values in place and ends with a word that only a clean run returns.
read_verilog $netlist_file
set result [with_output_to_variable link_messages "link_design zfsq\nreturn linked"]
puts -nonewline $link_messages

# The macros' Liberty has no supply pins, so their VDD and VSS connections are not timed.
set supply_only [regexp -all -line {port (?:VDD|VSS) not found} $link_messages]
regsub -all -line {^.*port (VDD|VSS) not found.*$} $link_messages {} link_messages
if {$result ne "linked" || [regexp -nocase {not found|undefined|unknown|black ?box} $link_messages]} {
  fail "link of $netlist_file reports missing cells or modules: $result"
}
if {$supply_only} { puts "link: $supply_only supply connections to cells whose Liberty has no supply pins" }
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set handle [open $netlist_file]
set statements 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(} $line -> cell] && $cell ne "module"} { incr statements }
}
close $handle
if {$statements != $instances} {
  fail "$netlist_file has $statements instances and $instances are linked"
} else {
  pass "$netlist_file linked as zfsq: $instances instances, none missing"
}

# Only fill, tap and decap cells may lack a timing view.
set used {}
foreach inst [$block getInsts] { dict incr used [[$inst getMaster] getName] }
set physical {}
set untimed {}
dict for {name count} $used {
  if {[[[ord::get_db] findMaster $name] getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical $name
  } elseif {[get_lib_cells -quiet */$name] eq ""} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  fail "cells without a timing view: $untimed"
} else {
  pass "[dict size $used] kinds of cells, all with a timing view but [llength $physical] kinds of fill, tap and decap"
}

# Drivers on nets without a load (unused macro outputs) have no wire, so no parasitics.
if {$spef_file ne ""} {
  read_spef $spef_file
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation summary after reading $spef_file"
  } else {
    set missing 0
    set dangling 0
    foreach line [split $annotation "\n"] {
      if {![regexp {^ (\S+)$} $line -> name]} continue
      set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
      set outputs [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $name]]]
      if {[llength $loads] || [llength $outputs]} {
        incr missing
        if {$missing <= 5} { fail "driver $name has loads and no parasitics" }
      } else {
        incr dangling
      }
    }
    if {$missing || $partial} {
      fail "$spef_file leaves [expr {$missing + $partial}] loaded drivers without full parasitics"
    } else {
      pass "$spef_file annotates every loaded driver ($dangling drivers without a load)"
    }
  }
}

# The constraints are read as sign-off reads them, after the clock tree.
if {$sdc ne ""} {
  set ::clock_tree_built 1
  set result [with_output_to_variable sdc_messages "[list read_sdc $sdc]\nreturn read"]
  puts -nonewline $sdc_messages
  if {$result ne "read"} {
    fail "$sdc stops: $result"
  } elseif {[regexp {not found|does nothing} $sdc_messages]} {
    fail "$sdc names objects that the netlist lacks"
  } else {
    pass "$sdc read without an unmatched name: [llength [all_clocks]] clocks"
  }
}

# ports whose first register stage is an SRAM macro, whose model is typical-only
if {$macro_ports_file ne ""} {
  set macro_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock]} continue
      foreach cell [get_cells -quiet -filter "ref_name == [$master getName]" *] { dict set macro_cells [get_full_name $cell] 1 }
    }
  }
  set through {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      if {[dict exists $macro_cells [regsub {/[^/]*$} [get_full_name $pin] {}]]} { lappend through $name; break }
    }
  }
  set handle [open $macro_ports_file w]
  foreach name $through { puts $handle $name }
  close $handle
  pass "[dict size $macro_cells] macros, [llength $through] ports with a path to or from one"
}

if {$failures} {
  puts "NETLIST READ-BACK FAIL ($failures)"
  exit 1
}
puts "NETLIST READ-BACK PASS"
