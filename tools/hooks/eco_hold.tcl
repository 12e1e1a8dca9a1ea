# Hold repair of the ECO round. Without -hold_missed_only the router's hold repair also
# pads ends that meet the margin narrowly, up to 0.6% of the area a call (RSZ-9495).
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
