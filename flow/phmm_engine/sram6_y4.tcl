# trial Y4: trial Y3 with the banks' wrappers below 20 um (design review B1)
source [file join [file dirname [info script]] sram6_y3.tcl]

set array_channel_floor 20.0
