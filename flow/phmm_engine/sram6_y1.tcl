# trial Y1: the input pair moves east beside the banks, whose wrappers stand
# in one 20 um channel below 20 um, with no fence of their own (design
# review B1)
source [file join [file dirname [info script]] sram6.tcl]

set pinned_pairs {}
set pair_channel_widths {}
set array_channels {banks}
set array_channel_floor 20.0

# built before the routed stage's clock leaf repair
set eco_clock_slew_limit {}
