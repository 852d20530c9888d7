# trial X1 of release 1.5 (runs/x1_compact_trials.rst): the array shares the
# boundary banks' channels, with the score accumulator left outside the array
source [file join [file dirname [info script]] compact.tcl]

set array_end_units {}
set array_street_rows 0

# built, as recorded, with the router's timer as released (see compact.tcl)
set inputs_one_by_one 0
