# Functional ECO of release 1.3: timing trim after the repair

# The change left the slowest functional paths 0.23 ps and the slowest shift path 0.07 ps behind
# release 1.2 at sign-off, from a few hundredths of a femtofarad more on their clock and data nets.
# Cells on the slowest paths at the slow corner try the next drive of their family, and the trim
# keeps a size where the worst setup slack gains at least this much (ps) and hold keeps its margin.
set eco3_trim_gain 0.2
set eco3_trim_paths 20
set eco3_trim_hold_margin 5
# The slowest shift path runs through this cell, which takes a faster threshold in its footprint.
set eco3_trim_cells {
  _127814_ OR5x2_ASAP7_75t_L
}
