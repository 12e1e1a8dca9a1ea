# Routing stage

# Global-route capacity held back for the detailed router, by layer. M2 and M3 lose
# most, since cell pins and the M2 straps take their tracks first.
set layer_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# repair margins on global routes (ps)
set route_setup_margin 5
set route_hold_margin 10

# Detailed routing starts only without overflow and with setup no worse than this at
# the slow corner (ps), since each try of detailed routing is long.
set detail_gate_wns -20

# Fill after routing, plain filler cells only. Every flavour is listed, since a gap
# takes the filler of its neighbours' threshold implant.
set fill_cells {}
foreach flavour {R L SL} { lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

# ECO round on extracted wires (ps)
set eco_setup_margin 0
set eco_hold_margin 5
