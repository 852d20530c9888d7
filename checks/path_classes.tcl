source [file join [file dirname [info script]] layout_session.tcl]

set parasitics [read_timing]
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]

# pins of the classes
set pe_pattern {^u_pe_array\.gen_pe\[([0-9]+)\]\.}
array set pe_registers {}
set delete_pins {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[regexp $pe_pattern $name -> pe]} {
    lappend pe_registers($pe) $register
    if {[string match *.u_pe.delete_q* $name]} {
      lappend delete_pins [get_pins -of_objects $register -filter "name == D"]
    }
  }
}
if {[llength $delete_pins] == 0} {
  puts "ERROR: no delete registers found"
  exit 1
}
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set gate_enables [get_pins -quiet -hierarchical */ENA]
set regfile_registers [get_cells -quiet u_axil_regfile.*]
set reset_registers [get_cells -quiet -filter "is_sequential" *reset_sync*]

# the worst path of a class as {slack line}
proc worst {label args} {
  set paths [find_timing_paths -path_delay $::delay {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list 1e9 [format "%-26s no path" $label]]
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  return [list $slack [format "%-26s %8.1f  %s -> %s" $label $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]]
}

set lines [list "path classes, $check at $corner, parasitics $parasitics, $clock_mode clocks" \
  [format "%-26s %8s  %s" class "slack ps" "worst path"]]
lappend lines [lindex [worst "delete loop" -to $delete_pins] 1]
set insides {}
foreach pe [lsort -integer [array names pe_registers]] {
  lappend insides [worst "inside PE $pe" -from $pe_registers($pe) -to $pe_registers($pe)]
}
lappend lines [lindex [lsort -real -index 0 $insides] 0 1]
set hops {}
foreach pe [lsort -integer [array names pe_registers]] {
  set next [expr {$pe + 1}]
  if {[info exists pe_registers($next)]} {
    lappend hops [worst "hop $pe to $next" -from $pe_registers($pe) -to $pe_registers($next)]
  }
}
lappend lines [lindex [lsort -real -index 0 $hops] 0 1]
lappend lines [lindex [worst "sram read" -from $macro_outputs] 1]
lappend lines [lindex [worst "sram write" -to $macro_inputs] 1]
lappend lines [lindex [worst "stream input" -from [get_ports {s_axis_*}]] 1]
lappend lines [lindex [worst "stream ready output" -to [get_ports s_axis_tready]] 1]
lappend lines [lindex [worst "score output" -to [get_ports {m_score_data* m_score_valid}]] 1]
lappend lines [lindex [worst "score ready input" -from [get_ports m_score_ready]] 1]
lappend lines [lindex [worst "axi4-lite inputs" -from [get_ports {s_axil_aw* s_axil_w* s_axil_araddr* s_axil_arvalid s_axil_bready s_axil_rready}]] 1]
lappend lines [lindex [worst "axi4-lite outputs" -to [get_ports {s_axil_*}]] 1]
lappend lines [lindex [worst "register file" -to $regfile_registers] 1]
if {[llength $gate_enables]} {
  lappend lines [lindex [worst "clock-gate enables" -to $gate_enables] 1]
}
lappend lines [lindex [worst "reset inputs" -from [get_ports {rst_n s_axil_aresetn}]] 1]
if {[llength $reset_registers]} {
  lappend lines [lindex [worst "synchronized resets" -from $reset_registers] 1]
}
lappend lines [lindex [worst "all" -sort_by_slack] 1]
lappend lines "path classes: done"
write_lines $lines
