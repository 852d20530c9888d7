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

# a layout with extracted parasitics has its clock tree, which is timed as built
set clock_mode [setting CHECK_CLOCKS [expr {$spef_file eq "none" ? "ideal" : "propagated"}]]
if {$clock_mode ni {ideal propagated}} {
  puts "ERROR: CHECK_CLOCKS is $clock_mode, neither ideal nor propagated"
  exit 1
}
if {$clock_mode eq "propagated"} {
  set_propagated_clock [all_clocks]
}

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

# bounding box of each PE region, in um
array set regions {}
set block [ord::get_db_block]
set micron [$block getDefUnits]
foreach region [$block getRegions] {
  if {![regexp {^pe_([0-9]+)$} [$region getName] -> pe]} {
    continue
  }
  set xs {}
  set ys {}
  foreach boundary [$region getBoundaries] {
    lappend xs [$boundary xMin] [$boundary xMax]
    lappend ys [$boundary yMin] [$boundary yMax]
  }
  set box [list [::tcl::mathfunc::min {*}$xs] [::tcl::mathfunc::min {*}$ys] [::tcl::mathfunc::max {*}$xs] \
    [::tcl::mathfunc::max {*}$ys]]
  set regions($pe) [join [lmap value $box {format %.1f [expr {double($value) / $micron}]}] ,]
}

proc worst_path {delay from to} {
  return [lindex [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1] 0]
}

proc slack {path} {
  return [format %.1f [get_property $path slack]]
}

# register of a path end, named within its PE
proc register_name {pin pe} {
  set name [get_full_name [get_cells -of_objects $pin]]
  set prefix "u_pe_array.gen_pe\[$pe\].u_pe."
  if {[string first $prefix $name] == 0} {
    set name [string range $name [string length $prefix] end]
  }
  return $name
}

# the setup check launches on the latest clock and captures on the earliest. The arrival that the
# timer gives a clock pin is propagated even where the clocks are ideal, so ideal clocks read zero.
proc clock_arrival {pin delay} {
  if {$::clock_mode eq "ideal"} {
    return 0.0
  }
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
  return [format %.1f [get_property $clock_pin arrival_${delay}_rise]]
}

proc slvt_count {cells} {
  set count 0
  foreach cell $cells {
    if {[string match *_SL [get_property $cell ref_name]]} {
      incr count
    }
  }
  return $count
}

# both registers of the path are counted
proc path_cells {path} {
  set cells [dict create]
  foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    dict set cells [get_full_name $cell] $cell
  }
  return [dict values $cells]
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
set row_format "%-4s %8s %-28s %8s %-28s %8s %8s %8s %10s %8s %8s %8s %-23s %s"
set lines {}
lappend lines "per-PE timing at $corner, $clock_mode clocks, parasitics $parasitics, constraints $sdc_file"
lappend lines [string trimright [format $row_format PE loop "" loop "" hop hop "SLVT on" "SLVT in" launch capture \
  "" "region (um)" exceptions]]
lappend lines [string trimright [format $row_format "" setup "setup start" hold "hold start" setup hold path cone clock \
  clock crpr x0,y0,x1,y1 ""]]
for {set pe 0} {$pe < $pe_count} {incr pe} {
  set region [expr {[info exists regions($pe)] ? $regions($pe) : "-"}]
  if {![info exists registers($pe)] || ![info exists delete_pins($pe)]} {
    fail "PE $pe has no delete_q registers"
    lappend lines [format $row_format $pe {*}[lrepeat 11 missing] $region -]
    continue
  }
  set cone {}
  foreach cell [get_fanin -to $delete_pins($pe) -only_cells] {
    if {[get_full_name $cell] ne ""} {
      lappend cone $cell
    }
  }
  set loop {}
  set details [list - [slvt_count $cone]/[llength $cone] - - -]
  foreach delay {max min} {
    set path [worst_path $delay $registers($pe) $delete_pins($pe)]
    if {$path eq ""} {
      fail "PE $pe has no [expr {$delay eq "max" ? "setup" : "hold"}] path in its delete loop"
      lappend loop missing missing
      continue
    }
    lappend loop [slack $path] [register_name [get_property $path startpoint] $pe]
    if {$delay eq "max"} {
      set cells [path_cells $path]
      lset details 0 [slvt_count $cells]/[llength $cells]
      lset details 2 [clock_arrival [get_property $path startpoint] max]
      lset details 3 [clock_arrival [get_property $path endpoint] min]
      lset details 4 [format %.1f [sta::time_sta_ui [$path check_crpr]]]
    }
  }

  set hop {}
  set covered [covering $pe $pe]
  set next [expr {$pe + 1}]
  if {$next < $pe_count} {
    foreach delay {max min} {
      set path ""
      if {[info exists data_pins($next)]} {
        set path [worst_path $delay $registers($pe) $data_pins($next)]
      }
      if {$path eq ""} {
        fail "PE $pe has no [expr {$delay eq "max" ? "setup" : "hold"}] path into PE $next"
        lappend hop missing
      } else {
        lappend hop [slack $path]
      }
    }
    set covered [lsort -unique [concat $covered [covering $pe $next]]]
  } else {
    set hop {- -}
  }
  if {[llength $covered] > 0} {
    fail "PE $pe paths are covered by [join $covered {, }]"
  }
  lappend lines [format $row_format $pe {*}$loop {*}$hop {*}$details $region \
    [expr {[llength $covered] > 0 ? [join $covered {, }] : "none"}]]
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
