# Functional ECO of release 1.5's resume mend on the turn-limit ECO's final layout, read after the
# settings of release 1.1's ECO

# The start meets the setup goal by 0.19 ps, at +27.9 ps on the flow's own extraction. The mend gates
# the inputs of the 512 queued and pending flags, whose worst paths stand at +41 ps there, so repair
# aims 2 ps above the start's figure, as for the turn-limit mend (ps).
set eco1_setup_margin 30

# the functional hold goal at the fast corner with 2 ps for the sign-off's extraction (ps)
set eco1_hold_margin 11

# trim after the repair, as for the turn-limit mend
set eco3_repair_rounds 2
set eco3_trim_paths 20
set eco3_trim_gain 0.2
set eco3_trim_hold_margin 11
set eco3_trim_cells {}
set eco3_hold_pads {}

# The mend adds about 600 gates. The trim gives cells with ample slack a smaller drive, down to the
# bound to which the utilization is reported as open.
set eco3_area_slack 200
set eco3_area_fanout 6
set eco3_utilization_ceiling 0.64000
