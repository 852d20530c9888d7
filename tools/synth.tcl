set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# libraries, the macros last because their views are in ns and pf
foreach lib $env(SYNTH_LIBS) { read_liberty $lib }
read_lef $env(SYNTH_LEFS)

# the layout flow swaps DFFHQN for SDFH after the floorplan, so only flops with a scan twin are mapped
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# sources, with PE_COUNT overridden only for sizing runs
set pe_count default
set parameters {}
if {[info exists env(SYNTH_PE_COUNT)] && $env(SYNTH_PE_COUNT) ne ""} {
  set pe_count $env(SYNTH_PE_COUNT)
  lappend parameters -parameter PE_COUNT=$pe_count
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_FILES)

# registers keep their names and values, so the placed netlist can be proved and delete_q found by query
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# aim 5% beyond the sign-off derate, for what placement and repair lose
set_layout_estimate -figures {derate 0.10}

synthesize -stages $out/stages
write_netlist $out/$top.v

# reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 10 > $out/setup.rpt
report_estimate -path_count 5 > $out/estimate.rpt

set count [dict create total 0 LVT 0 SLVT 0 RVT 0 macro 0 register 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr count total
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr count SLVT }
    *_ASAP7_75t_L  { dict incr count LVT }
    *_ASAP7_75t_R  { dict incr count RVT }
    default        { dict incr count macro }
  }
  if {[string match DFF* $master]} { dict incr count register }
}
set cells [expr {[dict get $count total] - [dict get $count macro]}]
set slvt_share [expr {100.0 * [dict get $count SLVT] / max($cells, 1)}]
set summary [open $out/summary.rpt w]
puts $summary "top $top"
puts $summary "pe_count $pe_count"
puts $summary "cells $cells"
puts $summary "macros [dict get $count macro]"
puts $summary "registers [dict get $count register]"
foreach vt {LVT SLVT RVT} {
  puts $summary [format "%s %d %.1f%%" $vt [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / max($cells, 1)}]]
}
puts $summary "worst_setup_slack_ps [format %.1f [worst_slack -max]]"
close $summary

# worst path into each PE's delete register
set delete_pins [get_pins -quiet *delete_q*/D]
if {[llength $delete_pins]} {
  set groups [dict create]
  foreach pin $delete_pins {
    set name [get_full_name $pin]
    dict lappend groups [string range $name 0 [string first delete_q $name]-1] $pin
  }
  set report $out/delete_loop.rpt
  close [open $report w]
  foreach prefix [lsort -dictionary [dict keys $groups]] {
    set handle [open $report a]
    puts $handle "${prefix}delete_q"
    close $handle
    report_checks -to [dict get $groups $prefix] -format end >> $report
  }
}

if {$slvt_share > 28.0} {
  error [format "SLVT holds %.1f%% of the cells, over the 28%% allowed" $slvt_share]
}
