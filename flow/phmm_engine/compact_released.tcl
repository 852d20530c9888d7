# trial X0 of release 1.5 (runs/x1_compact_trials.rst): release 1.0's
# arrangement of the array, unchanged, on the compact outline. It is the
# arrangement that the design review's finding W1 rejects, and the floorplan
# check must reject it (finding W2, make compact-floorplan-check-test).
source [file join [file dirname [info script]] compact.tcl]

set array_channels {}
set array_channel_floor 0.0
set array_end_units {}
set array_street_rows 0

# built, as recorded, with the router's timer as released (see compact.tcl)
set inputs_one_by_one 0
