# Pins by edge: ingress west, egress and AXI east, the rest north

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

set ingress_ports [port_names {in_*}]
set east_ports [port_names {eg_* axi_*}]
set north_ports [port_names {ats_* csr_* core_clk reg_clk core_rst_n reg_rst_n scan_*}]
puts "Pins: [llength $ingress_ports] west, [llength $east_ports] east, [llength $north_ports] north"

# Ingress enters the band between the macro rows, where M4 is free.
set row_south_top 0.0
set row_north_bottom 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$bottom - $core_ly < 1.0} { set row_south_top [expr {max($row_south_top, $top)}] }
  if {$core_uy - $top < 1.0} { set row_north_bottom [expr {min($row_north_bottom, $bottom)}] }
}
set west_low [expr {$row_south_top + 2.0}]
set west_high [expr {$row_north_bottom - 2.0}]

# north pins over the gap between bank 1 and the north landing pair
set north_centre [expr {($north_gap_lx + $north_gap_ux) / 2.0}]
set north_span [expr {max($north_pin_span_min, $north_gap_ux - $north_gap_lx)}]
set north_low [expr {$north_centre - $north_span / 2.0}]
set north_high [expr {$north_centre + $north_span / 2.0}]

set_io_pin_constraint -pin_names $ingress_ports -region left:$west_low-$west_high
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $north_ports -region top:$north_low-$north_high

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers
