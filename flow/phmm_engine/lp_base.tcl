# release 1.4's baseline: release 1.1's function laid out afresh with the
# released settings of the 800 MHz engine. It carries the spare kits of
# release 1.2 (the same cell types, one kit per region, the same spread rule)
# and the pins of release 1.0 from their table, as the power layout does, so
# that the two differ only in what the power record plans.
source [file join [file dirname [info script]] grade_g7500.tcl]

# the routed repair's hold floor of the 800 MHz engine, not the grade's
set eco_hold_floor 0
