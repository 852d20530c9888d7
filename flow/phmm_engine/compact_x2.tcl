# trial X2 of release 1.5 (runs/x1_compact_trials.rst): trial X1 with the
# score accumulator in PE N-1's group, before a street was left outside the
# fences for the clock tree's buffers
source [file join [file dirname [info script]] compact.tcl]

set array_street_rows 0

# built, as recorded, with the router's timer as released (see compact.tcl)
set inputs_one_by_one 0
