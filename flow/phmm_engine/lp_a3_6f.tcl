# attempt A3 with BUFx6f cells at the clusters
source [file join [file dirname [info script]] lp_a3.tcl]

set clock_leaf_buffer BUFx6f_ASAP7_75t_L
