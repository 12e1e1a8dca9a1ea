# Scan stage: every plain flop becomes its scan twin, enabled by scan_en

source flow/settings.tcl

read_db $build_dir/floorplan.odb
source flow/views.tcl
source flow/constraints.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Until the chains are stitched after placement, each scan input takes the flop's
# own data input, so the function holds whatever scan_en does.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_.*)$} $name -> edge drive suffix]} {
    if {[regexp {^DFF[HL]Qx} $name]} { error "[$inst getName] ($name) has no scan twin with a Q output" }
    if {[string match DFFASR* $name]} { lappend kept [$inst getName] }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} { error "no scan twin SDF${edge}x${drive}_$suffix for [$inst getName]" }
  set instance_name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SI] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output ne "NULL"} { [$scan_flop findITerm QN] connect $output }
  incr swapped
}
global_connect
puts "Scan: $swapped flops swapped, [llength $kept] asynchronous-reset flops kept plain"
foreach name $kept { puts "  kept $name" }

# every clock gate opens on scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "clock gate [$inst getName] has its test enable off scan_en"
  }
}
puts "Scan: $gates clock gates"

write_db $build_dir/scan.odb
write_def $build_dir/scan.def
report_design_area
