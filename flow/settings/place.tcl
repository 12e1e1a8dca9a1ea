# Placement stage

# The logic fills about 30% of the rows left beside the macros. Packing it to 60%
# keeps the units compact in the band, with room for hold buffers and the tree.
set place_density 0.60
