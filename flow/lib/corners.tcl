proc corner_liberty_files {corner} {
  set files {}
  foreach vt {LVT SLVT RVT} {
    dict for {group date} $::liberty_dates {
      set pattern $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_[dict get $::corner_tags $corner]_nldm_$date.lib*
      set found [glob -nocomplain $pattern]
      if {[llength $found] != 1} {
        flow_error "corner $corner: [llength $found] files match $pattern"
      }
      lappend files {*}$found
    }
  }
  foreach master $::macro_masters {
    lappend files $::platform_dir/lib/NLDM/$master.lib
  }
  return $files
}

# with several corners, they must be named before the first liberty file
proc read_corner_libraries {{corners {}}} {
  if {$corners eq {}} {
    set corners $::corners
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  read_lefs
  foreach corner $corners {
    foreach liberty [corner_liberty_files $corner] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $liberty
      } else {
        read_liberty $liberty
      }
    }
  }
  apply_timer_settings
}

proc set_closing_rc {} {
  source $::platform_dir/setRC.tcl
  dict for {layer resistance} $::mesh_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer $::clock_wire_layer
}

# the technology LEF gives the cuts no resistance
proc apply_cut_resistance {} {
  set tech [[ord::get_db] getTech]
  dict for {layer resistance} $::via_cut_resistance {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
      flow_error "via_cut_resistance names $layer, which is no cut layer"
    }
    $cut setResistance $resistance
  }
}

# asap7 has one set of extraction rules, so one file serves every corner and
# its shift scene, and the corners differ in their libraries alone
proc read_corner_parasitics {spef} {
  if {![file exists $spef]} {
    flow_error "parasitics $spef not found"
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
  }
}

proc extract_corners {spef} {
  apply_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_corner_parasitics $spef
}

# the same check of unmatched names as read_constraints, for one mode
proc read_mode_constraints {mode file} {
  with_output_to_variable messages {
    read_sdc -mode $mode $file
  }
  puts -nonewline $messages
  set unmatched [regexp -all -line -inline {^.*(not found|does nothing|matches nothing|no objects).*$} $messages]
  if {[llength $unmatched] > 0} {
    flow_error "$mode constraints match nothing:\n[join $unmatched \n]"
  }
}

# shift mode is timed beside the functional one, because its hold checks on
# scan_en and the reset inputs exist in no other mode
proc read_closing_constraints {} {
  read_mode_constraints func $::sdc_file
  read_mode_constraints shift $::shift_sdc_file
}

# behind the clock tree the port budgets count from the registers' mean
# clock arrival
# with extracted parasitics they are read ahead of the constraints, as at
# sign-off, because each port budget counts from a register picked by its
# clock arrival when the constraints are read
proc load_closing_stage {stage {tree_built 1} {spef {}}} {
  read_corner_libraries
  read_db [stage_file $stage odb]
  if {$spef ne {}} {
    if {![file exists $spef]} {
      flow_error "parasitics $spef not found"
    }
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  }
  set ::clock_tree_built $tree_built
  read_closing_constraints
  foreach corner $::corners {
    define_scene shift_$corner -mode shift -liberty [corner_liberty_files $corner]
    if {$spef ne {}} {
      read_spef -corner shift_$corner $spef
    }
  }
  set_closing_rc
  set_dont_use $::dont_use_cells
  set_dont_use $::clock_gate_barred
  unset_dont_use $::clock_gate_cells
}

proc scenes {} {
  set names $::corners
  foreach corner $::corners {
    lappend names shift_$corner
  }
  return $names
}

# clock and latency of a pin's rising clock edge, midway between early and late
proc rise_latency {corner pin} {
  with_output_to_variable arrival {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  return {}
}

# clock gates and macros are left out, as sign-off counts the skew
proc register_latencies {corner} {
  set found [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[is_macro $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set latency [rise_latency $corner $pin]
    if {$latency ne {}} {
      dict lappend found {*}$latency
    }
  }
  return $found
}

proc clock_figures {} {
  set lines {}
  foreach corner $::corners {
    dict for {clock latencies} [register_latencies $corner] {
      set latencies [lsort -real $latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      lappend lines [format "%s %s: %d registers, latency mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
        $corner $clock [llength $latencies] $mean [lindex $latencies 0] [lindex $latencies end] \
        [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
    }
    foreach inst [[block] getInsts] {
      if {[is_macro $inst]} {
        set latency [rise_latency $corner [get_pins [$inst getName]/$::sram_clock_pin]]
        lappend lines [format "%s %s: clock latency %.1f ps" $corner [$inst getName] [lindex $latency 1]]
      }
    }
  }
  return [join $lines \n]
}

proc slack_figures {} {
  set lines {}
  foreach scene [scenes] {
    lappend lines [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  with_output_to_variable total {
    report_tns -max -digits 1
  }
  with_output_to_variable hold_total {
    report_tns -min -digits 1
  }
  lappend lines "setup [string trim $total]" "hold [string trim $hold_total]"
  return [join $lines \n]
}

proc instance_counts {} {
  set counts [dict create cells 0 macros 0 taps 0 decaps 0 fillers 0]
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_macro $inst]} {
      dict incr counts macros
    } elseif {$master eq $::tap_cell} {
      dict incr counts taps
    } elseif {[string match DECAP* $master]} {
      dict incr counts decaps
    } elseif {[string match FILLER* $master]} {
      dict incr counts fillers
    } else {
      dict incr counts cells
    }
  }
  return [join [lmap {kind count} $counts {format "%s %d" $kind $count}] ", "]
}
