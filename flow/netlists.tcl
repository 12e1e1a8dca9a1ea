# Hand-off netlists: the logic alone, and the physical netlist with every cell and the supplies

source flow/settings.tcl

set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final.odb

# Fill, tap and decap cells are found by their LEF class, not by name.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_cells [$master getName] }
  }
}
puts "physical cells: [lsort $physical_cells]"

write_verilog -remove_cells $physical_cells $view_dir/zfsq.v
write_verilog -include_pwr_gnd $view_dir/zfsq_physical.v
