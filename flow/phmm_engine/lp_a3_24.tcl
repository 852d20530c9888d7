# attempt A3 with clusters of up to 24 registers within 30 um
source [file join [file dirname [info script]] lp_a3.tcl]

set clock_cluster_size 24
set clock_cluster_diameter 30
