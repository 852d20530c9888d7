# the flow's own power estimate of one layout stage: the workload simulated on
# that stage's netlist gives the activity of every net, and the timer's power
# report at the typical corner gives the groups. The logic's power is the
# total without the macros, which matches the sign-off figure
# power_mw - macro_power_mw once the specification's SRAM allowance is left out
# of both. A stage before the clock tree has an ideal clock and no tree, so
# its clock group is empty.
source [file join [file dirname [info script]] layout_session.tcl]

set vcd_file [setting CHECK_VCD]
set scope [setting CHECK_SCOPE phmm_engine_tb/dut]
set stage [setting CHECK_STAGE]
set propagated [setting CHECK_PROPAGATED 0]
if {![file readable $vcd_file]} {
  puts "ERROR: $vcd_file not found"
  exit 1
}

set ::clock_tree_built $propagated
read_sdc $sdc_file
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set parasitics [read_parasitics]

read_vcd -scope $scope $vcd_file
with_output_to_variable annotation {
  report_activity_annotation
}
with_output_to_variable power_report {
  report_power -digits 5
}

# the group table: name, internal, switching, leakage, total (W)
set groups {}
foreach line [split $power_report \n] {
  if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)} \
      $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    puts $power_report
    puts "ERROR: the power report has no $group line"
    exit 1
  }
}


set lines {}
lappend lines "power estimate of stage $stage at $corner, activity from the workload on this stage's netlist"
lappend lines "parasitics $parasitics; clocks [expr {$propagated ? "propagated" : "ideal"}]"
lappend lines [format "%-14s %10s %10s %10s %10s" group internal_mw switching_mw leakage_mw total_mw]
dict for {group values} $groups {
  lassign $values internal switching leakage total
  lappend lines [format "%-14s %10.3f %10.3f %10.4f %10.3f" $group [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
# every pin must carry the workload's activity, not the timer's default
set annotated -1
set unannotated -1
foreach line [split $annotation \n] {
  regexp {^\s*vcd\s+([0-9]+)} $line -> annotated
  regexp {^\s*unannotated\s+([0-9]+)} $line -> unannotated
}
if {$annotated <= 0 || $unannotated != 0} {
  puts $annotation
  puts "ERROR: the workload annotated $annotated pins and left $unannotated without activity"
  exit 1
}
set logic [expr {([lindex [dict get $groups Total] 3] - [lindex [dict get $groups Macro] 3]) * 1e3}]
lappend lines [format "logic_power_mw %.3f" $logic]
lappend lines "activity annotation:" {*}[split [string trim $annotation] \n]
lappend lines "ESTIMATE DONE"
write_lines $lines
