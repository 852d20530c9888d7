proc flow_error {message} {
  puts "ERROR: $message"
  error $message
}

# sdc warnings about names are turned into errors, since an unmatched
# constraint silently drops a timing check
proc read_constraints {} {
  if {![file exists $::sdc_file]} {
    flow_error "constraints $::sdc_file not found"
  }
  with_output_to_variable messages {
    read_sdc $::sdc_file
  }
  puts -nonewline $messages
  set unmatched [regexp -all -line -inline {^.*(not found|does nothing|matches nothing|no objects).*$} $messages]
  if {[llength $unmatched] > 0} {
    flow_error "constraints match nothing:\n[join $unmatched \n]"
  }
}

proc check_timing_setup {} {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  }
  puts -nonewline $messages
  if {[regexp -line {^.*(unconstrained|unclocked|no clock|not connected).*$} $messages line]} {
    flow_error "constraints leave endpoints untimed: $line"
  }
}

proc check_macros {} {
  set die [[block] getDieArea]
  set x_step [dbu $::macro_x_step]
  set y_step [dbu $::macro_y_step]
  set macros {}
  set problems {}
  foreach inst [[block] getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend problems "$name lies outside the die"
    }
    if {[$box xMin] % $x_step != 0 || [$box yMin] % $y_step != 0} {
      lappend problems "$name at ([microns [$box xMin]], [microns [$box yMin]]) is off the macro grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $problems] > 0} {
    flow_error "illegal macros:\n[join $problems \n]"
  }
  puts "macros: [llength $macros] legal"
}

proc check_supplies {} {
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    flow_error "[llength $open] supply pins unconnected, such as [lrange $open 0 9]"
  }
  foreach net [list $::power_net $::ground_net] {
    check_power_grid -net $net
  }
}
