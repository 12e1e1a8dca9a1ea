# Scan and reset ports, in every mode (ps)

# scan: chains 0 to 14 on core_clk, chain 15 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in scan_in[$chain]
  lappend core_scan_out scan_out[$chain]
}
set_input_delay {*}$core_outside -max $scan_port_delay [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_port_delay [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max $scan_port_delay [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max $scan_port_delay [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core_outside -max 0 [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_mode scan_en}]

# Resets are asserted asynchronously and crossings.sdc bounds them. Their delays
# count from the clock edge, not from the registers' mean clock arrival: the
# assertion reaches the ready and valid gates at the ports within the output
# budgets, and taking the tree's insertion delay as its arrival would leave no
# time for that path.
set_input_delay -clock core_clk -max 0 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk -max 0 [get_ports reg_rst_n]
set_input_delay -clock reg_clk -min 0 [get_ports reg_rst_n]
