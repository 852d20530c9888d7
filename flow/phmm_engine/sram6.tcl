# release 1.6: release 1.5 with each boundary bank in one 256x256 SRAM. It
# keeps release 1.5's settings (compact.tcl), outline and pins, and changes
# the south band; doc/sram6.rst derives it and runs/y1_sram6_trials.rst
# records the trials that chose it.
source [file join [file dirname [info script]] compact.tcl]

set macro_masters {fakeram_256x64 fakeram7_256x256 fakeram7_128x64}
set macro_roles {
  read_buffer {fakeram_256x64   *read_buffer* 2}
  cost_table  {fakeram_256x64   *cost*        1}
  haplotype   {fakeram7_128x64  *hap*         1}
  boundary    {fakeram7_256x256 *bound*       2}
}

# both banks face one 28 um channel at the east edge, bank 1 upright at the
# edge and bank 0 mirrored west of it. The input pair keeps release 1.5's
# place, and the array takes the rows freed west of bank 0 (the gap) as it
# took bank 0's channel in release 1.5, so that the U and the clock tree keep
# release 1.5's shape (trials Y3 and Y5).
set macro_pairs {
  banks {{boundary 0}} {{boundary 1}}
  input {{read_buffer 0} {read_buffer 1}} {{haplotype 0} {cost_table 0}}
}
set pinned_pairs {input {61.776 gap}}
set pair_channel_widths {banks 28.0}
set array_channels {gap banks}

# the channel's rows below the floor, the wrapper region, hold both banks'
# wrappers and their read registers beside the macros' read pins (which end
# 27.6 um up), with the hold buffers of the 404 macro inputs; at 30 um and
# 28 um wide it is 734 um2, which its trial build Y8 filled to 51% once routed. The
# sequencer's held entries and write register stay free: in a fence of their
# own their gated clock trees reached 514 ps (trials Y6 and Y7), because the
# tree's buffers may not stand inside a fence.
set array_channel_floor 30.0

# the floorplan check: the wrapper region's cells grew from placement to
# routing by 1.20 to 1.21 in trials Y3, Y4 and Y8 (hold buffers at the
# macro inputs), so a placed DEF is held with that growth there
set wrapper_region_growth 1.21

# in the routed stage a clock leaf goes up a size while a register's clock
# pin sees over 60 ps at SS: the sequencer's gated leaves spread further than
# release 1.5's, and reached 61.9 and 70.9 ps at TT once routed, over the
# sign-off command's 60 ps, while the placement's parasitics read them under
# release 1.4's 70 ps at SS (run Y8's sign-off, and a build with that limit
# at 60 ps). The repair reads the wires as they were before a leaf was
# resized, so a limit of 66 or 72 ps left one leaf at 59.8 ps at TT; at
# 60 ps the worst pin reads 55.5 ps at TT.
set eco_clock_slew_limit 60
