# Functional constraints for the layout stages; a name that matches nothing stops the stage

with_output_to_variable sdc_messages { read_sdc $sdc_file }
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
  error "$sdc_file names objects that the design lacks"
}
