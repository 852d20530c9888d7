# a form of A3's clock edges tried in runs/l1_power_record.rst (section "A3's clock edges")
source [file join [file dirname [info script]] lp_a3s.tcl]

set clock_leaf_slew_limit 62
