source [file join [file dirname [info script]] layout_session.tcl]

# every exception the constraints set is kept, with its arguments, to be judged below
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
  set_case_analysis}
set exceptions {}
foreach command $exception_commands {
  rename $command ::checks_$command
  proc $command {args} [format {
    lappend ::exceptions [list %1$s $args]
    uplevel 1 [list ::checks_%1$s {*}$args]
  } $command]
}
read_sdc $sdc_file
foreach command $exception_commands {
  rename $command {}
  rename ::checks_$command $command
}

set parasitics [read_parasitics]

# registers and data inputs of each PE
set pe_pattern {^u_pe_array\.gen_pe\[([0-9]+)\]\.}
array set registers {}
array set data_pins {}
array set delete_pins {}
foreach register [all_registers -cells] {
  if {![regexp $pe_pattern [get_full_name $register] -> pe]} {
    continue
  }
  lappend registers($pe) $register
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin direction] ne "input" || [get_property $pin name] ne "D"} {
      continue
    }
    lappend data_pins($pe) $pin
    if {[string match *.u_pe.delete_q* [get_full_name $register]]} {
      lappend delete_pins($pe) $pin
    }
  }
}
set pe_indices [lsort -integer [array names registers]]
if {[llength $pe_indices] == 0} {
  puts "ERROR: no PE registers found"
  exit 1
}
set pe_count [expr {[lindex $pe_indices end] + 1}]

proc worst_slack {delay from to} {
  set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# an exception covers a PE path unless one of its -from, -to or -through lists
# misses it; names and clocks are matched loosely, so a doubtful case is reported
proc object_name {object} {
  if {[string match *_p_Clock $object]} {
    return "clock [get_name $object]"
  }
  if {[regexp {_p_(Pin|Instance|Net|Port|Term)$} $object]} {
    return [get_full_name $object]
  }
  return $object
}

proc matches_pe {names pes} {
  foreach name $names {
    if {$name in {"clock clk" clk}} {
      return 1
    }
    foreach pe $pes {
      if {[string first "u_pe_array.gen_pe\[$pe\]." $name] == 0} {
        return 1
      }
    }
  }
  return 0
}

proc exception_covers {command arguments from_pes to_pes} {
  set lists [dict create from {} to {} through {}]
  set key ""
  foreach argument $arguments {
    if {[string match -* $argument]} {
      set key ""
      foreach {prefix name} {-from from -rise_from from -fall_from from -to to -rise_to to -fall_to to
                             -through through -rise_through through -fall_through through} {
        if {$argument eq $prefix} {
          set key $name
        }
      }
      continue
    }
    if {$key ne ""} {
      foreach object $argument {
        dict lappend lists $key [object_name $object]
      }
    }
  }
  if {$command in {set_disable_timing set_case_analysis}} {
    set names {}
    foreach argument $arguments {
      foreach object $argument {
        lappend names [object_name $object]
      }
    }
    return [matches_pe $names [lsort -unique [concat $from_pes $to_pes]]]
  }
  set from [dict get $lists from]
  set to [dict get $lists to]
  set through [dict get $lists through]
  if {[llength $from] > 0 && ![matches_pe $from $from_pes]} {
    return 0
  }
  if {[llength $to] > 0 && ![matches_pe $to $to_pes]} {
    return 0
  }
  if {[llength $through] > 0 && ![matches_pe $through [lsort -unique [concat $from_pes $to_pes]]]} {
    return 0
  }
  return 1
}

proc covering {from_pes to_pes} {
  set found {}
  foreach exception $::exceptions {
    lassign $exception command arguments
    if {[exception_covers $command $arguments $from_pes $to_pes]} {
      lappend found $command
    }
  }
  return $found
}

# table
set lines {}
lappend lines "per-PE timing at $corner, parasitics $parasitics, constraints $sdc_file"
lappend lines [format "%-4s %12s %12s %12s %12s  %s" PE "loop setup" "loop hold" "hop setup" "hop hold" exceptions]
for {set pe 0} {$pe < $pe_count} {incr pe} {
  if {![info exists registers($pe)] || ![info exists delete_pins($pe)]} {
    fail "PE $pe has no delete_q registers"
    lappend lines [format "%-4s %12s %12s %12s %12s  %s" $pe missing missing missing missing -]
    continue
  }
  set row [list $pe]
  foreach delay {max min} {
    set slack [worst_slack $delay $registers($pe) $delete_pins($pe)]
    if {$slack eq ""} {
      fail "PE $pe has no [expr {$delay eq "max" ? "setup" : "hold"}] path in its delete loop"
      set slack missing
    }
    lappend row $slack
  }
  set covered [covering $pe $pe]
  set next [expr {$pe + 1}]
  if {$next < $pe_count} {
    foreach delay {max min} {
      set slack ""
      if {[info exists data_pins($next)]} {
        set slack [worst_slack $delay $registers($pe) $data_pins($next)]
      }
      if {$slack eq ""} {
        fail "PE $pe has no [expr {$delay eq "max" ? "setup" : "hold"}] path into PE $next"
        set slack missing
      }
      lappend row $slack
    }
    set covered [lsort -unique [concat $covered [covering $pe $next]]]
  } else {
    lappend row - -
  }
  if {[llength $covered] > 0} {
    fail "PE $pe paths are covered by [join $covered {, }]"
  }
  lappend row [expr {[llength $covered] > 0 ? [join $covered {, }] : "none"}]
  lappend lines [format "%-4s %12s %12s %12s %12s  %s" {*}$row]
}

foreach exception $exceptions {
  lassign $exception command arguments
  set names {}
  foreach argument $arguments {
    if {[string match -* $argument]} {
      lappend names $argument
    } else {
      set objects {}
      foreach object $argument {
        lappend objects [object_name $object]
      }
      lappend names "{[join [lrange $objects 0 3] { }][expr {[llength $objects] > 4 ? " ..." : ""}]}"
    }
  }
  lappend lines "exception in the constraints: $command [join $names { }]"
}
lappend lines [expr {$failures == 0 ? "per-PE timing: pass, $pe_count PEs" : "per-PE timing: FAIL"}]

write_lines $lines
exit [expr {$failures == 0 ? 0 : 1}]
