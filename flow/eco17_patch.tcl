# ECO target of the resume mend (design review F11): the turn-limit ECO's final netlist with the
# mend's gates added by hand, so that every other cell and net stays as laid out

source flow/settings.tcl

read_db [setting_from_env ECO_START $build_dir/final.odb]
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
  upvar #0 block block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the start" }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "pin $pin of $name has no net" }
  return $net
}

# one new gate: its inputs as pin and net pairs, and a new net on its output
set added 0
proc gate {master name inputs output} {
  upvar #0 block block db db added added
  set inst [odb::dbInst_create $block [$db findMaster $master] eco17_$name]
  if {$inst eq "NULL"} { error "can't make eco17_$name of $master" }
  foreach {pin net} $inputs { [$inst findITerm $pin] connect $net }
  set net [odb::dbNet_create $block eco17_$name]
  [$inst findITerm $output] connect $net
  incr added
  return $net
}

# A load that only carries the scan chain, a scan input or a buffer on the way to one, keeps its net.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set master [[[$iterm getInst] getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} { return 0 }
  set output [[[$iterm getInst] findITerm Y] getNet]
  if {$output eq "NULL"} { return 0 }
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} { return 0 }
  }
  return 1
}

# the functional loads of a flop output move to a new net
proc move_loads {from to keep} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $keep || [scan_only $iterm]} continue
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}

set x1 BUFx2_ASAP7_75t_R
set inv INVx1_ASAP7_75t_R

# stale_rejoin: the classifier's registered live stop and entry 0's rejoin mark, both as QN
set stale_n [gate OR2x2_ASAP7_75t_R stale_n [list A [pin_net {u_classifier.clear_pending$_DFF_P_} QN] \
  B [pin_net {u_refill.window_rejoin[0]$_DFF_P_} QN]] Y]

# entry 0's stream, tapped once per bit, in both polarities
for {set bit 0} {$bit < 8} {incr bit} {
  set stream_n($bit) [gate $x1 stream_n$bit [list A [pin_net "u_refill.window_stream\[0\]\[$bit\]\$_DFFE_PP_" QN]] Y]
  set stream($bit) [gate $inv stream$bit [list A $stream_n($bit)] Y]
}

# The decoder gives the complement of stale_rejoin and stream == k as two halves: high(k) is low only
# with stale_rejoin and the upper four bits equal to k's, low(k) only with the lower four equal.
proc differs {bit value} {
  upvar #0 stream stream stream_n stream_n
  expr {($value >> ($bit % 4)) & 1 ? $stream_n($bit) : $stream($bit)}
}
for {set value 0} {$value < 16} {incr value} {
  set high($value) [gate OR5x1_ASAP7_75t_R high$value [list A $stale_n B [differs 4 $value] \
    C [differs 5 $value] D [differs 6 $value] E [differs 7 $value]] Y]
  set low($value) [gate OR4x1_ASAP7_75t_R low$value [list A [differs 0 $value] B [differs 1 $value] \
    C [differs 2 $value] D [differs 3 $value]] Y]
}

# queued and pending of stream k are cleared when stale_rejoin names k
set flags 0
for {set k 0} {$k < 256} {incr k} {
  foreach flag {queued pending} {
    set flop [find_inst "u_refill.$flag\[$k\]\$_DFFE_PP_"]
    set data [[$flop findITerm D] getNet]
    set cleared [gate OA21x2_ASAP7_75t_R ${flag}_$k [list A1 $high([expr {$k >> 4}]) A2 $low([expr {$k & 15}]) \
      B $data] Y]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $cleared
    incr flags
  }
}

# Entry 0's rejoin mark is cleared when it keeps its stream, and the rejoin join is dropped when the
# stream that leaves is entry 0's. Each compare ends in the complement of "equal".
proc unequal {name nets_a nets_b} {
  set xs {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend xs [gate XNOR2x1_ASAP7_75t_R ${name}_x$bit [list A [lindex $nets_a $bit] B [lindex $nets_b $bit]] Y]
  }
  set lower [gate OR4x1_ASAP7_75t_R ${name}_lo [list A [lindex $xs 0] B [lindex $xs 1] C [lindex $xs 2] D [lindex $xs 3]] Y]
  set upper [gate OR4x1_ASAP7_75t_R ${name}_hi [list A [lindex $xs 4] B [lindex $xs 5] C [lindex $xs 6] D [lindex $xs 7]] Y]
  return [gate OR2x2_ASAP7_75t_R ${name}_ne [list A $lower B $upper] Y]
}
set stream_qn [lmap bit {0 1 2 3 4 5 6 7} { set stream_n($bit) }]
set next_stream [lmap bit {0 1 2 3 4 5 6 7} { pin_net "u_refill.window_stream\[0\]\[$bit\]\$_DFFE_PP_" D }]
set leaving_stream [lmap bit {0 1 2 3 4 5 6 7} { pin_net "u_refill.join_stream\[2\]\[$bit\]\$_DFF_P_" D }]
foreach {flop compare others} [list {u_refill.window_rejoin[0]$_DFF_P_} rejoin $next_stream \
    {u_refill.join_valid[2]$_DFF_P_} join $leaving_stream] {
  set inst [find_inst $flop]
  set data [[$inst findITerm D] getNet]
  set ne [unequal $compare $others $stream_qn]
  set kept [gate OA21x2_ASAP7_75t_R $compare [list A1 $stale_n A2 $ne B $data] Y]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $kept
}

# The refill engine sees no resume of a stream in the cycle in which its discard's end is reported.
set done_qn [lmap bit {0 1 2 3 4 5 6 7} { pin_net "u_refill.discard_done_stream\[$bit\]\$_DFF_P_" QN }]
set notify_qn [lmap bit {0 1 2 3 4 5 6 7} { pin_net "u_classifier.notify_stream_q\[$bit\]\$_DFF_P_" QN }]
set xs {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend xs [gate XOR2x1_ASAP7_75t_R discard_x$bit [list A [lindex $done_qn $bit] B [lindex $notify_qn $bit]] Y]
}
set lower [gate OR4x1_ASAP7_75t_R discard_lo [list A [lindex $xs 0] B [lindex $xs 1] C [lindex $xs 2] D [lindex $xs 3]] Y]
set upper [gate OR4x1_ASAP7_75t_R discard_hi [list A [lindex $xs 4] B [lindex $xs 5] C [lindex $xs 6] D [lindex $xs 7]] Y]
set kill [gate NOR3x1_ASAP7_75t_R discard_kill [list A $lower B $upper C [pin_net {u_refill.discard_done_valid$_DFF_P_} QN]] Y]
set resume_qn [pin_net {u_classifier.resume_valid_q$_DFF_P_} QN]
set resume_inst [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_R] eco17_resume_n]
set resume_n [odb::dbNet_create $block eco17_resume_n]
set moved [move_loads $resume_qn $resume_n {}]
[$resume_inst findITerm A] connect $resume_qn
[$resume_inst findITerm B] connect $kill
[$resume_inst findITerm Y] connect $resume_n
incr added
if {$moved == 0} { error "resume_valid_q has no functional load" }

# Fill, tap and decap cells are left out, by their LEF class.
set physical_cells {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_cells [$master getName] }
  }
}
puts "ECO patch: $added cells added, $flags flag inputs and 2 entry inputs gated, $moved loads of resume_valid_q moved"
write_verilog -remove_cells $physical_cells [setting_from_env ECO_TARGET $build_dir/eco17_target.v]
