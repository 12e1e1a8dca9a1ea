# Interface budgets, counted from the mean clock arrival (ps)

# ingress
set ingress_inputs [get_ports {in_valid in_data[*] in_be[*] in_hdr[*]}]
set_input_delay {*}$core_outside -max 360 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 360 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# egress
set egress_outputs [get_ports {eg_valid eg_data[*] eg_be[*] eg_hdr[*]}]
set_output_delay {*}$core_outside -max 410 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 410 [get_ports eg_credit]
set_input_delay {*}$core_outside -min 0 [get_ports eg_credit]

# AXI4 manager
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_outside -max 455 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 455 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# ATS events
set ats_inputs [get_ports {ats_valid ats_event[*]}]
set_input_delay {*}$core_outside -max 410 $ats_inputs
set_input_delay {*}$core_outside -min 0 $ats_inputs
set_output_delay {*}$core_outside -max 410 [get_ports ats_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ats_ready]

# register port
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$reg_outside -max 4000 $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs
set_output_delay {*}$reg_outside -max 4000 $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs
