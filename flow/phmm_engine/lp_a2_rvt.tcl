# attempt A2 with RVT cells at the clusters
source [file join [file dirname [info script]] lp_a2.tcl]

set clock_leaf_buffer BUFx4f_ASAP7_75t_R
