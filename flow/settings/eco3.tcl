# Functional ECO of release 1.3: timing trim after the repair

# The change rebuilds more of the refill engine's landing-slot and window logic than the ECO's
# repair rounds mend. The trim first repairs again on the layout's own extraction, in up to this
# many rounds and those that the repair adds where a miss is closing, with the margins of the ECO's
# repair, no moves of cells for shorter wires, and the clock tree's cells locked.
set eco3_repair_rounds 4
# Cells on the slowest paths at the slow corner then try the next drive of their family, and the
# trim keeps a size where the worst setup slack gains at least this much (ps) and hold keeps its
# margin.
set eco3_trim_gain 0.2
set eco3_trim_paths 20
set eco3_trim_hold_margin 5
# The slowest shift path runs through the first cell, which takes a faster threshold in its
# footprint. The second drives the scan enable of the fourteen slowest scan capture endpoints in the
# spill engine, whose setup slack at SS the ECO's rerouted nets took 0.04 ps from, and takes the
# next drive.
set eco3_trim_cells {
  _127814_ OR5x2_ASAP7_75t_L
  rebuffer22577 INVx3_ASAP7_75t_R
}
# The change adds about 20 um2 of cells, 0.04 points of utilization, over release 1.2's 59.97%, and
# the specification's band ends at 60%. The trim gives cells whose pins all have at least this much
# functional setup slack (ps), and none untimed, and at most this many loads the next smaller drive
# until the utilization is under the ceiling, 0.005 points (2.6 um2) under the band's top. Each such
# cell's nets are routed again, and a lower ceiling would take more of them than the ECO's bound on
# rerouted nets leaves.
set eco3_area_slack 200
set eco3_area_fanout 6
set eco3_utilization_ceiling 0.59995
# Hold pads. Release 1.2's tightest functional hold path at the fast corner, the scan path from
# pending[66] to the scan input of pending[96], gives 0.024 ps of its margin away in this ECO at
# sign-off, since rerouted nets beside the clock net that feeds both ends add coupling to it; and the
# tightest scan capture hold path, from scan_en to the scan enable of the register bridge's
# hold_addr[9], loses 0.06 ps once that pad is in, since the reg_clk leaf that sets scan_en's input
# delay loses coupling. A buffer before each such pin, placed at its cell and legalized with the
# other changed cells, gives the path its margin back; both have nanoseconds of setup slack to spare
# in scan shift and capture.
set eco3_hold_pads {
  {u_refill.pending[96]$_DFFE_PP_} SI BUFx2_ASAP7_75t_R
  {u_regs.hold_addr[9]$_DFFE_PP_} SE BUFx2_ASAP7_75t_R
}
