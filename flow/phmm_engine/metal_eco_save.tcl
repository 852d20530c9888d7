source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/corners.tcl

# the spliced DEF becomes the stage's database after the router's own checks
set plan_dir [setting ECO_PLAN_DIR ""]
read_lefs
read_def [file join $plan_dir spliced.def]

set drc_file [file join $report_dir 9_eco_drc_check.rpt]
file delete -force $drc_file
drt::check_drc -output_file $drc_file
set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
set wiring_faults [check_wiring]
write_report 9_eco.rpt [join [list "metal-only patch spliced from the scratch routes" \
  "router violations $violations" "wiring faults $wiring_faults" [instance_counts]] \n]
if {$violations > 0 || $wiring_faults > 0} {
  flow_error "the spliced layout has $violations router violations and $wiring_faults wiring faults"
}
save_stage 9_eco
