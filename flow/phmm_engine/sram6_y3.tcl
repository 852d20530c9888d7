# trial Y3: the input pair keeps release 1.5's place and the array takes the
# rows freed west of bank 0; the banks share one 20 um channel with its floor
# at 30 um and no fence for the wrappers
source [file join [file dirname [info script]] sram6.tcl]

set pair_channel_widths {}

# built before the routed stage's clock leaf repair
set eco_clock_slew_limit {}
