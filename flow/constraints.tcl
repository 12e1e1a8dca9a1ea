# Functional constraints for the layout stages; a name that matches nothing stops the stage

with_output_to_variable sdc_messages { read_sdc $sdc_file }
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
  error "$sdc_file names objects that the design lacks"
}

# tighter crossing bound for repair
set crossing_bound [expr {[get_property [get_clocks core_clk] period] - $crossing_margin}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
