source [file join [file dirname [info script]] layout_session.tcl]

# parasitics ahead of the constraints, as at sign-off, because the port budgets
# count from a register picked by its clock arrival
set parasitics [read_parasitics]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set lines [list "# endpoint slack at $corner, parasitics $parasitics, constraints $sdc_file"]
foreach delay {max min} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    lappend lines [format "%s %.2f %s %s" $delay [expr {$slack}] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    incr count
  }
  if {$count == 0} {
    fail "no $delay paths were timed"
  }
}
lappend lines [expr {$failures == 0 ? "endpoint slack: written" : "endpoint slack: FAIL"}]
write_lines $lines
exit [expr {$failures == 0 ? 0 : 1}]
