proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
  return $default
}

proc fail {message} {
  lappend ::failure_lines "FAIL $message"
  incr ::failures
}

set failures 0
set failure_lines {}
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set def_file [setting CHECK_DEF]
set sdc_file [setting CHECK_SDC]
set corner [setting CHECK_CORNER SS]
set spef_file [setting CHECK_SPEF none]
set report_file [setting CHECK_REPORT]
foreach file [list $def_file $sdc_file {*}[expr {$spef_file eq "none" ? {} : [list $spef_file]}]] {
  if {![file readable $file]} {
    puts "ERROR: $file not found"
    exit 1
  }
}
if {$corner ni {SS FF TT}} {
  puts "ERROR: corner $corner is none of SS, FF and TT"
  exit 1
}
set macro_masters [setting CHECK_MACRO_MASTERS {fakeram_256x64 fakeram_256x128 fakeram7_128x64}]

# libraries of one corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # the kit has two views of some groups, so the older one is taken
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_def $def_file

# the timer times the layout as the level's flow did: where its settings set
# inputs_one_by_one, the inputs of a gate that carry one signal are timed one
# by one, as sign-off times them, through the layout tool's hook (TIMER_HOOK)
set inputs_one_by_one [setting SESSION_INPUTS_ONE_BY_ONE 0]
if {$inputs_one_by_one ni {0 1}} {
  puts "ERROR: SESSION_INPUTS_ONE_BY_ONE is $inputs_one_by_one, not 0 or 1"
  exit 1
}
if {$inputs_one_by_one} {
  set hook [setting TIMER_HOOK none]
  if {![file readable $hook]} {
    puts "ERROR: inputs one by one are asked for, but TIMER_HOOK names no readable file ($hook)"
    exit 1
  }
  source $hook
  timer_inputs_one_by_one
  puts "timer: the inputs of a gate that carry one signal are timed one by one"
}

# after the constraints, so that their loads are seen with the parasitics
proc read_parasitics {} {
  if {$::spef_file ne "none"} {
    read_spef $::spef_file
    return "from $::spef_file"
  }
  source $::platform_dir/setRC.tcl
  estimate_parasitics -placement
  return "estimated from placement"
}

# with a routed layout, parasitics go ahead of the constraints, as at sign-off,
# because the port budgets count from the clock arrival of the tree
proc read_timing {} {
  set parasitics [read_parasitics]
  set ::clock_mode [expr {$::spef_file eq "none" ? "ideal" : "propagated"}]
  if {$::clock_mode eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $::sdc_file
  if {$::clock_mode eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  return $parasitics
}

# failures go last, ahead of the verdict
proc write_lines {lines} {
  set lines [concat [lrange $lines 0 end-1] $::failure_lines [lrange $lines end end]]
  set channel [open $::report_file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
