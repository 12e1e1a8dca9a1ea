# Verdict lines and the pin plan shared by the project's layout and hand-off checks

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} { puts "ok   $message" }

# The checks state the pin plan again rather than read the flow's, so that a fault in
# the pin placement cannot pass through both.
set pin_sides {
  west {in_*}
  east {eg_* axi_*}
  north {ats_* csr_* core_clk reg_clk core_rst_n reg_rst_n scan_*}
}

# edge that the plan gives a port, or "" for none
proc planned_side {name} {
  global pin_sides
  set wanted ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $side } }
  }
  return $wanted
}
