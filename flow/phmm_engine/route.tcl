source [file join [file dirname [info script]] setup_closing.tcl]

load_closing_stage 7_clock

# global route, which stops the stage on overflow and leaves the congestion report
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_signal_layers $global_route_adjustment
global_route -congestion_report_file [file join $report_dir 8_route_congestion.rpt] \
  -guide_file [file join $build_dir 8_route.guide]

# repair on the global routes
estimate_parasitics -global_routing
set global_route_slack [slack_figures]
puts $global_route_slack
global_route -start_incremental
repair_design

# setup repair resizes the whole design even where every path meets, and the
# hold buffers that this then takes are wasted, so it runs only on a miss
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
set repaired_slack [slack_figures]
puts $repaired_slack

# every row is filled before detailed routing, wide gaps with decaps
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc [file join $report_dir 8_route_drc.rpt]

# asap7's technology lef has no antenna rules, so this check can only come out clean
set antenna_violations [check_antennas -report_file [file join $report_dir 8_route_antenna.rpt]]

# figures
set drc_file [file join $report_dir 8_route_drc_check.rpt]
drt::check_drc -output_file $drc_file
set drc_count 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set drc_count [regexp -all {violation type} [read $channel]]
  close $channel
}
set wiring_faults [check_wiring]
with_output_to_variable area {
  report_design_area
}
write_report 8_route.rpt [join [list \
  "global route without overflow" $global_route_slack "after repair on the global routes" $repaired_slack \
  "router violations $drc_count" "wiring faults $wiring_faults" \
  "antenna violations $antenna_violations, by a technology LEF without antenna rules" \
  [string trim $area] [instance_counts]] \n]

save_stage 8_route
