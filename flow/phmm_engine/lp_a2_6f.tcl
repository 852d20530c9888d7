# attempt A2 on attempt A1's BUFx6f form
source [file join [file dirname [info script]] lp_a2.tcl]

set clock_leaf_buffer BUFx6f_ASAP7_75t_L
