# Hand-off views: the timing model of one corner (VIEW_CORNER), and the LEF abstract

source flow/settings.tcl

set corner [setting_from_env VIEW_CORNER slow]
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final.odb

# One corner per session: with several loaded, the fast model took the slow corner's
# clock-to-output delays, which hides hold misses at the top. The macros have only
# their typical view, which serves every corner.
set typical_libs [setting_from_env KIT_TYPICAL_LIBS [lsort [glob -nocomplain $kit_dir/lib/asap7sc7p5t_*_TT.lib]]]
switch $corner {
  slow { set libs $slow_libs }
  typical { set libs $typical_libs }
  fast { set libs $fast_libs }
  default { error "no libraries for the corner $corner" }
}
if {![llength $libs]} { error "no libraries found for the corner $corner" }
define_corners $corner
foreach lib [concat $libs $macro_libs] { read_liberty -corner $corner $lib }
source $platform_dir/setRC.tcl
read_spef -corner $corner $build_dir/final.spef

# The constraints are copied without their set_driving_cell lines, which would count
# the port driver into every arc of the model.
set sdc_dir $view_dir/constraints_$corner
file mkdir $sdc_dir
foreach file [glob constraints/*.sdc] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set handle [open $sdc_dir/[file tail $file] w]
  puts -nonewline $handle [regsub -all -line {^\s*set_driving_cell\M.*$} $text {}]
  close $handle
}
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach clock {core_clk reg_clk} {
  puts "mean clock arrival $clock [format %.1f [mean_clock_arrival $clock]]"
}

write_timing_model -corner $corner -library_name zfsq_$corner -cell_name zfsq $view_dir/zfsq_$corner.lib

# The abstract does not depend on the corner, so the slow session alone writes it.
if {$corner eq "slow"} {
  # The abstract writer blocks every layer in use over the whole block, implants and M9
  # included, which hides the M9 supply pins from the chip grid. Its obstructions are
  # replaced: M1 to M7 are closed over the block, M8 only where the block's own straps
  # run, and M9 is left to the supply pins.
  write_abstract_lef -bloat_occupied_layers $view_dir/zfsq_written.lef
  set handle [open $view_dir/zfsq_written.lef]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS\n" $text]
  set end [string first "\nEND zfsq\n" $text]
  if {$start < 0 || $end < $start} { error "no obstruction section in the written abstract" }

  set block [ord::get_db_block]
  proc microns {dbu} { format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
  set die [$block getDieArea]
  set outline "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
  set obstructions "\n  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
  }

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        lappend straps "      RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;\n"
      }
    }
  }
  set straps [lsort -unique $straps]
  if {![llength $straps]} { error "no M8 supply straps found" }
  append obstructions "    LAYER M8 ;\n[join $straps {}]  END"

  set handle [open $view_dir/zfsq.lef w]
  puts -nonewline $handle "[string range $text 0 $start-1]$obstructions[string range $text $end end]"
  close $handle
  file delete $view_dir/zfsq_written.lef
  puts "abstract: [llength $straps] M8 straps, M1 to M7 closed over $outline"
}
