# Functional ECO of release 1.5 (turn-limit mend), read after the settings of release 1.1's ECO

# The start meets the setup goal by a fraction of a picosecond, at +27.9 ps on the flow's own
# extraction. The change slows paths into window entry 0's counters, which the sign-off reads only
# about 4 ps above these wires against 6 ps for the start's worst, so repair aims 2 ps higher (ps).
set eco1_setup_margin 30

# The functional hold goal at the fast corner with 2 ps for the sign-off's extraction, as in the
# layout's own ECO round (ps)
set eco1_hold_margin 11

# Trim after the repair, with the stage of release 1.3 (flow/eco3_trim.tcl): more rounds of repair,
# then larger drives on the slowest paths where they gain, and no listed cells or hold pads
set eco3_repair_rounds 2
set eco3_trim_paths 20
set eco3_trim_gain 0.2
set eco3_trim_hold_margin 11
set eco3_trim_cells {}
set eco3_hold_pads {}

# The start's utilization is 63.651%, over the outline's band and listed as open. The repair adds a
# few square microns, and the trim gives cells with ample slack a smaller drive until the
# utilization is no higher than the start's figure to two places.
set eco3_area_slack 200
set eco3_area_fanout 6
set eco3_utilization_ceiling 0.63650
