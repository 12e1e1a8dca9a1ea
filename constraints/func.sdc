# Functional mode

set constraints_dir [file dirname [file normalize [info script]]]

set core_period 909
set reg_period 10000
source [file join $constraints_dir clocks.sdc]

# Scan is off in functional use: the reset synchronizers run and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The chains' last flops drive the scan outputs in functional use too.
set scan_port_delay 300
source [file join $constraints_dir boundary.sdc]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
source [file join $constraints_dir interfaces.sdc]
source [file join $constraints_dir test.sdc]
source [file join $constraints_dir crossings.sdc]
source [file join $constraints_dir derates.sdc]
