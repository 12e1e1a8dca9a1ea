# Holds a placed layout and the layout settings to the floorplan and scan targets.
# Run from the project's root: openroad -no_init -exit scripts/check_floorplan.tcl
# with CHECK_DEF naming the DEF (default build/flow/place.def).

source flow/settings.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl

set def_file [setting_from_env CHECK_DEF $build_dir/place.def]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

source scripts/checks.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach side {xMin yMin xMax yMax} { set core_$side [expr {[$core $side] / $dbu}] }
set core_width [expr {$core_xMax - $core_xMin}]
set core_height [expr {$core_yMax - $core_yMin}]

# outline and utilization
set site_master [[lindex [$block getRows] 0] getSite]
set fixed_width [expr {$core_sites * [$site_master getWidth] / $dbu}]
set fixed_height [expr {$core_rows * [$site_master getHeight] / $dbu}]
if {abs($core_width - $fixed_width) > 1e-3 || abs($core_height - $fixed_height) > 1e-3} {
  fail [format "core %.3f x %.3f um, the fixed outline is %.3f x %.3f um" $core_width $core_height $fixed_width $fixed_height]
} else {
  pass [format "core %.3f x %.3f um, die %.3f x %.3f um, as fixed" $core_width $core_height \
    [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
}

set used_area 0.0
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set box [$inst getBBox]
  set used_area [expr {$used_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getName] eq $tap_cell} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}
# Repair and scan may add up to 4 points before the tree. A release whose logic has outgrown the
# fixed outline lists its utilization as open in signoff/pending, and UTILIZATION_OPEN gives the
# figure that it stands at; up to that figure the miss is reported as open, beyond it as a failure.
set utilization [expr {$used_area / ($core_width * $core_height)}]
set utilization_open [setting_from_env UTILIZATION_OPEN 0]
set open_items 0
set utilization_text [format "utilization %.1f%%, target %.0f%% (-2 to +4 points)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
if {$utilization >= $core_utilization - 0.02 && $utilization <= $core_utilization + 0.04} {
  pass [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100 * $utilization}]]
} elseif {$utilization > $core_utilization + 0.04 && $utilization <= $utilization_open} {
  puts "OPEN $utilization_text, listed as open up to [format %.1f%% [expr {100 * $utilization_open}]]"
  incr open_items
} else {
  fail $utilization_text
}

# macros: count, orientation, rows on the edges, channels and keep-outs
if {[llength $macros] != 22} { fail "[llength $macros] macros, the floorplan has 22" }
set boxes {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set lx [expr {[$box xMin] / $dbu}]
  set ly [expr {[$box yMin] / $dbu}]
  set ux [expr {[$box xMax] / $dbu}]
  set uy [expr {[$box yMax] / $dbu}]
  dict set boxes $name [list $lx $ly $ux $uy [$macro getOrient]]
  if {[$macro getOrient] ni {R0 MY}} { fail "$name is [$macro getOrient], only R0 and MY keep the pins on M4 tracks" }
  if {$lx < $core_xMin - 1e-3 || $ly < $core_yMin - 1e-3 || $ux > $core_xMax + 1e-3 || $uy > $core_yMax + 1e-3} {
    fail "$name lies outside the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
}

set overlaps 0
set names [dict keys $boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
  lassign [dict get $boxes [lindex $names $i]] alx aly aux auy
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    lassign [dict get $boxes [lindex $names $j]] blx bly bux buy
    if {min($aux, $bux) - max($alx, $blx) > 1e-3 && min($auy, $buy) - max($aly, $bly) > 1e-3} {
      incr overlaps
      fail "[lindex $names $i] overlaps [lindex $names $j]"
    }
  }
}

# Each pin edge (west for R0, east for MY) faces another macro's pin edge across the channel.
set unpaired 0
dict for {name box} $boxes {
  lassign $box lx ly ux uy orient
  set pin_x [expr {$orient eq "R0" ? $lx : $ux}]
  set partner_found 0
  dict for {other other_box} $boxes {
    if {$other eq $name} continue
    lassign $other_box olx oly oux ouy other_orient
    if {$other_orient eq $orient} continue
    set other_pin_x [expr {$other_orient eq "R0" ? $olx : $oux}]
    set overlap [expr {min($uy, $ouy) - max($ly, $oly)}]
    set channel [expr {[string match *land* $name] ? $landing_channel : $pin_channel}]
    if {abs(abs($pin_x - $other_pin_x) - $channel) < 0.25 && $overlap > 0} { set partner_found 1 }
  }
  if {!$partner_found} {
    incr unpaired
    fail "$name faces no macro across its pin channel"
  }
}
if {!$unpaired} { pass "22 macros in mirrored pairs facing channels of $pin_channel um ($landing_channel um between landing macros)" }

# Rows along the edges: every row macro is flush with the south or the north edge.
set east_limit [expr {$core_xMax - $east_gap + 0.5}]
set south_row 0
set north_row 0
dict for {name box} $boxes {
  lassign $box lx ly ux uy
  if {$ly - $core_yMin < 0.05} { incr south_row }
  if {$core_yMax - $uy < 0.05} { incr north_row }
  if {$ux > $east_limit} { fail [format "%s reaches %.1f um, within %.0f um of the east edge" $name $ux $east_gap] }
}
if {$south_row != 8 || $north_row != 8} {
  fail "$south_row macros flush on the south edge and $north_row on the north, the plan has 8 and 8"
} else {
  pass "8 macros flush on each of the south and north edges, $east_gap um clear of the east edge"
}

# Keep-out: no cell within the halo of a macro, and no macro overlaps another.
set keepout_violations 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / $dbu}]
  set ly [expr {[$box yMin] / $dbu}]
  set ux [expr {[$box xMax] / $dbu}]
  set uy [expr {[$box yMax] / $dbu}]
  dict for {name macro_box} $boxes {
    lassign $macro_box mlx mly mux muy
    if {$ux > $mlx - $macro_halo + 1e-3 && $lx < $mux + $macro_halo - 1e-3 &&
        $uy > $mly - $macro_halo + 1e-3 && $ly < $muy + $macro_halo - 1e-3} {
      incr keepout_violations
      if {$keepout_violations <= 5} { fail "[$inst getName] lies within $macro_halo um of $name" }
    }
  }
}
if {$keepout_violations} {
  fail "$keepout_violations cells inside macro keep-outs"
} else {
  pass "no cell within $macro_halo um of a macro"
}

# Every placed cell has a tap in its own row within the kit's 30 um.
set tap_reach 30.0
set taps_by_row [dict create]
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set untapped 0
set placed_cells 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  incr placed_cells
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set nearest 1e9
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] { set nearest [expr {min($nearest, abs($x - $centre))}] }
  }
  if {$nearest > $tap_reach} {
    incr untapped
    if {$untapped <= 5} { fail [format "%s has no tap within %.0f um in its row" [$inst getName] $tap_reach] }
  }
}
if {$untapped} {
  fail "$untapped cells without a tap within $tap_reach um"
} else {
  pass "all $placed_cells placed cells within $tap_reach um of a tap in their row"
}

# pins: side and layer
set side_layers [list west $horizontal_pin_layers east $horizontal_pin_layers north $vertical_pin_layers]
set misplaced 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr pin_count
  set name [$bterm getName]
  set wanted [planned_side $name]
  if {$wanted eq ""} { incr misplaced; fail "pin $name belongs to no edge"; continue }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} { incr misplaced; fail "pin $name is not placed"; continue }
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set die_ux [expr {[$die xMax] / $dbu}]
  set die_uy [expr {[$die yMax] / $dbu}]
  set side [expr {$x < 0.5 ? "west" : $x > $die_ux - 0.5 ? "east" : $y > $die_uy - 0.5 ? "north" : "south"}]
  set layer [[$box getTechLayer] getName]
  if {$side ne $wanted} {
    incr misplaced
    if {$misplaced <= 5} { fail "pin $name is on the $side edge, the plan puts it $wanted" }
  } elseif {$layer ni [dict get $side_layers $side]} {
    incr misplaced
    if {$misplaced <= 5} { fail "pin $name is on $layer, the $side edge takes [dict get $side_layers $side]" }
  }
}
if {$misplaced} {
  fail "$misplaced of $pin_count pins off their edge or layer"
} else {
  pass "$pin_count signal pins on their edges and layers"
}

# supply pins on M9 only, signals on M7 and below
set top_signal [lindex [split $signal_layers -] 1]
set top_signal_level [[[$block getTech] findLayer $top_signal] getRoutingLevel]
if {$top_signal_level > [[[$block getTech] findLayer M7] getRoutingLevel]} {
  fail "signal routing reaches $top_signal, the specification allows M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { fail "supply pin [$bterm getName] on [[$box getTechLayer] getName], not M9" }
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_signal_level} { incr high_wires }
  }
}
if {$high_wires} { fail "$high_wires signal wire segments above $top_signal" } else { pass "signals limited to $signal_layers, supply pins on M9" }

# scan: every flop but the reset synchronizers' is a scan flop with its enable on scan_en
set plain 0
set scan 0
set asynchronous 0
set loose_enables 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} { incr loose_enables; continue }
    # follow buffers and inverter pairs back to the port
    set net $enable
    set inversions 0
    for {set depth 0} {$depth < 16 && [llength [$net getBTerms]] == 0} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq ""} break
      set driver_master [[$driver getMaster] getName]
      if {[string match INV* $driver_master] || [string match CKINV* $driver_master]} {
        incr inversions
      } elseif {![string match BUF* $driver_master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set on_port [expr {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] scan_en] >= 0}]
    if {!$on_port || $inversions % 2} { incr loose_enables }
  } elseif {[string match DFFASR* $name] || [string match ASYNC_DFF* $name]} {
    incr asynchronous
  } elseif {[string match DFF* $name]} {
    incr plain
  }
}
if {$plain} { fail "$plain flops without scan" }
if {$loose_enables} { fail "$loose_enables scan flops with the enable off scan_en" }
if {$scan == 0} { fail "no scan flops" }
if {!$plain && !$loose_enables && $scan} {
  pass "$scan scan flops on scan_en, $asynchronous asynchronous-reset flops left out of scan"
}

# scan chains: scan_in[c] through scan flops of one clock to scan_out[c]
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# scan inputs and the scan output port reached from a net through buffers and inverters
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

set chained 0
set chain_faults 0
for {set chain 0} {$chain < 16} {incr chain} {
  set wanted_clock [expr {$chain == 15 ? "reg_clk" : "core_clk"}]
  set loads [chain_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set last ""
  while {[llength $loads] == 1 && [lindex $loads 0] ne "scan_out\[$chain\]"} {
    set last [lindex $loads 0]
    if {[string match scan_out* $last]} break
    incr length
    if {[clock_source [$last findITerm CLK]] ne $wanted_clock} { incr chain_faults; fail "chain $chain: [$last getName] is not on $wanted_clock" }
    set loads [chain_loads [[$last findITerm QN] getNet]]
    if {$length > 100000} break
  }
  if {[lindex $loads 0] ne "scan_out\[$chain\]" || [llength $loads] != 1} {
    incr chain_faults
    fail "chain $chain breaks after $length flops"
    continue
  }
  if {$last ne "" && [string match $synchronizer_first_stages [$last getName]]} {
    incr chain_faults
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  incr chained $length
}
if {$chained != $scan} { fail "$chained of $scan scan flops are on the 16 chains" }
if {!$chain_faults && $chained == $scan} { pass "16 chains hold all $scan scan flops, one clock each" }

if {$failures} {
  puts "floorplan check: $failures failures in $def_file"
  exit 1
}
if {$open_items} {
  puts "floorplan check: passed on $def_file, with the utilization open"
} else {
  puts "floorplan check: passed on $def_file"
}
