source [file join [file dirname [info script]] setup_closing.tcl]

load_closing_stage 9_eco 1 [stage_file 9_eco spef]
save_stage 10_final
write_sdc [file join $build_dir $design.final.sdc]

# the hand-off netlist leaves out the cells without logic
set physical {}
foreach master [lsort -unique [lmap inst [[block] getInsts] {[$inst getMaster] getName}]] {
  if {[string match DECAP* $master] || [string match FILLER* $master] || $master eq $tap_cell} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical [file join $build_dir $design.final.v]

# the open extractor's parasitics of the eco stage serve every corner, since
# asap7 has one set of extraction rules
foreach corner $corners {
  file copy -force [stage_file 9_eco spef] [file join $build_dir $design.$corner.spef]
}

# figures
set clock_report [clock_figures]
set slack_report [slack_figures]
with_output_to_variable area {
  report_design_area
}
with_output_to_variable setup_paths {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
}
with_output_to_variable hold_paths {
  report_checks -path_delay min -group_path_count 5 -format end
}
with_output_to_variable worst_path {
  report_checks -path_delay max -scenes slow -path_group clk -fields {slew capacitance} -digits 1
}
write_report 10_final.rpt [join [list $slack_report [string trim $area] \
  [instance_counts] \
  $clock_report $setup_paths $hold_paths $worst_path] \n]
