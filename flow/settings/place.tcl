# Placement stage

# The logic fills about 30% of the rows left beside the macros. Packing it to 60%
# keeps the units compact in the band, with room for hold buffers and the tree.
set place_density 0.60

# Scan chains: 15 on core_clk, the last on reg_clk, so no chain crosses a clock.
set core_chains 15
set reg_chain 15
set chain_band 5.4

# A chain must not end on a synchronizer's first stage.
set synchronizer_first_stages {*sync*meta*}
