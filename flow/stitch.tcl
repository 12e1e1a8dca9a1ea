# Scan chains stitched by location: each chain runs down the west half of its strip
# of the core and back up the east half, so it starts and ends near the north pins.

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# clock port behind a pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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

proc location {inst} {
  upvar #0 dbu dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# chain order within a strip: west half southward, east half northward
proc chain_order {flops} {
  set placed [lmap inst $flops { concat [list $inst] [location $inst] }]
  set by_x [lsort -real -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -index 2 [lrange $by_x $half end]]
  lmap entry [concat $west $east] { lindex $entry 0 }
}

set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  switch [clock_source [$inst findITerm CLK]] {
    core_clk { lappend core_flops $inst }
    reg_clk { lappend reg_flops $inst }
    default { error "scan flop [$inst getName] has no clock port behind it" }
  }
}

# core_clk flops in strips of equal count from west to east
set chains [dict create]
set by_x [lsort -real -index 1 [lmap inst $core_flops { concat [list $inst] [location $inst] }]]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  dict set chains $chain [chain_order [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]]
}
dict set chains $reg_chain [chain_order $reg_flops]

# second stage of a synchronizer: the flop whose data input the first stage drives,
# directly or through its reset gate and the buffers that repair may add
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 5} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || $load eq $inst} continue
        if {[string match SDF* [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} { return $load }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return ""
}

# A synchronizer's first stage feeds only its second stage, so the chain takes them
# as a pair and never ends between them.
set first_stages {}
dict for {chain flops} $chains {
  foreach inst $flops {
    if {[string match $synchronizer_first_stages [$inst getName]]} { lappend first_stages $inst }
  }
}
foreach first $first_stages {
  set second [second_stage $first]
  if {$second eq ""} { error "synchronizer stage [$first getName] drives no second stage" }
  dict for {chain flops} $chains {
    set at [lsearch -exact $flops $second]
    if {$at >= 0} { dict set chains $chain [lreplace $flops $at $at] }
  }
  dict for {chain flops} $chains {
    set at [lsearch -exact $flops $first]
    if {$at >= 0} { dict set chains $chain [linsert $flops [expr {$at + 1}] $second] }
  }
}

# remove a net with no loads or ports, and the tie or buffer cells that drove only it
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength $drivers] != 1} return
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} return
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc output_net {inst} {
  upvar #0 block block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

dict for {chain flops} $chains {
  if {![llength $flops]} { error "scan chain $chain has no flops" }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # The scan output leaves its tie cell, and any buffers that synthesis put after
  # it, for the last flop. A dead buffer left behind keeps a net of the port's name.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  remove_dead_driver $old
  $port connect $previous
  puts [format "Scan chain %2d: %5d flops, from %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
