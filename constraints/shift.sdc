# Scan shift mode

set constraints_dir [file dirname [file normalize [info script]]]

set core_period 10000
set reg_period 10000
source [file join $constraints_dir clocks.sdc]

# Shift holds scan_mode and scan_en high: the reset synchronizers are bypassed, every
# clock gate is open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# scan ports get 40% of the shift period at the chip level
set scan_port_delay 4000
source [file join $constraints_dir boundary.sdc]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
source [file join $constraints_dir interfaces.sdc]
source [file join $constraints_dir test.sdc]
source [file join $constraints_dir crossings.sdc]
source [file join $constraints_dir derates.sdc]
