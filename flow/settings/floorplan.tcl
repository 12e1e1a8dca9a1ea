# Floorplan stage

# The outline was fixed at RTL freeze, where cells and macros filled 56% of a core
# 1.5 times as wide as tall (279.072 x 186.03 um, die 283.392 x 190.35 um).
# Flops count at the size of their scan twins, since the scan stage swaps them.
set core_rows 689
set core_sites 5168
set core_utilization 0.56
set core_margin 2.16
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Macro groups, found by master and instance name
set macro_groups {
  bank0       {fakeram_256x64 {bank\W*0}}
  bank1       {fakeram_256x64 {bank\W*1}}
  descriptors {fakeram_256x64 {spill|desc}}
  order_map   {fakeregfile_128x64 {merge|order|omap}}
  queue_map   {fakeregfile_128x64 {park|queue|qmap}}
  landing     {fakeram7_64x256 {.}}
}

# Mirrored pairs face their pins across a channel. Rows in the channel keep 14 um
# after the halo, or the tap step drops them and the hold buffers have no room.
set pin_channel 16.0

# The landing pair brings 1,042 pins into its channel, more than 16 um of M3, M5
# and M7 tracks can carry out of it.
set landing_channel 24.0

# Neighbouring pairs of a bank stand ten sites apart. Abutted, their obstructions
# met 40 nm apart and broke the 72 nm spacing to wide metal on M4.
set pair_gap 0.54
set macro_halo 1.0
set east_gap 30.0

# Centres of the band's pairs, as shares of the core width
set band_pair_x {queue_map 0.36 descriptors 0.56 order_map 0.76}

set tap_distance 25

# Pins: ingress west, egress and AXI east, the rest north between bank 1 and the
# north landing pair, widened over the macros where that gap is narrow.
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
set north_pin_span_min 40.0
