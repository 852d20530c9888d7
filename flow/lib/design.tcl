proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
}

proc read_libraries {} {
  read_lefs
  foreach liberty $::liberty_files {
    read_liberty $liberty
  }
  apply_timer_settings
}

# the timer settings that the level asks for (inputs_one_by_one in setup.tcl),
# from the layout tool's hook
proc apply_timer_settings {} {
  if {$::inputs_one_by_one ni {0 1}} {
    flow_error "inputs_one_by_one is $::inputs_one_by_one, not 0 or 1"
  }
  if {!$::inputs_one_by_one} {
    return
  }
  set hook [setting TIMER_HOOK none]
  if {![file readable $hook]} {
    flow_error "inputs_one_by_one is set, but TIMER_HOOK names no readable file ($hook)"
  }
  source $hook
  timer_inputs_one_by_one
  puts "timer: the inputs of a gate that carry one signal are timed one by one"
}

proc stage_file {stage extension} {
  return [file join $::build_dir $stage.$extension]
}

proc load_stage {stage} {
  read_libraries
  read_db [stage_file $stage odb]
  read_constraints
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  write_verilog [stage_file $stage v]
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc snap {value step {mode nearest}} {
  set count [expr {double($value) / $step}]
  switch $mode {
    down {set count [expr {floor($count + 1e-9)}]}
    up {set count [expr {ceil($count - 1e-9)}]}
    default {set count [expr {round($count)}]}
  }
  return [expr {round($count * $step * 1000) / 1000.0}]
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc pe_index {inst} {
  if {[regexp $::pe_name_pattern [$inst getName] -> index]} {
    return $index
  }
  return -1
}

proc write_report {name text} {
  set channel [open [file join $::report_dir $name] w]
  puts $channel $text
  close $channel
  puts $text
}
