# Scan capture mode

set constraints_dir [file dirname [file normalize [info script]]]

set core_period 10000
set reg_period 10000
source [file join $constraints_dir clocks.sdc]

# Capture holds scan_mode high, so the reset synchronizers are bypassed and each domain's reset
# follows its pin. The tester holds both resets inactive through shift and capture.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

# scan and interface ports keep their shift budgets
set scan_port_delay 4000
source [file join $constraints_dir boundary.sdc]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
source [file join $constraints_dir interfaces.sdc]
source [file join $constraints_dir test.sdc]

# scan_en falls after the last shift edge and rises again after the capture edge, so it is a
# test input of both clocks, with the budget of the scan ports
set_input_delay {*}$core_outside -max $scan_port_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max $scan_port_delay -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]

# The tester pulses one clock in each capture procedure. A path between the domains therefore
# starts at a flop that keeps its shifted value through the capture edge, and its data has one
# test cycle from the last shift edge. Hold across the clocks cannot arise, and the trees of the
# two domains are not balanced against each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

source [file join $constraints_dir derates.sdc]
