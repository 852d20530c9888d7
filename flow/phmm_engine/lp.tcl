# release 1.4: the 800 MHz engine laid out for the logic's power. Its settings
# are those of attempt A3 of the power record (runs/l1_power_record.rst) with
# its clock edges repaired, which hold A1 and A2: small buffers at the clock
# tree's clusters, size and threshold recovery on the paths with slack, and
# clusters of up to 32 registers. Everything else is the baseline's
# (lp_base.tcl).
source [file join [file dirname [info script]] lp_a3s.tcl]

# release 1.2's spare rule left PE 8 of this placement without a kit in its
# region (run L5's spare-cell check), so a kit goes amid any PE that the grid
# misses, as one already goes amid each unit outside the PEs
set spare_fill_pes 1
