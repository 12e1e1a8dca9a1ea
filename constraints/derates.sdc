# On-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file macros have only a typical view, so their own delays
# get 10% instead of 5%.
set typical_only_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late 1.10 -cell_delay $typical_only_macros
