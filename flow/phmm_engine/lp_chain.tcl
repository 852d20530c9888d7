# release 1.4's settings as the power record's chain of attempts gives them: attempt A3 with its
# repaired clock edges and the spare rule of run L5. Release 1.4 reads lp.tcl, which sets the same
# in one file; make lp-settings-compare shows the two equal.
source [file join [file dirname [info script]] lp_a3s.tcl]

# release 1.2's spare rule left PE 8 of this placement without a kit in its
# region (run L5's spare-cell check), so a kit goes amid any PE that the grid
# misses, as one already goes amid each unit outside the PEs
set spare_fill_pes 1

# from the loader repair on, release 1.4 times the inputs of a gate that carry
# one signal one by one (lp.tcl)
set inputs_one_by_one 1
