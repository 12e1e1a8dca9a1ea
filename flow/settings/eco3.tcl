# Functional ECO of release 1.3: timing trim after the repair

# The change rebuilds more of the refill engine's landing-slot and window logic than the ECO's
# repair rounds mend. The trim first repairs again on the layout's own extraction, in up to this
# many rounds and those that the repair adds where a miss is closing, with the margins of the ECO's
# repair and no cell of the start moved.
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
