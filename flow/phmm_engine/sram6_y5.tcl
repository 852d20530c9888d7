# trial Y5: the released arrangement with the floor of the banks' 28 um
# channel at 20 um
source [file join [file dirname [info script]] sram6.tcl]

set array_channel_floor 20.0

# built before the routed stage's clock leaf repair
set eco_clock_slew_limit {}
