# trial Y2: trial Y1 with the floor of the banks' channel at 30 um, above the
# macros' read pins
source [file join [file dirname [info script]] sram6_y1.tcl]

set array_channel_floor 30.0
