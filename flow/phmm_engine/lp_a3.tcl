# release 1.4, attempt A3 (runs/l1_power_record.rst): fewer clusters. After
# A1 and A2 the cluster buffers still draw most of the tree's internal power,
# one cell for every 14 registers. Clusters of up to 32 registers within
# 35 um halve their number; each BUFx4f then drives about 20 clock pins.
source [file join [file dirname [info script]] lp_a2.tcl]

set clock_cluster_size 32
set clock_cluster_diameter 35
