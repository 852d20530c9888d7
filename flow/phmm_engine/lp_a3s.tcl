# release 1.4: attempt A3 with its clock edges repaired (runs/l1_power_record.rst).
# A3 as first built broke the sign-off command's limit of 60 ps on the
# registers' clock pins at TT (83.5 ps at 1,369 of 9,296 pins, run L4): a
# BUFx4f at 32 registers within 35 um gives too slow an edge. The clusters now
# take BUFx4f or BUFx6f under a slew aim of 75 ps at the slow corner, and after
# the tree a cluster's buffer goes up a size (BUFx6f, BUFx8, BUFx12) while its
# pins see over 70 ps at SS on the placement's parasitics, which on A3 marked
# every cluster that exceeded 55 ps at TT once routed. Either alone was not
# enough: the aim alone left 55 pins over 60 ps, and the repair alone on
# BUFx4f left 85 ps of skew.
source [file join [file dirname [info script]] lp_a3.tcl]

set clock_leaf_buffer {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_max_sink_slew 75
set clock_leaf_slew_limit 70
set clock_leaf_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
