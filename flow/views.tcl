# Liberty by corner and wire values, read by every stage

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }

source $platform_dir/setRC.tcl

# M8 and M9 carry only the supply, and the kit gives them no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
