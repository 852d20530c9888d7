# attempt A1 with BUFx6f cells at the clusters
source [file join [file dirname [info script]] lp_a1.tcl]

set clock_leaf_buffer BUFx6f_ASAP7_75t_L
