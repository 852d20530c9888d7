proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc fed_by_port {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inputs [[$driver getInst] getITerms]
  set signal_inputs {}
  foreach iterm $inputs {
    if {[$iterm isInputSignal]} {
      lappend signal_inputs $iterm
    }
  }
  if {[llength $signal_inputs] != 1 || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set input_net [[lindex $signal_inputs 0] getNet]
  return [expr {$input_net ne "NULL" && [llength [$input_net getBTerms]] > 0}]
}

# remove cells left driving nothing, such as the tie cells behind scan_out
proc remove_dead {inst} {
  while {$inst ne "NULL"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return
      }
    }
    set next NULL
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lappend nets $net
      if {[$iterm isInputSignal] && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
          set next [$driver getInst]
        }
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set inst $next
  }
}
