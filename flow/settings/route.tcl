# Routing stage

# Global-route capacity held back for the detailed router, as layer and share. None
# is held back: with 0.3 on M2 down to 0.15 on M7 the global route overflowed at the
# band's macro channels, and without it the detailed route closed in under a minute.
set layer_adjustments {}

# repair margins on global routes (ps)
set route_setup_margin 20
set route_hold_margin 10

# Detailed routing starts only without overflow and with setup no worse than this at
# the slow corner (ps), as little more is won back on extracted wires.
set detail_gate_wns -20

# Detailed routing closes in a few iterations when it can. Past this many it stops, and the
# nets of the violations left are taken up and routed again (flow/reroute.tcl), since a pin
# of the order map macros beside their supply pins once kept it busy for 30 iterations.
set detail_end_iter 20

# Fill after routing, plain filler cells only. Every flavour is listed, since a gap
# takes the filler of its neighbours' threshold implant.
set fill_cells {}
foreach flavour {R L SL} { lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

# ECO round on extracted wires (ps). Sign-off read setup 3 to 8 ps above these wires.
# The round aims at 40 ps, and stops where the refill window counter's path allows.
set eco_setup_margin 40

# Hold repair can also pad ends that meet its margin narrowly, which here took 524
# buffers and 1,241 resized cells, so the ECO round's hold step repairs only the ends
# under the margin (ps). That is the functional hold goal at the fast corner with 2 ps
# for the sign-off's extraction, which read hold 0.6 ps below this round's figure.
set eco_hold_margin 11

# Scan capture hold from scan_en to the scan enables, repaired with scan_en free (ps)
set eco_capture_hold_margin 12

# An SLVT cell goes back to a higher threshold only where its worst path keeps this
# much setup slack (ps), which leaves room for the change in its driver's load.
set eco_recover_slack 50

# A buffer or inverter goes down to the smallest drive where its worst path keeps this
# much setup slack (ps), a little above the round's aim, since the outline has no area
# to spare.
set eco_downsize_slack 42

