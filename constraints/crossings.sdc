# Paths between core_clk and reg_clk, and from the reset inputs

# The register port hands its request to core_clk over a four-phase handshake with
# two-flop synchronizers, and address, write data and read data are held while the
# request or acknowledge is up. Bound every crossing by one functional core_clk cycle,
# so that held data settles before the synchronized level that qualifies it is used.
set crossing_bound 909
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The two clocks have no phase relation, so hold across them is meaningless and
# metastability is left to the synchronizers.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Each reset is asserted asynchronously at the synchronizer and at the ready and valid
# gates, and released through its own two-flop synchronizer. Bound it by one cycle of
# its own clock in the mode (in shift it also reaches every flop through the bypass).
# The testbench's reset_core, reset_reg and reset_random runs assert each reset at a
# random point of the cycle and check 10 ps later, and at every edge while it is low,
# that no port offers or accepts a transfer (check_core_reset_outputs and the csr_ack
# checks in the testbench), so an assertion at any phase is safe.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]

# The release is synchronized inside the block, so removal and hold from the reset
# pins are not checked. The sign-off crossing check shows that in func the pins reach
# only the synchronizers' first two flops and, through their output, the listed gates
# and reset stages. The same reset runs release at a random phase, from random start
# states in reset_random, and check that the ports stay idle until the map sweep ends
# (wait_sweep), and the four-state reset simulation shows no unknown control output
# after the release.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
