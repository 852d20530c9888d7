# release 1.5: release 1.4's engine on the compact outline. It starts from
# release 1.4's settings (lp.tcl) and changes the outline, the pins and the
# arrangement of the array; doc/compact.rst derives them and
# runs/x1_compact_trials.rst records the trials that chose them.
source [file join [file dirname [info script]] lp.tcl]

# 56 steps of 2.16 um high and 1.6 times as wide: 193.536 by 120.96 um,
# 23,410.1 um2, 61.2% of the frozen RTL's first synthesis (14,316.1 um2);
# in the kit's units 3,584 sites of 0.054 um by 448 row pitches of 0.27 um,
# 446 of them rows
set frozen_outline {193.536 120.96}
set target_utilization 0.60

# release 1.0's pins in their order on each edge, fitted to this outline
# (flow/lib/pin_refit.py)
set pin_placement $flow_dir/phmm_engine/pins_compact.tcl

# the array shares the boundary banks' channels above 20 um, where their
# rows hold about 2,150 um2 for it; the rows below hold the banks' own cells
set array_channels {bank_0 bank_1}
set array_channel_floor 20.0

# the score accumulator adds PE N-1's results in the same cycle, so it joins
# PE N-1's group beside the boundary banks (trial X1 left it at the west end,
# 236 ps short before repair)
set array_end_units {u_score_accumulator}

# the array's fences fill the north band and two channels' mouths, and the
# tree's buffers may not stand inside a fence (trial X2 had a cluster buffer
# of PE 1 moved 86 um away, to the rows below PE 15, and 356 ps of insertion),
# so four rows between the upper and lower rows stay outside the fences
set array_street_rows 4

# the router's timer times the inputs of a gate that carry one signal (one net
# on two pins) one by one, as sign-off does. With its default, which adds a
# delay for such inputs switching together, run R11's layout read 6.9 and
# 6.6 ps less slack than sign-off on PE 14's and PE 13's worst paths, beyond
# the correlation's 5 ps; timed one by one, its 20 compared endpoints at SS
# agreed within 0.2 ps (tools/README.rst). Trials X0 to X2 were built with the
# default and keep it.
set inputs_one_by_one 1

# the floorplan check: at least 60%, the array at most 62% once routed (from
# its synthesized cells), every region of the rows at most 65% on the placed
# and on the routed DEF (release 1.4's own routed regions reached 63.3%
# beside the cost table), and release 1.0's pin order on each edge
set utilization_at_least 1
set array_density_limit 0.62
set region_density_limit 0.65
set pin_order_reference flow/phmm_engine/pins_release_1_0.tcl
