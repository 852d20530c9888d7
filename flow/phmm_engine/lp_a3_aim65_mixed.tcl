# a form of A3's clock edges tried in runs/l1_power_record.rst (section "A3's clock edges")
source [file join [file dirname [info script]] lp_a3.tcl]

set clock_leaf_buffer {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_max_sink_slew 65
