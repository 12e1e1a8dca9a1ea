# Settings shared by every layout stage

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set design zfsq
set build_dir [setting_from_env FLOW_BUILD build/flow]
set netlist [setting_from_env NETLIST build/synth/zfsq.v]
set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set sdc_file constraints/func.sdc
set_thread_count [setting_from_env THREADS 4]

# restricted kit views, with the macros' own from the platform
set kit_dir [setting_from_env KIT_DIR build/kit]
set macros {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
set tech_lef [setting_from_env KIT_TECH_LEF $kit_dir/lef/asap7_tech_1x_201209.lef]
set cell_lefs [setting_from_env KIT_CELL_LEFS [lsort [glob -nocomplain $kit_dir/lef/asap7sc7p5t_28_*.lef]]]
set slow_libs [setting_from_env KIT_SLOW_LIBS [lsort [glob -nocomplain $kit_dir/lib/asap7sc7p5t_*_SS.lib]]]
set fast_libs [setting_from_env KIT_FAST_LIBS [lsort [glob -nocomplain $kit_dir/lib/asap7sc7p5t_*_FF.lib]]]
set macro_lefs [setting_from_env KIT_MACRO_LEFS [lmap macro $macros { string cat $platform_dir/lef/$macro.lef }]]
set macro_libs [setting_from_env KIT_MACRO_LIBS [lmap macro $macros { string cat $platform_dir/lib/NLDM/$macro.lib }]]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Signals stay on M2 to M7: M1 carries the rails and the cells' own pins, and M8 and
# M9 are the supply's alone.
set signal_layers M2-M7

# The crossings between core_clk and reg_clk are repaired against a bound this much
# tighter than the constraints' (ps), so that the register bridge's read path keeps
# the scan shift margin of the earlier layouts, about 66 ps.
set crossing_margin 40
