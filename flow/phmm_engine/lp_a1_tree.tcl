# attempt A1's first form: the whole tree of the small buffers, the root alone of BUFx12
source [file join [file dirname [info script]] lp_base.tcl]

set clock_buffer_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
