# Routing violations that the detailed router leaves: their nets are taken up and
# routed again, up to two times. Each call returns what is left.

proc route_violations {drc_file} {
  set handle [open $drc_file]
  set text [read $handle]
  close $handle
  list [regexp -all -line {^violation type} $text] [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
}

proc route_again {drc_file label} {
  global detail_end_iter
  set block [ord::get_db_block]
  lassign [route_violations $drc_file] violations nets
  for {set round 0} {$violations > 0 && $round < 2} {incr round} {
    puts "$label: $violations routing violations, [llength $nets] nets routed again"
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter $detail_end_iter
    lassign [route_violations $drc_file] violations nets
  }
  return $violations
}
