source [file join [file dirname [info script]] layout_session.tcl]

set insertion_limits [dict create clk [setting CHECK_CLK_INSERTION_PS 350] axil_clk [setting CHECK_AXIL_INSERTION_PS 420]]
set skew_limit [setting CHECK_SKEW_PS 80]

read_sdc $sdc_file
set parasitics [read_parasitics]
set_propagated_clock [all_clocks]

# sinks: every register clock pin and every macro clock pin, once
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_sinks 0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] in $macro_masters} {
    foreach pin [get_pins -of_objects $inst -filter "name == clk"] {
      dict set sinks [get_full_name $pin] $pin
      incr macro_sinks
    }
  }
}
set macro_count [setting CHECK_MACRO_COUNT 8]
if {$macro_sinks != $macro_count} {
  fail "$macro_sinks macro clock pins found, not $macro_count"
}

# latest rising arrival at each sink, grouped by its clock
set arrivals [dict create]
set unclocked {}
foreach pin [dict values $sinks] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  foreach clock $clocks {
    dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin]]
  }
}

set lines {}
lappend lines "clock insertion and skew at $corner, propagated clocks, parasitics $parasitics"
lappend lines [format "%-9s %6s %10s %10s %10s %10s %8s" clock sinks earliest latest limit skew limit]
foreach clock [dict keys $insertion_limits] {
  if {![dict exists $arrivals $clock]} {
    fail "no sink is clocked by $clock"
    lappend lines [format "%-9s %6s %10s %10s %10s %10s %8s" $clock 0 - - [dict get $insertion_limits $clock] - $skew_limit]
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set limit [dict get $insertion_limits $clock]
  lappend lines [format "%-9s %6d %10.1f %10.1f %10s %10.1f %8s" $clock [llength $sorted] $earliest $latest $limit \
    $skew $skew_limit]
  lappend lines "  earliest $earliest_pin"
  lappend lines "  latest   $latest_pin"
  if {$latest > $limit} {
    fail "$clock insertion delay [format %.1f $latest] ps is over $limit ps"
  }
  if {$skew > $skew_limit} {
    fail "$clock skew [format %.1f $skew] ps is over $skew_limit ps"
  }
}
foreach clock [dict keys $arrivals] {
  if {![dict exists $insertion_limits $clock]} {
    fail "sinks are clocked by $clock, which has no limit here"
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] clock pins have no clock, such as [lrange $unclocked 0 2]"
}
lappend lines [expr {$failures == 0 ? "clock tree: pass" : "clock tree: FAIL"}]

write_lines $lines
exit [expr {$failures == 0 ? 0 : 1}]
