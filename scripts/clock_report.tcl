# Clock trees of the final layout: skew, insertion delay and slew at every tree pin,
# and the macros' clock offset, for each corner in one mode (CLOCK_MODE, CLOCK_SDC);
# fails where a pin is over the SDC's clock slew limit or a macro's clock falls
# outside its window

source flow/settings.tcl
source flow/settings/cts.tcl

set mode [setting_from_env CLOCK_MODE func]
set sdc [setting_from_env CLOCK_SDC constraints/$mode.sdc]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
source flow/views.tcl
foreach corner {slow fast} { read_spef -corner $corner $::env(CHECK_SPEF) }

# The SDC's limits on clock paths are noted as it is read.
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limit
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word] && ($clock_slew_limit eq "" || $word < $clock_slew_limit)} {
        set clock_slew_limit $word
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  puts "== $mode, $corner"
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}

# every pin of the clock networks: buffers, gates, register and macro clock pins
set tree_pins {}
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[sta::is_clock $pin]} { lappend tree_pins $pin }
}

# worst slew of a pin at one corner, from the report of both edges
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {whole value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

set failures 0
foreach corner {slow fast} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $tree_pins {
    set slew [pin_slew $pin $corner]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$clock_slew_limit ne "" && $slew > $clock_slew_limit} {
      incr over
      if {$over <= 20} { puts [format "FAIL %s %s %s slew %.1f ps over %.1f" $mode $corner [get_full_name $pin] $slew $clock_slew_limit] }
    }
  }
  set limit [expr {$clock_slew_limit eq "" ? "none in the SDC" : "$clock_slew_limit ps"}]
  puts [format "clock slew %s %s: %d pins, worst %.1f ps at %s, limit %s, %d over" \
    $mode $corner [llength $tree_pins] $worst $worst_pin $limit $over]
  incr failures $over
}

if {$failures > 0} { puts "FAIL clock slew: $failures pins over the limit in $mode" }

# The macros hang on the register tree ahead of the mean register arrival, by the
# offset that the clock tree stage aims at, within a window on either side.
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  set at [string first "(core_clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2}
}

set macro_failures 0
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  set earliest ""
  set latest ""
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    foreach pin_name $macro_clock_pins {
      if {[$inst findITerm $pin_name] eq "NULL"} continue
      set arrival [clock_arrival [$inst getName]/$pin_name $corner]
      if {$arrival eq ""} {
        incr macro_failures
        puts "FAIL $mode $corner [$inst getName]/$pin_name has no core_clk arrival"
        continue
      }
      set offset [expr {$mean - $arrival}]
      if {$earliest eq "" || $offset > $earliest} { set earliest $offset }
      if {$latest eq "" || $offset < $latest} { set latest $offset }
      if {$offset < $macro_offset_min || $offset > $macro_offset_max} {
        incr macro_failures
        puts [format "FAIL %s %s %s/%s arrives %.1f ps ahead of the mean register arrival, window %.0f to %.0f" \
          $mode $corner [$inst getName] $pin_name $offset $macro_offset_min $macro_offset_max]
      }
    }
  }
  if {$macros != 22 || $earliest eq ""} {
    incr macro_failures
    puts "FAIL $mode $corner: $macros macros found, 22 expected"
    continue
  }
  puts [format "macro clocks %s %s: mean register arrival %.1f ps, macros %.1f to %.1f ps ahead, window %.0f to %.0f" \
    $mode $corner $mean $latest $earliest $macro_offset_min $macro_offset_max]
}

if {$failures > 0 || $macro_failures > 0} {
  puts "FAIL clock tree $mode: $failures slew and $macro_failures macro clock faults"
  exit 1
}
puts "ok clock tree $mode"
