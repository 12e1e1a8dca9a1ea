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
# The slowest shift path runs through this cell, which takes a faster threshold in its footprint.
set eco3_trim_cells {
  _127814_ OR5x2_ASAP7_75t_L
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
