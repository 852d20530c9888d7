# release 1.4: the 800 MHz engine laid out afresh for the logic's power, as a
# drop-in for release 1.1. Every setting that differs from the common ones
# (setup.tcl, setup_closing.tcl) is here; the power record
# (runs/l1_power_record.rst) gives their reasons as attempts A1 to A3 and the
# repair of A3's clock edges, whose own files (lp_base.tcl, lp_a1.tcl to
# lp_a3s.tcl) stay for that record. flow/lib/settings_compare.tcl shows this
# file to set what that chain of files set.

# spare cells as in release 1.2: a kit every 16.2 um over the rows outside the
# macros, one amid each unit outside the PEs, and one amid any PE that the
# grid's points leave without one (release 1.2's rule left PE 8 without a kit
# in run L5). A flop whose clock pin is tied is an unclocked register to the
# timer, so the kit has no flop.
set spare_kit {INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L}
set spare_pitch 16.2
set spare_units {u_axil_regfile u_stream_loader u_strip_sequencer u_score_accumulator}
set spare_fill_pes 1

# release 1.0's pins, from their table, so that the chip top takes either release
set pin_placement $flow_dir/phmm_engine/pins_release_1_0.tcl

# the routed repair's hold floor of the 800 MHz engine
set eco_hold_floor 0

# size and threshold recovery on the paths with slack, after the setup repair
# and ahead of the hold repair, keeping 30 ps of setup slack on the placement's
# parasitics (attempt A2). RVT joins the cells that repair may use, since at the
# typical corner an RVT cell draws less internal power than its LVT twin; SLVT
# stays barred, as it is budgeted to the delete loop.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* *_ASAP7_75t_SL}
set power_recovery_pct 100
set power_recovery_margin 30

# the clock tree: clusters of up to 32 registers within 35 um (attempt A3),
# driven by BUFx4f or BUFx6f (attempt A1; the trunk and root keep BUFx12)
# under a slew aim of 75 ps at the slow corner; after the tree a cluster's
# buffer goes up a size while its pins see over 70 ps at SS on the placement's
# parasitics (the repair of A3's clock edges, after run L4 broke the sign-off
# command's 60 ps on the registers' clock pins at TT)
set clock_cluster_size 32
set clock_cluster_diameter 35
set clock_leaf_buffer {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_max_sink_slew 75
set clock_leaf_slew_limit 70
set clock_leaf_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# the router's timer times the inputs of a gate that carry one signal one by
# one, as sign-off does (setup.tcl, doc/compact.rst, section "Timing model").
# With the loader repair's synthesis and the default, the flow's setup slack
# was 5.9 and 8.0 ps below sign-off's on two delete paths of PEs 6 and 7 (own
# correlation check, working tree at 0b2bbc3); laid out with the setting, the
# largest difference was 0.3 ps (runs/r15_signoff.rst, trial T5)
set inputs_one_by_one 1
