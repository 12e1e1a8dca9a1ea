# Macro placement: two rows of mirrored pairs on the south and north edges,
# map and descriptor pairs in the band between them

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# group the macros
set macros_by_group [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set found {}
  dict for {group rule} $macro_groups {
    lassign $rule master_name pattern
    if {[$master getName] eq $master_name && [regexp -- $pattern [$inst getName]]} {
      set found $group
      break
    }
  }
  if {$found eq ""} { error "macro [$inst getName] ([$master getName]) fits no group" }
  dict lappend macros_by_group $found $inst
}
set expected {bank0 6 bank1 6 descriptors 2 order_map 2 queue_map 2 landing 4}
dict for {group count} $expected {
  set have [expr {[dict exists $macros_by_group $group] ? [llength [dict get $macros_by_group $group]] : 0}]
  if {$have != $count} { error "macro group $group has $have macros, the floorplan needs $count" }
}
proc sorted_macros {group} {
  upvar #0 macros_by_group macros_by_group
  set named [lmap inst [dict get $macros_by_group $group] { list [$inst getName] $inst }]
  lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }
}

# Origins snap to the M4 pitch in y, so the macro pins on M4 fall on tracks; x is
# set by place_pair below.
proc snap {value step} { expr {round(floor($value / $step + 1e-6)) * $step} }
proc snap_up {value step} { expr {round(ceil($value / $step - 1e-6)) * $step} }

proc macro_size {inst} {
  upvar #0 dbu dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# y of a macro of this height on the south row, the north row or the band
proc macro_y {row height} {
  upvar #0 core_ly core_ly core_uy core_uy
  switch $row {
    south { snap $core_ly 0.048 }
    north { snap [expr {$core_uy - $height}] 0.048 }
    band { snap [expr {($core_ly + $core_uy - $height) / 2.0}] 0.048 }
  }
}

# A pair starts at x: the west macro mirrored (pins east), the channel, the east
# macro upright (pins west). Returns the x just past the pair.
# Where an M5 track (0.048 um pitch) crosses a pin column, the router leaves hundreds
# of spacing faults at the register files' pins. The mirrored macro's east
# edge goes on a multiple of the pitch and the upright macro's origin half a pitch
# past one, so every pin column lies midway between two M5 tracks and is reached on
# M4 from the channel. Moving one macro by half a pitch took 305 faults down to 4.
proc place_pair {left right x row channel} {
  lassign [macro_size $left] width height
  set x_left [expr {[snap_up [expr {$x + $width}] 0.048] - $width}]
  set x_right [expr {[snap_up [expr {$x_left + $width + $channel - 0.024}] 0.048] + 0.024}]
  place_macro -macro_name [$left getName] -location [list $x_left [macro_y $row $height]] -orientation MY -exact
  lassign [macro_size $right] width_right height_right
  place_macro -macro_name [$right getName] -location [list $x_right [macro_y $row $height_right]] -orientation R0 -exact
  expr {$x_right + $width_right}
}

# parking banks from the west edge: bank 0 south, bank 1 north
foreach {group row} {bank0 south bank1 north} {
  set x $core_lx
  foreach {left right} [sorted_macros $group] {
    set bank_end($group) [place_pair $left $right $x $row $pin_channel]
    set x [expr {$bank_end($group) + $pair_gap}]
  }
}

# landing pairs end east_gap short of the east edge
set landing [sorted_macros landing]
lassign [macro_size [lindex $landing 0]] landing_width
set landing_x [expr {$core_ux - $east_gap - 2 * $landing_width - $landing_channel}]
place_pair [lindex $landing 0] [lindex $landing 1] $landing_x south $landing_channel
place_pair [lindex $landing 2] [lindex $landing 3] $landing_x north $landing_channel
set north_gap_lx $bank_end(bank1)
set north_gap_ux [snap $landing_x 0.108]
if {$north_gap_ux - $north_gap_lx < 0} {
  error "parking bank 1 and the north landing pair overlap: the core is too narrow"
}

# band pairs, centred on the core's mid-height
dict for {group share} $band_pair_x {
  lassign [sorted_macros $group] left right
  lassign [macro_size $left] width
  set x [expr {$core_lx + $share * ($core_ux - $core_lx) - $width - $pin_channel / 2.0}]
  place_pair $left $right $x band $pin_channel
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
puts [format "Macros: bank 1 ends at %.2f, north landing pair starts at %.2f (gap %.2f um)" \
  $north_gap_lx $north_gap_ux [expr {$north_gap_ux - $north_gap_lx}]]
