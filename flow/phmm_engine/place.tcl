source [file join [file dirname [info script]] setup.tcl]

load_stage 5_scan_stitch

# timing-driven placement, from the places the chains were stitched on
global_placement -incremental -timing_driven -density $place_density -skip_io
estimate_parasitics -placement

# ports and electrical limits; scan_en gets its buffer tree here
buffer_ports
repair_design
set scan_enable_loads [llength [[[[block] findBTerm $scan_enable_port] getNet] getITerms]]
if {$scan_enable_loads > $scan_enable_max_fanout} {
  flow_error "$scan_enable_port drives $scan_enable_loads pins directly, more than $scan_enable_max_fanout"
}

# setup at the slow corner; hold waits for the clock tree
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement

# checks that stop the flow
global_connect
check_timing_setup
check_macros
check_supplies

# figures
estimate_parasitics -placement
set worst [worst_slack -max]
set total [total_negative_slack -max]
with_output_to_variable area {
  report_design_area
}
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -format end
}
write_report 6_place.rpt [join [list \
  [format "setup at SS: WNS %.1f ps, TNS %.1f ps" $worst $total] \
  [string trim $area] \
  "instances [llength [[block] getInsts]]" \
  "scan_en direct loads $scan_enable_loads" \
  $paths] \n]

save_stage 6_place
